module jtb_lane_feed #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_local_n,
  input  logic             scan_en,

  input  logic             job_start,
  input  logic             job_counts,
  input  logic [3:0]       job_last_word,
  input  logic             job_last_half,
  input  logic [4:0]       job_last_bytes,

  // staging state
  input  logic [3:0]       slot_next,
  input  logic [4:0]       write_chunk,
  input  logic [2:0]       write_beat,
  input  logic [3:0]       slot_known,
  input  logic [3:0][2:0]  slot_state,
  input  logic [3:0]       slot_end,

  // staging reads
  output logic             read_valid,
  output logic [1:0]       read_sram,
  output logic [5:0]       read_address,
  input  logic [3:0][255:0] sram_data,
  output logic             chunk_done,
  output logic [1:0]       chunk_done_round,

  // lane chunk port
  output logic             lane_valid,
  input  logic             lane_ready,
  output logic [127:0]     lane_data,
  output logic [4:0]       lane_bytes,
  output logic             lane_first,
  output logic             lane_last,
  output logic [2:0]       lane_state,
  output logic             lane_counts,
  output logic             lane_doc_end
);

  logic [2:0]  round;
  logic [3:0]  word;
  logic [3:0]  reserved;
  logic [3:0]  filled;
  logic [1:0]  head;
  logic        half;
  logic        ready_seen;
  logic        capture_valid;
  logic [1:0]  capture_entry;

  logic [3:0]  entry_first;
  logic [3:0]  entry_last;
  logic [3:0]  entry_doc_end;
  logic [3:0][2:0] entry_state;
  wire  [3:0][255:0] entry_data;
  logic [255:0] head_word;

  logic [1:0]  bank;
  logic        chunk_known;
  logic        chunk_end;
  logic [3:0]  last_word;
  logic [4:0]  chunk_distance;
  logic        chunk_written;
  logic        word_written;
  logic        issue;
  logic        issue_last;

  logic        advance;
  logic        word_final;
  logic        chunk_final;
  logic [3:0]  reserve_set;
  logic [3:0]  fill_set;
  logic [3:0]  entry_clear;

  // read of the next word in this lane's slot
  assign bank = word[1:0];
  assign chunk_known = slot_known[round[1:0]];
  assign chunk_end = slot_end[round[1:0]];
  assign last_word = chunk_end ? job_last_word : 4'd15;
  assign chunk_distance = write_chunk - {round, LANE};
  assign chunk_written = (chunk_distance != 5'd0) && (chunk_distance <= 5'd16);
  assign word_written = chunk_written || ((chunk_distance == 5'd0) && (write_beat > word[3:1]));
  assign issue = slot_next[bank] && chunk_known && word_written && !reserved[bank];
  assign issue_last = issue && (word == last_word);

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      round <= 3'd0;
      word <= 4'd0;
      read_valid <= 1'b0;
      chunk_done <= 1'b0;
    end else begin
      read_valid <= issue;
      chunk_done <= issue_last;
      if (issue_last) begin
        round <= round + 3'd1;
        word <= 4'd0;
      end else if (issue) begin
        word <= word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_sram <= bank;
    read_address <= {round[1:0], LANE, word[3:2]};
    chunk_done_round <= round[1:0];
  end

  // entry tags, written with the read
  always_ff @(posedge clk) begin
    if (issue) begin
      entry_first[bank] <= (word == 4'd0);
      entry_last[bank] <= (word == last_word);
      entry_doc_end[bank] <= chunk_end;
      entry_state[bank] <= slot_state[round[1:0]];
    end
  end

  // read data lands in the entry of its own SRAM
  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
    capture_entry <= read_sram;
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic         gated_clock;
    logic [255:0] stored;

    jtb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture_valid && capture_entry == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= sram_data[index];
    end

    assign entry_data[index] = stored;
  end

  // output beat, presented two cycles after ready was seen
  assign advance = ready_seen && filled[head];
  assign word_final = half || (entry_last[head] && entry_doc_end[head] && !job_last_half);
  assign chunk_final = entry_last[head] && word_final;
  assign head_word = entry_data[head];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      head <= 2'd0;
      half <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= advance;
      if (advance && word_final) begin
        head <= head + 2'd1;
        half <= 1'b0;
      end else if (advance) begin
        half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= half ? head_word[255:128] : head_word[127:0];
    lane_first <= entry_first[head] && !half;
    lane_last <= chunk_final;
    lane_bytes <= (chunk_final && entry_doc_end[head]) ? job_last_bytes : 5'd16;
    lane_state <= entry_state[head];
    lane_doc_end <= entry_doc_end[head];
    lane_counts <= job_counts;
  end

  // entry occupancy
  always_comb begin
    reserve_set = 4'd0;
    fill_set = 4'd0;
    entry_clear = 4'd0;
    reserve_set[bank] = issue;
    fill_set[capture_entry] = capture_valid;
    entry_clear[head] = advance && word_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      reserved <= 4'd0;
      filled <= 4'd0;
    end else begin
      reserved <= (reserved | reserve_set) & ~entry_clear;
      filled <= (filled | fill_set) & ~entry_clear;
    end
  end

  capture_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !capture_valid || (reserved[capture_entry] && !filled[capture_entry]));

  filled_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    filled == (filled & reserved));

endmodule
