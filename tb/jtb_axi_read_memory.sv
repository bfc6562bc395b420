`timescale 1ns/1ps

module jtb_axi_read_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int WORDS = 8192;
  localparam int BURSTS = 256;

  // document image
  logic [511:0] data [0:WORDS-1];
  logic [47:0]  base = '0;
  int           words = 0;
  bit           allowed = 1'b0;
  bit           fetched [0:WORDS-1];

  // settings
  int           gap_percent = 0;
  int           stall_percent = 0;
  int           error_word = -1;
  int           latency = 1;
  int           latency_max = 0;

  // measurement
  longint       cycle = 0;
  longint       beats = 0;
  longint       first_cycle = -1;
  longint       last_cycle = -1;
  longint       bursts = 0;
  longint       idle = 0;
  longint       starved = 0;
  longint       waiting = 0;
  bit           in_burst = 1'b0;

  // reset window
  bit           armed = 1'b0;
  int           settle = 0;
  bit           quiet;

  // outstanding bursts
  logic [47:0]  burst_address [0:BURSTS-1];
  int           burst_length [0:BURSTS-1];
  longint       burst_due [0:BURSTS-1];
  int           head = 0;
  int           tail = 0;
  int           beat = 0;

  // previous cycle, for the stability rule
  logic         held_arvalid = 1'b0;
  logic [47:0]  held_araddr = '0;
  logic [7:0]   held_arlen = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      fetched[i] = 1'b0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL read port at %0t: %s", $realtime, message);
    $fatal(1, "read port: %s", message);
  endfunction

  task automatic load(input string path, input logic [47:0] address, input int bytes);
    for (int i = 0; i < WORDS; i++) begin
      data[i] = '0;
      fetched[i] = 1'b0;
    end
    if (bytes != 0) begin
      $readmemh(path, data);
    end
    base = address;
    words = (bytes + 63) / 64;
    beats = 0;
    bursts = 0;
    idle = 0;
    starved = 0;
    waiting = 0;
    first_cycle = -1;
    last_cycle = -1;
  endtask

  function automatic int fetched_words();
    int count = 0;
    for (int i = 0; i < words; i++) begin
      count += int'(fetched[i]);
    end
    return count;
  endfunction

  function automatic bit busy();
    return head != tail;
  endfunction

  function automatic real bytes_per_cycle();
    if (beats == 0) begin
      return 0.0;
    end
    return real'(beats * 64) / real'(last_cycle - first_cycle + 1);
  endfunction

  // a burst must lie inside the document and fetch no word twice
  task automatic take_burst(input logic [47:0] address, input logic [7:0] length);
    longint offset;
    int first;
    int due;

    if (address[5:0] != 6'd0) begin
      fail($sformatf("AR address %h is not 64-byte aligned", address));
    end
    if (length > 8'd63) begin
      fail($sformatf("AR length %0d is over 63", length));
    end
    if (int'(address[11:0]) + 64 * (int'(length) + 1) > 4096) begin
      fail($sformatf("AR burst at %h of %0d beats crosses 4 KB", address, length + 1));
    end
    offset = longint'(address) - longint'(base);
    if (offset < 0 || offset / 64 + longint'(length) >= longint'(words)) begin
      fail($sformatf("AR burst at %h of %0d beats lies outside the document at %h of %0d words",
                     address, length + 1, base, words));
    end
    first = int'(offset / 64);
    for (int i = 0; i <= int'(length); i++) begin
      if (fetched[first + i]) begin
        fail($sformatf("document word %0d at %h is read twice", first + i, address + 64 * i));
      end
      fetched[first + i] = 1'b1;
    end
    if ((tail + 1) % BURSTS == head) begin
      fail("more than 255 read bursts outstanding");
    end
    burst_address[tail] = address;
    burst_length[tail] = int'(length);
    // a latency range is drawn per burst only when one is set, so other runs keep their draws
    due = latency;
    if (latency_max > latency) begin
      due = $urandom_range(latency_max, latency);
    end
    burst_due[tail] = cycle + longint'(due) - 1;
    tail = (tail + 1) % BURSTS;
    bursts++;
  endtask

  always @(posedge clk) begin
    longint word;

    cycle <= cycle + 1;

    quiet = !rst_n || settle < 2;
    if (!rst_n) begin
      armed = 1'b1;
    end
    settle = rst_n ? (settle < 3 ? settle + 1 : 3) : 0;

    if (armed && quiet) begin
      // no transfer may complete from the first edge of a reset until the synchronizer releases
      if (arvalid && arready) begin
        fail("AR handshake while the core is in reset");
      end
      if (rvalid && rready) begin
        fail("R handshake while the core is in reset");
      end
      head = 0;
      tail = 0;
      beat = 0;
      in_burst = 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      arready <= ($urandom_range(99) >= stall_percent);
    end else if (armed) begin
      if (!rready) begin
        fail("RREADY is low outside reset");
      end
      if (held_arvalid && !(arvalid && araddr == held_araddr && arlen == held_arlen)) begin
        fail("AR request changed or withdrawn before its handshake");
      end

      if (first_cycle >= 0 && head == tail && !(rvalid && rready)) begin
        waiting++;
      end
      if (arvalid && arready) begin
        if (!allowed) begin
          fail($sformatf("AR request for %h while no job is running", araddr));
        end
        take_burst(araddr, arlen);
      end

      // beat accepted, and idle cycles since the last one
      if (rvalid && rready) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        idle += cycle - (last_cycle < 0 ? cycle : last_cycle + 1);
        starved += waiting;
        waiting = 0;
        last_cycle = cycle;
        beats++;
        in_burst = !rlast;
        if (rlast) begin
          head = (head + 1) % BURSTS;
          beat = 0;
        end else begin
          beat++;
        end
      end

      // next beat, with an optional gap, the first of a burst no sooner than latency cycles after its AR
      if ((!rvalid || rready) && head != tail && (beat != 0 || burst_due[head] <= cycle)
          && $urandom_range(99) >= gap_percent) begin
        word = (longint'(burst_address[head]) - longint'(base)) / 64 + longint'(beat);
        rdata <= data[13'(word)];
        rresp <= (int'(word) == error_word) ? 2'b10 : 2'b00;
        rlast <= (beat == burst_length[head]);
        rvalid <= 1'b1;
      end else if (!rvalid || rready) begin
        rvalid <= 1'b0;
        rdata <= {16{32'hDEADBEEF}};
        rlast <= 1'b0;
      end
      arready <= ($urandom_range(99) >= stall_percent);
    end

    held_arvalid <= armed && !quiet && arvalid && !arready;
    held_araddr <= araddr;
    held_arlen <= arlen;
  end

endmodule
