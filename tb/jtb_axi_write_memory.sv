`timescale 1ns/1ps

module jtb_axi_write_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int ENTRIES = 65536;
  localparam int QUEUE = 1024;

  // tape image, one state per entry: 0 never written, 1 written without response, 2 responded
  logic [63:0]  image [0:ENTRIES-1];
  logic [1:0]   state [0:ENTRIES-1];
  longint       response_cycle [0:ENTRIES-1];
  int           owner [0:ENTRIES-1];
  logic [47:0]  base = '0;
  int           entries = 0;
  bit           allowed = 1'b0;

  // settings
  int           address_stall_percent = 0;
  int           data_stall_percent = 0;
  int           response_delay_max = 0;
  int           error_burst = -1;
  longint       closed_until = 0;
  int           long_stall_percent = 0;
  int           long_stall_max = 0;

  // counters
  longint       cycle = 0;
  longint       data_beats = 0;
  longint       bursts = 0;
  longint       patches = 0;
  longint       responses = 0;
  bit           in_burst = 1'b0;

  // reset window
  bit           armed = 1'b0;
  int           settle = 0;
  bit           quiet;

  // accepted addresses
  logic [47:0]  address_queue [0:QUEUE-1];
  int           length_queue [0:QUEUE-1];
  longint       address_since_queue [0:QUEUE-1];
  int           address_head = 0;
  int           address_tail = 0;

  // accepted data beats
  logic [511:0] data_queue [0:QUEUE-1];
  logic [63:0]  strobe_queue [0:QUEUE-1];
  logic         last_queue [0:QUEUE-1];
  longint       data_since_queue [0:QUEUE-1];
  int           data_head = 0;
  int           data_tail = 0;

  // burst being assembled
  int           beat = 0;
  longint       issue_cycle = 0;
  int           burst_low = 0;
  int           burst_high = -1;

  // responses owed, in order
  int           response_burst [0:QUEUE-1];
  longint       response_due [0:QUEUE-1];
  int           response_low [0:QUEUE-1];
  int           response_high [0:QUEUE-1];
  int           response_head = 0;
  int           response_tail = 0;

  // handshake timing and stability
  longint       address_since = 0;
  longint       data_since = 0;
  logic         held_awvalid = 1'b0;
  logic [47:0]  held_awaddr = '0;
  logic [7:0]   held_awlen = '0;
  logic         held_wvalid = 1'b0;
  logic [511:0] held_wdata = '0;
  logic [63:0]  held_wstrb = '0;
  logic         held_wlast = 1'b0;
  logic         prior_awvalid = 1'b0;
  logic         prior_wvalid = 1'b0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    for (int i = 0; i < ENTRIES; i++) begin
      image[i] = '0;
      state[i] = 2'd0;
      response_cycle[i] = 0;
      owner[i] = -1;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL write port at %0t: %s", $realtime, message);
    $fatal(1, "write port: %s", message);
  endfunction

  task automatic clear(input logic [47:0] address, input int count);
    for (int i = 0; i < ENTRIES; i++) begin
      image[i] = '0;
      state[i] = 2'd0;
      owner[i] = -1;
    end
    base = address;
    entries = count;
    data_beats = 0;
    bursts = 0;
    patches = 0;
    responses = 0;
  endtask

  function automatic bit busy();
    return address_head != address_tail || data_head != data_tail || response_head != response_tail;
  endfunction

  function automatic int unwritten();
    int count = 0;
    for (int i = 0; i < entries; i++) begin
      count += int'(state[i] == 2'd0);
    end
    return count;
  endfunction

  // one beat of the burst at the head of the address queue
  task automatic take_beat(input logic [511:0] data, input logic [63:0] strobe, input logic last,
                           input longint since);
    logic [47:0] address;
    int length;
    longint offset;
    int index;
    int strobed;
    int rewritten;
    int patched;

    address = {address_queue[address_head][47:6], 6'd0} + 48'(64 * beat);
    length = length_queue[address_head];
    if (beat == 0) begin
      issue_cycle = address_since_queue[address_head] < since ? address_since_queue[address_head] : since;
      burst_low = ENTRIES;
      burst_high = -1;
    end
    if (beat == 0 && (strobe & ((64'd1 << address_queue[address_head][5:0]) - 64'd1)) != 64'd0) begin
      fail($sformatf("W strobe %h sets bytes below the unaligned address %h", strobe, address_queue[address_head]));
    end
    if (last != (beat == length)) begin
      fail($sformatf("WLAST is %0d on beat %0d of a burst of %0d beats at %h", last, beat, length + 1,
                     address_queue[address_head]));
    end

    strobed = 0;
    rewritten = 0;
    patched = -1;
    for (int group = 0; group < 8; group++) begin
      logic [7:0] lanes = strobe[8 * group +: 8];
      if (lanes == 8'h00) begin
        continue;
      end
      if (lanes != 8'hFF) begin
        fail($sformatf("W strobe %h at %h covers part of an entry", strobe, address));
      end
      offset = longint'(address) + 8 * group - longint'(base);
      if (offset < 0 || offset / 8 >= longint'(entries)) begin
        fail($sformatf("write to %h lies outside the tape of %0d entries at %h", address + 48'(8 * group),
                       entries, base));
      end
      index = int'(offset / 8);
      strobed++;
      if (state[index] != 2'd0) begin
        rewritten++;
        patched = index;
      end
    end

    if (strobed == 0) begin
      fail($sformatf("W beat at %h has no strobe", address));
    end else if (rewritten != 0) begin
      // a patch of one entry, issued after the response that carried the entry before
      if (strobed != 1 || rewritten != 1 || length != 0) begin
        fail($sformatf("W beat at %h rewrites %0d entries in a burst of %0d beats with strobe %h",
                       address, rewritten, length + 1, strobe));
      end
      if (state[patched] != 2'd2) begin
        fail($sformatf("patch of entry %0d issued before the write response of the burst that wrote it", patched));
      end
      if (response_cycle[patched] >= issue_cycle) begin
        fail($sformatf("patch of entry %0d issued in cycle %0d, not after its write response in cycle %0d",
                       patched, issue_cycle, response_cycle[patched]));
      end
      patches++;
    end else begin
      // a first write strobes exactly the tape's entries in the beat
      for (int group = 0; group < 8; group++) begin
        offset = longint'(address) + 8 * group - longint'(base);
        if (offset >= 0 && offset / 8 < longint'(entries) && strobe[8 * group] == 1'b0) begin
          fail($sformatf("W beat at %h leaves tape entry %0d out of its strobe %h", address, offset / 8, strobe));
        end
      end
    end

    for (int group = 0; group < 8; group++) begin
      if (strobe[8 * group]) begin
        index = int'((longint'(address) + 8 * group - longint'(base)) / 8);
        image[index] = data[64 * group +: 64];
        state[index] = 2'd1;
        owner[index] = int'(bursts);
        burst_low = index < burst_low ? index : burst_low;
        burst_high = index > burst_high ? index : burst_high;
      end
    end

    data_beats++;
    if (beat == length) begin
      if ((response_tail + 1) % QUEUE == response_head) begin
        fail("more than 1023 write responses owed");
      end
      response_burst[response_tail] = int'(bursts);
      response_due[response_tail] = cycle + longint'($urandom_range(response_delay_max));
      response_low[response_tail] = burst_low;
      response_high[response_tail] = burst_high;
      response_tail = (response_tail + 1) % QUEUE;
      address_head = (address_head + 1) % QUEUE;
      bursts++;
      beat = 0;
    end else begin
      beat++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    quiet = !rst_n || settle < 2;
    if (!rst_n) begin
      armed = 1'b1;
    end
    settle = rst_n ? (settle < 3 ? settle + 1 : 3) : 0;

    // first cycle of each request, for the patch ordering rule
    if (awvalid && !prior_awvalid) begin
      address_since = cycle;
    end
    if (wvalid && !prior_wvalid) begin
      data_since = cycle;
    end

    if (armed && quiet) begin
      if (awvalid && awready) begin
        fail("AW handshake while the core is in reset");
      end
      if (wvalid && wready) begin
        fail("W handshake while the core is in reset");
      end
      if (bvalid && bready) begin
        fail("B handshake while the core is in reset");
      end
      address_head = 0;
      address_tail = 0;
      data_head = 0;
      data_tail = 0;
      response_head = 0;
      response_tail = 0;
      beat = 0;
      in_burst = 1'b0;
      bvalid <= 1'b0;
      awready <= ($urandom_range(99) >= address_stall_percent);
      wready <= ($urandom_range(99) >= data_stall_percent);
    end else if (armed) begin
      if (!bready) begin
        fail("BREADY is low outside reset");
      end
      if (held_awvalid && !(awvalid && awaddr == held_awaddr && awlen == held_awlen)) begin
        fail("AW request changed or withdrawn before its handshake");
      end
      if (held_wvalid && !(wvalid && wdata == held_wdata && wstrb == held_wstrb && wlast == held_wlast)) begin
        fail("W beat changed or withdrawn before its handshake");
      end

      if ((awvalid && awready) || (wvalid && wready)) begin
        if (!allowed) begin
          fail("write transfer while no job is running");
        end
      end

      if (awvalid && awready) begin
        if (awlen > 8'd63) begin
          fail($sformatf("AW length %0d is over 63", awlen));
        end
        if (int'(awaddr[11:6]) * 64 + 64 * (int'(awlen) + 1) > 4096) begin
          fail($sformatf("AW burst at %h of %0d beats crosses 4 KB", awaddr, awlen + 1));
        end
        address_queue[address_tail] = awaddr;
        length_queue[address_tail] = int'(awlen);
        address_since_queue[address_tail] = address_since;
        address_tail = (address_tail + 1) % QUEUE;
      end

      if (wvalid && wready) begin
        data_queue[data_tail] = wdata;
        strobe_queue[data_tail] = wstrb;
        last_queue[data_tail] = wlast;
        data_since_queue[data_tail] = data_since;
        data_tail = (data_tail + 1) % QUEUE;
        in_burst = !wlast;
        if (data_tail == data_head) begin
          fail("more than 1023 W beats ahead of their addresses");
        end
      end

      while (address_head != address_tail && data_head != data_tail) begin
        take_beat(data_queue[data_head], strobe_queue[data_head], last_queue[data_head], data_since_queue[data_head]);
        data_head = (data_head + 1) % QUEUE;
      end

      // write response
      if (bvalid && bready) begin
        for (int i = response_low[response_head]; i <= response_high[response_head]; i++) begin
          if (owner[i] == response_burst[response_head]) begin
            state[i] = 2'd2;
            response_cycle[i] = cycle;
          end
        end
        response_head = (response_head + 1) % QUEUE;
        responses++;
      end
      if (!bvalid || bready) begin
        if (response_head != response_tail && response_due[response_head] <= cycle) begin
          bvalid <= 1'b1;
          bresp <= (response_burst[response_head] == error_burst) ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'b00;
        end
      end

      // long stalls close AW and W together, without changing the draws of other runs
      if (long_stall_percent != 0 && cycle >= closed_until && $urandom_range(99) < long_stall_percent) begin
        closed_until = cycle + 1 + longint'($urandom_range(long_stall_max));
      end
      awready <= ($urandom_range(99) >= address_stall_percent) && cycle + 1 >= closed_until;
      wready <= ($urandom_range(99) >= data_stall_percent) && cycle + 1 >= closed_until;
    end

    held_awvalid <= armed && !quiet && awvalid && !awready;
    held_awaddr <= awaddr;
    held_awlen <= awlen;
    held_wvalid <= armed && !quiet && wvalid && !wready;
    held_wdata <= wdata;
    held_wstrb <= wstrb;
    held_wlast <= wlast;
    prior_awvalid <= awvalid && !(awvalid && awready);
    prior_wvalid <= wvalid && !(wvalid && wready);
  end

endmodule
