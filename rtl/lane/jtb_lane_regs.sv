module jtb_lane_regs (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       scan_en,
  input  logic       ring_clk,
  input  logic       ring_rst_sync_n,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  input  logic       chunk_busy,
  input  logic [1:0] bank_half_busy,
  input  logic       summary_pulse,
  input  logic [2:0] entries_accepted,
  input  logic       input_stalled
);

  localparam logic [7:0] ADDRESS_STATUS  = 8'h00;
  localparam logic [7:0] ADDRESS_CHUNKS  = 8'h01;
  localparam logic [7:0] ADDRESS_ENTRIES = 8'h02;
  localparam logic [7:0] ADDRESS_STALLS  = 8'h03;

  // counters on clk
  logic [2:0]  status;
  logic [31:0] chunks;
  logic [31:0] entries;
  logic [31:0] stalls;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status <= 3'd0;
      chunks <= 32'd0;
      entries <= 32'd0;
      stalls <= 32'd0;
    end else begin
      status <= {bank_half_busy, chunk_busy};
      chunks <= chunks + {31'd0, summary_pulse};
      entries <= entries + {29'd0, entries_accepted};
      stalls <= stalls + {31'd0, input_stalled && chunk_busy};
    end
  end

  // the snapshot changes only while request and acknowledge are both low, so a
  // reset of either side alone leaves the other side reading a stable word
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic        snapshot_load;
  logic        snapshot_clock;
  logic [98:0] snapshot;

  jtb_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign snapshot_load = rst_sync_n && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
    end else if (snapshot_load) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  jtb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= {status, chunks, entries, stalls};
  end

  // copies on ring_clk
  logic [2:0]  ring_status;
  logic [31:0] ring_chunks;
  logic [31:0] ring_entries;
  logic [31:0] ring_stalls;

  jtb_sync u_request_sync (
    .clk      (ring_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      acknowledge <= 1'b0;
      ring_status <= 3'd0;
      ring_chunks <= 32'd0;
      ring_entries <= 32'd0;
      ring_stalls <= 32'd0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
      {ring_status, ring_chunks, ring_entries, ring_stalls} <= snapshot;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ring node and register map, all lane registers read only
  logic [7:0]  register_address;
  logic [31:0] register_read_data;

  always_comb begin
    case (register_address)
      ADDRESS_STATUS:  register_read_data = {29'd0, ring_status};
      ADDRESS_CHUNKS:  register_read_data = ring_chunks;
      ADDRESS_ENTRIES: register_read_data = ring_entries;
      ADDRESS_STALLS:  register_read_data = ring_stalls;
      default:         register_read_data = 32'd0;
    endcase
  end

  jtb_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .in_data         (ring_in_data),
    .in_frame        (ring_in_frame),
    .out_data        (ring_out_data),
    .out_frame       (ring_out_frame),
    .reg_address     (register_address),
    .reg_read_data   (register_read_data),
    .reg_write       (),
    .reg_write_data  ()
  );

endmodule
