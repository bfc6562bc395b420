module jtb_lane_east_regs (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_local_n,
  input  logic         scan_en,

  // lane pins
  input  logic         summary_valid,
  output logic         summary_ready,
  input  logic [9:0]   summary_entries,
  input  logic [9:0]   summary_closes,
  input  logic [9:0]   summary_opens,
  input  logic [9:0]   summary_low_count,
  input  logic [9:0]   summary_head_length,
  input  logic         summary_head_open,
  input  logic         summary_tail_open,
  input  logic [8:0]   summary_tail_offset,
  input  logic         summary_error,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [1:0]   record_kind,
  input  logic [1:0]   record_count,
  input  logic [59:0]  record_data,
  output logic         patch_valid,
  input  logic         patch_ready,
  output logic         patch_half,
  output logic         patch_end,
  output logic [8:0]   patch_entry,
  output logic [1:0]   patch_mask,
  output logic [55:0]  patch_value,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic         drain_half,
  output logic [5:0]   drain_row,
  output logic         drain_last,
  input  logic [511:0] drain_data,
  input  logic         drain_data_valid,

  // merge and writer side
  output logic         merge_summary_valid,
  input  logic         merge_summary_ready,
  output logic [9:0]   merge_summary_entries,
  output logic [9:0]   merge_summary_closes,
  output logic [9:0]   merge_summary_opens,
  output logic [9:0]   merge_summary_low_count,
  output logic [9:0]   merge_summary_head_length,
  output logic         merge_summary_head_open,
  output logic         merge_summary_tail_open,
  output logic [8:0]   merge_summary_tail_offset,
  output logic         merge_summary_error,
  output logic         merge_record_valid,
  input  logic         merge_record_ready,
  output logic [1:0]   merge_record_kind,
  output logic [1:0]   merge_record_count,
  output logic [59:0]  merge_record_data,
  input  logic         merge_patch_valid,
  output logic         merge_patch_ready,
  input  logic         merge_patch_half,
  input  logic         merge_patch_end,
  input  logic [8:0]   merge_patch_entry,
  input  logic [1:0]   merge_patch_mask,
  input  logic [55:0]  merge_patch_value,
  input  logic         writer_drain_valid,
  output logic         writer_drain_ready,
  input  logic         writer_drain_half,
  input  logic [5:0]   writer_drain_row,
  input  logic         writer_drain_last,
  output logic [511:0] writer_drain_data,
  output logic         writer_drain_data_valid
);

  logic summary_ready_q;
  logic record_ready_q;
  logic patch_valid_q;
  logic drain_valid_q;
  logic drain_clock;
  logic active;

  assign active = rst_sync_n && rst_local_n;

  // handshake bits
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      merge_summary_valid <= 1'b0;
      summary_ready_q <= 1'b0;
      merge_record_valid <= 1'b0;
      record_ready_q <= 1'b0;
      patch_valid_q <= 1'b0;
      merge_patch_ready <= 1'b0;
      drain_valid_q <= 1'b0;
      writer_drain_ready <= 1'b0;
      writer_drain_data_valid <= 1'b0;
    end else begin
      merge_summary_valid <= summary_valid;
      summary_ready_q <= merge_summary_ready;
      merge_record_valid <= record_valid;
      record_ready_q <= merge_record_ready;
      patch_valid_q <= merge_patch_valid;
      merge_patch_ready <= patch_ready;
      drain_valid_q <= writer_drain_valid;
      writer_drain_ready <= drain_ready;
      writer_drain_data_valid <= drain_data_valid;
    end
  end

  assign summary_ready = summary_ready_q && active;
  assign record_ready = record_ready_q && active;
  assign patch_valid = patch_valid_q && active;
  assign drain_valid = drain_valid_q && active;

  // summary and records toward the merge
  always_ff @(posedge clk) begin
    merge_summary_entries <= summary_entries;
    merge_summary_closes <= summary_closes;
    merge_summary_opens <= summary_opens;
    merge_summary_head_length <= summary_head_length;
    merge_summary_head_open <= summary_head_open;
    merge_summary_tail_open <= summary_tail_open;
    merge_summary_tail_offset <= summary_tail_offset;
    merge_summary_error <= summary_error;
    merge_record_kind <= record_kind;
    merge_record_count <= record_count;
  end

  // partial counts exist only in the final revision
  logic [2:0][9:0] record_index;
  wire  [2:0][9:0] record_partial;

  for (genvar slot = 0; slot < 3; slot++) begin : g_record
    always_ff @(posedge clk) begin
      record_index[slot] <= record_data[20*slot +: 10];
    end

    if (jtb_pkg::COUNTS) begin : g_counts
      logic [9:0] partial;

      always_ff @(posedge clk) begin
        partial <= record_data[20*slot + 10 +: 10];
      end

      assign record_partial[slot] = partial;
    end else begin : g_no_counts
      assign record_partial[slot] = 10'd0;
    end

    assign merge_record_data[20*slot +: 20] = {record_partial[slot], record_index[slot]};
  end

  if (jtb_pkg::COUNTS) begin : g_low_count
    always_ff @(posedge clk) begin
      merge_summary_low_count <= summary_low_count;
    end
  end else begin : g_no_low_count
    assign merge_summary_low_count = 10'd0;
  end

  // patches and drain requests toward the lane
  always_ff @(posedge clk) begin
    patch_half <= merge_patch_half;
    patch_end <= merge_patch_end;
    patch_entry <= merge_patch_entry;
    patch_mask <= merge_patch_mask;
    patch_value <= merge_patch_value;
    drain_half <= writer_drain_half;
    drain_row <= writer_drain_row;
    drain_last <= writer_drain_last;
  end

  // drain rows
  jtb_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_data_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    writer_drain_data <= drain_data;
  end

endmodule
