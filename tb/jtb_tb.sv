`timescale 1ns/1ps

module jtb_tb;

  localparam bit COUNTED_REVISION = jtb_pkg::COUNTS;

  // top node registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DOC_ADDR_LO = 8'h03;
  localparam logic [7:0] DOC_ADDR_HI = 8'h04;
  localparam logic [7:0] DOC_LENGTH = 8'h05;
  localparam logic [7:0] TAPE_ADDR_LO = 8'h06;
  localparam logic [7:0] TAPE_ADDR_HI = 8'h07;
  localparam logic [7:0] TAPE_ENTRIES = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h4A544201;

  // lane node registers
  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] LANE_CHUNKS = 8'h01;
  localparam logic [7:0] LANE_ENTRIES = 8'h02;
  localparam logic [7:0] LANE_STALLS = 8'h03;

  // status fields
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] DONE = 32'h0000_0002;
  localparam logic [31:0] ABORTED = 32'h0000_0004;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_7F07;
  localparam logic [7:0] READ_ERROR = 8'h20;
  localparam logic [7:0] WRITE_ERROR = 8'h40;

  localparam int ENTRIES = 65536;
  localparam real RESET_NS = 40.0;
  localparam real RING_PERIOD_NS = 10.0;

  // clocks and resets
  real period_ns = 1.0;
  real ring_phase_ns = 3.373;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;

  // ports
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic [47:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_arvalid;
  logic         rd_arready;
  logic [511:0] rd_rdata;
  logic [1:0]   rd_rresp;
  logic         rd_rlast;
  logic         rd_rvalid;
  logic         rd_rready;
  logic [47:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic         wr_awvalid;
  logic         wr_awready;
  logic [511:0] wr_wdata;
  logic [63:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_wvalid;
  logic         wr_wready;
  logic [1:0]   wr_bresp;
  logic         wr_bvalid;
  logic         wr_bready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  jtb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rd_araddr      (rd_araddr),
    .rd_arlen       (rd_arlen),
    .rd_arvalid     (rd_arvalid),
    .rd_arready     (rd_arready),
    .rd_rdata       (rd_rdata),
    .rd_rresp       (rd_rresp),
    .rd_rlast       (rd_rlast),
    .rd_rvalid      (rd_rvalid),
    .rd_rready      (rd_rready),
    .wr_awaddr      (wr_awaddr),
    .wr_awlen       (wr_awlen),
    .wr_awvalid     (wr_awvalid),
    .wr_awready     (wr_awready),
    .wr_wdata       (wr_wdata),
    .wr_wstrb       (wr_wstrb),
    .wr_wlast       (wr_wlast),
    .wr_wvalid      (wr_wvalid),
    .wr_wready      (wr_wready),
    .wr_bresp       (wr_bresp),
    .wr_bvalid      (wr_bvalid),
    .wr_bready      (wr_bready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  jtb_axi_read_memory u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .araddr  (rd_araddr),
    .arlen   (rd_arlen),
    .arvalid (rd_arvalid),
    .arready (rd_arready),
    .rdata   (rd_rdata),
    .rresp   (rd_rresp),
    .rlast   (rd_rlast),
    .rvalid  (rd_rvalid),
    .rready  (rd_rready)
  );

  jtb_axi_write_memory u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .awaddr  (wr_awaddr),
    .awlen   (wr_awlen),
    .awvalid (wr_awvalid),
    .awready (wr_awready),
    .wdata   (wr_wdata),
    .wstrb   (wr_wstrb),
    .wlast   (wr_wlast),
    .wvalid  (wr_wvalid),
    .wready  (wr_wready),
    .bresp   (wr_bresp),
    .bvalid  (wr_bvalid),
    .bready  (wr_bready)
  );

  jtb_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame)
  );

  // run settings
  string test = "workload";
  int seed = 1;
  int watchdog_us = 1000;
  int steps = 14;

  // the loaded case
  string case_name = "";
  logic [63:0] tape_off [0:ENTRIES-1];
  logic [63:0] tape_on [0:ENTRIES-1];
  logic [31:0] info [0:7];

  // the job
  logic [47:0] doc_address = '0;
  logic [47:0] tape_address = '0;
  int doc_length = 0;
  int tape_entries = 0;
  int chunks = 0;
  bit counts = 1'b0;
  bit counted = 1'b0;
  logic [7:0] errors = 8'd0;
  longint job_start = 0;

  // lane totals since the last core reset
  int lane_chunks [0:3] = '{0, 0, 0, 0};
  longint lane_entries = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring clock, at a non-integer offset from clk
  initial begin
    int phase_seed;

    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 3.373 + 0.711 * (phase_seed % 5);
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s at %0t: %s", test, $realtime, message);
    $fatal(1, "%s", message);
  endfunction

  // clocks, plusargs and the verdict
  initial begin
    int unused;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("steps=%d", steps));
    unused = $urandom(seed);
    $timeformat(-9, 2, " ns", 12);
    $display("run %s, seed %0d, clk period %.3f ns, %s revision", test, seed, period_ns,
             COUNTED_REVISION ? "final" : "base");

    case (test)
      "workload": run_workload();
      "patches": run_patches();
      "strings": run_strings();
      "errors": run_errors();
      "dense": run_dense();
      "axi": begin
        run_axi();
        run_empty_chunks();
      end
      "ring": run_ring();
      "counts": run_counts();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "rate": begin
        run_rate("rate", 1'b1);
        if (!$test$plusargs("case=")) begin
          run_latency();
        end
      end
      "burst": run_rate("burst", 1'b0);
      "latency": run_latency();
      "empty": begin
        power_up();
        run_empty_chunks();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog, the run is still going after %0d us", watchdog_us));
  end

  // resets

  // the first reset of a run, long enough for every clock
  // both resets fall before the first clock edge, so that no flop acts on its start state
  task automatic power_up();
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100.0);
    ring_rst_n = 1'b1;
    #(17.3);
    rst_n = 1'b1;
    lane_chunks = '{0, 0, 0, 0};
    lane_entries = 0;
    #(60.0);
  endtask

  // from the start state that the simulator gives, both resets at their minimum length
  // Assertions wait for the release: a synchronizer that starts low gives its reset copies no
  // falling edge, so a copy can hold its start state up to the first clock edge, which a
  // flop's level-sensitive clear would not.
  task automatic power_on();
    $assertoff;
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $asserton;
  endtask

  // a reset is asserted at a random point of a clk cycle
  // a reset is also kept off every ring_clk edge: one that falls in the same time step as
  // an edge leaves the order of the bench's sampling and the design's reaction undefined
  task automatic off_edge();
    real delay;
    real phase;

    delay = period_ns * real'($urandom_range(90) + 5) / 100.0;
    phase = ($realtime + delay - ring_phase_ns) - (RING_PERIOD_NS / 2.0) * $floor(($realtime + delay - ring_phase_ns) / (RING_PERIOD_NS / 2.0));
    if (phase < 0.02 || phase > RING_PERIOD_NS / 2.0 - 0.02) begin
      delay = delay + 0.05;
    end
    #(delay);
  endtask

  task automatic reset_core(input real length_ns);
    off_edge();
    rst_n = 1'b0;
    u_read.allowed = 1'b0;
    u_write.allowed = 1'b0;
    lane_chunks = '{0, 0, 0, 0};
    lane_entries = 0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reset_ring(input real length_ns);
    off_edge();
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both(input real length_ns);
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_read.allowed = 1'b0;
    u_write.allowed = 1'b0;
    lane_chunks = '{0, 0, 0, 0};
    lane_entries = 0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // registers

  task automatic read_top(input logic [7:0] address, output logic [31:0] value);
    u_ring.read(0, address, value);
  endtask

  task automatic write_top(input logic [7:0] address, input logic [31:0] value);
    u_ring.write(0, address, value);
  endtask

  task automatic read_lane(input int lane, input logic [7:0] address, output logic [31:0] value);
    u_ring.read(lane + 1, address, value);
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;

    u_ring.read(hop, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: hop %0d register %h reads %h, expected %h under mask %h", what, hop, address,
                     value, expected, mask));
    end
  endtask

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("%h (busy %0d, done %0d, aborted %0d, errors %h)", value, value[0], value[1], value[2],
                     value[14:8]);
  endfunction

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] value;

    read_top(STATUS, value);
    if ((value & STATUS_FIELDS) != expected) begin
      fail($sformatf("%s: STATUS reads %s, expected %s", what, status_text(value), status_text(expected)));
    end
  endtask

  // the top's job registers at their reset values
  task automatic expect_top_reset(input string what);
    expect_register(0, ID, '1, ID_VALUE, what);
    expect_register(0, CONTROL, 32'h3, 32'h0, what);
    expect_register(0, DOC_ADDR_LO, '1, 32'h0, what);
    expect_register(0, DOC_ADDR_HI, 32'hFFFF, 32'h0, what);
    expect_register(0, DOC_LENGTH, '1, 32'h0, what);
    expect_register(0, TAPE_ADDR_LO, '1, 32'h0, what);
    expect_register(0, TAPE_ADDR_HI, 32'hFFFF, 32'h0, what);
  endtask

  // the job registers still hold the last programmed job
  task automatic expect_top_kept(input string what);
    expect_register(0, DOC_ADDR_LO, '1, {doc_address[31:6], 6'd0}, what);
    expect_register(0, DOC_ADDR_HI, 32'hFFFF, {16'd0, doc_address[47:32]}, what);
    expect_register(0, DOC_LENGTH, '1, doc_length, what);
    expect_register(0, TAPE_ADDR_LO, '1, {tape_address[31:6], 6'd0}, what);
    expect_register(0, TAPE_ADDR_HI, 32'hFFFF, {16'd0, tape_address[47:32]}, what);
    expect_register(0, CONTROL, 32'h3, {30'd0, counts, 1'b0}, what);
  endtask

  // lane values are copied into the ring domain continuously, about 100 ns late
  task automatic expect_lanes(input string what);
    logic [31:0] value;
    longint entries = 0;

    #(200.0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(lane + 1, LANE_STATUS, 32'h7, 32'h0, what);
      expect_register(lane + 1, LANE_CHUNKS, '1, lane_chunks[lane], what);
      read_lane(lane, LANE_ENTRIES, value);
      entries += longint'(value);
    end
    if (entries != lane_entries) begin
      fail($sformatf("%s: LANE_ENTRIES of the four lanes add up to %0d, expected %0d", what, entries,
                     lane_entries));
    end
  endtask

  // jobs

  function automatic logic [47:0] random_address();
    logic [47:0] address;

    address = {16'($urandom_range(16'hFFF0)), 32'($urandom)};
    address[5:0] = 6'd0;
    return address;
  endfunction

  function automatic logic [63:0] expected_entry(input int index);
    return counted ? tape_on[index] : tape_off[index];
  endfunction

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      info[i] = 32'd0;
    end
    $readmemh({folder, "info.hex"}, info);
    if (info[1] > ENTRIES || info[0] > 64 * 8192) begin
      fail($sformatf("case %s is larger than the bench memories", name));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      tape_off[i] = '0;
      tape_on[i] = '0;
    end
    if (info[1] != 0) begin
      $readmemh({folder, "tape_off.hex"}, tape_off, 0, info[1] - 1);
      $readmemh({folder, "tape_on.hex"}, tape_on, 0, info[1] - 1);
    end
    case_name = name;
  endtask

  // the case in memory at fresh addresses, with its expected results
  task automatic prepare_job(input string name, input bit counts_bit);
    load_case(name);
    doc_address = random_address();
    tape_address = random_address();
    doc_length = int'(info[0]);
    tape_entries = int'(info[1]);
    chunks = int'(info[4]);
    counts = counts_bit;
    counted = COUNTED_REVISION && counts_bit;
    errors = counted ? info[3][7:0] : info[2][7:0];
    u_read.load({"tests/cases/", name, "/doc.hex"}, doc_address, doc_length);
    u_write.clear(tape_address, tape_entries);
  endtask

  task automatic program_job();
    write_top(DOC_ADDR_LO, {doc_address[31:6], 6'd0});
    write_top(DOC_ADDR_HI, {16'd0, doc_address[47:32]});
    write_top(DOC_LENGTH, doc_length);
    write_top(TAPE_ADDR_LO, {tape_address[31:6], 6'd0});
    write_top(TAPE_ADDR_HI, {16'd0, tape_address[47:32]});
  endtask

  task automatic start_job();
    u_read.allowed = 1'b1;
    u_write.allowed = 1'b1;
    job_start = cycle;
    write_top(CONTROL, {30'd0, counts, 1'b1});
  endtask

  task automatic wait_done();
    logic [31:0] value;
    realtime limit;

    limit = $realtime + 40000.0 + 50.0 * real'(doc_length / 64 + tape_entries / 8);
    do begin
      read_top(STATUS, value);
      if ((value & ABORTED) != 0) begin
        fail($sformatf("job %s reads as aborted, STATUS %s", case_name, status_text(value)));
      end
      if ($realtime > limit) begin
        fail($sformatf("job %s is not done after %0d cycles, STATUS %s", case_name, cycle - job_start,
                       status_text(value)));
      end
    end while ((value & DONE) == 0);
  endtask

  // tape, entry count, errors and traffic of a finished job
  task automatic check_job();
    int differ = 0;
    logic [63:0] expected;

    expect_status(DONE | {17'd0, errors[6:0], 8'd0}, $sformatf("job %s", case_name));
    expect_register(0, TAPE_ENTRIES, '1, tape_entries, $sformatf("job %s", case_name));
    if (u_read.fetched_words() != (doc_length + 63) / 64 || u_read.busy()) begin
      fail($sformatf("job %s is done with %0d of %0d document words read", case_name, u_read.fetched_words(),
                     (doc_length + 63) / 64));
    end
    if (u_write.busy()) begin
      fail($sformatf("job %s is done with write transfers outstanding", case_name));
    end

    for (int i = 0; i < tape_entries; i++) begin
      expected = expected_entry(i);
      if (u_write.state[i] != 2'd2 || u_write.image[i] !== expected) begin
        if (differ < 8) begin
          if (u_write.state[i] == 2'd0) begin
            $display("  entry %0d: expected %h, never written", i, expected);
          end else begin
            $display("  entry %0d: expected %h, written %h%s", i, expected, u_write.image[i],
                     u_write.state[i] == 2'd1 ? " without a response" : "");
          end
        end
        differ++;
      end
    end
    if (differ != 0) begin
      fail($sformatf("job %s: %0d of %0d tape entries differ", case_name, differ, tape_entries));
    end

    u_read.allowed = 1'b0;
    u_write.allowed = 1'b0;
    for (int k = 0; k < chunks; k++) begin
      lane_chunks[k % 4]++;
    end
    lane_entries += longint'(tape_entries);
    $display("job %s, counts %0d: %0d bytes, %0d entries, errors %h, %0d cycles, %0d W beats in %0d bursts, %0d patch writes",
             case_name, counted, doc_length, tape_entries, errors, cycle - job_start, u_write.data_beats,
             u_write.bursts, u_write.patches);
  endtask

  task automatic run_job(input string name, input bit counts_bit);
    prepare_job(name, counts_bit);
    program_job();
    start_job();
    wait_done();
    check_job();
  endtask

  // a document of zero bytes: done at once with an empty tape, no traffic and no errors
  task automatic run_empty_job(input bit counts_bit);
    case_name = "empty";
    doc_address = random_address();
    tape_address = random_address();
    doc_length = 0;
    tape_entries = 0;
    chunks = 0;
    counts = counts_bit;
    counted = COUNTED_REVISION && counts_bit;
    errors = 8'd0;
    u_read.load("", doc_address, 0);
    u_write.clear(tape_address, 0);
    program_job();
    start_job();
    wait_done();
    check_job();
  endtask

  // both AXI channels are in the middle of a burst
  task automatic wait_mid_burst();
    longint limit;

    limit = cycle + 200000;
    do begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("no cycle found with both AXI channels inside a burst");
      end
    end while (!(u_read.in_burst && u_write.in_burst && rd_rvalid));
  endtask

  // runs

  // input rate of the last job, as the Throughput section measures it
  function automatic real input_rate(input string figure);
    real rate;

    rate = u_read.bytes_per_cycle();
    $display("R carried %0d beats in %0d cycles, idle in %0d with no read outstanding and %0d with one",
             u_read.beats, u_read.last_cycle - u_read.first_cycle + 1, u_read.starved, u_read.idle - u_read.starved);
    $display("FIGURE %s %.3f", figure, rate);
    return rate;
  endfunction

  task automatic run_workload();
    real rate;

    power_up();
    run_job("workload", 1'b1);
    rate = input_rate("input_bytes_per_cycle");
    $display("FIGURE cycles %0d", u_read.last_cycle - u_read.first_cycle + 1);
    if (rate < 64.0) begin
      fail($sformatf("input rate %.3f bytes per cycle is below 64", rate));
    end
  endtask

  // Documents whose entries or leftovers come unevenly, each on one line with the run that
  // holds it, the name of its figure and its read peers: the cycles from AR to the first R
  // beat, drawn per burst from the range, and whether the document starts on a 4 KB page, so
  // that the reader's first burst is a whole one. The rate run requires 64 bytes per cycle of
  // its documents, the burst run prints the figure and judges only the tape. A document that
  // runs with two sets of peers has a figure name of its own for each, which +case= selects.
  typedef struct {
    string run;
    string name;
    string figure;
    int latency;
    int latency_max;
    bit page;
  } rate_document;

  rate_document rate_documents [] = '{
    '{"rate", "alternating", "alternating", 4, 4, 1'b1},
    '{"rate", "leftover_lag", "leftover_lag", 4, 4, 1'b1},
    '{"rate", "leftover_next8", "leftover_next8", 4, 4, 1'b1},
    '{"rate", "burst3", "burst3", 4, 4, 1'b1},
    '{"rate", "leftover_chain", "leftover_chain", 4, 4, 1'b1},
    '{"rate", "leftover_alternate", "leftover_alternate", 4, 4, 1'b1},
    '{"rate", "burst1", "burst1", 4, 4, 1'b1},
    '{"rate", "burst3_long", "burst3_long", 4, 4, 1'b1},
    '{"rate", "partial63_65", "partial63_65", 4, 4, 1'b1},
    '{"rate", "partial127_65", "partial127_65", 4, 4, 1'b1},
    '{"rate", "partial57_71", "partial57_71", 4, 4, 1'b1},
    '{"rate", "partial33_95", "partial33_95", 4, 4, 1'b1},
    '{"burst", "leftover_burst24", "leftover_burst24", 4, 4, 1'b1},
    '{"burst", "leftover_burst48", "leftover_burst48", 8, 16, 1'b0},
    '{"burst", "burst2", "burst2", 4, 4, 1'b1},
    '{"burst", "burst4", "burst4", 4, 4, 1'b1},
    '{"burst", "burst8", "burst8", 4, 4, 1'b1},
    '{"burst", "leftover_lag12", "leftover_lag12", 4, 4, 1'b1},
    '{"burst", "leftover_sparse", "leftover_sparse", 4, 4, 1'b1},
    '{"burst", "leftover_burst16", "leftover_burst16", 4, 4, 1'b1},
    '{"burst", "leftover_burst24_long", "leftover_burst24_long", 4, 4, 1'b1},
    '{"burst", "leftover_burst48", "leftover_burst48_page", 4, 4, 1'b1},
    '{"burst", "partial127_1", "partial127_1", 4, 4, 1'b1},
    '{"burst", "dense_tail", "dense_tail", 4, 4, 1'b1}
  };

  // every document of the run runs before the verdict, so that each prints its figure
  task automatic run_rate(input string run, input bit sustained);
    string only = "";
    string missed = "";
    int documents = 0;
    real rate;
    rate_document document;

    power_up();
    void'($value$plusargs("case=%s", only));

    foreach (rate_documents[i]) begin
      document = rate_documents[i];
      if (only == "" ? document.run != run : document.figure != only) begin
        continue;
      end
      documents++;
      u_read.latency = document.latency;
      u_read.latency_max = document.latency_max;
      prepare_job(document.name, 1'b1);
      if (document.page) begin
        doc_address[11:0] = 12'd0;
      end else if (doc_address[11:0] == 12'd0) begin
        doc_address[11:6] = 6'd1;
      end
      u_read.load({"tests/cases/", document.name, "/doc.hex"}, doc_address, doc_length);
      program_job();
      start_job();
      wait_done();
      check_job();
      rate = input_rate({document.figure, "_bytes_per_cycle"});
      if (sustained && rate < 64.0) begin
        missed = {missed, $sformatf(" %s %.2f", document.figure, rate)};
      end
    end

    if (documents == 0) begin
      fail($sformatf("no document of run %s matches case '%s'", run, only));
    end
    if (missed != "") begin
      fail($sformatf("input rate below 64 bytes per cycle:%s", missed));
    end
  endtask

  // The sustained layout at a fixed read latency, from every start 1 to 16 beats before a 1 KB
  // line. R may idle only after the first burst of a start n < 4 beats before the line, for
  // 4 - n cycles.
  task automatic run_latency();
    int latency = 56;
    int lost;
    int allowed;
    int excess = 0;
    string missed = "";

    power_up();
    void'($value$plusargs("latency=%d", latency));
    u_read.latency = latency;
    $display("read latency %0d cycles", latency);

    for (int lead = 1; lead <= 16; lead++) begin
      prepare_job("leftover_chain48", 1'b1);
      doc_address[9:0] = 10'(1024 - 64 * lead);
      u_read.load("tests/cases/leftover_chain48/doc.hex", doc_address, doc_length);
      program_job();
      start_job();
      wait_done();
      check_job();
      lost = int'(u_read.last_cycle - u_read.first_cycle + 1 - u_read.beats);
      allowed = lead < 4 ? 4 - lead : 0;
      $display("start %0d beats before a 1 KB line: %0d cycles lost, %0d allowed", lead, lost, allowed);
      if (lost - allowed > excess) begin
        excess = lost - allowed;
      end
      if (lost > allowed) begin
        missed = {missed, $sformatf(" %0d (%0d lost)", lead, lost)};
      end
    end

    $display("FIGURE latency_excess_cycles %0d", excess);
    if (missed != "") begin
      fail($sformatf("at %0d cycles of read latency R idles beyond the first burst's gap for starts%s beats before a 1 KB line",
                     latency, missed));
    end
  endtask

  task automatic run_patches();
    power_up();
    run_job("small", 1'b1);
    run_job("patchrace", 1'b1);
    run_job("lag", 1'b1);
    u_write.response_delay_max = 24;
    u_write.data_stall_percent = 20;
    run_job("patchrace", 1'b0);

    // patches to held beats
    u_write.response_delay_max = 0;
    u_write.data_stall_percent = 0;
    run_job("heldpatch", 1'b1);
    run_job("holdbuf", 1'b1);
    u_write.response_delay_max = 64;
    run_job("holdbuf", 1'b0);
  endtask

  task automatic run_strings();
    power_up();
    run_job("strings", 1'b1);
    run_job("escapes", 1'b1);
    u_read.gap_percent = 10;
    run_job("strings", 1'b0);
  endtask

  task automatic run_errors();
    power_up();
    run_job("depth", 1'b1);
    run_job("depth", 1'b0);

    // documents cut off inside a token or a container
    run_job("truncated_string", 1'b1);
    run_job("truncated_scalar", 1'b1);
    run_job("truncated_open", 1'b1);
    run_job("truncated_open", 1'b0);

    // the errors of the last job clear when an empty document starts
    run_empty_job(1'b1);
    run_job("small", 1'b0);
  endtask

  task automatic run_dense();
    logic [31:0] value;

    power_up();
    run_job("dense", 1'b1);
    run_job("pairs", 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, LANE_STALLS, value);
      $display("lane %0d: %0d cycles with chunk input stalled", lane, value);
    end
    expect_lanes("after the dense job");
  endtask

  task automatic run_axi();
    power_up();

    // gaps and backpressure on every channel
    u_read.gap_percent = 30;
    u_read.stall_percent = 50;
    u_write.address_stall_percent = 50;
    u_write.data_stall_percent = 40;
    u_write.response_delay_max = 40;
    run_job("counts", 1'b1);

    u_read.gap_percent = 70;
    u_read.stall_percent = 10;
    u_write.address_stall_percent = 10;
    u_write.data_stall_percent = 75;
    u_write.response_delay_max = 200;
    run_job("patchrace", 1'b1);

    // error responses
    u_read.gap_percent = 0;
    u_read.stall_percent = 0;
    u_write.address_stall_percent = 0;
    u_write.data_stall_percent = 0;
    u_write.response_delay_max = 0;
    prepare_job("small", 1'b1);
    u_read.error_word = 1;
    errors |= READ_ERROR;
    program_job();
    start_job();
    wait_done();
    check_job();
    u_read.error_word = -1;

    prepare_job("small", 1'b0);
    u_write.error_burst = 0;
    errors |= WRITE_ERROR;
    program_job();
    start_job();
    wait_done();
    check_job();
    u_write.error_burst = -1;

    // error bits clear with the next start
    run_job("small", 1'b1);
  endtask

  // Empty chunks between chunks of one lane pair, drained after the write channels reopen. AW
  // and W first stay closed from the start until a set number of cycles after R's first beat,
  // stepped over the cycles around the one at which a pair's two rows would land together.
  task automatic run_empty_chunks();
    string only = "";

    void'($value$plusargs("case=%s", only));
    u_read.gap_percent = 0;
    u_read.stall_percent = 0;
    u_read.latency = 2;
    u_read.latency_max = 0;
    u_write.address_stall_percent = 0;
    u_write.data_stall_percent = 0;
    u_write.response_delay_max = 0;

    for (int reopen = 620; reopen < 636; reopen++) begin
      if (only != "" && only != "empty_alternate") begin
        break;
      end
      prepare_job("empty_alternate", 1'(reopen % 2));
      doc_address[11:0] = 12'd0;
      u_read.load("tests/cases/empty_alternate/doc.hex", doc_address, doc_length);
      program_job();
      u_write.closed_until = 64'h7FFF_FFFF_FFFF_FFFF;
      fork
        begin
          wait (u_read.first_cycle >= 0);
          u_write.closed_until = u_read.first_cycle + reopen;
        end
      join_none
      start_job();
      wait_done();
      $display("W closed until %0d cycles after R's first beat", reopen);
      check_job();
    end

    // random runs of empty chunks, with both write channels closed for long stretches
    u_read.latency_max = 8;
    u_write.long_stall_percent = 1;
    u_write.long_stall_max = 800;
    for (int number = 1; number <= 4; number++) begin
      if (only == "" || only == $sformatf("empty_runs%0d", number)) begin
        run_job($sformatf("empty_runs%0d", number), 1'(number % 2));
      end
    end
    u_write.long_stall_percent = 0;
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] pattern_list [0:2] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h9E37_79B9};
    logic [7:0] unused_top [0:3] = '{8'h09, 8'h10, 8'h80, 8'hFF};
    logic [7:0] unused_lane [0:2] = '{8'h04, 8'h55, 8'hFF};

    power_up();

    // reset values
    expect_top_reset("after reset");
    expect_status(32'h0, "after reset");
    expect_register(0, TAPE_ENTRIES, '1, 32'h0, "after reset");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(lane + 1, LANE_STATUS, '1, 32'h0, "after reset");
      expect_register(lane + 1, LANE_CHUNKS, '1, 32'h0, "after reset");
      expect_register(lane + 1, LANE_ENTRIES, '1, 32'h0, "after reset");
      expect_register(lane + 1, LANE_STALLS, '1, 32'h0, "after reset");
    end

    // read-write registers
    foreach (pattern_list[i]) begin
      pattern = pattern_list[i];
      write_top(DOC_ADDR_LO, pattern);
      write_top(DOC_ADDR_HI, ~pattern);
      write_top(DOC_LENGTH, pattern ^ 32'h5A5A_A5A5);
      write_top(TAPE_ADDR_LO, ~pattern);
      write_top(TAPE_ADDR_HI, pattern);
      write_top(CONTROL, pattern & 32'hFFFF_FFFE);
      expect_register(0, DOC_ADDR_LO, '1, pattern & 32'hFFFF_FFC0, "read-write");
      expect_register(0, DOC_ADDR_HI, 32'hFFFF, ~pattern, "read-write");
      expect_register(0, DOC_LENGTH, '1, pattern ^ 32'h5A5A_A5A5, "read-write");
      expect_register(0, TAPE_ADDR_LO, '1, ~pattern & 32'hFFFF_FFC0, "read-write");
      expect_register(0, TAPE_ADDR_HI, 32'hFFFF, pattern, "read-write");
      expect_register(0, CONTROL, 32'h3, pattern & 32'h2, "read-write");
      expect_register(0, ID, '1, ID_VALUE, "read-write");
    end
    write_top(CONTROL, 32'h0);

    // undecoded addresses read zero, and every node acknowledges them
    foreach (unused_top[i]) begin
      write_top(unused_top[i], 32'hFFFF_FFFF);
      expect_register(0, unused_top[i], '1, 32'h0, "undecoded");
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (unused_lane[i]) begin
        u_ring.write(lane + 1, unused_lane[i], 32'hFFFF_FFFF);
        expect_register(lane + 1, unused_lane[i], '1, 32'h0, "undecoded");
      end
    end

    // frames beyond the last node come back untaken
    for (int hop = 5; hop < 8; hop++) begin
      u_ring.read(hop, STATUS, value);
      u_ring.write(hop, DOC_LENGTH, 32'h1234_5678);
    end
    u_ring.read(255, ID, value);
    expect_register(0, DOC_LENGTH, '1, pattern_list[$size(pattern_list) - 1] ^ 32'h5A5A_A5A5, "hops beyond the ring");

    // a job, with writes to its registers while it runs
    prepare_job("workload", 1'b1);
    program_job();
    start_job();
    write_top(CONTROL, 32'h0);
    write_top(DOC_LENGTH, 32'd64);
    write_top(TAPE_ADDR_LO, 32'hFFFF_FFC0);
    write_top(DOC_ADDR_LO, 32'h0);
    write_top(CONTROL, 32'h1);
    read_top(STATUS, value);
    if ((value & BUSY) == 0) begin
      fail($sformatf("the job ended before the writes during it could be checked, STATUS %s", status_text(value)));
    end
    wait_done();
    check_job();
    expect_register(0, CONTROL, 32'h3, 32'h0, "after writes during a job");
    expect_register(0, DOC_LENGTH, '1, 32'd64, "after writes during a job");
    expect_register(0, TAPE_ADDR_LO, '1, 32'hFFFF_FFC0, "after writes during a job");
    expect_register(0, DOC_ADDR_LO, '1, 32'h0, "after writes during a job");
    expect_lanes("after the workload");

    // read-only registers ignore writes
    read_top(STATUS, previous);
    write_top(ID, 32'h0);
    write_top(STATUS, ~previous);
    write_top(TAPE_ENTRIES, 32'h0);
    expect_register(0, ID, '1, ID_VALUE, "read-only");
    expect_register(0, STATUS, '1, previous, "read-only");
    expect_register(0, TAPE_ENTRIES, '1, tape_entries, "read-only");
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 4; address++) begin
        read_lane(lane, 8'(address), previous);
        u_ring.write(lane + 1, 8'(address), ~previous);
        expect_register(lane + 1, 8'(address), '1, previous, "read-only");
      end
    end

    // DONE and the error bits clear when the next job starts
    run_job("depth", 1'b0);
    prepare_job("workload", 1'b0);
    program_job();
    start_job();
    read_top(STATUS, value);
    if ((value & STATUS_FIELDS) != BUSY) begin
      fail($sformatf("STATUS reads %s just after a start, expected busy alone", status_text(value)));
    end
    wait_done();
    check_job();
    expect_lanes("after three jobs");
  endtask

  task automatic run_counts();
    power_up();
    run_job("counts", 1'b1);
    run_job("counts", 1'b0);
    run_job("workload", 1'b0);
  endtask

  // resets in mid-traffic

  // the first frame after a ring reset, presented in the first cycle after the synchronizer releases
  task automatic first_ring_access();
    logic [31:0] value;

    @(posedge ring_clk);
    #(1.0);
    read_top(ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h in the first frame after the ring reset", value));
    end
  endtask

  // A start that meets a reset, judged once both sides have settled. A start accepted before a
  // core reset alone must end in a job or in ABORTED. A ring reset clears ABORTED whatever
  // happened, so accepted is clear there.
  task automatic settle_trial(input string what, input bit accepted);
    logic [31:0] value;
    logic [31:0] control;
    realtime limit;

    limit = $realtime + 20000.0;
    do begin
      read_top(STATUS, value);
      if ($realtime > limit) begin
        fail($sformatf("%s: still busy, STATUS %s", what, status_text(value)));
      end
    end while ((value & BUSY) != 0);
    read_top(CONTROL, control);
    if (control[0]) begin
      fail($sformatf("%s: the start request is still pending, STATUS %s", what, status_text(value)));
    end

    if ((value & DONE) != 0) begin
      // the start survived and the job ran after the reset
      if ((value & ABORTED) != 0) begin
        fail($sformatf("%s: done and aborted together, STATUS %s", what, status_text(value)));
      end
      $display("%s: the job ran after the reset", what);
      check_job();
    end else begin
      // no job: nothing may move on either AXI port
      #(300.0);
      read_top(STATUS, value);
      if ((value & (BUSY | DONE)) != 0) begin
        fail($sformatf("%s: a job started late, STATUS %s", what, status_text(value)));
      end
      if (u_read.bursts != 0 || u_write.bursts != 0) begin
        fail($sformatf("%s: AXI traffic without a job", what));
      end
      u_read.allowed = 1'b0;
      u_write.allowed = 1'b0;
      if ((value & ABORTED) != 0) begin
        $display("%s: no job after the reset, aborted", what);
      end else if (accepted) begin
        fail($sformatf("%s: the start was accepted and no job ran, but ABORTED is clear, STATUS %s", what,
                       status_text(value)));
      end else begin
        $display("%s: no job after the reset", what);
      end
    end
  endtask

  // the job's memories as before its start, so that traffic after a reset counts as a new job
  task automatic rearm();
    u_read.load({"tests/cases/", case_name, "/doc.hex"}, doc_address, doc_length);
    u_write.clear(tape_address, tape_entries);
    u_read.allowed = 1'b1;
    u_write.allowed = 1'b1;
  endtask

  // the job registers after a ring reset
  task automatic expect_ring_reset(input string what);
    expect_register(0, CONTROL, 32'h3, 32'h0, what);
    expect_register(0, DOC_LENGTH, '1, 32'h0, what);
  endtask

  // the same job again, programmed unless the ring still holds it
  task automatic repeat_job(input bit reprogram);
    rearm();
    if (reprogram) begin
      program_job();
    end
    start_job();
    wait_done();
    check_job();
  endtask

  // a start write, with offset counted from its last symbol when sent is set
  task automatic start_then(input real offset, input bit sent);
    rearm();
    u_ring.post(0, 1'b1, CONTROL, {30'd0, counts, 1'b1});
    if (sent) begin
      u_ring.wait_sent();
    end
    #(offset);
  endtask

  task automatic core_trial(input real offset);
    string what;

    what = $sformatf("core reset %.2f ns after a start was sent", offset);
    if (offset < 0.0) begin
      rearm();
      fork
        reset_core(RESET_NS);
        begin
          #(-offset);
          u_ring.post(0, 1'b1, CONTROL, {30'd0, counts, 1'b1});
        end
      join
    end else begin
      start_then(offset, 1'b0);
      reset_core(RESET_NS);
    end
    rearm();
    #(100.0);
    u_ring.forget();
    settle_trial(what, 1'b1);
    repeat_job(1'b0);
  endtask

  task automatic both_trial(input real offset);
    string what;

    what = $sformatf("both resets %.2f ns after a start", offset);
    start_then(offset, 1'b1);
    reset_both(RESET_NS);
    first_ring_access();
    u_ring.forget();
    expect_ring_reset(what);
    expect_status(32'h0, what);
    #(300.0);
    expect_status(32'h0, what);
    $display("%s: reset state", what);
    repeat_job(1'b1);
  endtask

  task automatic ring_trial(input real offset);
    string what;

    what = $sformatf("ring reset %.2f ns after a start", offset);
    reset_core(RESET_NS);
    #(100.0);
    start_then(offset, 1'b1);
    reset_ring(RESET_NS);
    first_ring_access();
    u_ring.forget();
    expect_ring_reset(what);
    settle_trial(what, 1'b0);
    repeat_job(1'b1);
  endtask

  // The START frame is handed to the ring master lead ns before the core reset falls. Its write
  // lands in the ring cycle that begins 79 ns after the hand-over, and the ring side first sees
  // the reset in the cycle that begins at the third ring edge after the fall, so a lead of 49 to
  // 59 ns puts the write in that cycle.
  task automatic start_at_reset_trial(input real lead);
    string what;
    logic [31:0] value;

    what = $sformatf("START handed over %.2f ns before a core reset", lead);
    reset_both(RESET_NS);
    first_ring_access();
    rearm();
    program_job();
    expect_status(32'h0, what);

    @(posedge ring_clk);
    #(1.0);
    u_ring.post(0, 1'b1, CONTROL, {30'd0, counts, 1'b1});
    #(lead);
    reset_core(150.0);
    #(1500.0);
    u_ring.forget();

    read_top(STATUS, value);
    if ((value & STATUS_FIELDS) != ABORTED) begin
      fail($sformatf("%s: STATUS reads %s, expected aborted alone", what, status_text(value)));
    end
    expect_register(0, CONTROL, 32'h1, 32'h0, what);
    if (u_read.bursts != 0 || u_write.bursts != 0) begin
      fail($sformatf("%s: %0d AR and %0d AW bursts without a job", what, u_read.bursts, u_write.bursts));
    end
    $display("%s: aborted, no job", what);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;

    // random start state, then both resets together at their minimum length
    power_on();
    first_ring_access();
    expect_top_reset("after both resets from a random state");
    expect_status(32'h0, "after both resets from a random state");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(lane + 1, LANE_STATUS, '1, 32'h0, "after both resets from a random state");
      expect_register(lane + 1, LANE_CHUNKS, '1, 32'h0, "after both resets from a random state");
      expect_register(lane + 1, LANE_ENTRIES, '1, 32'h0, "after both resets from a random state");
    end
    run_job("small", 1'b1);

    // core reset alone inside a read burst and a write burst
    prepare_job("workload", 1'b1);
    program_job();
    start_job();
    wait_mid_burst();
    reset_core(RESET_NS);
    #(200.0);
    expect_status(ABORTED, "after a core reset in mid-burst");
    expect_top_kept("after a core reset in mid-burst");
    expect_lanes("after a core reset in mid-burst");
    run_job("counts", 1'b1);
    expect_lanes("after a job following a core reset");

    // the start handshake met by each reset, one trial at least in every ring cycle
    prepare_job("small", 1'b1);
    program_job();
    for (int step = 0; step < steps + 8; step++) begin
      core_trial(7.37 * step - 59.0);
    end
    for (int step = 0; step < steps; step++) begin
      both_trial(7.37 * step);
    end

    // a START landing as the ring first sees a core reset, and a ring cycle either side
    for (int step = 0; step < 12; step++) begin
      start_at_reset_trial(39.0 + 2.5 * step);
    end
    run_job("small", 1'b1);
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;

    // random start state, then both resets together at their minimum length
    power_on();
    first_ring_access();
    expect_top_reset("after both resets from a random state");
    run_job("small", 1'b1);

    // ring reset alone in mid-job, with a frame sent while it is held
    prepare_job("workload", 1'b1);
    program_job();
    start_job();
    wait (u_write.data_beats > 0);
    off_edge();
    ring_rst_n = 1'b0;
    u_ring.post(0, 1'b1, DOC_LENGTH, 32'h0000_1234);
    u_ring.wait_sent();
    #(20.0);
    ring_rst_n = 1'b1;
    first_ring_access();
    u_ring.forget();
    expect_top_reset("after a ring reset in mid-job");
    wait_done();
    check_job();
    expect_lanes("after a ring reset in mid-job");

    // the start handshake met by a ring reset, one trial at least in every ring cycle
    prepare_job("small", 1'b1);
    program_job();
    for (int step = 0; step < steps; step++) begin
      ring_trial(7.37 * step);
    end
  endtask

endmodule
