`timescale 1ns/1ps

module jtb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  output logic [7:0] in_data,
  output logic       in_frame,
  input  logic [7:0] out_data,
  input  logic       out_frame
);

  localparam int SYMBOLS = 7;
  localparam int HOPS = 5;
  localparam int QUEUE = 64;
  localparam int TIMEOUT = 64;

  // symbols to send, bit 8 is the frame bit
  logic [8:0]  send_queue [0:QUEUE-1];
  int          send_head = 0;
  int          send_tail = 0;

  // returned frames
  logic [7:0]  frame_queue [0:QUEUE-1][0:SYMBOLS-1];
  int          frame_head = 0;
  int          frame_tail = 0;
  logic [7:0]  collected [0:SYMBOLS-1];
  int          collected_count = 0;

  // what the block sampled in the last cycles
  logic [8:0]  history [0:HOPS];

  // reset window
  bit          armed = 1'b0;
  int          settle = 0;
  int          clean = 0;
  bit          quiet;

  longint      cycle = 0;
  longint      accesses = 0;

  initial begin
    in_data = 8'd0;
    in_frame = 1'b0;
    for (int i = 0; i <= HOPS; i++) begin
      history[i] = 9'd0;
    end
    for (int i = 0; i < SYMBOLS; i++) begin
      collected[i] = 8'd0;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL ring at %0t: %s", $realtime, message);
    $fatal(1, "ring: %s", message);
  endfunction

  task automatic send(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                      input logic [31:0] data);
    logic [7:0] symbols [0:SYMBOLS-1];

    symbols[0] = hop;
    symbols[1] = command;
    symbols[2] = address;
    for (int i = 0; i < 4; i++) begin
      symbols[3 + i] = data[8 * i +: 8];
    end
    for (int i = 0; i < SYMBOLS; i++) begin
      send_queue[send_tail] = {1'b1, symbols[i]};
      send_tail = (send_tail + 1) % QUEUE;
    end
    send_queue[send_tail] = {1'b0, 8'h00};
    send_tail = (send_tail + 1) % QUEUE;
  endtask

  task automatic wait_sent();
    while (send_head != send_tail) begin
      @(posedge ring_clk);
    end
  endtask

  // one frame there and back, with the rules of the frame format checked on its return
  task automatic access(input logic [7:0] hop, input bit write, input logic [7:0] address,
                        input logic [31:0] data, input logic [7:0] spare_bits, output logic [31:0] result);
    logic [7:0] command;
    logic [7:0] frame [0:SYMBOLS-1];
    logic [31:0] returned;
    bit taken;
    int waited;

    command = {1'b0, spare_bits[6:1], write};
    taken = hop <= 8'd4;
    frame_head = frame_tail;
    send(hop, command, address, data);
    waited = 0;
    while (frame_head == frame_tail) begin
      @(posedge ring_clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("frame to hop %0d address %h did not return", hop, address));
      end
    end
    for (int i = 0; i < SYMBOLS; i++) begin
      frame[i] = frame_queue[frame_head][i];
    end
    frame_head = (frame_head + 1) % QUEUE;
    returned = {frame[6], frame[5], frame[4], frame[3]};

    if (frame[0] != hop - 8'(HOPS)) begin
      fail($sformatf("frame sent with hop %0d returned with hop %0d", hop, frame[0]));
    end
    if (frame[1] != (command | (taken ? 8'h80 : 8'h00))) begin
      fail($sformatf("frame to hop %0d returned command %h for %h", hop, frame[1], command));
    end
    if (frame[2] != address) begin
      fail($sformatf("frame to hop %0d returned address %h for %h", hop, frame[2], address));
    end
    if ((write || !taken) && returned != data) begin
      fail($sformatf("frame to hop %0d address %h returned data %h for %h", hop, address, returned, data));
    end
    accesses++;
    result = returned;
  endtask

  task automatic read(input int hop, input logic [7:0] address, output logic [31:0] value);
    access(8'(hop), 1'b0, address, 32'($urandom), 8'($urandom), value);
  endtask

  task automatic write(input int hop, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    access(8'(hop), 1'b1, address, value, 8'($urandom), ignored);
  endtask

  // a frame that no node may take, such as one sent into a ring in reset
  task automatic post(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value);
    send(8'(hop), {7'd0, write}, address, value);
  endtask

  // drop every frame still out, once the last one sent has had time to return
  task automatic forget();
    wait_sent();
    repeat (HOPS + 3) begin
      @(posedge ring_clk);
    end
    frame_head = frame_tail;
  endtask

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;

    quiet = !ring_rst_n || settle < 2;
    if (!ring_rst_n) begin
      armed = 1'b1;
    end
    settle = ring_rst_n ? (settle < 3 ? settle + 1 : 3) : 0;
    clean = quiet ? 0 : (clean < 8 ? clean + 1 : 8);

    // the sampled input, newest first
    for (int i = HOPS; i > 0; i--) begin
      history[i] = history[i - 1];
    end
    history[0] = {in_frame, in_data};

    if (armed && quiet) begin
      if (out_frame) begin
        fail("frame bit out while the ring is in reset");
      end
      collected_count = 0;
    end else if (armed) begin
      // every symbol takes one cycle per node, and idle symbols pass unchanged
      if (clean > HOPS) begin
        if (out_frame != history[HOPS][8]) begin
          fail($sformatf("frame bit out is %0d, five cycles after %0d went in", out_frame, history[HOPS][8]));
        end
        if (!out_frame && out_data != history[HOPS][7:0]) begin
          fail($sformatf("idle symbol %h came out as %h", history[HOPS][7:0], out_data));
        end
      end

      if (out_frame) begin
        if (collected_count == SYMBOLS) begin
          fail("frame of more than seven symbols returned");
        end
        collected[collected_count] = out_data;
        collected_count++;
      end else if (collected_count != 0) begin
        if (collected_count != SYMBOLS) begin
          fail($sformatf("frame of %0d symbols returned", collected_count));
        end
        for (int i = 0; i < SYMBOLS; i++) begin
          frame_queue[frame_tail][i] = collected[i];
        end
        frame_tail = (frame_tail + 1) % QUEUE;
        collected_count = 0;
      end
    end

    // next symbol
    if (send_head != send_tail) begin
      in_frame <= send_queue[send_head][8];
      in_data <= send_queue[send_head][8] ? send_queue[send_head][7:0] : 8'($urandom);
      send_head = (send_head + 1) % QUEUE;
    end else begin
      in_frame <= 1'b0;
      in_data <= 8'($urandom);
    end
  end

endmodule
