module jtb_distributor (
  input  logic              clk,
  input  logic              rst_local_n,
  input  logic              scan_en,

  input  logic              job_start,
  input  logic [31:0]       job_length,
  input  logic              job_counts,

  input  logic              beat_valid,
  input  logic [511:0]      beat_data,
  output logic              slot_release,

  output logic [3:0]        lane_valid,
  input  logic [3:0]        lane_ready,
  output logic [3:0][127:0] lane_data,
  output logic [3:0][4:0]   lane_bytes,
  output logic [3:0]        lane_first,
  output logic [3:0]        lane_last,
  output logic [3:0][2:0]   lane_state,
  output logic [3:0]        lane_counts,
  output logic [3:0]        lane_doc_end
);

  // scanner string states
  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] INSIDE = 2'd1;
  localparam logic [1:0] ESCAPE = 2'd2;

  // read slot of SRAM s for lane 0, in cycles modulo 8
  localparam logic [11:0] READ_OFFSET = {3'd6, 3'd4, 3'd3, 3'd1};

  // state after a byte, for each state before it: {escape, inside, outside}
  function automatic logic [5:0] byte_step(input logic [7:0] value);
    logic quote;
    logic backslash;
    logic [5:0] step;
    quote = (value == 8'h22);
    backslash = (value == 8'h5C);
    step[1:0] = quote ? INSIDE : OUTSIDE;
    step[3:2] = quote ? OUTSIDE : (backslash ? ESCAPE : INSIDE);
    step[5:4] = INSIDE;
    return step;
  endfunction

  function automatic logic [5:0] compose(input logic [5:0] first, input logic [5:0] second);
    logic [5:0] result;
    for (int start = 0; start < 3; start++) begin
      case (first[2*start +: 2])
        OUTSIDE: result[2*start +: 2] = second[1:0];
        INSIDE:  result[2*start +: 2] = second[3:2];
        default: result[2*start +: 2] = second[5:4];
      endcase
    end
    return result;
  endfunction

  function automatic logic scalar_byte(input logic [7:0] value);
    logic other;
    other = (value == 8'h7B) || (value == 8'h5B) || (value == 8'h7D) || (value == 8'h5D)
         || (value == 8'h2C) || (value == 8'h3A) || (value == 8'h20) || (value == 8'h09)
         || (value == 8'h0A) || (value == 8'h0D) || (value == 8'h22);
    return !other;
  endfunction

  // job constants for the last chunk
  logic [22:0] last_chunk;
  logic [3:0]  last_word;
  logic        last_half;
  logic [4:0]  last_bytes;
  logic [8:0]  tail_offset;

  assign tail_offset = job_length[8:0] - 9'd1;

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_chunk <= job_length[31:9] - {22'd0, job_length[8:0] == 9'd0};
      last_word <= tail_offset[8:5];
      last_half <= tail_offset[4];
      last_bytes <= {1'b0, tail_offset[3:0]} + 5'd1;
    end
  end

  // cycle phase of the staging schedule
  logic [2:0] cycle;
  logic [2:0] cycle_next;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cycle <= 3'd0;
    end else begin
      cycle <= cycle + 3'd1;
    end
  end

  assign cycle_next = cycle + 3'd1;

  // arrival position
  logic [2:0]  arrive_beat;
  logic [22:0] arrive_chunk;

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      arrive_beat <= 3'd0;
      arrive_chunk <= 23'd0;
    end else if (beat_valid) begin
      arrive_beat <= arrive_beat + 3'd1;
      if (arrive_beat == 3'd7) begin
        arrive_chunk <= arrive_chunk + 23'd1;
      end
    end
  end

  // string carry, first stage: eight groups of eight bytes
  logic [7:0][5:0] group_step;
  logic [7:0][5:0] group_step_q;
  logic            carry1_valid;
  logic            carry1_first;
  logic [3:0]      carry1_slot;
  logic            carry1_end;
  logic            carry1_scalar;

  always_comb begin
    logic [7:0][5:0] byte_level;
    logic [3:0][5:0] pair_level;
    logic [1:0][5:0] quad_level;
    for (int group = 0; group < 8; group++) begin
      for (int index = 0; index < 8; index++) begin
        byte_level[index] = byte_step(beat_data[64*group + 8*index +: 8]);
      end
      for (int index = 0; index < 4; index++) begin
        pair_level[index] = compose(byte_level[2*index], byte_level[2*index + 1]);
      end
      for (int index = 0; index < 2; index++) begin
        quad_level[index] = compose(pair_level[2*index], pair_level[2*index + 1]);
      end
      group_step[group] = compose(quad_level[0], quad_level[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      carry1_valid <= 1'b0;
    end else begin
      carry1_valid <= beat_valid;
    end
    group_step_q <= group_step;
    carry1_first <= (arrive_beat == 3'd0);
    carry1_slot <= arrive_chunk[3:0];
    carry1_end <= (arrive_chunk == last_chunk);
    carry1_scalar <= scalar_byte(beat_data[511:504]);
  end

  // string carry, second stage: the whole beat
  logic [5:0] beat_step;
  logic [5:0] beat_step_q;
  logic       carry2_valid;
  logic       carry2_first;
  logic [3:0] carry2_slot;
  logic       carry2_end;
  logic       carry2_scalar;

  always_comb begin
    logic [3:0][5:0] pair_level;
    logic [1:0][5:0] quad_level;
    for (int index = 0; index < 4; index++) begin
      pair_level[index] = compose(group_step_q[2*index], group_step_q[2*index + 1]);
    end
    for (int index = 0; index < 2; index++) begin
      quad_level[index] = compose(pair_level[2*index], pair_level[2*index + 1]);
    end
    beat_step = compose(quad_level[0], quad_level[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      carry2_valid <= 1'b0;
    end else begin
      carry2_valid <= carry1_valid;
    end
    beat_step_q <= beat_step;
    carry2_first <= carry1_first;
    carry2_slot <= carry1_slot;
    carry2_end <= carry1_end;
    carry2_scalar <= carry1_scalar;
  end

  // the one-cycle loop is a 3:1 select
  logic [1:0] carry_string;
  logic       carry_scalar;
  logic [1:0] carry_string_next;
  logic [2:0] carry_state;

  always_comb begin
    case (carry_string)
      OUTSIDE: carry_string_next = beat_step_q[1:0];
      INSIDE:  carry_string_next = beat_step_q[3:2];
      default: carry_string_next = beat_step_q[5:4];
    endcase
  end

  assign carry_state = {carry_scalar, carry_string == ESCAPE, carry_string != OUTSIDE};

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      carry_string <= OUTSIDE;
      carry_scalar <= 1'b0;
    end else if (carry2_valid) begin
      carry_string <= carry_string_next;
      carry_scalar <= (carry_string_next == OUTSIDE) && carry2_scalar;
    end
  end

  // slot table
  logic [15:0]      slot_known;
  logic [15:0][2:0] slot_state;
  logic [15:0]      slot_end;
  logic [15:0]      slot_done;
  logic [3:0]       release_pointer;
  logic [15:0]      slot_learn;
  logic [15:0]      slot_finish;
  logic [15:0]      slot_free;

  logic [3:0]       feed_read_valid;
  logic [3:0][1:0]  feed_read_sram;
  logic [3:0][5:0]  feed_read_address;
  logic [3:0]       feed_done;
  logic [3:0][1:0]  feed_done_round;

  always_comb begin
    slot_learn = 16'd0;
    slot_finish = 16'd0;
    slot_free = 16'd0;
    slot_learn[carry2_slot] = carry2_valid && carry2_first;
    for (int lane = 0; lane < 4; lane++) begin
      if (feed_done[lane]) begin
        slot_finish[{feed_done_round[lane], 2'(lane)}] = 1'b1;
      end
    end
    slot_free[release_pointer] = slot_done[release_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      slot_known <= 16'd0;
      slot_done <= 16'd0;
      release_pointer <= 4'd0;
      slot_release <= 1'b0;
    end else begin
      slot_known <= (slot_known | slot_learn) & ~slot_finish;
      slot_done <= (slot_done | slot_finish) & ~slot_free;
      slot_release <= |slot_free;
      if (|slot_free) begin
        release_pointer <= release_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carry2_valid && carry2_first) begin
      slot_state[carry2_slot] <= carry_state;
      slot_end[carry2_slot] <= carry2_end;
    end
  end

  // staging writes: SRAMs 0 and 1 in even cycles, 2 and 3 in odd cycles
  logic         write_parity;
  logic         write_direct;
  logic         write_hold;
  logic         delay_valid;
  logic [511:0] delay_data;
  logic         delay_clock;
  logic         write_now;
  logic [511:0] write_words;
  logic [4:0]   write_chunk;
  logic [2:0]   write_beat;
  logic [5:0]   write_address;

  assign write_parity = cycle[0];
  assign write_direct = beat_valid && (arrive_beat[0] == write_parity);
  assign write_hold = beat_valid && (arrive_beat[0] != write_parity);

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= write_hold;
    end
  end

  jtb_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (write_hold),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_data <= beat_data;
  end

  assign write_now = write_direct || delay_valid;
  assign write_words = delay_valid ? delay_data : beat_data;
  assign write_address = {write_chunk[3:0], write_beat[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      write_chunk <= 5'd0;
      write_beat <= 3'd0;
    end else if (write_now) begin
      write_beat <= write_beat + 3'd1;
      if (write_beat == 3'd7) begin
        write_chunk <= write_chunk + 5'd1;
      end
    end
  end

  // staging SRAMs
  logic [3:0][255:0] sram_data;
  logic [3:0]        read_enable;
  logic [3:0][5:0]   read_address;

  always_comb begin
    read_enable = 4'd0;
    read_address = '0;
    for (int sram = 0; sram < 4; sram++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (feed_read_valid[lane] && feed_read_sram[lane] == 2'(sram)) begin
          read_enable[sram] = 1'b1;
          read_address[sram] = read_address[sram] | feed_read_address[lane];
        end
      end
    end
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    logic write_phase;

    assign write_phase = (write_parity == 1'(sram / 2));

    jtb_sram_64x256 u_staging (
      .clk        (clk),
      .enable     (write_phase ? write_now : read_enable[sram]),
      .write      (write_phase && write_now),
      .address    (write_phase ? write_address : read_address[sram]),
      .write_data (write_words[256*(sram % 2) +: 256]),
      .read_data  (sram_data[sram])
    );

    phase_check: assert property (@(posedge clk) disable iff (!rst_local_n)
      !read_enable[sram] || !write_phase);
  end

  // lane feeds
  for (genvar lane = 0; lane < 4; lane++) begin : g_feed
    logic [3:0]      slot_next;
    logic [3:0]      feed_known;
    logic [3:0][2:0] feed_state;
    logic [3:0]      feed_end;

    for (genvar sram = 0; sram < 4; sram++) begin : g_slot
      assign slot_next[sram] = (cycle_next == 3'(2*lane) + READ_OFFSET[3*sram +: 3]);
    end

    for (genvar round = 0; round < 4; round++) begin : g_round
      assign feed_known[round] = slot_known[4*round + lane];
      assign feed_state[round] = slot_state[4*round + lane];
      assign feed_end[round] = slot_end[4*round + lane];
    end

    jtb_lane_feed #(
      .LANE (2'(lane))
    ) u_feed (
      .clk              (clk),
      .rst_local_n      (rst_local_n),
      .scan_en          (scan_en),
      .job_start        (job_start),
      .job_counts       (job_counts),
      .job_last_word    (last_word),
      .job_last_half    (last_half),
      .job_last_bytes   (last_bytes),
      .slot_next        (slot_next),
      .write_chunk      (write_chunk),
      .write_beat       (write_beat),
      .slot_known       (feed_known),
      .slot_state       (feed_state),
      .slot_end         (feed_end),
      .read_valid       (feed_read_valid[lane]),
      .read_sram        (feed_read_sram[lane]),
      .read_address     (feed_read_address[lane]),
      .sram_data        (sram_data),
      .chunk_done       (feed_done[lane]),
      .chunk_done_round (feed_done_round[lane]),
      .lane_valid       (lane_valid[lane]),
      .lane_ready       (lane_ready[lane]),
      .lane_data        (lane_data[lane]),
      .lane_bytes       (lane_bytes[lane]),
      .lane_first       (lane_first[lane]),
      .lane_last        (lane_last[lane]),
      .lane_state       (lane_state[lane]),
      .lane_counts      (lane_counts[lane]),
      .lane_doc_end     (lane_doc_end[lane])
    );
  end

  write_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !(write_direct && delay_valid));

endmodule
