module jtb_compactor (
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 scan_en,

  input  logic                                 beat_valid,
  output logic                                 beat_take,
  input  logic [127:0]                         beat_data,
  input  logic                                 beat_first,
  input  logic                                 beat_last,
  input  logic                                 beat_counts,
  input  logic [15:0]                          beat_ends,
  input  logic [15:0]                          beat_brackets,
  input  logic [15:0]                          beat_starts,
  input  logic                                 beat_tail,
  input  logic [4:0]                           beat_index,

  output logic                                 entry_valid,
  input  logic                                 entry_ready,
  output logic [2:0]                           entry_count,
  output logic [jtb_pkg::SLOTS-1:0][1:0]       entry_kind,
  output logic [jtb_pkg::SLOTS-1:0][7:0]       entry_char,
  output logic [jtb_pkg::SLOTS-1:0][8:0]       entry_offset,
  output logic [jtb_pkg::SLOTS-1:0][9:0]       entry_length,
  output logic                                 entry_first,
  output logic                                 entry_last,
  output logic                                 entry_counts
);

  localparam int SLOTS = jtb_pkg::SLOTS;

  // handshake between the three stages
  logic held_valid;
  logic held_take;
  logic ranked_valid;
  logic ranked_free;
  logic ranked_done;
  logic output_free;

  assign output_free = !entry_valid || entry_ready;
  assign ranked_free = !ranked_valid || (output_free && ranked_done);
  assign held_take = held_valid && ranked_free;
  assign beat_take = beat_valid && (!held_valid || held_take);

  // beat taken from the fifo
  logic         held_clock;
  logic [127:0] held_data;
  logic         held_first;
  logic         held_last;
  logic         held_counts;
  logic [15:0]  held_ends;
  logic [15:0]  held_brackets;
  logic [15:0]  held_starts;
  logic         held_tail;
  logic [4:0]   held_index;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_valid <= 1'b0;
    end else if (beat_take) begin
      held_valid <= 1'b1;
    end else if (held_take) begin
      held_valid <= 1'b0;
    end
  end

  jtb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= beat_data;
    held_first <= beat_first;
    held_last <= beat_last;
    held_counts <= beat_counts;
    held_ends <= beat_ends;
    held_brackets <= beat_brackets;
    held_starts <= beat_starts;
    held_tail <= beat_tail;
    held_index <= beat_index;
  end

  // latest token start at or before each byte
  logic [15:0]      start_found;
  logic [15:0][3:0] start_position;
  logic [15:0][7:0] start_char;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      start_found[i] = held_starts[i];
      start_position[i] = 4'(i);
      start_char[i] = held_data[8*i +: 8];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i[level] && !start_found[i]) begin
          start_found[i] = start_found[((i >> level) << level) - 1];
          start_position[i] = start_position[((i >> level) << level) - 1];
          start_char[i] = start_char[((i >> level) << level) - 1];
        end
      end
    end
  end

  // a token begun in an earlier beat of the chunk
  logic [8:0] carry_offset;
  logic [7:0] carry_char;

  always_ff @(posedge clk) begin
    if (held_take && start_found[15]) begin
      carry_offset <= {held_index, start_position[15]};
      carry_char <= start_char[15];
    end
  end

  // entry fields at each byte
  logic [15:0][1:0] byte_kind;
  logic [15:0][7:0] byte_char;
  logic [15:0][8:0] byte_offset;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (held_brackets[i]) begin
        byte_kind[i] = held_data[8*i + 1] ? jtb_pkg::KIND_OPEN : jtb_pkg::KIND_CLOSE;
        byte_char[i] = held_data[8*i +: 8];
        byte_offset[i] = {held_index, 4'(i)};
      end else if (start_found[i]) begin
        byte_kind[i] = jtb_pkg::KIND_SCALAR;
        byte_char[i] = start_char[i];
        byte_offset[i] = {held_index, start_position[i]};
      end else begin
        byte_kind[i] = jtb_pkg::KIND_SCALAR;
        byte_char[i] = carry_char;
        byte_offset[i] = carry_offset;
      end
    end
  end

  // entries up to and including each byte
  logic [15:0][4:0] rank;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rank[i] = {4'd0, held_ends[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i[level]) begin
          rank[i] = rank[i] + rank[((i >> level) << level) - 1];
        end
      end
    end
  end

  // ranked beat
  logic             ranked_clock;
  logic [15:0]      ranked_ends;
  logic [15:0][4:0] ranked_rank;
  logic [15:0][1:0] ranked_kind;
  logic [15:0][7:0] ranked_char;
  logic [15:0][8:0] ranked_offset;
  logic             ranked_last;
  logic             ranked_counts;
  logic             ranked_tail;
  logic [4:0]       ranked_index;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ranked_valid <= 1'b0;
    end else if (held_take) begin
      ranked_valid <= 1'b1;
    end else if (ranked_free) begin
      ranked_valid <= 1'b0;
    end
  end

  jtb_clock_gate u_ranked_gate (
    .clk         (clk),
    .enable      (held_take),
    .test_enable (scan_en),
    .gated_clk   (ranked_clock)
  );

  always_ff @(posedge ranked_clock) begin
    ranked_ends <= held_ends;
    ranked_rank <= rank;
    ranked_kind <= byte_kind;
    ranked_char <= byte_char;
    ranked_offset <= byte_offset;
    ranked_last <= held_last;
    ranked_counts <= held_counts;
    ranked_tail <= held_tail;
    ranked_index <= held_index;
  end

  // group selection
  logic [4:0] group_base;
  logic [4:0] total;
  logic [4:0] remaining;
  logic       has_group;
  logic       first_owed;

  assign total = ranked_rank[15];
  assign remaining = total - group_base;
  assign has_group = remaining != 5'd0 || ranked_last;
  assign ranked_done = remaining <= 5'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_base <= 5'd0;
    end else if (ranked_valid && output_free) begin
      if (ranked_done) begin
        group_base <= 5'd0;
      end else begin
        group_base <= group_base + 5'(SLOTS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_owed <= 1'b0;
    end else if (held_take && held_first) begin
      first_owed <= 1'b1;
    end else if (ranked_valid && output_free && has_group) begin
      first_owed <= 1'b0;
    end
  end

  logic [SLOTS-1:0][1:0] slot_kind;
  logic [SLOTS-1:0][7:0] slot_char;
  logic [SLOTS-1:0][8:0] slot_offset;
  logic [SLOTS-1:0][9:0] slot_length;
  logic [SLOTS-1:0][3:0] slot_position;
  logic [2:0]            slot_count;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_kind[slot] = 2'd0;
      slot_char[slot] = 8'd0;
      slot_offset[slot] = 9'd0;
      slot_position[slot] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (ranked_ends[i] && ranked_rank[i] == group_base + 5'(slot + 1)) begin
          slot_kind[slot] = slot_kind[slot] | ranked_kind[i];
          slot_char[slot] = slot_char[slot] | ranked_char[i];
          slot_offset[slot] = slot_offset[slot] | ranked_offset[i];
          slot_position[slot] = slot_position[slot] | 4'(i);
        end
      end

      // a scalar cut by the chunk's end is patched later
      if (slot_kind[slot] != jtb_pkg::KIND_SCALAR || (ranked_tail && slot_position[slot] == 4'd15)) begin
        slot_length[slot] = 10'd0;
      end else begin
        slot_length[slot] = {1'b0, ranked_index, slot_position[slot]} - {1'b0, slot_offset[slot]} + 10'd1;
      end
    end
    slot_count = ranked_done ? remaining[2:0] : 3'(SLOTS);
  end

  // group register towards the matcher
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid <= 1'b0;
    end else if (output_free) begin
      entry_valid <= ranked_valid && has_group;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && ranked_valid && has_group) begin
      entry_count <= slot_count;
      entry_kind <= slot_kind;
      entry_char <= slot_char;
      entry_offset <= slot_offset;
      entry_length <= slot_length;
      entry_first <= first_owed;
      entry_last <= ranked_last && ranked_done;
      entry_counts <= ranked_counts;
    end
  end

endmodule
