module jtb_lane_window #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3,
  parameter bit EVERY_WORD = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  clear,

  // receive FIFOs of the four lanes
  input  logic [3:0]            lane_present,
  input  logic [3:0][WIDTH-1:0] lane_head,
  output logic [3:0]            lane_pop,

  // words in chunk order
  input  logic [1:0]            take,
  output logic [WIDTH-1:0]      head_data,
  output logic [WIDTH-1:0]      second_data,
  output logic [1:0]            count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0]                  lane;
  logic                        fetch;
  logic                        fetched;
  logic                        lane_done;
  logic [WIDTH-1:0]            fetched_data;

  // The fetch request and its lane are registers, so a pop reaches the lane's FIFO from flops
  // and the head word returns into the window in the same cycle. A fetch is requested only
  // while the window has room for it whatever is taken, which sustains a word per cycle.
  assign fetched = fetch && lane_present[lane];
  assign fetched_data = lane_head[lane];
  assign lane_done = EVERY_WORD || fetched_data[1:0] == jtb_pkg::RECORD_END;
  assign lane_pop = {3'd0, fetched} << lane;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      lane <= 2'd0;
      fetch <= 1'b0;
      count <= 2'd0;
    end else begin
      fetch <= {1'b0, count} + {2'd0, fetched} + 3'd1 <= 3'(DEPTH);
      if (fetched && lane_done) begin
        lane <= lane + 2'd1;
      end
      count <= count + {1'b0, fetched} - take;
    end
  end

  // The window is a shift register with its head in entry 0, so the merge reads its word
  // straight from flops. Entries move down by the words taken and a fetched word fills the
  // first free entry. Entries past the count hold no word and are written freely.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      logic [2:0]       source;
      logic [WIDTH-1:0] moved;

      source = 3'(position) + {1'b0, take};
      moved = fetched_data;
      if (source < {1'b0, count}) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (source == 3'(index)) begin
            moved = entry[index];
          end
        end
      end
      entry[position] <= moved;
    end
  end

  assign head_data = entry[0];
  assign second_data = entry[1];

  take_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    take <= count);
  room_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !fetched || ({1'b0, count} < 3'(DEPTH)));

endmodule
