module jtb_lane_west_regs (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_local_n,

  // distributor side
  input  logic         feed_valid,
  output logic         feed_ready,
  input  logic [127:0] feed_data,
  input  logic [4:0]   feed_bytes,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic [2:0]   feed_state,
  input  logic         feed_counts,
  input  logic         feed_doc_end,

  // lane pins
  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [127:0] chunk_data,
  output logic [4:0]   chunk_bytes,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic [2:0]   chunk_state,
  output logic         chunk_counts,
  output logic         chunk_doc_end
);

  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_q <= 1'b0;
      feed_ready <= 1'b0;
    end else begin
      valid_q <= feed_valid;
      feed_ready <= chunk_ready;
    end
  end

  always_ff @(posedge clk) begin
    chunk_data <= feed_data;
    chunk_bytes <= feed_bytes;
    chunk_first <= feed_first;
    chunk_last <= feed_last;
    chunk_state <= feed_state;
    chunk_doc_end <= feed_doc_end;
  end

  if (jtb_pkg::COUNTS) begin : g_counts
    always_ff @(posedge clk) begin
      chunk_counts <= feed_counts;
    end
  end else begin : g_no_counts
    assign chunk_counts = 1'b0;
  end

  assign chunk_valid = valid_q && rst_sync_n && rst_local_n;

endmodule
