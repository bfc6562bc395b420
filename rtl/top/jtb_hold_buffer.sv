module jtb_hold_buffer #(
  parameter int SLOTS = 8
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          clear,

  // a beat with pending entries
  input  logic          insert_valid,
  input  logic [511:0]  insert_data,
  input  logic [7:0]    insert_pending,
  input  logic [7:0]    insert_scalar,
  input  logic [7:0]    insert_strobe,
  input  logic [28:0]   insert_beat,
  input  logic [41:0]   insert_address,

  // patch of a held entry
  input  logic          patch_valid,
  input  logic [28:0]   patch_beat,
  input  logic [2:0]    patch_position,
  input  logic [1:0]    patch_mask,
  input  logic [55:0]   patch_value,
  output logic          patch_hit,
  output logic          patch_accept,

  // beats leaving for the write queue
  input  logic          release_enable,
  input  logic          flush,
  output logic          out_valid,
  output logic [511:0]  out_data,
  output logic [7:0]    out_strobe,
  output logic [41:0]   out_address,
  output logic          out_evicted,

  output logic          empty
);

  localparam int INDEX = $clog2(SLOTS);

  logic [SLOTS-1:0]            valid;
  logic [SLOTS-1:0][7:0][63:0] data;
  logic [SLOTS-1:0][7:0]       pending;
  logic [SLOTS-1:0][7:0]       scalar;
  logic [SLOTS-1:0]            candidate;
  logic [SLOTS-1:0][7:0]       strobe;
  logic [SLOTS-1:0][28:0]      beat;
  logic [SLOTS-1:0][41:0]      address;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic                        full;
  logic [SLOTS-1:0]            oldest;
  logic [INDEX-1:0]            oldest_slot;
  logic [INDEX-1:0]            free_slot;
  logic [INDEX-1:0]            insert_slot;
  logic                        evict;
  logic [SLOTS-1:0]            releasable;
  logic                        release_found;
  logic [INDEX-1:0]            release_slot;
  logic                        do_release;
  logic [INDEX-1:0]            out_slot;
  logic [SLOTS-1:0]            hit;
  logic [INDEX-1:0]            hit_slot;

  assign full = &valid;
  assign empty = (valid == '0);

  // Evict the oldest held beat, which carries the outermost pending open, but never the one beat
  // with the pending scalar: its later patch could not be written as a whole entry.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate
    assign candidate[slot] = valid[slot] && (pending[slot] & scalar[slot]) == 8'd0;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest[slot] = candidate[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && candidate[other] && !older[slot][other]) begin
          oldest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_slot = '0;
    free_slot = '0;
    release_found = 1'b0;
    release_slot = '0;
    hit_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (oldest[slot]) begin
        oldest_slot = INDEX'(slot);
      end
      if (!valid[slot]) begin
        free_slot = INDEX'(slot);
      end
      if (releasable[slot]) begin
        release_found = 1'b1;
        release_slot = INDEX'(slot);
      end
      if (hit[slot]) begin
        hit_slot = INDEX'(slot);
      end
    end
  end

  // a full buffer writes out its oldest beat to make room
  assign evict = insert_valid && full;
  assign insert_slot = full ? oldest_slot : free_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_status
    assign releasable[slot] = valid[slot] && (flush || pending[slot] == 8'd0);
    assign hit[slot] = valid[slot] && beat[slot] == patch_beat;
  end

  assign do_release = !evict && release_enable && release_found;
  assign out_valid = evict || do_release;
  assign out_slot = evict ? oldest_slot : release_slot;
  assign out_evicted = evict;

  // patches wait while their beat is leaving
  assign patch_hit = |hit;
  assign patch_accept = patch_valid && patch_hit && !(out_valid && out_slot == hit_slot);

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert_valid && insert_slot == INDEX'(slot)) begin
          valid[slot] <= 1'b1;
        end else if (out_valid && out_slot == INDEX'(slot)) begin
          valid[slot] <= 1'b0;
        end
      end
    end
  end

  // beat number, address and strobes, written on insert
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tag
    logic        tag_clock;
    logic [7:0]  stored_strobe;
    logic [28:0] stored_beat;
    logic [41:0] stored_address;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_valid && insert_slot == INDEX'(slot)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      stored_strobe <= insert_strobe;
      stored_beat <= insert_beat;
      stored_address <= insert_address;
    end

    assign strobe[slot] = stored_strobe;
    assign beat[slot] = stored_beat;
    assign address[slot] = stored_address;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (insert_valid && insert_slot == INDEX'(slot)) begin
        pending[slot] <= insert_pending;
        scalar[slot] <= insert_scalar;
        for (int other = 0; other < SLOTS; other++) begin
          older[slot][other] <= 1'b0;
          if (other != slot) begin
            older[other][slot] <= 1'b1;
          end
        end
      end else if (patch_accept && hit_slot == INDEX'(slot)) begin
        pending[slot][patch_position] <= 1'b0;
      end
    end
  end

  // entry storage: the type byte, the upper field and the index field each have their own clock gate,
  // so a patch loads its fields without merging them with the held entry
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar position = 0; position < 8; position++) begin : g_entry
      logic        entry_insert;
      logic        entry_patch;
      logic        type_clock;
      logic        upper_clock;
      logic        index_clock;
      logic [7:0]  stored_type;
      logic [23:0] stored_upper;
      logic [31:0] stored_index;

      assign entry_insert = insert_valid && insert_slot == INDEX'(slot);
      assign entry_patch = patch_accept && hit_slot == INDEX'(slot) && patch_position == 3'(position);

      jtb_clock_gate u_type_gate (
        .clk         (clk),
        .enable      (entry_insert),
        .test_enable (scan_en),
        .gated_clk   (type_clock)
      );

      jtb_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (entry_insert || (entry_patch && patch_mask[1])),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
      );

      jtb_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (entry_insert || (entry_patch && patch_mask[0])),
        .test_enable (scan_en),
        .gated_clk   (index_clock)
      );

      always_ff @(posedge type_clock) begin
        stored_type <= insert_data[position * 64 + 56 +: 8];
      end

      always_ff @(posedge upper_clock) begin
        stored_upper <= entry_insert ? insert_data[position * 64 + 32 +: 24] : patch_value[55:32];
      end

      always_ff @(posedge index_clock) begin
        stored_index <= entry_insert ? insert_data[position * 64 +: 32] : patch_value[31:0];
      end

      assign data[slot][position] = {stored_type, stored_upper, stored_index};
    end
  end

  // outgoing beat, with pending opens written as unmatched
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      logic [63:0] entry;
      logic [7:0]  character;
      entry = data[out_slot][position];
      character = entry[63:56];
      if (pending[out_slot][position] && (character == 8'h7B || character == 8'h5B)) begin
        entry[31:0] = 32'hFFFF_FFFF;
      end
      out_data[position * 64 +: 64] = entry;
    end
  end

  assign out_strobe = strobe[out_slot];
  assign out_address = address[out_slot];

  evict_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !evict || candidate != '0);
  hit_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    $onehot0(hit));

endmodule
