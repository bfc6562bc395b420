`timescale 1ps / 1ps

module jtb_top_reset_tb;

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
  logic         rd_arready = 1'b1;
  logic [511:0] rd_rdata = '0;
  logic [1:0]   rd_rresp = 2'd0;
  logic         rd_rlast = 1'b0;
  logic         rd_rvalid = 1'b0;
  logic         wr_awready = 1'b1;
  logic         wr_wready = 1'b1;
  logic [1:0]   wr_bresp = 2'd0;
  logic         wr_bvalid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_in_frame = 1'b0;

  // outputs
  logic [7:0]   scan_out;
  logic [47:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_arvalid;
  logic         rd_rready;
  logic [47:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic         wr_awvalid;
  logic [511:0] wr_wdata;
  logic [63:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_wvalid;
  logic         wr_bready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  jtb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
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

  // port numbers for the fault tables
  localparam int RD_ARVALID = 0;
  localparam int RD_RREADY = 1;
  localparam int WR_AWVALID = 2;
  localparam int WR_WVALID = 3;
  localparam int WR_BREADY = 4;
  localparam int WR_WLAST = 5;
  localparam int RD_ARADDR = 6;
  localparam int RD_ARLEN = 7;
  localparam int WR_AWADDR = 8;
  localparam int WR_AWLEN = 9;
  localparam int WR_WDATA = 10;
  localparam int WR_WSTRB = 11;
  localparam int RING_OUT_DATA = 12;
  localparam int RING_OUT_FRAME = 13;
  localparam int SCAN_OUT = 14;
  localparam int PORTS = 15;

  // fault kinds
  localparam int UNKNOWN = 0;
  localparam int BUSY = 1;
  localparam int SPURIOUS = 2;

  string port_name [PORTS];
  string kind_name [3];
  int    fault_count [3][PORTS];
  int    fault_cycle [3][PORTS];

  initial begin
    port_name[RD_ARVALID] = "rd_arvalid";
    port_name[RD_RREADY] = "rd_rready";
    port_name[WR_AWVALID] = "wr_awvalid";
    port_name[WR_WVALID] = "wr_wvalid";
    port_name[WR_BREADY] = "wr_bready";
    port_name[WR_WLAST] = "wr_wlast";
    port_name[RD_ARADDR] = "rd_araddr";
    port_name[RD_ARLEN] = "rd_arlen";
    port_name[WR_AWADDR] = "wr_awaddr";
    port_name[WR_AWLEN] = "wr_awlen";
    port_name[WR_WDATA] = "wr_wdata";
    port_name[WR_WSTRB] = "wr_wstrb";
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
      note(BUSY, RD_ARVALID, core_case, busy(rd_arvalid));
      note(BUSY, RD_RREADY, core_case, busy(rd_rready));
      note(BUSY, WR_AWVALID, core_case, busy(wr_awvalid));
      note(BUSY, WR_WVALID, core_case, busy(wr_wvalid));
      note(BUSY, WR_BREADY, core_case, busy(wr_bready));
    end

    if (core_phase == 2 && core_cycle >= FIRST_JUDGED) begin
      core_judged += 1;
      note(UNKNOWN, RD_ARVALID, core_case, unknown(rd_arvalid, 1));
      note(UNKNOWN, RD_RREADY, core_case, unknown(rd_rready, 1));
      note(UNKNOWN, WR_AWVALID, core_case, unknown(wr_awvalid, 1));
      note(UNKNOWN, WR_WVALID, core_case, unknown(wr_wvalid, 1));
      note(UNKNOWN, WR_BREADY, core_case, unknown(wr_bready, 1));
      note(UNKNOWN, WR_WLAST, core_case, unknown(wr_wlast, 1));

      // payload only with its valid, which idle inputs must never raise
      if (rd_arvalid === 1'b1) begin
        note(UNKNOWN, RD_ARADDR, core_case, unknown(rd_araddr, 48));
        note(UNKNOWN, RD_ARLEN, core_case, unknown(rd_arlen, 8));
      end
      if (wr_awvalid === 1'b1) begin
        note(UNKNOWN, WR_AWADDR, core_case, unknown(wr_awaddr, 48));
        note(UNKNOWN, WR_AWLEN, core_case, unknown(wr_awlen, 8));
      end
      if (wr_wvalid === 1'b1) begin
        note(UNKNOWN, WR_WDATA, core_case, unknown(wr_wdata, 512));
        note(UNKNOWN, WR_WSTRB, core_case, unknown(wr_wstrb, 64));
      end
      note(SPURIOUS, RD_ARVALID, core_case, rd_arvalid === 1'b1);
      note(SPURIOUS, WR_AWVALID, core_case, wr_awvalid === 1'b1);
      note(SPURIOUS, WR_WVALID, core_case, wr_wvalid === 1'b1);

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
      $display("START rd_arvalid=%b rd_rready=%b wr_awvalid=%b wr_wvalid=%b wr_bready=%b wr_wlast=%b ring_out_data=%b ring_out_frame=%b",
               rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, wr_wlast, ring_out_data,
               ring_out_frame);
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
