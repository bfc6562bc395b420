module jtb_register_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       clear,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head_data,
  output logic                       not_empty,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head_data = storage[read_pointer];
  assign not_empty = (count != '0);

  overflow_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(push && !pop) || (count < DEPTH[$clog2(DEPTH):0]));
  underflow_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !pop || (count != '0));

endmodule
