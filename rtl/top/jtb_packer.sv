module jtb_packer (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          job_start,

  // rows from the drain buffer heads, the second only at a chunk boundary
  input  logic          advance,
  input  logic          load,
  input  logic          head_odd,
  input  logic [511:0]  even_row,
  input  logic [7:0]    even_pending,
  input  logic [5:0]    even_rotation,
  input  logic [511:0]  odd_row,
  input  logic [7:0]    odd_pending,
  input  logic [5:0]    odd_rotation,
  input  logic [3:0]    count_first,
  input  logic [3:0]    count_second,
  input  logic [2:0]    start_first,
  input  logic [2:0]    start_second,
  input  logic          tape_last,

  // patch of an entry in the partial beat
  input  logic          patch_valid,
  input  logic [28:0]   patch_beat,
  input  logic [2:0]    patch_position,
  input  logic [28:0]   patch_queued,
  input  logic          patch_advanced,
  input  logic [1:0]    patch_mask,
  input  logic [55:0]   patch_value,
  output logic          patch_accept,

  // the finished beat, registered until advance is high
  output logic          beat_valid,
  output logic [511:0]  beat_data,
  output logic [7:0]    beat_pending,
  output logic [7:0]    beat_strobe,
  output logic [28:0]   beat_number,

  output logic [31:0]   frontier,
  output logic          idle
);

  // partial beat, each entry with its pending flag at bit 64
  logic [7:0][64:0]     partial;
  logic [2:0]           fill;
  logic [28:0]          number;
  logic                 flush_pending;

  // Every row of a chunk lands at the same offset in the beat, the chunk's base modulo 8, which
  // equals the fill when its first row arrives. The offset comes with each row as two one-hot
  // selects, four ways and then two, so each rotation is two levels of and-or.
  function automatic logic [7:0][64:0] rotate_up(
    input logic [511:0] entries,
    input logic [7:0]   waiting,
    input logic [5:0]   rotation
  );
    logic [7:0][64:0] value;
    logic [7:0][64:0] quarter;
    for (int position = 0; position < 8; position++) begin
      value[position] = {waiting[position], entries[position * 64 +: 64]};
    end
    for (int position = 0; position < 8; position++) begin
      quarter[position] = '0;
      for (int step = 0; step < 4; step++) begin
        quarter[position] = quarter[position] | (value[(position - step) & 7] & {65{rotation[step]}});
      end
    end
    for (int position = 0; position < 8; position++) begin
      rotate_up[position] = (quarter[(position - 4) & 7] & {65{rotation[5]}}) | (quarter[position] & {65{rotation[4]}});
    end
  endfunction

  logic [7:0][64:0] even_rotated;
  logic [7:0][64:0] odd_rotated;

  assign even_rotated = rotate_up(even_row, even_pending, even_rotation);
  assign odd_rotated = rotate_up(odd_row, odd_pending, odd_rotation);

  // patch applied before the merge, so a beat that leaves this cycle carries it
  logic [7:0][64:0] partial_patched;

  // The beat test is registered. It compares the held patch and the queue's head, either of
  // which is held in the next cycle, with both values that the beat number can take then. The
  // load of the held patch and the number's step pick one of the four.
  logic held_on_number;
  logic held_on_next;
  logic queued_on_number;
  logic queued_on_next;
  logic number_stepped;
  logic patch_on_beat;

  assign patch_on_beat = patch_advanced ? (number_stepped ? queued_on_next : queued_on_number)
                                        : (number_stepped ? held_on_next : held_on_number);
  assign patch_accept = patch_valid && patch_on_beat && patch_position < fill;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic here;
      logic [64:0] word;
      here = patch_accept && patch_position == 3'(position);
      word = partial[position];
      word[64] = word[64] && !here;
      if (here && patch_mask[1]) begin
        word[55:32] = patch_value[55:32];
      end
      if (here && patch_mask[0]) begin
        word[31:0] = patch_value[31:0];
      end
      partial_patched[position] = word;
    end
  end

  // source of each position: the partial beat, the first row or the second row
  logic [4:0]  total;
  logic [7:0]  low_partial;
  logic [7:0]  low_first;
  logic [7:0]  low_second;
  logic [7:0]  low_present;
  logic [7:0]  high_first;
  logic        full_beat;
  logic        last_beat;
  logic        remainder;

  // The plan for a cycle that loads the head rows comes from the fill and the rows' counts
  // alone. Load is decided late from the write queue's room, so it only picks between that
  // plan and the partial beat's own.
  logic [4:0]  loaded_end;
  logic [4:0]  loaded_total;
  logic [7:0]  loaded_first;
  logic [7:0]  loaded_present;
  logic [7:0]  loaded_high;
  logic        loaded_full;
  logic        loaded_last;

  assign loaded_end = {2'd0, fill} + {1'd0, count_first};
  assign loaded_total = loaded_end + {1'd0, count_second};
  assign loaded_full = loaded_total >= 5'd8;
  assign loaded_last = tape_last && loaded_total != 5'd0;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      low_partial[position] = 3'(position) < fill;
      loaded_first[position] = !low_partial[position] && 5'(position) < loaded_end;
      loaded_present[position] = 5'(position) < loaded_total;
      loaded_high[position] = 5'(position + 8) < loaded_end;
    end
  end

  assign total = load ? loaded_total : {2'd0, fill};
  assign low_first = loaded_first & {8{load}};
  assign low_second = ~low_partial & ~low_first;
  assign low_present = load ? loaded_present : low_partial;
  assign high_first = loaded_high & {8{load}};
  assign full_beat = load && loaded_full;
  assign last_beat = (load && loaded_last) || flush_pending;
  assign remainder = loaded_full && loaded_total != 5'd8;

  // selects per position for the outgoing beat and the next partial beat
  logic [7:0] beat_from_partial;
  logic [7:0] beat_from_even;
  logic [7:0] beat_from_odd;
  logic [7:0] next_from_partial;
  logic [7:0] next_from_even;
  logic [7:0] next_from_odd;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic next_first;
      logic next_second;
      beat_from_partial[position] = low_partial[position];
      beat_from_even[position] = head_odd ? low_second[position] : low_first[position];
      beat_from_odd[position] = head_odd ? low_first[position] : low_second[position];
      if (!advance) begin
        next_first = 1'b0;
        next_second = 1'b0;
        next_from_partial[position] = 1'b1;
      end else if (full_beat) begin
        next_first = high_first[position];
        next_second = !high_first[position];
        next_from_partial[position] = 1'b0;
      end else begin
        next_first = low_first[position];
        next_second = low_second[position];
        next_from_partial[position] = low_partial[position];
      end
      next_from_even[position] = head_odd ? next_second : next_first;
      next_from_odd[position] = head_odd ? next_first : next_second;
    end
  end

  logic [7:0][64:0] merged;
  logic [511:0]     merged_data;
  logic [7:0]       merged_pending;
  logic             merged_valid;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [64:0] word;
      merged[position] = (partial_patched[position] & {65{beat_from_partial[position]}})
                       | (even_rotated[position] & {65{beat_from_even[position]}})
                       | (odd_rotated[position] & {65{beat_from_odd[position]}});
      word = merged[position];
      merged_data[position * 64 +: 64] = word[63:0];
      merged_pending[position] = word[64] && low_present[position];
    end
  end

  assign merged_valid = advance && (full_beat || last_beat);

  always_ff @(posedge clk) begin
    held_on_number <= patch_beat == number;
    held_on_next <= patch_beat == number + 29'd1;
    queued_on_number <= patch_queued == number;
    queued_on_next <= patch_queued == number + 29'd1;
    number_stepped <= merged_valid;
  end

  // output stage, so the hold and write decisions start from registers
  logic out_clock;

  jtb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    beat_data <= merged_data;
    beat_pending <= merged_pending;
    beat_strobe <= low_present;
    beat_number <= number;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= merged_valid;
    end
  end

  // partial beat register
  logic partial_clock;
  logic partial_load;

  assign partial_load = advance || patch_accept;

  jtb_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    for (int position = 0; position < 8; position++) begin
      partial[position] <= (partial_patched[position] & {65{next_from_partial[position]}})
                         | (even_rotated[position] & {65{next_from_even[position]}})
                         | (odd_rotated[position] & {65{next_from_odd[position]}});
    end
  end

  // The beat number loads through its own clock gate, so its increment never waits for the
  // late decision that a beat leaves.
  logic number_clock;
  logic number_clear;

  assign number_clear = !rst_sync_n || job_start;

  jtb_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (number_clear || merged_valid),
    .test_enable (scan_en),
    .gated_clk   (number_clock)
  );

  always_ff @(posedge number_clock) begin
    number <= (number + 29'd1) & {29{!number_clear}};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      fill <= 3'd0;
      flush_pending <= 1'b0;
    end else if (advance) begin
      if (full_beat) begin
        fill <= 3'(total - 5'd8);
      end else if (last_beat) begin
        fill <= 3'd0;
      end else begin
        fill <= total[2:0];
      end
      flush_pending <= load && tape_last && remainder;
    end
  end

  assign frontier = {number, fill};
  assign idle = fill == 3'd0 && !flush_pending && !beat_valid;

  beat_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(patch_valid) || (patch_on_beat == (patch_beat == number)));
  total_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    total <= 5'd15);
  flush_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(flush_pending) || (!load));
  first_offset_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(load) || (start_first == fill));
  second_offset_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(load && count_second != 4'd0) || (start_second == 3'(loaded_end)));

endmodule
