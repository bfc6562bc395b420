module jtb_drain_buffer #(
  parameter int ROWS = 8,
  parameter int META = 61
) (
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,
  input  logic                      clear,

  // rows requested this cycle, in drain order; a request names its lane pair (even or odd lanes)
  input  logic [1:0]                allocate_count,
  input  logic [1:0][META-1:0]      allocate_meta,
  input  logic [1:0]                allocate_odd,
  output logic [$clog2(ROWS):0]     free,

  // row data returned by the lanes, at most one even and one odd lane at a time
  input  logic [3:0][511:0]         drain_data,
  input  logic [3:0]                drain_data_valid,

  // the two oldest rows
  output logic [1:0]                head_ready,
  output logic [1:0][511:0]         head_row,
  output logic [1:0][META-1:0]      head_meta,
  input  logic [1:0]                release_count
);

  localparam int INDEX = $clog2(ROWS);

  logic [ROWS-1:0][511:0]   row;
  logic [ROWS-1:0][META-1:0] meta;
  logic [ROWS-1:0]          arrived;
  logic [INDEX-1:0]         tail;
  logic [INDEX-1:0]         head;
  logic [INDEX:0]           used;

  // slot numbers in request order, one queue per lane pair
  logic [1:0]               tag_push;
  logic [1:0][INDEX-1:0]    tag_push_slot;
  logic [1:0]               tag_pop;
  logic [1:0][INDEX-1:0]    tag_slot;
  logic [1:0]               tag_present;
  logic [1:0][INDEX:0]      tag_used;

  logic [1:0]               stream_valid;
  logic [1:0][511:0]        stream_data;

  assign stream_valid[0] = drain_data_valid[0] || drain_data_valid[2];
  assign stream_valid[1] = drain_data_valid[1] || drain_data_valid[3];
  assign stream_data[0] = drain_data_valid[0] ? drain_data[0] : drain_data[2];
  assign stream_data[1] = drain_data_valid[1] ? drain_data[1] : drain_data[3];

  always_comb begin
    tag_push = '0;
    tag_push_slot[0] = tail;
    tag_push_slot[1] = tail;
    for (int request = 0; request < 2; request++) begin
      if (2'(request) < allocate_count) begin
        tag_push[allocate_odd[request]] = 1'b1;
        tag_push_slot[allocate_odd[request]] = tail + INDEX'(request);
      end
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    jtb_register_fifo #(
      .WIDTH (INDEX),
      .DEPTH (ROWS)
    ) u_tags (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .clear      (clear),
      .push       (tag_push[stream]),
      .push_data  (tag_push_slot[stream]),
      .pop        (tag_pop[stream]),
      .head_data  (tag_slot[stream]),
      .not_empty  (tag_present[stream]),
      .count      (tag_used[stream])
    );

    assign tag_pop[stream] = stream_valid[stream];
  end

  // row storage, one clock gate per row
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_row
    logic [1:0] write_stream;
    logic       row_clock;

    assign write_stream[0] = stream_valid[0] && tag_slot[0] == INDEX'(slot);
    assign write_stream[1] = stream_valid[1] && tag_slot[1] == INDEX'(slot);

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (|write_stream),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    logic [511:0] stored;

    always_ff @(posedge row_clock) begin
      stored <= write_stream[1] ? stream_data[1] : stream_data[0];
    end

    assign row[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      arrived <= '0;
      tail <= '0;
      head <= '0;
      used <= '0;
    end else begin
      for (int slot = 0; slot < ROWS; slot++) begin
        if ((stream_valid[0] && tag_slot[0] == INDEX'(slot)) || (stream_valid[1] && tag_slot[1] == INDEX'(slot))) begin
          arrived[slot] <= 1'b1;
        end else if (INDEX'(INDEX'(slot) - head) < INDEX'(release_count)) begin
          arrived[slot] <= 1'b0;
        end
      end
      tail <= tail + INDEX'(allocate_count);
      head <= head + INDEX'(release_count);
      used <= used + (INDEX + 1)'(allocate_count) - (INDEX + 1)'(release_count);
    end
  end

  // request details, written when the row is requested
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_meta
    logic             first_here;
    logic             second_here;
    logic             meta_clock;
    logic [META-1:0]  stored;

    assign first_here = allocate_count != 2'd0 && tail == INDEX'(slot);
    assign second_here = allocate_count == 2'd2 && INDEX'(tail + 1'b1) == INDEX'(slot);

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (meta_clock)
    );

    always_ff @(posedge meta_clock) begin
      stored <= second_here ? allocate_meta[1] : allocate_meta[0];
    end

    assign meta[slot] = stored;
  end

  assign free = (INDEX + 1)'(ROWS) - used;

  // the two oldest rows lie in an even and an odd slot, so each is a four-way select
  logic [INDEX-2:0] even_index;
  logic [INDEX-2:0] odd_index;
  logic [511:0]     even_row;
  logic [511:0]     odd_row;
  logic [INDEX-1:0] second;

  assign second = head + 1'b1;
  assign even_index = head[0] ? second[INDEX-1:1] : head[INDEX-1:1];
  assign odd_index = head[INDEX-1:1];
  assign even_row = row[{even_index, 1'b0}];
  assign odd_row = row[{odd_index, 1'b1}];

  assign head_row[0] = head[0] ? odd_row : even_row;
  assign head_row[1] = head[0] ? even_row : odd_row;
  assign head_meta[0] = meta[head];
  assign head_meta[1] = meta[second];
  assign head_ready[0] = used != '0 && arrived[head];
  assign head_ready[1] = used > (INDEX + 1)'(1) && arrived[second];

  tag_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    tag_used[0] + tag_used[1] <= used);
  pair_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(drain_data_valid[0] && drain_data_valid[2]) && !(drain_data_valid[1] && drain_data_valid[3]));
  even_tag_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    stream_valid[0] |-> tag_present[0]);
  odd_tag_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    stream_valid[1] |-> tag_present[1]);

endmodule
