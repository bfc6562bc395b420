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

  // patch of a held entry
  input  logic          patch_valid,
  input  logic [28:0]   patch_beat,
  input  logic [2:0]    patch_position,
  input  logic [28:0]   patch_queued,
  input  logic          patch_advanced,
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
  output logic [28:0]   out_beat,
  output logic          out_evicted,

  output logic          empty
);

  logic [SLOTS-1:0]            valid;
  logic [SLOTS-1:0][7:0]       pending;
  logic [SLOTS-1:0][7:0]       scalar;
  logic [SLOTS-1:0][7:0]       strobe;
  logic [SLOTS-1:0][28:0]      beat;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic                        full;
  logic [SLOTS-1:0]            candidate;
  logic [SLOTS-1:0]            oldest;
  logic [SLOTS-1:0]            free_first;
  logic [SLOTS-1:0]            releasable;
  logic [SLOTS-1:0]            release_first;
  logic [SLOTS-1:0]            hit;
  logic [SLOTS-1:0]            tag_match;
  logic [SLOTS-1:0]            insert_here;
  logic [SLOTS-1:0]            out_here;
  logic                        evict;
  logic                        do_release;

  assign full = &valid;
  assign empty = (valid == '0);

  // Evict the oldest held beat, which carries the outermost pending open, but never the one beat
  // with the pending scalar: its later patch could not be written as a whole entry.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate[slot] = valid[slot] && (pending[slot] & scalar[slot]) == 8'd0;
      releasable[slot] = valid[slot] && (flush || pending[slot] == 8'd0);
      hit[slot] = valid[slot] && tag_match[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLOTS-1:0] row;
      row = older[slot];
      oldest[slot] = candidate[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && candidate[other] && !row[other]) begin
          oldest[slot] = 1'b0;
        end
      end
    end
  end

  // lowest free slot and lowest releasable slot, as one-hot vectors
  always_comb begin
    logic free_found;
    logic release_found;
    free_found = 1'b0;
    release_found = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_first[slot] = !valid[slot] && !free_found;
      release_first[slot] = releasable[slot] && !release_found;
      free_found = free_found || !valid[slot];
      release_found = release_found || releasable[slot];
    end
  end

  // a full buffer writes out its oldest beat to make room
  assign evict = insert_valid && full;
  assign insert_here = {SLOTS{insert_valid}} & (full ? oldest : free_first);
  assign do_release = !evict && release_enable && releasable != '0;
  assign out_here = evict ? oldest : (release_first & {SLOTS{do_release}});
  assign out_valid = evict || do_release;
  assign out_evicted = evict;

  // a patch waits while an insert has the write bus or its beat is leaving
  assign patch_hit = hit != '0;
  assign patch_accept = patch_valid && patch_hit && !insert_valid && (hit & out_here) == '0;

  // age order after an insert
  logic [SLOTS-1:0][SLOTS-1:0] older_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLOTS-1:0] row;
      row = older[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (insert_here[other] && other == slot) begin
          row = '0;
        end else if (insert_here[other]) begin
          row[other] = 1'b1;
        end
      end
      older_next[slot] = row;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert_here[slot]) begin
          valid[slot] <= 1'b1;
        end else if (out_here[slot]) begin
          valid[slot] <= 1'b0;
        end
      end
    end
  end

  // The tag compare is registered, against the held patch and against the queue's head, which
  // is held in the next cycle when patch_advanced follows.
  logic             insert_held;
  logic             insert_queued;
  logic [SLOTS-1:0] tag_held;
  logic [SLOTS-1:0] tag_queued;

  assign insert_held = insert_beat == patch_beat;
  assign insert_queued = insert_beat == patch_queued;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      tag_held[slot] <= insert_here[slot] ? insert_held : beat[slot] == patch_beat;
      tag_queued[slot] <= insert_here[slot] ? insert_queued : beat[slot] == patch_queued;
    end
  end

  assign tag_match = patch_advanced ? tag_queued : tag_held;

  always_ff @(posedge clk) begin
    older <= older_next;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [7:0] remaining;
      remaining = pending[slot];
      remaining[patch_position] = 1'b0;
      if (insert_here[slot]) begin
        pending[slot] <= insert_pending;
        scalar[slot] <= insert_scalar;
        strobe[slot] <= insert_strobe;
        beat[slot] <= insert_beat;
      end else if (patch_accept && hit[slot]) begin
        pending[slot] <= remaining;
      end
    end
  end

  // One write bus per entry carries either the inserted beat or the patch, so a slot's fields
  // load straight from it. The fields are stored inverted, like the drain rows.
  logic [7:0][23:0] upper_bus;
  logic [7:0][31:0] index_bus;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      upper_bus[position] = insert_valid ? insert_data[position * 64 + 32 +: 24] : patch_value[55:32];
      index_bus[position] = insert_valid ? insert_data[position * 64 +: 32] : patch_value[31:0];
    end
  end

  logic [SLOTS-1:0][511:0] data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       type_clock;
    logic [7:0] patch_here;

    jtb_clock_gate u_type_gate (
      .clk         (clk),
      .enable      (insert_here[slot]),
      .test_enable (scan_en),
      .gated_clk   (type_clock)
    );

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        patch_here[position] = patch_accept && hit[slot] && patch_position == 3'(position);
      end
    end

    for (genvar position = 0; position < 8; position++) begin : g_entry
      logic        upper_clock;
      logic        index_clock;
      logic [7:0]  stored_type;
      logic [23:0] stored_upper;
      logic [31:0] stored_index;

      jtb_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (insert_here[slot] || (patch_here[position] && patch_mask[1])),
        .test_enable (scan_en),
        .gated_clk   (upper_clock)
      );

      jtb_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (insert_here[slot] || (patch_here[position] && patch_mask[0])),
        .test_enable (scan_en),
        .gated_clk   (index_clock)
      );

      always_ff @(posedge type_clock) begin
        stored_type <= ~insert_data[position * 64 + 56 +: 8];
      end

      always_ff @(posedge upper_clock) begin
        stored_upper <= ~upper_bus[position];
      end

      always_ff @(posedge index_clock) begin
        stored_index <= ~index_bus[position];
      end

      assign data[slot][position * 64 +: 64] = ~{stored_type, stored_upper, stored_index};
    end
  end

  // one slot read per cycle
  always_comb begin
    out_data = '0;
    out_strobe = '0;
    out_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      out_data = out_data | (data[slot] & {512{out_here[slot]}});
      out_strobe = out_strobe | (strobe[slot] & {8{out_here[slot]}});
      out_beat = out_beat | (beat[slot] & {29{out_here[slot]}});
    end
  end

  evict_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !evict || candidate != '0);
  hit_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    $onehot0(hit));

  logic [SLOTS-1:0] hit_direct;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_direct[slot] = valid[slot] && beat[slot] == patch_beat;
    end
  end

  tag_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(patch_valid) || (hit == hit_direct));

endmodule
