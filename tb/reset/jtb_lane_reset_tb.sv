`timescale 1ps / 1ps

module jtb_lane_reset_tb;

  localparam int CLK_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_LENGTH = 40000;
  localparam int CASE_LENGTH = 500000;
  localparam int FIRST_JUDGED = 2;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3373;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2);
    end
  end

  // inputs at their idle values
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_in_frame = 1'b0;
  logic         chunk_valid = 1'b0;
  logic [127:0] chunk_data = '0;
  logic [4:0]   chunk_bytes = 5'd0;
  logic         chunk_first = 1'b0;
  logic         chunk_last = 1'b0;
  logic [2:0]   chunk_state = 3'd0;
  logic         chunk_counts = 1'b0;
  logic         chunk_doc_end = 1'b0;
  logic         summary_ready = 1'b1;
  logic         record_ready = 1'b1;
  logic         patch_valid = 1'b0;
  logic         patch_half = 1'b0;
  logic         patch_end = 1'b0;
  logic [8:0]   patch_entry = 9'd0;
  logic [1:0]   patch_mask = 2'd0;
  logic [55:0]  patch_value = '0;
  logic         drain_valid = 1'b0;
  logic         drain_half = 1'b0;
  logic [5:0]   drain_row = 6'd0;
  logic         drain_last = 1'b0;

  // outputs
  logic [7:0]   scan_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         chunk_ready;
  logic         summary_valid;
  logic [9:0]   summary_entries;
  logic [9:0]   summary_closes;
  logic [9:0]   summary_opens;
  logic [9:0]   summary_low_count;
  logic [9:0]   summary_head_length;
  logic         summary_head_open;
  logic         summary_tail_open;
  logic [8:0]   summary_tail_offset;
  logic         summary_error;
  logic         record_valid;
  logic [1:0]   record_kind;
  logic [1:0]   record_count;
  logic [59:0]  record_data;
  logic         patch_ready;
  logic         drain_ready;
  logic [511:0] drain_data;
  logic         drain_data_valid;

  jtb_lane dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .chunk_valid         (chunk_valid),
    .chunk_ready         (chunk_ready),
    .chunk_data          (chunk_data),
    .chunk_bytes         (chunk_bytes),
    .chunk_first         (chunk_first),
    .chunk_last          (chunk_last),
    .chunk_state         (chunk_state),
    .chunk_counts        (chunk_counts),
    .chunk_doc_end       (chunk_doc_end),
    .summary_valid       (summary_valid),
    .summary_ready       (summary_ready),
    .summary_entries     (summary_entries),
    .summary_closes      (summary_closes),
    .summary_opens       (summary_opens),
    .summary_low_count   (summary_low_count),
    .summary_head_length (summary_head_length),
    .summary_head_open   (summary_head_open),
    .summary_tail_open   (summary_tail_open),
    .summary_tail_offset (summary_tail_offset),
    .summary_error       (summary_error),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_kind         (record_kind),
    .record_count        (record_count),
    .record_data         (record_data),
    .patch_valid         (patch_valid),
    .patch_ready         (patch_ready),
    .patch_half          (patch_half),
    .patch_end           (patch_end),
    .patch_entry         (patch_entry),
    .patch_mask          (patch_mask),
    .patch_value         (patch_value),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_half          (drain_half),
    .drain_row           (drain_row),
    .drain_last          (drain_last),
    .drain_data          (drain_data),
    .drain_data_valid    (drain_data_valid)
  );

  // port numbers for the fault tables
  localparam int CHUNK_READY = 0;
  localparam int SUMMARY_VALID = 1;
  localparam int RECORD_VALID = 2;
  localparam int PATCH_READY = 3;
  localparam int DRAIN_READY = 4;
  localparam int DRAIN_DATA_VALID = 5;
  localparam int SUMMARY_FIELDS = 6;
  localparam int RECORD_KIND = 15;
  localparam int RECORD_COUNT = 16;
  localparam int RECORD_DATA = 17;
  localparam int DRAIN_DATA = 18;
  localparam int RING_OUT_DATA = 19;
  localparam int RING_OUT_FRAME = 20;
  localparam int SCAN_OUT = 21;
  localparam int PORTS = 22;

  // fault kinds
  localparam int UNKNOWN = 0;
  localparam int BUSY = 1;
  localparam int SPURIOUS = 2;

  string port_name [PORTS];
  string kind_name [3];
  int    fault_count [3][PORTS];
  int    fault_cycle [3][PORTS];

  initial begin
    port_name[CHUNK_READY] = "chunk_ready";
    port_name[SUMMARY_VALID] = "summary_valid";
    port_name[RECORD_VALID] = "record_valid";
    port_name[PATCH_READY] = "patch_ready";
    port_name[DRAIN_READY] = "drain_ready";
    port_name[DRAIN_DATA_VALID] = "drain_data_valid";
    port_name[SUMMARY_FIELDS + 0] = "summary_entries";
    port_name[SUMMARY_FIELDS + 1] = "summary_closes";
    port_name[SUMMARY_FIELDS + 2] = "summary_opens";
    port_name[SUMMARY_FIELDS + 3] = "summary_low_count";
    port_name[SUMMARY_FIELDS + 4] = "summary_head_length";
    port_name[SUMMARY_FIELDS + 5] = "summary_head_open";
    port_name[SUMMARY_FIELDS + 6] = "summary_tail_open";
    port_name[SUMMARY_FIELDS + 7] = "summary_tail_offset";
    port_name[SUMMARY_FIELDS + 8] = "summary_error";
    port_name[RECORD_KIND] = "record_kind";
    port_name[RECORD_COUNT] = "record_count";
    port_name[RECORD_DATA] = "record_data";
    port_name[DRAIN_DATA] = "drain_data";
    port_name[RING_OUT_DATA] = "ring_out_data";
    port_name[RING_OUT_FRAME] = "ring_out_frame";
    port_name[SCAN_OUT] = "scan_out";
    kind_name[UNKNOWN] = "UNKNOWN";
    kind_name[BUSY] = "BUSY";
    kind_name[SPURIOUS] = "SPURIOUS";
  end

  // reset phase of each domain: 0 never reset, 1 in reset, 2 released
  string case_name = "none";
  int    core_phase = 0;
  int    ring_phase = 0;
  int    core_cycle = 0;
  int    ring_cycle = 0;
  int    core_case = 0;
  int    ring_case = 0;
  int    core_mark = 0;
  int    ring_mark = 0;
  int    core_judged = 0;
  int    ring_judged = 0;
  int    scan_unknown = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    core_case <= core_case + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_case <= ring_case + 1;
  end

  // faults are counted in cycles of their own clock from the case's assertion
  function automatic void note(int kind, int port, int cycle, logic fault);
    if (fault) begin
      if (fault_count[kind][port] == 0) begin
        fault_cycle[kind][port] = cycle;
      end
      fault_count[kind][port] += 1;
    end
  endfunction

  function automatic logic unknown(logic [511:0] value, int width);
    return (^(value & ((512'd1 << width) - 512'd1))) === 1'bx;
  endfunction

  function automatic logic busy(logic value);
    return value !== 1'b0;
  endfunction

  // core domain, sampled mid-cycle
  always @(negedge clk) begin
    if (core_phase == 1 && core_case >= 1 || core_phase == 2 && core_cycle < FIRST_JUDGED) begin
      note(BUSY, CHUNK_READY, core_case, busy(chunk_ready));
      note(BUSY, SUMMARY_VALID, core_case, busy(summary_valid));
      note(BUSY, RECORD_VALID, core_case, busy(record_valid));
      note(BUSY, PATCH_READY, core_case, busy(patch_ready));
      note(BUSY, DRAIN_READY, core_case, busy(drain_ready));
      note(BUSY, DRAIN_DATA_VALID, core_case, busy(drain_data_valid));
    end

    if (core_phase == 2 && core_cycle >= FIRST_JUDGED) begin
      core_judged += 1;
      note(UNKNOWN, CHUNK_READY, core_case, unknown(chunk_ready, 1));
      note(UNKNOWN, SUMMARY_VALID, core_case, unknown(summary_valid, 1));
      note(UNKNOWN, RECORD_VALID, core_case, unknown(record_valid, 1));
      note(UNKNOWN, PATCH_READY, core_case, unknown(patch_ready, 1));
      note(UNKNOWN, DRAIN_READY, core_case, unknown(drain_ready, 1));
      note(UNKNOWN, DRAIN_DATA_VALID, core_case, unknown(drain_data_valid, 1));

      // payload only with its valid, which idle inputs must never raise
      if (summary_valid === 1'b1) begin
        note(UNKNOWN, SUMMARY_FIELDS + 0, core_case, unknown(summary_entries, 10));
        note(UNKNOWN, SUMMARY_FIELDS + 1, core_case, unknown(summary_closes, 10));
        note(UNKNOWN, SUMMARY_FIELDS + 2, core_case, unknown(summary_opens, 10));
        note(UNKNOWN, SUMMARY_FIELDS + 3, core_case, unknown(summary_low_count, 10));
        note(UNKNOWN, SUMMARY_FIELDS + 4, core_case, unknown(summary_head_length, 10));
        note(UNKNOWN, SUMMARY_FIELDS + 5, core_case, unknown(summary_head_open, 1));
        note(UNKNOWN, SUMMARY_FIELDS + 6, core_case, unknown(summary_tail_open, 1));
        note(UNKNOWN, SUMMARY_FIELDS + 7, core_case, unknown(summary_tail_offset, 9));
        note(UNKNOWN, SUMMARY_FIELDS + 8, core_case, unknown(summary_error, 1));
      end
      if (record_valid === 1'b1) begin
        note(UNKNOWN, RECORD_KIND, core_case, unknown(record_kind, 2));
        note(UNKNOWN, RECORD_COUNT, core_case, unknown(record_count, 2));
        note(UNKNOWN, RECORD_DATA, core_case, unknown(record_data, 60));
      end
      if (drain_data_valid === 1'b1) begin
        note(UNKNOWN, DRAIN_DATA, core_case, unknown(drain_data, 512));
      end
      note(SPURIOUS, SUMMARY_VALID, core_case, summary_valid === 1'b1);
      note(SPURIOUS, RECORD_VALID, core_case, record_valid === 1'b1);
      note(SPURIOUS, DRAIN_DATA_VALID, core_case, drain_data_valid === 1'b1);

      // scan_out is not judged while scan_en is low
      if (unknown(scan_out, 8)) begin
        scan_unknown += 1;
      end
    end
  end

  // ring domain
  always @(negedge ring_clk) begin
    if (ring_phase == 1 && ring_case >= 1 || ring_phase == 2 && ring_cycle < FIRST_JUDGED) begin
      note(BUSY, RING_OUT_FRAME, ring_case, busy(ring_out_frame));
    end

    if (ring_phase == 2 && ring_cycle >= FIRST_JUDGED) begin
      ring_judged += 1;
      note(UNKNOWN, RING_OUT_DATA, ring_case, unknown(ring_out_data, 8));
      note(UNKNOWN, RING_OUT_FRAME, ring_case, unknown(ring_out_frame, 1));
      note(SPURIOUS, RING_OUT_FRAME, ring_case, ring_out_frame === 1'b1);
    end
  end

  // per-case report, printed when the next case starts
  task automatic close_case();
    int release_cycle;

    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (fault_count[kind][port] != 0) begin
          release_cycle = (port == RING_OUT_DATA || port == RING_OUT_FRAME) ? ring_mark : core_mark;
          $display("%s case=%s port=%s cycle=%0d assert_cycle=%0d cycles=%0d", kind_name[kind],
                   case_name, port_name[port], fault_cycle[kind][port] - release_cycle,
                   fault_cycle[kind][port], fault_count[kind][port]);
        end
        fault_count[kind][port] = 0;
      end
    end
    $display("INFO case=%s port=scan_out unknown_cycles=%0d", case_name, scan_unknown);
    $display("CASE case=%s core_cycles=%0d ring_cycles=%0d", case_name, core_judged, ring_judged);
    core_judged = 0;
    ring_judged = 0;
    scan_unknown = 0;
  endtask

  // each reset is held for the specification's minimum and starts between clock edges
  task automatic apply_reset(string name, logic core, logic ring, longint start);
    #(start - $time);
    if (case_name == "none") begin
      $display("START chunk_ready=%b summary_valid=%b record_valid=%b patch_ready=%b drain_ready=%b drain_data_valid=%b ring_out_data=%b ring_out_frame=%b",
               chunk_ready, summary_valid, record_valid, patch_ready, drain_ready,
               drain_data_valid, ring_out_data, ring_out_frame);
    end else begin
      close_case();
    end
    case_name = name;
    core_case = 0;
    ring_case = 0;
    core_mark = 1 << 30;
    ring_mark = 1 << 30;
    $display("RESET case=%s rst_n=%0d ring_rst_n=%0d asserted_ps=%0t released_ps=%0t",
             name, core, ring, $time, $time + RESET_LENGTH);
    if (core) begin
      rst_n = 1'b0;
      core_phase = 1;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_phase = 1;
    end

    #(RESET_LENGTH);
    core_mark = core_case;
    ring_mark = ring_case;
    if (core) begin
      rst_n = 1'b1;
      core_phase = 2;
      core_cycle = 0;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
      ring_phase = 2;
      ring_cycle = 0;
    end
  endtask

  // The ring is reset alone first and the core next, so that each domain
  // leaves its first reset from an unknown state. Both together and the ring
  // alone under a running core follow.
  initial begin
    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < PORTS; port++) begin
        fault_count[kind][port] = 0;
      end
    end

    apply_reset("ring_alone_first", 1'b0, 1'b1, 50237);
    apply_reset("core_alone", 1'b1, 1'b0, 50237 + CASE_LENGTH);
    apply_reset("both", 1'b1, 1'b1, 50237 + 2 * CASE_LENGTH);
    apply_reset("ring_alone", 1'b0, 1'b1, 50237 + 3 * CASE_LENGTH);

    #(50237 + 4 * CASE_LENGTH - $time);
    close_case();
    $display("END");
    $finish;
  end

endmodule
