module jtb_tape_bank (
  input  logic                                clk,
  input  logic                                rst_sync_n,
  input  logic                                scan_en,

  // entry groups and in-chunk pairs from the matcher
  input  logic                                bank_valid,
  output logic                                bank_ready,
  input  logic                                bank_first,
  input  logic                                bank_last,
  input  logic                                bank_half,
  input  logic [9:0]                          bank_index,
  input  logic [2:0]                          bank_count,
  input  logic [jtb_pkg::SLOTS-1:0][7:0]      bank_char,
  input  logic [jtb_pkg::SLOTS-1:0][9:0]      bank_high,
  input  logic [jtb_pkg::SLOTS-1:0][8:0]      bank_low,
  input  logic [jtb_pkg::SLOTS-1:0]           pair_valid,
  input  logic [jtb_pkg::SLOTS-1:0][8:0]      pair_open,
  input  logic [jtb_pkg::SLOTS-1:0][8:0]      pair_close,
  input  logic [jtb_pkg::SLOTS-1:0][9:0]      pair_count,

  // a half freed by its last drain read
  output logic [1:0]                          half_release,

  // patch port
  input  logic                                patch_valid,
  output logic                                patch_ready,
  input  logic                                patch_half,
  input  logic                                patch_end,
  input  logic [8:0]                          patch_entry,
  input  logic [1:0]                          patch_mask,
  input  logic [55:0]                         patch_value,

  // drain port
  input  logic                                drain_valid,
  output logic                                drain_ready,
  input  logic                                drain_half,
  input  logic [5:0]                          drain_row,
  input  logic                                drain_last,
  output logic [511:0]                        drain_data,
  output logic                                drain_data_valid
);

  localparam int SLOTS = jtb_pkg::SLOTS;
  localparam int RING = 4;
  localparam int DEFERRED_DEPTH = 4;
  localparam int PORT_DEPTH = 8;
  localparam int PORT_ROOM_LIMIT = PORT_DEPTH - 6;
  // A half's first read can leave a cycle after its request arrives, when the end marker pops in
  // the last patch's write. Four more entries keep drain_ready high through that lag.
  localparam int DRAIN_DEPTH = 12;
  localparam int DRAIN_ROOM_LIMIT = DRAIN_DEPTH - 6;

  typedef struct packed {
    logic                        first;
    logic                        last;
    logic                        half;
    logic [9:0]                  index;
    logic [2:0]                  count;
    logic [SLOTS-1:0][7:0]       char_value;
    logic [SLOTS-1:0][9:0]       high;
    logic [SLOTS-1:0][8:0]       low;
    logic [SLOTS-1:0]            pair;
    logic [SLOTS-1:0][8:0]       open_index;
    logic [SLOTS-1:0][8:0]       close_index;
    logic [SLOTS-1:0][9:0]       count_value;
  } group_t;

  typedef struct packed {
    logic [7:0] char_value;
    logic [9:0] high;
    logic [8:0] low;
  } entry_t;

  typedef struct packed {
    logic                   half;
    logic [5:0]             row;
    logic [3:0]             mask;
    logic [3:0][9:0]        count_value;
    logic [3:0][8:0]        close_index;
  } deferred_t;

  typedef struct packed {
    logic        half;
    logic        end_marker;
    logic [8:0]  entry;
    logic [1:0]  mask;
    logic [55:0] value;
  } patch_t;

  function automatic logic [63:0] expand(input entry_t entry);
    return {entry.char_value, 14'd0, entry.high, 23'd0, entry.low};
  endfunction

  // input skid and the group in progress
  group_t incoming;
  group_t skid;
  group_t current;
  logic   skid_valid;
  logic   current_valid;
  logic   current_new;
  logic [SLOTS-1:0] current_pending;
  logic   current_done;

  always_comb begin
    incoming.first = bank_first;
    incoming.last = bank_last;
    incoming.half = bank_half;
    incoming.index = bank_index;
    incoming.count = bank_count;
    incoming.char_value = bank_char;
    incoming.high = bank_high;
    incoming.low = bank_low;
    incoming.pair = pair_valid;
    incoming.open_index = pair_open;
    incoming.close_index = pair_close;
    incoming.count_value = jtb_pkg::COUNTS ? pair_count : '0;
  end

  logic accept;
  logic current_free;

  assign accept = bank_valid && bank_ready;
  assign current_free = !current_valid || current_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid <= 1'b0;
      current_valid <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      if (current_free) begin
        current_valid <= skid_valid || accept;
      end
      if (accept && !(current_free && !skid_valid)) begin
        skid_valid <= 1'b1;
      end else if (current_free) begin
        skid_valid <= 1'b0;
      end
      bank_ready <= !(accept && !(current_free && !skid_valid)) && !(skid_valid && !current_free);
    end
  end

  jtb_load_register #(.WIDTH($bits(group_t))) u_current (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (skid_valid || accept),
    .data_in  (!current_free ? current : skid_valid ? skid : incoming),
    .data_out (current)
  );
  // current_free misses the gates' setup, so they open early and a mux holds
  jtb_load_register #(.WIDTH($bits(group_t))) u_skid (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (accept),
    .data_in  (current_free ? skid : incoming),
    .data_out (skid)
  );

  // ring of rows not yet written
  entry_t [RING-1:0][7:0] ring_entry;
  logic [RING-1:0]        slot_valid;
  logic [RING-1:0]        slot_half;
  logic [RING-1:0][5:0]   slot_row;
  logic [RING-1:0]        slot_full;
  logic [RING-1:0]        slot_final;
  logic [RING-1:0][1:0]   slot_pending;
  logic [1:0]             tail_slot;
  logic [1:0][1:0]        write_slot;

  // A chunk may start into a half that still holds an older chunk waiting for its drain. Its rows
  // wait in the ring until the drain's last read frees the half, so the input runs on meanwhile.
  logic [1:0]             half_occupied;
  logic [1:0]             half_next;
  logic [RING-1:0]        slot_waiting;
  logic                   group_waiting;

  assign group_waiting = half_next[current.half] || (current.first && current_new && half_occupied[current.half]);

  logic [2*RING-1:0]        pending_flat;
  logic [SLOTS*9-1:0]       open_flat;
  logic [SLOTS*9-1:0]       close_flat;
  logic [SLOTS*10-1:0]      count_flat;
  logic [SLOTS-1:0]         pair_flat;
  logic [SLOTS*8-1:0]       char_flat;
  logic [SLOTS*10-1:0]      high_flat;
  logic [SLOTS*9-1:0]       low_flat;

  assign pending_flat = slot_pending;
  assign open_flat = current.open_index;
  assign close_flat = current.close_index;
  assign count_flat = current.count_value;
  assign pair_flat = current.pair;
  assign char_flat = current.char_value;
  assign high_flat = current.high;
  assign low_flat = current.low;

  // row writes, one side at a time
  logic [1:0]       row_write;
  logic [1:0]       row_write_half;
  logic [1:0][2:0]  full_pending;
  logic [3:0]       phase_two;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [1:0] slot;
      full_pending[x] = '0;
      for (int s = 0; s < RING; s++) begin
        if (slot_valid[s] && slot_full[s] && pending_flat[2*s + x]) begin
          full_pending[x] = full_pending[x] + 3'd1;
        end
      end
      slot = write_slot[x];
      row_write_half[x] = slot_half[slot];
      row_write[x] = slot_valid[slot] && slot_full[slot] && pending_flat[2*slot + x]
                  && (slot_final[slot] || full_pending[x] >= 3'd2)
                  && !slot_waiting[slot]
                  && !phase_two[{slot_half[slot], 1'(x)}];
    end
  end

  // placement of the group in progress
  logic       place;
  logic [3:0] group_end;
  logic       crossing;
  logic [2:0] slots_needed;
  logic [2:0] slots_free;

  always_comb begin
    group_end = {1'b0, current.index[2:0]} + {1'b0, current.count};
    crossing = group_end > 4'd8;
    slots_needed = '0;
    if (current.count != '0 && !slot_valid[tail_slot]) begin
      slots_needed = slots_needed + 3'd1;
    end
    if (crossing) begin
      slots_needed = slots_needed + 3'd1;
    end
    slots_free = '0;
    for (int s = 0; s < RING; s++) begin
      if (!slot_valid[s]) begin
        slots_free = slots_free + 3'd1;
      end
    end
    // the tail slot may hold the oldest full row when rows wait for a busy half
    place = current_valid && current_new && slots_free >= slots_needed && !(current.last && group_waiting)
         && !(current.count != '0 && slot_valid[tail_slot] && slot_full[tail_slot]);
  end

  // pairs: patched in the ring, or deferred to a read-modify-write
  logic [SLOTS-1:0]       in_ring;
  logic [SLOTS-1:0][1:0]  pair_slot;
  logic [SLOTS-1:0]       pending_all;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [5:0] distance;
      logic       side;
      logic [1:0] slot;
      distance = current.index[8:3] - open_flat[9*j + 3 +: 6];
      side = open_flat[9*j + 2];
      slot = tail_slot - distance[1:0];
      pair_slot[j] = slot;
      in_ring[j] = distance <= 6'd3
                && slot_valid[slot]
                && pending_flat[2*slot + side]
                && slot_row[slot] == open_flat[9*j + 3 +: 6]
                && slot_half[slot] == current.half
                && !(row_write[side] && write_slot[side] == slot);
    end
    pending_all = place ? current.pair & ~in_ring : current_pending;
  end

  // deferred queues, one per side
  deferred_t [1:0][DEFERRED_DEPTH-1:0] deferred_queue;
  logic [1:0][1:0]                     deferred_head;
  logic [1:0][1:0]                     deferred_tail;
  logic [1:0][2:0]                     deferred_count;
  logic [1:0]                          deferred_push;
  deferred_t [1:0]                     deferred_new;
  logic [SLOTS-1:0]                    pending_next;

  logic [1:0][SLOTS-1:0]               deferred_take;

  for (genvar x = 0; x < 2; x++) begin : g_deferred_new
    always_comb begin
      logic        found;
      logic [5:0]  row;
      logic [3:0]  mask;
      logic [39:0] counts;
      logic [35:0] closes;
      found = 1'b0;
      row = '0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (pending_all[j] && open_flat[9*j + 2] == 1'(x)) begin
          found = 1'b1;
          row = open_flat[9*j + 3 +: 6];
        end
      end
      deferred_push[x] = found && deferred_count[x] != 3'(DEFERRED_DEPTH);
      mask = '0;
      counts = '0;
      closes = '0;
      for (int j = 0; j < SLOTS; j++) begin
        deferred_take[x][j] = pending_all[j] && open_flat[9*j + 2] == 1'(x) && open_flat[9*j + 3 +: 6] == row;
        for (int k = 0; k < 4; k++) begin
          if (deferred_take[x][j] && open_flat[9*j +: 2] == 2'(k)) begin
            mask[k] = 1'b1;
            counts[10*k +: 10] = count_flat[10*j +: 10];
            closes[9*k +: 9] = close_flat[9*j +: 9];
          end
        end
      end
      deferred_new[x] = {current.half, row, mask, counts, closes};
    end
  end

  always_comb begin
    pending_next = pending_all;
    for (int j = 0; j < SLOTS; j++) begin
      if ((deferred_take[0][j] && deferred_push[0]) || (deferred_take[1][j] && deferred_push[1])) begin
        pending_next[j] = 1'b0;
      end
    end
    current_done = current_valid && (place || !current_new) && pending_next == '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      current_new <= 1'b0;
      current_pending <= '0;
    end else if (current_free) begin
      current_new <= skid_valid || accept;
      current_pending <= '0;
    end else begin
      if (place) begin
        current_new <= 1'b0;
      end
      current_pending <= pending_next;
    end
  end

  // read-modify-write starts, row writes first
  // A read-modify-write starts only while no row write is due on its SRAM, so a row write
  // waits at most for one second phase.
  logic [1:0]  deferred_start;
  logic [1:0]  deferred_active;
  logic [3:0]  row_write_sram;
  logic [3:0]  busy;

  always_comb begin
    row_write_sram = '0;
    for (int x = 0; x < 2; x++) begin
      if (row_write[x]) begin
        row_write_sram[{row_write_half[x], 1'(x)}] = 1'b1;
      end
    end
    busy = phase_two | row_write_sram;
    for (int x = 0; x < 2; x++) begin
      deferred_start[x] = deferred_count[x] != '0
                       && !deferred_active[x]
                       && !busy[{deferred_queue[x][deferred_head[x]].half, 1'(x)}];
    end
  end

  // patch port registers and queue
  logic    patch_taken;
  patch_t  patch_pin;
  patch_t [PORT_DEPTH-1:0] patch_queue;
  logic [2:0] patch_head;
  logic [2:0] patch_tail;
  logic [3:0] patch_count;
  logic       patch_room;
  logic       patch_pop;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      patch_taken <= 1'b0;
    end else begin
      patch_taken <= patch_valid && rst_sync_n;
    end
  end

  jtb_load_register #(.WIDTH($bits(patch_t))) u_patch_pin (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (patch_valid),
    .data_in  ({patch_half, patch_end, patch_entry, patch_mask, patch_value}),
    .data_out (patch_pin)
  );

  for (genvar k = 0; k < PORT_DEPTH; k++) begin : g_patch_queue
    jtb_load_register #(.WIDTH($bits(patch_t))) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (patch_taken && patch_tail == 3'(k)),
      .data_in  (patch_pin),
      .data_out (patch_queue[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      patch_head <= '0;
      patch_tail <= '0;
      patch_count <= '0;
      patch_room <= 1'b0;
    end else begin
      patch_tail <= patch_tail + 3'(patch_taken);
      patch_head <= patch_head + 3'(patch_pop);
      patch_count <= patch_count + 4'(patch_taken) - 4'(patch_pop);
      patch_room <= patch_count + 4'(patch_taken) - 4'(patch_pop) + 4'(patch_valid) <= 4'(PORT_ROOM_LIMIT);
    end
  end

  assign patch_ready = patch_room && rst_sync_n;

  // half state
  logic [1:0] half_written;
  logic [1:0] half_ended;
  logic [1:0] half_settled;
  logic [1:0] half_deferred;

  always_comb begin
    half_deferred = '0;
    for (int x = 0; x < 2; x++) begin
      for (int k = 0; k < DEFERRED_DEPTH; k++) begin
        if (3'(k) < deferred_count[x]) begin
          half_deferred[deferred_queue[x][2'(deferred_head[x] + 2'(k))].half] = 1'b1;
        end
      end
    end
    if (current_valid && (current_new || current_pending != '0) && !group_waiting) begin
      half_deferred[current.half] = 1'b1;
    end
    half_settled = half_written & ~half_deferred;
  end

  // merge patches gathered by SRAM word
  // Consecutive patches to one word share a read-modify-write. The word's fields are gathered in
  // registers until its write, so a run of patches to one word costs one cycle each.
  patch_t      patch_head_entry;
  logic        patch_head_ready;
  logic        gather_valid;
  logic        gather_half;
  logic [8:2]  gather_word;
  logic [3:0]  gather_low_mask;
  logic [3:0]  gather_high_mask;
  logic [3:0][31:0] gather_low_value;
  logic [3:0][23:0] gather_high_value;
  logic        gather_join;
  logic        gather_load;
  logic        gather_read;
  logic        merge_active;
  logic [1:0]  merge_active_sram;
  logic [5:0]  merge_active_row;
  logic        merge_start;
  logic [1:0]  merge_start_sram;
  logic [5:0]  merge_start_row;
  logic        end_pop;

  assign patch_head_entry = patch_queue[patch_head];
  assign merge_active_sram = {gather_half, gather_word[2]};
  assign merge_active_row = gather_word[8:3];

  always_comb begin
    patch_head_ready = patch_count != '0
                    && !patch_head_entry.end_marker
                    && half_settled[patch_head_entry.half]
                    && !half_ended[patch_head_entry.half];
    gather_join = patch_head_ready && gather_valid && !merge_active
               && {patch_head_entry.half, patch_head_entry.entry[8:2]} == {gather_half, gather_word};
    gather_load = patch_head_ready && (!gather_valid || merge_active);
    gather_read = gather_valid && !merge_active;
    merge_start_sram = gather_read ? merge_active_sram : {patch_head_entry.half, patch_head_entry.entry[2]};
    merge_start_row = gather_read ? merge_active_row : patch_head_entry.entry[8:3];
    merge_start = (gather_read || gather_load) && !busy[merge_start_sram];
    for (int x = 0; x < 2; x++) begin
      if (deferred_start[x] && {deferred_queue[x][deferred_head[x]].half, 1'(x)} == merge_start_sram) begin
        merge_start = 1'b0;
      end
    end
    end_pop = patch_count != '0 && patch_head_entry.end_marker
           && (!gather_valid || merge_active)
           && !half_ended[patch_head_entry.half];
    patch_pop = gather_join || gather_load || end_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      gather_valid <= 1'b0;
    end else if (gather_load) begin
      gather_valid <= 1'b1;
    end else if (merge_active) begin
      gather_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_load) begin
      gather_half <= patch_head_entry.half;
      gather_word <= patch_head_entry.entry[8:2];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_gather
    logic here;
    logic low_take;
    logic high_take;

    assign here = patch_head_entry.entry[1:0] == 2'(k);
    assign low_take = (gather_load || gather_join) && here && patch_head_entry.mask[0];
    assign high_take = (gather_load || gather_join) && here && patch_head_entry.mask[1];

    always_ff @(posedge clk) begin
      if (gather_load) begin
        gather_low_mask[k] <= low_take;
        gather_high_mask[k] <= high_take;
      end else if (gather_join) begin
        gather_low_mask[k] <= gather_low_mask[k] || low_take;
        gather_high_mask[k] <= gather_high_mask[k] || high_take;
      end
      if (low_take) begin
        gather_low_value[k] <= patch_head_entry.value[31:0];
      end
      if (high_take) begin
        gather_high_value[k] <= patch_head_entry.value[55:32];
      end
    end
  end

  // drain requests
  logic        drain_taken;
  logic [7:0]  drain_pin;
  logic [DRAIN_DEPTH-1:0][7:0] drain_queue;
  logic [3:0]  drain_head;
  logic [3:0]  drain_tail;
  logic [3:0]  drain_count;
  logic [3:0]  drain_after;
  logic        drain_room;
  logic        drain_issue;
  logic        drain_issue_half;
  logic [5:0]  drain_issue_row;
  logic        drain_issue_last;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_taken <= 1'b0;
    end else begin
      drain_taken <= drain_valid && rst_sync_n;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drain_pin <= {drain_last, drain_half, drain_row};
    end
    if (drain_taken) begin
      drain_queue[drain_tail] <= drain_pin;
    end
  end

  always_comb begin
    {drain_issue_last, drain_issue_half, drain_issue_row} = drain_queue[drain_head];
    drain_issue = drain_count != '0
               && half_ended[drain_issue_half]
               && half_settled[drain_issue_half]
               && !busy[{drain_issue_half, 1'b0}]
               && !busy[{drain_issue_half, 1'b1}]
               && !(merge_start && merge_start_sram[1] == drain_issue_half);
    for (int x = 0; x < 2; x++) begin
      if (deferred_start[x] && deferred_queue[x][deferred_head[x]].half == drain_issue_half) begin
        drain_issue = 1'b0;
      end
    end
  end

  // drain_valid comes straight from the pin, so it only selects between two tests
  assign drain_after = drain_count + 4'(drain_taken) - 4'(drain_issue);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_head <= '0;
      drain_tail <= '0;
      drain_count <= '0;
      drain_room <= 1'b0;
    end else begin
      if (drain_taken) begin
        drain_tail <= drain_tail == 4'(DRAIN_DEPTH - 1) ? 4'd0 : drain_tail + 4'd1;
      end
      if (drain_issue) begin
        drain_head <= drain_head == 4'(DRAIN_DEPTH - 1) ? 4'd0 : drain_head + 4'd1;
      end
      drain_count <= drain_after;
      drain_room <= drain_valid ? drain_after < 4'(DRAIN_ROOM_LIMIT) : drain_after <= 4'(DRAIN_ROOM_LIMIT);
    end
  end

  assign drain_ready = drain_room && rst_sync_n;

  always_comb begin
    half_release = '0;
    if (drain_issue && drain_issue_last) begin
      half_release[drain_issue_half] = 1'b1;
    end
  end

  // tape SRAMs: half h is SRAMs 2h and 2h+1, entries 0 to 3 of a row in the first
  logic [3:0]         sram_enable;
  logic [3:0]         sram_write;
  logic [3:0][5:0]    sram_address;
  logic [3:0][255:0]  sram_write_data;
  logic [3:0][255:0]  sram_read_data;
  logic [1:0][5:0]    deferred_active_row;

  // row data of each side, and the queue heads in their second phase
  logic [1:0][255:0]  row_data;
  deferred_t [1:0]    deferred_head_entry;

  for (genvar x = 0; x < 2; x++) begin : g_row_data
    entry_t [RING-1:0][3:0] picked;
    entry_t [3:0]           write_row;

    assign deferred_head_entry[x] = deferred_queue[x][deferred_head[x]];

    for (genvar t = 0; t < RING; t++) begin : g_pick
      assign picked[t] = write_slot[x] == 2'(t) ? ring_entry[t][4*x +: 4] : '0;
    end

    assign write_row = picked[0] | picked[1] | picked[2] | picked[3];

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign row_data[x][64*k +: 64] = expand(write_row[k]);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_sram_access
    localparam int SIDE = m % 2;
    localparam int HALF = m / 2;

    logic         deferred_here;
    logic         merge_here;
    logic         row_here;
    logic [255:0] read_word;
    logic [255:0] patched_word;
    deferred_t    head;

    assign head = deferred_head_entry[SIDE];
    assign read_word = sram_read_data[m];
    assign deferred_here = deferred_active[SIDE] && head.half == 1'(HALF);
    assign merge_here = merge_active && merge_active_sram == 2'(m);
    assign row_here = row_write[SIDE] && row_write_half[SIDE] == 1'(HALF);

    // second phase of a read-modify-write: the word read last cycle with its fields replaced
    for (genvar k = 0; k < 4; k++) begin : g_field
      logic        low_replace;
      logic        high_replace;
      logic [31:0] low_value;
      logic [23:0] high_value;

      assign low_replace = (deferred_here && head.mask[k]) || (merge_here && gather_low_mask[k]);
      assign high_replace = (deferred_here && head.mask[k]) || (merge_here && gather_high_mask[k]);
      assign low_value = ({32{deferred_here}} & {23'd0, head.close_index[k]})
                       | ({32{merge_here}} & gather_low_value[k]);
      assign high_value = ({24{deferred_here}} & {14'd0, head.count_value[k]})
                        | ({24{merge_here}} & gather_high_value[k]);
      assign patched_word[64*k +: 64] = {
        read_word[64*k + 56 +: 8],
        high_replace ? high_value : read_word[64*k + 32 +: 24],
        low_replace ? low_value : read_word[64*k +: 32]
      };
    end

    assign sram_write_data[m] = row_here ? row_data[SIDE] : patched_word;

    always_comb begin
      sram_enable[m] = 1'b0;
      sram_write[m] = 1'b0;
      sram_address[m] = '0;
      if (deferred_here) begin
        sram_enable[m] = 1'b1;
        sram_write[m] = 1'b1;
        sram_address[m] = deferred_active_row[SIDE];
      end else if (merge_here) begin
        sram_enable[m] = 1'b1;
        sram_write[m] = 1'b1;
        sram_address[m] = merge_active_row;
      end else if (row_here) begin
        sram_enable[m] = 1'b1;
        sram_write[m] = 1'b1;
        sram_address[m] = slot_row[write_slot[SIDE]];
      end else if (deferred_start[SIDE] && head.half == 1'(HALF)) begin
        sram_enable[m] = 1'b1;
        sram_address[m] = head.row;
      end else if (merge_start && merge_start_sram == 2'(m)) begin
        sram_enable[m] = 1'b1;
        sram_address[m] = merge_start_row;
      end else if (drain_issue && drain_issue_half == 1'(HALF)) begin
        sram_enable[m] = 1'b1;
        sram_address[m] = drain_issue_row;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_sram
    jtb_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (sram_enable[m]),
      .write      (sram_write[m]),
      .address    (sram_address[m]),
      .write_data (sram_write_data[m]),
      .read_data  (sram_read_data[m])
    );
  end

  // second phase of each read-modify-write
  always_comb begin
    phase_two = '0;
    for (int x = 0; x < 2; x++) begin
      if (deferred_active[x]) begin
        phase_two[{deferred_queue[x][deferred_head[x]].half, 1'(x)}] = 1'b1;
      end
    end
    if (merge_active) begin
      phase_two[merge_active_sram] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      deferred_active <= '0;
      merge_active <= 1'b0;
    end else begin
      deferred_active <= deferred_start;
      merge_active <= merge_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (deferred_start[x]) begin
        deferred_active_row[x] <= deferred_queue[x][deferred_head[x]].row;
      end
    end
  end

  // deferred queue pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      deferred_head <= '0;
      deferred_tail <= '0;
      deferred_count <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        deferred_tail[x] <= deferred_tail[x] + 2'(deferred_push[x]);
        deferred_head[x] <= deferred_head[x] + 2'(deferred_active[x]);
        deferred_count[x] <= deferred_count[x] + 3'(deferred_push[x]) - 3'(deferred_active[x]);
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_deferred_side
    for (genvar k = 0; k < DEFERRED_DEPTH; k++) begin : g_deferred_queue
      jtb_load_register #(.WIDTH($bits(deferred_t))) u_entry (
        .clk      (clk),
        .scan_en  (scan_en),
        .load     (deferred_push[x] && deferred_tail[x] == 2'(k)),
        .data_in  (deferred_new[x]),
        .data_out (deferred_queue[x][k])
      );
    end
  end

  // ring update
  logic [1:0] final_slot;

  always_comb begin
    final_slot = tail_slot;
    if (group_end == 4'd0) begin
      final_slot = tail_slot - 2'd1;
    end else if (group_end > 4'd8) begin
      final_slot = tail_slot + 2'd1;
    end
  end

  logic [RING-1:0][1:0] pending_after;

  for (genvar t = 0; t < RING; t++) begin : g_pending_after
    for (genvar x = 0; x < 2; x++) begin : g_side
      assign pending_after[t][x] = slot_pending[t][x] && !(row_write[x] && write_slot[x] == 2'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_valid <= '0;
      slot_full <= '0;
      slot_final <= '0;
      slot_pending <= '0;
      tail_slot <= '0;
      write_slot <= '0;
      half_written <= '0;
      half_ended <= '0;
    end else begin
      slot_pending <= pending_after;
      for (int x = 0; x < 2; x++) begin
        if (row_write[x]) begin
          write_slot[x] <= write_slot[x] + 2'd1;
        end
      end
      for (int s = 0; s < RING; s++) begin
        if (slot_valid[s] && pending_after[s] == '0) begin
          slot_valid[s] <= 1'b0;
          if (slot_final[s]) begin
            half_written[slot_half[s]] <= 1'b1;
          end
        end
      end

      if (place) begin
        if (current.count != '0) begin
          slot_valid[tail_slot] <= 1'b1;
          slot_pending[tail_slot] <= 2'b11;
          if (group_end >= 4'd8) begin
            slot_full[tail_slot] <= 1'b1;
          end else begin
            slot_full[tail_slot] <= 1'b0;
          end
          slot_final[tail_slot] <= 1'b0;
        end
        if (crossing) begin
          slot_valid[tail_slot + 2'd1] <= 1'b1;
          slot_pending[tail_slot + 2'd1] <= 2'b11;
          slot_full[tail_slot + 2'd1] <= 1'b0;
          slot_final[tail_slot + 2'd1] <= 1'b0;
        end
        if (group_end >= 4'd8) begin
          tail_slot <= tail_slot + 2'd1;
        end
        if (current.first && !group_waiting) begin
          half_written[current.half] <= 1'b0;
        end
        if (current.last) begin
          // an empty chunk keeps its half until a drain read marked last, like any other
          if (current.index == '0 && current.count == '0) begin
            half_written[current.half] <= 1'b1;
          end else begin
            slot_full[final_slot] <= 1'b1;
            slot_final[final_slot] <= 1'b1;
            tail_slot <= final_slot + 2'd1;
          end
        end
      end

      if (end_pop) begin
        half_ended[patch_head_entry.half] <= 1'b1;
      end
      if (drain_issue && drain_issue_last) begin
        half_ended[drain_issue_half] <= 1'b0;
        half_written[drain_issue_half] <= 1'b0;
      end
    end
  end

  // half ownership and rows held for a busy half
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      half_occupied <= '0;
      half_next <= '0;
      slot_waiting <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (place && current.first && current.half == 1'(h)) begin
          half_occupied[h] <= 1'b1;
          if (half_occupied[h] && !half_release[h]) begin
            half_next[h] <= 1'b1;
          end
        end else if (half_release[h]) begin
          if (half_next[h]) begin
            half_next[h] <= 1'b0;
          end else begin
            half_occupied[h] <= 1'b0;
          end
        end
      end
      for (int t = 0; t < RING; t++) begin
        if (half_release[slot_half[t]]) begin
          slot_waiting[t] <= 1'b0;
        end
      end
      if (place) begin
        if (current.count != '0) begin
          slot_waiting[tail_slot] <= group_waiting && !half_release[current.half];
        end
        if (crossing) begin
          slot_waiting[tail_slot + 2'd1] <= group_waiting && !half_release[current.half];
        end
      end
    end
  end

  // ring contents: new entries, then patches from in-chunk pairs
  entry_t [7:0]               placed_value;
  logic [RING-1:0][7:0]       entry_write;
  logic [RING-1:0][7:0]       patch_write;
  logic [RING-1:0][7:0][9:0]  patch_high;
  logic [RING-1:0][7:0][8:0]  patch_low;

  for (genvar position = 0; position < 8; position++) begin : g_place
    logic [2:0] source;
    logic       wrapped;

    assign {wrapped, source} = {1'b0, 3'(position)} - {1'b0, current.index[2:0]};
    assign placed_value[position] = {char_flat[8*source[1:0] +: 8], high_flat[10*source[1:0] +: 10], low_flat[9*source[1:0] +: 9]};

    for (genvar slot = 0; slot < RING; slot++) begin : g_slot
      assign entry_write[slot][position] = place && source < current.count && tail_slot + 2'(wrapped) == 2'(slot);

      always_comb begin
        patch_write[slot][position] = 1'b0;
        patch_high[slot][position] = '0;
        patch_low[slot][position] = '0;
        for (int j = 0; j < SLOTS; j++) begin
          if (place && pair_flat[j] && in_ring[j] && pair_slot[j] == 2'(slot)
              && open_flat[9*j +: 3] == 3'(position)) begin
            patch_write[slot][position] = 1'b1;
            patch_high[slot][position] = patch_high[slot][position] | count_flat[10*j +: 10];
            patch_low[slot][position] = patch_low[slot][position] | close_flat[9*j +: 9];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      if (current.count != '0) begin
        slot_half[tail_slot] <= current.half;
        slot_row[tail_slot] <= current.index[8:3];
      end
      if (crossing) begin
        slot_half[tail_slot + 2'd1] <= current.half;
        slot_row[tail_slot + 2'd1] <= current.index[8:3] + 6'd1;
      end
    end
  end

  for (genvar slot = 0; slot < RING; slot++) begin : g_ring_slot
    for (genvar position = 0; position < 8; position++) begin : g_ring_entry
      always_ff @(posedge clk) begin
        if (entry_write[slot][position]) begin
          ring_entry[slot][position] <= placed_value[position];
        end else if (patch_write[slot][position]) begin
          ring_entry[slot][position].high <= patch_high[slot][position];
          ring_entry[slot][position].low <= patch_low[slot][position];
        end
      end
    end
  end

  // drain data, registered at the port
  logic       drain_read;
  logic       drain_read_half;
  logic       drain_clock;
  logic       drain_valid_pin;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_read <= 1'b0;
      drain_valid_pin <= 1'b0;
    end else begin
      drain_read <= drain_issue;
      drain_valid_pin <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      drain_read_half <= drain_issue_half;
    end
  end

  jtb_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_read),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data <= drain_read_half ? {sram_read_data[3], sram_read_data[2]}
                                  : {sram_read_data[1], sram_read_data[0]};
  end

  assign drain_data_valid = drain_valid_pin && rst_sync_n;

  // port queues never overflow, and the skid is empty whenever a group is taken
  assert property (@(posedge clk) disable iff (!rst_sync_n) !patch_taken || patch_count < 4'(PORT_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !drain_taken || drain_count < 4'(DRAIN_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !accept || !skid_valid);

endmodule
