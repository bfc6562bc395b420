module jtb_lane (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [2:0]   chunk_state,
  input  logic         chunk_counts,
  input  logic         chunk_doc_end,

  output logic         summary_valid,
  input  logic         summary_ready,
  output logic [9:0]   summary_entries,
  output logic [9:0]   summary_closes,
  output logic [9:0]   summary_opens,
  output logic [9:0]   summary_low_count,
  output logic [9:0]   summary_head_length,
  output logic         summary_head_open,
  output logic         summary_tail_open,
  output logic [8:0]   summary_tail_offset,
  output logic         summary_error,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [1:0]   record_kind,
  output logic [1:0]   record_count,
  output logic [59:0]  record_data,

  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic         patch_half,
  input  logic         patch_end,
  input  logic [8:0]   patch_entry,
  input  logic [1:0]   patch_mask,
  input  logic [55:0]  patch_value,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic         drain_half,
  input  logic [5:0]   drain_row,
  input  logic         drain_last,
  output logic [511:0] drain_data,
  output logic         drain_data_valid
);

  localparam int SLOTS = jtb_pkg::SLOTS;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset synchronizers
  logic rst_sync_n;
  logic ring_rst_sync_n;

  jtb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  jtb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // chunk port and input fifo
  logic         port_valid;
  logic [127:0] port_data;
  logic [4:0]   port_bytes;
  logic         port_first;
  logic         port_last;
  logic [2:0]   port_state;
  logic         port_counts;
  logic         port_doc_end;

  logic         side_valid;
  logic [15:0]  side_ends;
  logic [15:0]  side_brackets;
  logic [15:0]  side_starts;
  logic         side_tail;
  logic [4:0]   side_beat;

  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_counts;
  logic [15:0]  beat_ends;
  logic [15:0]  beat_brackets;
  logic [15:0]  beat_starts;
  logic         beat_tail;
  logic [4:0]   beat_index;

  logic         input_stalled;
  logic         chunk_busy;

  jtb_lane_input u_input (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_data    (chunk_data),
    .chunk_bytes   (chunk_bytes),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .chunk_state   (chunk_state),
    .chunk_counts  (chunk_counts),
    .chunk_doc_end (chunk_doc_end),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_bytes    (port_bytes),
    .port_first    (port_first),
    .port_last     (port_last),
    .port_state    (port_state),
    .port_counts   (port_counts),
    .port_doc_end  (port_doc_end),
    .side_valid    (side_valid),
    .side_ends     (side_ends),
    .side_brackets (side_brackets),
    .side_starts   (side_starts),
    .side_tail     (side_tail),
    .side_beat     (side_beat),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_counts   (beat_counts),
    .beat_ends     (beat_ends),
    .beat_brackets (beat_brackets),
    .beat_starts   (beat_starts),
    .beat_tail     (beat_tail),
    .beat_index    (beat_index),
    .ready_low     (input_stalled),
    .chunk_busy    (chunk_busy)
  );

  // classifier
  logic        class_valid;
  logic        class_first;
  logic        class_last;
  logic        class_counts;
  logic [15:0] class_ends;
  logic [15:0] class_opens;
  logic [15:0] class_closes;
  logic [15:0] class_head_run;
  logic        class_head_open;
  logic        class_tail_open;
  logic [8:0]  class_tail_offset;
  logic        class_error;

  jtb_classifier u_classifier (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .port_valid        (port_valid),
    .port_data         (port_data),
    .port_bytes        (port_bytes),
    .port_first        (port_first),
    .port_last         (port_last),
    .port_state        (port_state),
    .port_counts       (port_counts),
    .port_doc_end      (port_doc_end),
    .side_valid        (side_valid),
    .side_ends         (side_ends),
    .side_brackets     (side_brackets),
    .side_starts       (side_starts),
    .side_tail         (side_tail),
    .side_beat         (side_beat),
    .class_valid       (class_valid),
    .class_first       (class_first),
    .class_last        (class_last),
    .class_counts      (class_counts),
    .class_ends        (class_ends),
    .class_opens       (class_opens),
    .class_closes      (class_closes),
    .class_head_run    (class_head_run),
    .class_head_open   (class_head_open),
    .class_tail_open   (class_tail_open),
    .class_tail_offset (class_tail_offset),
    .class_error       (class_error)
  );

  // summary path
  logic       chunk_summary_valid;
  logic [9:0] chunk_summary_entries;
  logic [9:0] chunk_summary_closes;
  logic [9:0] chunk_summary_opens;
  logic [9:0] chunk_summary_low_count;
  logic [9:0] chunk_summary_head_length;
  logic       chunk_summary_head_open;
  logic       chunk_summary_tail_open;
  logic [8:0] chunk_summary_tail_offset;
  logic       chunk_summary_error;
  logic       summary_sent;

  jtb_chunk_totals u_chunk_totals (
    .clk                       (clk),
    .rst_sync_n                (rst_sync_n),
    .class_valid               (class_valid),
    .class_first               (class_first),
    .class_last                (class_last),
    .class_counts              (class_counts),
    .class_ends                (class_ends),
    .class_opens               (class_opens),
    .class_closes              (class_closes),
    .class_head_run            (class_head_run),
    .class_head_open           (class_head_open),
    .class_tail_open           (class_tail_open),
    .class_tail_offset         (class_tail_offset),
    .class_error               (class_error),
    .chunk_summary_valid       (chunk_summary_valid),
    .chunk_summary_entries     (chunk_summary_entries),
    .chunk_summary_closes      (chunk_summary_closes),
    .chunk_summary_opens       (chunk_summary_opens),
    .chunk_summary_low_count   (chunk_summary_low_count),
    .chunk_summary_head_length (chunk_summary_head_length),
    .chunk_summary_head_open   (chunk_summary_head_open),
    .chunk_summary_tail_open   (chunk_summary_tail_open),
    .chunk_summary_tail_offset (chunk_summary_tail_offset),
    .chunk_summary_error       (chunk_summary_error)
  );

  jtb_summary u_summary (
    .clk                       (clk),
    .rst_sync_n                (rst_sync_n),
    .scan_en                   (scan_en),
    .chunk_summary_valid       (chunk_summary_valid),
    .chunk_summary_entries     (chunk_summary_entries),
    .chunk_summary_closes      (chunk_summary_closes),
    .chunk_summary_opens       (chunk_summary_opens),
    .chunk_summary_low_count   (chunk_summary_low_count),
    .chunk_summary_head_length (chunk_summary_head_length),
    .chunk_summary_head_open   (chunk_summary_head_open),
    .chunk_summary_tail_open   (chunk_summary_tail_open),
    .chunk_summary_tail_offset (chunk_summary_tail_offset),
    .chunk_summary_error       (chunk_summary_error),
    .summary_valid             (summary_valid),
    .summary_ready             (summary_ready),
    .summary_entries           (summary_entries),
    .summary_closes            (summary_closes),
    .summary_opens             (summary_opens),
    .summary_low_count         (summary_low_count),
    .summary_head_length       (summary_head_length),
    .summary_head_open         (summary_head_open),
    .summary_tail_open         (summary_tail_open),
    .summary_tail_offset       (summary_tail_offset),
    .summary_error             (summary_error),
    .summary_sent              (summary_sent)
  );

  // compactor
  logic                  entry_valid;
  logic                  entry_ready;
  logic [2:0]            entry_count;
  logic [SLOTS-1:0][1:0] entry_kind;
  logic [SLOTS-1:0][7:0] entry_char;
  logic [SLOTS-1:0][8:0] entry_offset;
  logic [SLOTS-1:0][9:0] entry_length;
  logic                  entry_first;
  logic                  entry_last;
  logic                  entry_counts;

  jtb_compactor u_compactor (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_counts   (beat_counts),
    .beat_ends     (beat_ends),
    .beat_brackets (beat_brackets),
    .beat_starts   (beat_starts),
    .beat_tail     (beat_tail),
    .beat_index    (beat_index),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_count   (entry_count),
    .entry_kind    (entry_kind),
    .entry_char    (entry_char),
    .entry_offset  (entry_offset),
    .entry_length  (entry_length),
    .entry_first   (entry_first),
    .entry_last    (entry_last),
    .entry_counts  (entry_counts)
  );

  // bracket matcher
  logic [1:0]             bank_half_busy;
  logic [1:0]             half_release;
  logic                   bank_valid;
  logic                   bank_ready;
  logic                   bank_first;
  logic                   bank_last;
  logic                   bank_half;
  logic [9:0]             bank_index;
  logic [2:0]             bank_count;
  logic [SLOTS-1:0][7:0]  bank_char;
  logic [SLOTS-1:0][9:0]  bank_high;
  logic [SLOTS-1:0][8:0]  bank_low;
  logic [SLOTS-1:0]       pair_valid;
  logic [SLOTS-1:0][8:0]  pair_open;
  logic [SLOTS-1:0][8:0]  pair_close;
  logic [SLOTS-1:0][9:0]  pair_count;
  logic [SLOTS-1:0]       close_valid;
  logic [SLOTS-1:0][19:0] close_record;
  logic                   close_last;
  logic                   close_room;
  logic [1:0]             stack_request;
  logic [1:0]             stack_request_write;
  logic [1:0][6:0]        stack_request_address;
  logic [1:0][59:0]       stack_request_data;
  logic [1:0][59:0]       stack_read_data;
  logic                   open_tail_valid;
  logic [7:0]             open_tail_word;
  logic                   chunk_done_valid;
  logic                   chunk_done_ready;
  logic [9:0]             chunk_done_closes;
  logic [9:0]             chunk_done_opens;
  logic [7:0]             chunk_done_open_word;
  logic                   chunk_done_mismatch;

  jtb_bracket_matcher u_bracket_matcher (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .entry_valid           (entry_valid),
    .entry_ready           (entry_ready),
    .entry_count           (entry_count),
    .entry_kind            (entry_kind),
    .entry_char            (entry_char),
    .entry_offset          (entry_offset),
    .entry_length          (entry_length),
    .entry_first           (entry_first),
    .entry_last            (entry_last),
    .entry_counts          (entry_counts),
    .bank_half_busy        (bank_half_busy),
    .half_release          (half_release),
    .bank_valid            (bank_valid),
    .bank_ready            (bank_ready),
    .bank_first            (bank_first),
    .bank_last             (bank_last),
    .bank_half             (bank_half),
    .bank_index            (bank_index),
    .bank_count            (bank_count),
    .bank_char             (bank_char),
    .bank_high             (bank_high),
    .bank_low              (bank_low),
    .pair_valid            (pair_valid),
    .pair_open             (pair_open),
    .pair_close            (pair_close),
    .pair_count            (pair_count),
    .close_valid           (close_valid),
    .close_record          (close_record),
    .close_last            (close_last),
    .close_room            (close_room),
    .stack_request         (stack_request),
    .stack_request_write   (stack_request_write),
    .stack_request_address (stack_request_address),
    .stack_request_data    (stack_request_data),
    .stack_read_data       (stack_read_data),
    .open_tail_valid       (open_tail_valid),
    .open_tail_word        (open_tail_word),
    .chunk_done_valid      (chunk_done_valid),
    .chunk_done_ready      (chunk_done_ready),
    .chunk_done_closes     (chunk_done_closes),
    .chunk_done_opens      (chunk_done_opens),
    .chunk_done_open_word  (chunk_done_open_word),
    .chunk_done_mismatch   (chunk_done_mismatch)
  );

  // record store and record port
  jtb_record_store u_record_store (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (scan_en),
    .stack_request         (stack_request),
    .stack_request_write   (stack_request_write),
    .stack_request_address (stack_request_address),
    .stack_request_data    (stack_request_data),
    .stack_read_data       (stack_read_data),
    .open_tail_valid       (open_tail_valid),
    .open_tail_word        (open_tail_word),
    .close_valid           (close_valid),
    .close_record          (close_record),
    .close_last            (close_last),
    .close_room            (close_room),
    .chunk_done_valid      (chunk_done_valid),
    .chunk_done_ready      (chunk_done_ready),
    .chunk_done_closes     (chunk_done_closes),
    .chunk_done_opens      (chunk_done_opens),
    .chunk_done_open_word  (chunk_done_open_word),
    .chunk_done_mismatch   (chunk_done_mismatch),
    .summary_sent          (summary_sent),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_kind           (record_kind),
    .record_count          (record_count),
    .record_data           (record_data)
  );

  // tape bank, patch and drain ports
  jtb_tape_bank u_tape_bank (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .bank_valid       (bank_valid),
    .bank_ready       (bank_ready),
    .bank_first       (bank_first),
    .bank_last        (bank_last),
    .bank_half        (bank_half),
    .bank_index       (bank_index),
    .bank_count       (bank_count),
    .bank_char        (bank_char),
    .bank_high        (bank_high),
    .bank_low         (bank_low),
    .pair_valid       (pair_valid),
    .pair_open        (pair_open),
    .pair_close       (pair_close),
    .pair_count       (pair_count),
    .half_release     (half_release),
    .patch_valid      (patch_valid),
    .patch_ready      (patch_ready),
    .patch_half       (patch_half),
    .patch_end        (patch_end),
    .patch_entry      (patch_entry),
    .patch_mask       (patch_mask),
    .patch_value      (patch_value),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_half       (drain_half),
    .drain_row        (drain_row),
    .drain_last       (drain_last),
    .drain_data       (drain_data),
    .drain_data_valid (drain_data_valid)
  );

  // lane registers on the ring
  logic [2:0] entries_accepted;

  assign entries_accepted = (entry_valid && entry_ready) ? entry_count : 3'd0;

  jtb_lane_regs u_lane_regs (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .chunk_busy       (chunk_busy),
    .bank_half_busy   (bank_half_busy),
    .summary_pulse    (chunk_summary_valid),
    .entries_accepted (entries_accepted),
    .input_stalled    (input_stalled)
  );

  // summary bound: a chunk's summary leaves within 10 cycles of its last beat,
  // unless summary_ready fell in between
  logic [3:0]       arrivals;
  logic [3:0]       departures;
  logic [7:0]       cycle;
  logic [15:0][7:0] arrival_cycle;
  logic [15:0]      waived;
  logic [7:0]       oldest_age;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      arrivals <= 4'd0;
      departures <= 4'd0;
      cycle <= 8'd0;
      waived <= 16'd0;
    end else begin
      cycle <= cycle + 8'd1;
      if (chunk_valid && chunk_last) begin
        arrivals <= arrivals + 4'd1;
        arrival_cycle[arrivals] <= cycle;
      end
      if (summary_valid) begin
        departures <= departures + 4'd1;
      end
      for (int i = 0; i < 16; i++) begin
        if (chunk_valid && chunk_last && arrivals == 4'(i)) begin
          waived[i] <= !summary_ready;
        end else if (!summary_ready) begin
          waived[i] <= 1'b1;
        end
      end
    end
  end

  logic       oldest_bound;

  assign oldest_age = cycle - arrival_cycle[departures];
  assign oldest_bound = arrivals != departures && !waived[departures];

  assert property (@(posedge clk) disable iff (!rst_sync_n) !oldest_bound || oldest_age <= 8'd10);

endmodule
