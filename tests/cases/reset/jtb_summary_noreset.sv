module jtb_summary (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // chunk summaries from the front end
  input  logic        chunk_summary_valid,
  input  logic [9:0]  chunk_summary_entries,
  input  logic [9:0]  chunk_summary_closes,
  input  logic [9:0]  chunk_summary_opens,
  input  logic [9:0]  chunk_summary_low_count,
  input  logic [9:0]  chunk_summary_head_length,
  input  logic        chunk_summary_head_open,
  input  logic        chunk_summary_tail_open,
  input  logic [8:0]  chunk_summary_tail_offset,
  input  logic        chunk_summary_error,

  // summary port
  output logic        summary_valid,
  input  logic        summary_ready,
  output logic [9:0]  summary_entries,
  output logic [9:0]  summary_closes,
  output logic [9:0]  summary_opens,
  output logic [9:0]  summary_low_count,
  output logic [9:0]  summary_head_length,
  output logic        summary_head_open,
  output logic        summary_tail_open,
  output logic [8:0]  summary_tail_offset,
  output logic        summary_error,

  // a summary has left, so its chunk's records may follow
  output logic        summary_sent
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 62;

  logic [WIDTH-1:0] incoming;

  assign incoming = {
    chunk_summary_entries,
    chunk_summary_closes,
    chunk_summary_opens,
    chunk_summary_low_count,
    chunk_summary_head_length,
    chunk_summary_head_open,
    chunk_summary_tail_open,
    chunk_summary_tail_offset,
    chunk_summary_error
  };

  // ready as seen at the pin three cycles back, which allows a send now
  logic ready_pin;
  logic ready_one;
  logic ready_two;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_pin <= 1'b0;
      ready_one <= 1'b0;
      ready_two <= 1'b0;
    end else begin
      ready_pin <= summary_ready && rst_sync_n;
      ready_one <= ready_pin;
      ready_two <= ready_one;
    end
  end

  // queue of summaries waiting for the port
  logic [DEPTH-1:0][WIDTH-1:0] queue;
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [2:0]                  count;
  logic                        send;
  logic                        send_queued;
  logic                        push;

  assign send = ready_two && (count != '0 || chunk_summary_valid);
  assign send_queued = send && count != '0;
  assign push = chunk_summary_valid && !(send && count == '0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + 2'(send_queued);
      tail <= tail + 2'(push);
    end
  end

  // the queue count is left without its reset
  always_ff @(posedge clk) begin
    count <= count + 3'(push) - 3'(send_queued);
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    jtb_load_register #(.WIDTH(WIDTH)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (push && tail == 2'(k)),
      .data_in  (incoming),
      .data_out (queue[k])
    );
  end

  // east-edge port register
  logic             valid_pin;
  logic [WIDTH-1:0] outgoing;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= send;
    end
  end

  jtb_load_register #(.WIDTH(WIDTH)) u_outgoing (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (send),
    .data_in  (count != '0 ? queue[head] : incoming),
    .data_out (outgoing)
  );

  assign summary_valid = valid_pin && rst_sync_n;
  assign {
    summary_entries,
    summary_closes,
    summary_opens,
    summary_low_count,
    summary_head_length,
    summary_head_open,
    summary_tail_open,
    summary_tail_offset,
    summary_error
  } = outgoing;
  assign summary_sent = send;

  // the front end never finds the queue full
  assert property (@(posedge clk) disable iff (!rst_sync_n) !push || count < 3'(DEPTH) || send_queued);

endmodule
