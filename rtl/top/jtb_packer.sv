module jtb_packer (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          job_start,
  input  logic [41:0]   tape_address,

  // rows read from the drain buffer, the second only at a chunk boundary
  input  logic          advance,
  input  logic          load,
  input  logic [511:0]  row_first,
  input  logic [3:0]    count_first,
  input  logic [31:0]   base_first,
  input  logic [22:0]   chunk_first,
  input  logic [511:0]  row_second,
  input  logic [3:0]    count_second,
  input  logic [31:0]   base_second,
  input  logic [22:0]   chunk_second,
  input  logic          tape_last,

  // patch of an entry in the partial beat
  input  logic          patch_valid,
  input  logic [28:0]   patch_beat,
  input  logic [2:0]    patch_position,
  input  logic [1:0]    patch_mask,
  input  logic [55:0]   patch_value,
  output logic          patch_accept,

  // finished beats
  output logic          beat_valid,
  output logic [511:0]  beat_data,
  output logic [7:0]    beat_pending,
  output logic [7:0]    beat_strobe,
  output logic [28:0]   beat_number,
  output logic [41:0]   beat_address,

  output logic [31:0]   frontier,
  output logic          idle
);

  // rows after the base add
  logic                 staged;
  logic [7:0][63:0]     staged_first;
  logic [7:0][63:0]     staged_second;
  logic [7:0]           staged_pending_first;
  logic [7:0]           staged_pending_second;
  logic [3:0]           staged_count_first;
  logic [3:0]           staged_count_second;
  logic                 staged_last;

  // partial beat
  logic [7:0][63:0]     partial;
  logic [7:0]           partial_pending;
  logic [2:0]           fill;
  logic [28:0]          number;
  logic [41:0]          address;
  logic                 flush_pending;

  // bank entries are chunk-relative: brackets take the chunk's tape base, scalars its byte offset
  function automatic logic [64:0] absolute_entry(
    input logic [63:0] entry,
    input logic [31:0] base,
    input logic [22:0] chunk,
    input logic        present
  );
    logic [7:0]  character;
    logic        open;
    logic        close;
    logic        waiting;
    logic [31:0] addend;
    character = entry[63:56];
    open = (character == 8'h7B) || (character == 8'h5B);
    close = (character == 8'h7D) || (character == 8'h5D);
    if (open) begin
      waiting = (entry[31:0] == 32'd0);
      addend = waiting ? 32'd0 : base;
    end else if (close) begin
      waiting = 1'b0;
      addend = base;
    end else begin
      waiting = (entry[55:32] == 24'd0);
      addend = {chunk, 9'd0};
    end
    absolute_entry = {waiting && present, entry[63:32], entry[31:0] + addend};
  endfunction

  logic           stage_clock;
  logic           stage_load;

  assign stage_load = advance && load;

  jtb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    for (int position = 0; position < 8; position++) begin
      logic [64:0] first;
      logic [64:0] second;
      first = absolute_entry(row_first[position * 64 +: 64], base_first, chunk_first, 4'(position) < count_first);
      second = absolute_entry(row_second[position * 64 +: 64], base_second, chunk_second, 4'(position) < count_second);
      staged_first[position] <= first[63:0];
      staged_pending_first[position] <= first[64];
      staged_second[position] <= second[63:0];
      staged_pending_second[position] <= second[64];
    end
    staged_count_first <= count_first;
    staged_count_second <= count_second;
    staged_last <= tape_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      staged <= 1'b0;
    end else if (advance) begin
      staged <= load;
    end
  end

  // patch applied before the merge, so a beat that leaves this cycle carries it
  logic [7:0][63:0] partial_patched;
  logic [7:0]       partial_pending_patched;

  assign patch_accept = patch_valid && patch_beat == number && patch_position < fill;

  always_comb begin
    partial_patched = partial;
    partial_pending_patched = partial_pending;
    if (patch_accept) begin
      if (patch_mask[0]) begin
        partial_patched[patch_position][31:0] = patch_value[31:0];
      end
      if (patch_mask[1]) begin
        partial_patched[patch_position][55:32] = patch_value[55:32];
      end
      partial_pending_patched[patch_position] = 1'b0;
    end
  end

  // rows rotated to their beat positions
  logic [3:0]       count_first_used;
  logic [3:0]       count_second_used;
  logic [4:0]       total;
  logic [2:0]       start_second;
  logic [7:0][63:0] rotated_first;
  logic [7:0][63:0] rotated_second;
  logic [7:0]       rotated_pending_first;
  logic [7:0]       rotated_pending_second;

  assign count_first_used = staged ? staged_count_first : 4'd0;
  assign count_second_used = staged ? staged_count_second : 4'd0;
  assign total = {2'd0, fill} + {1'd0, count_first_used} + {1'd0, count_second_used};
  assign start_second = fill + count_first_used[2:0];

  // rotate each row up by its start position, three stages of 2:1 selects
  function automatic logic [512+7:0] rotate_up(
    input logic [7:0][63:0] entries,
    input logic [7:0]       waiting,
    input logic [2:0]       amount
  );
    logic [7:0][64:0] value;
    logic [7:0][64:0] shifted;
    for (int position = 0; position < 8; position++) begin
      value[position] = {waiting[position], entries[position]};
    end
    for (int stage = 0; stage < 3; stage++) begin
      for (int position = 0; position < 8; position++) begin
        shifted[position] = value[(position - (1 << stage)) & 7];
      end
      if (amount[stage]) begin
        value = shifted;
      end
    end
    for (int position = 0; position < 8; position++) begin
      rotate_up[position * 64 +: 64] = value[position][63:0];
      rotate_up[512 + position] = value[position][64];
    end
  endfunction

  assign {rotated_pending_first, rotated_first} = rotate_up(staged_first, staged_pending_first, fill);
  assign {rotated_pending_second, rotated_second} = rotate_up(staged_second, staged_pending_second, start_second);

  // sixteen positions: this beat, then the next
  logic [7:0][63:0] low;
  logic [7:0]       low_pending;
  logic [7:0]       low_present;
  logic [7:0][63:0] high;
  logic [7:0]       high_pending;
  logic [4:0]       end_first;

  assign end_first = {2'd0, fill} + {1'd0, count_first_used};

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [4:0] low_index;
      logic [4:0] high_index;
      low_index = 5'(position);
      high_index = 5'(position + 8);
      if (low_index < {2'd0, fill}) begin
        low[position] = partial_patched[position];
        low_pending[position] = partial_pending_patched[position];
      end else if (low_index < end_first) begin
        low[position] = rotated_first[position];
        low_pending[position] = rotated_pending_first[position];
      end else begin
        low[position] = rotated_second[position];
        low_pending[position] = rotated_pending_second[position] && low_index < total;
      end
      low_present[position] = low_index < total;
      if (high_index < end_first) begin
        high[position] = rotated_first[position];
        high_pending[position] = rotated_pending_first[position];
      end else begin
        high[position] = rotated_second[position];
        high_pending[position] = rotated_pending_second[position] && high_index < total;
      end
    end
  end

  // a beat leaves when full, at the tape's end, or on the flush after the end
  logic full_beat;
  logic last_beat;
  logic remainder;

  assign full_beat = total >= 5'd8;
  assign last_beat = (staged && staged_last && total != 5'd0) || flush_pending;
  assign remainder = full_beat && total != 5'd8;

  assign beat_valid = advance && (full_beat || last_beat);
  assign beat_data = low;
  assign beat_pending = low_pending;
  assign beat_strobe = low_present;
  assign beat_number = number;
  assign beat_address = address;

  logic       partial_clock;
  logic       partial_load;

  assign partial_load = advance || patch_accept;

  jtb_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (advance && full_beat) begin
      partial <= high;
    end else begin
      partial <= low;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      if (advance && full_beat) begin
        partial_pending <= high_pending;
      end else begin
        partial_pending <= low_pending & low_present;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      fill <= 3'd0;
      number <= 29'd0;
      flush_pending <= 1'b0;
    end else if (advance) begin
      if (full_beat || last_beat) begin
        number <= number + 29'd1;
      end
      if (full_beat) begin
        fill <= 3'(total - 5'd8);
      end else if (last_beat) begin
        fill <= 3'd0;
      end else begin
        fill <= total[2:0];
      end
      flush_pending <= staged && staged_last && remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      address <= tape_address;
    end else if (advance && (full_beat || last_beat)) begin
      address <= address + 42'd1;
    end
  end

  assign frontier = {number, fill};
  assign idle = !staged && fill == 3'd0 && !flush_pending;

  total_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    total <= 5'd15);
  flush_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    flush_pending |-> !staged);

endmodule
