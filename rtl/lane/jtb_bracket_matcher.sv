module jtb_bracket_matcher
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // entry groups from the compactor
  input  logic                        entry_valid,
  output logic                        entry_ready,
  input  logic [2:0]                  entry_count,
  input  logic [jtb_pkg::SLOTS-1:0][1:0]       entry_kind,
  input  logic [jtb_pkg::SLOTS-1:0][7:0]       entry_char,
  input  logic [jtb_pkg::SLOTS-1:0][8:0]       entry_offset,
  input  logic [jtb_pkg::SLOTS-1:0][9:0]       entry_length,
  input  logic                        entry_first,
  input  logic                        entry_last,
  input  logic                        entry_counts,

  // bank halves
  output logic [1:0]                  bank_half_busy,
  input  logic [1:0]                  half_release,

  // entry groups and in-chunk pairs to the tape bank
  output logic                        bank_valid,
  input  logic                        bank_ready,
  output logic                        bank_first,
  output logic                        bank_last,
  output logic                        bank_half,
  output logic [9:0]                  bank_index,
  output logic [2:0]                  bank_count,
  output logic [jtb_pkg::SLOTS-1:0][7:0]       bank_char,
  output logic [jtb_pkg::SLOTS-1:0][9:0]       bank_high,
  output logic [jtb_pkg::SLOTS-1:0][8:0]       bank_low,
  output logic [jtb_pkg::SLOTS-1:0]            pair_valid,
  output logic [jtb_pkg::SLOTS-1:0][8:0]       pair_open,
  output logic [jtb_pkg::SLOTS-1:0][8:0]       pair_close,
  output logic [jtb_pkg::SLOTS-1:0][9:0]       pair_count,

  // leftover closes to the record store
  output logic [jtb_pkg::SLOTS-1:0]            close_valid,
  output logic [jtb_pkg::SLOTS-1:0][19:0]      close_record,
  output logic                        close_last,
  input  logic                        close_room,

  // open stack words in the record store
  output logic [1:0]                  stack_request,
  output logic [1:0]                  stack_request_write,
  output logic [1:0][6:0]             stack_request_address,
  output logic [1:0][59:0]            stack_request_data,
  input  logic [1:0][59:0]            stack_read_data,
  input  logic                        open_tail_valid,
  input  logic [7:0]                  open_tail_word,

  // finished chunks
  output logic                        chunk_done_valid,
  input  logic                        chunk_done_ready,
  output logic [9:0]                  chunk_done_closes,
  output logic [9:0]                  chunk_done_opens,
  output logic [7:0]                  chunk_done_open_word,
  output logic                        chunk_done_mismatch
);

  localparam int DEPTH_BITS = 4;

  // group decode
  logic [jtb_pkg::SLOTS-1:0]                          slot_valid;
  logic [jtb_pkg::SLOTS-1:0]                          slot_open;
  logic [jtb_pkg::SLOTS-1:0]                          slot_close;
  logic [jtb_pkg::SLOTS-1:0]                          slot_item;
  logic signed [jtb_pkg::SLOTS:0][DEPTH_BITS-1:0]     depth_before;
  logic signed [jtb_pkg::SLOTS:0][DEPTH_BITS-1:0]     depth_low;
  logic [jtb_pkg::SLOTS-1:0]                          reach_stack;
  logic [jtb_pkg::SLOTS-1:0][2:0]                     stack_depth;
  logic [jtb_pkg::SLOTS-1:0]                          item_outer;
  logic [jtb_pkg::SLOTS-1:0][2:0]                     item_depth;
  logic [jtb_pkg::SLOTS-1:0][1:0]                     close_partner;
  logic [jtb_pkg::SLOTS-1:0]                          open_matched;
  logic [jtb_pkg::SLOTS-1:0][1:0]                     open_partner;
  logic [jtb_pkg::SLOTS-1:0][2:0]                     open_inner;
  logic [jtb_pkg::SLOTS-1:0]                          open_push;
  logic [jtb_pkg::SLOTS-1:0][1:0]                     push_slot;
  logic [2:0]                                push_total;
  logic [jtb_pkg::SLOTS-1:0][2:0]                     outer_items;
  logic [2:0]                                pops_wanted;
  logic signed [DEPTH_BITS-1:0]              running;
  logic signed [DEPTH_BITS-1:0]              lowest;

  always_comb begin
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      slot_valid[j] = 3'(j) < entry_count;
      slot_open[j] = slot_valid[j] && entry_kind[j] == jtb_pkg::KIND_OPEN;
      slot_close[j] = slot_valid[j] && entry_kind[j] == jtb_pkg::KIND_CLOSE;
      slot_item[j] = slot_valid[j] && entry_kind[j] != jtb_pkg::KIND_CLOSE;
    end

    // depth before each slot, relative to the group start
    running = '0;
    lowest = '0;
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      depth_before[j] = running;
      depth_low[j] = lowest;
      if (slot_open[j]) begin
        running = running + 4'sd1;
      end else if (slot_close[j]) begin
        running = running - 4'sd1;
      end
      if (running < lowest) begin
        lowest = running;
      end
    end
    depth_before[jtb_pkg::SLOTS] = running;
    depth_low[jtb_pkg::SLOTS] = lowest;
    pops_wanted = 3'(-depth_low[jtb_pkg::SLOTS]);

    // closes that reach below the group start pop the stack
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      reach_stack[j] = slot_close[j] && depth_before[j] == depth_low[j];
      stack_depth[j] = 3'(4'sd1 - depth_before[j]);
      item_outer[j] = slot_item[j] && depth_before[j] == depth_low[j];
      item_depth[j] = 3'(4'sd1 - depth_before[j]);
    end

    // closes matched inside the group
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      close_partner[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (slot_open[i] && depth_before[i] == depth_before[j] - 4'sd1) begin
          close_partner[j] = 2'(i);
        end
      end
    end

    // opens: partner close, direct items in the group, or pushed
    for (int i = 0; i < jtb_pkg::SLOTS; i++) begin
      logic enclosed;
      open_matched[i] = 1'b0;
      open_partner[i] = '0;
      open_inner[i] = '0;
      enclosed = slot_open[i];
      for (int k = i + 1; k < jtb_pkg::SLOTS; k++) begin
        if (enclosed && slot_item[k] && depth_before[k] == depth_before[i] + 4'sd1) begin
          open_inner[i] = open_inner[i] + 3'd1;
        end
        if (enclosed && depth_before[k+1] == depth_before[i]) begin
          open_matched[i] = 1'b1;
          open_partner[i] = 2'(k);
          enclosed = 1'b0;
        end
      end
      open_push[i] = slot_open[i] && !open_matched[i];
    end

    // push order
    push_total = '0;
    push_slot = '0;
    for (int i = 0; i < jtb_pkg::SLOTS; i++) begin
      if (open_push[i]) begin
        push_slot[push_total[1:0]] = 2'(i);
        push_total = push_total + 3'd1;
      end
    end

    // items directly inside the levels below the group start
    for (int q = 0; q < jtb_pkg::SLOTS; q++) begin
      outer_items[q] = '0;
      for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
        if (item_outer[j] && item_depth[j] == 3'(q + 1)) begin
          outer_items[q] = outer_items[q] + 3'd1;
        end
      end
    end
  end

  // precomputed group register
  logic                        group_valid;
  logic                        group_first;
  logic                        group_last;
  logic                        group_counts;
  logic [2:0]                  group_count;
  logic [jtb_pkg::SLOTS-1:0]            group_open;
  logic [jtb_pkg::SLOTS-1:0]            group_close;
  logic [jtb_pkg::SLOTS-1:0]            group_item;
  logic [jtb_pkg::SLOTS-1:0][7:0]       group_char;
  logic [jtb_pkg::SLOTS-1:0][8:0]       group_offset;
  logic [jtb_pkg::SLOTS-1:0][9:0]       group_length;
  logic [jtb_pkg::SLOTS-1:0]            group_reach;
  logic [jtb_pkg::SLOTS-1:0][2:0]       group_stack_depth;
  logic [jtb_pkg::SLOTS-1:0]            group_item_outer;
  logic [jtb_pkg::SLOTS-1:0][2:0]       group_item_depth;
  logic [jtb_pkg::SLOTS-1:0][1:0]       group_close_partner;
  logic [jtb_pkg::SLOTS-1:0]            group_open_matched;
  logic [jtb_pkg::SLOTS-1:0][1:0]       group_open_partner;
  logic [jtb_pkg::SLOTS-1:0][2:0]       group_open_inner;
  logic [jtb_pkg::SLOTS-1:0][1:0]       group_push_slot;
  logic [2:0]                  group_push_total;
  logic [jtb_pkg::SLOTS-1:0][2:0]       group_outer_items;
  logic [2:0]                  group_pops_wanted;

  logic                        advance;

  assign entry_ready = rst_sync_n && (!group_valid || advance);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_valid <= 1'b0;
    end else if (entry_ready) begin
      group_valid <= entry_valid;
    end
  end

  localparam int GROUP_WIDTH = 11 + 51 * jtb_pkg::SLOTS;

  logic [GROUP_WIDTH-1:0] group_next;
  logic [GROUP_WIDTH-1:0] group_register;

  assign group_next = {entry_first, entry_last, entry_count, slot_open, slot_close, slot_item,
                       entry_char, entry_offset, entry_length, reach_stack, stack_depth, item_outer,
                       item_depth, close_partner, open_matched, open_partner, open_inner, push_slot,
                       push_total, outer_items, pops_wanted};

  jtb_load_register #(.WIDTH(GROUP_WIDTH)) u_group (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (entry_ready && entry_valid),
    .data_in  (group_next),
    .data_out (group_register)
  );

  assign {group_first, group_last, group_count, group_open, group_close, group_item,
          group_char, group_offset, group_length, group_reach, group_stack_depth, group_item_outer,
          group_item_depth, group_close_partner, group_open_matched, group_open_partner, group_open_inner,
          group_push_slot, group_push_total, group_outer_items, group_pops_wanted} = group_register;

  always_ff @(posedge clk) begin
    if (entry_ready && entry_valid) begin
      group_counts <= entry_counts && jtb_pkg::COUNTS;
    end
  end

  // chunk state
  logic [9:0]  entry_index;
  logic [9:0]  base_count;
  logic        chunk_counts;
  logic [9:0]  chunk_closes;
  logic        chunk_mismatch;
  logic        write_half;
  logic [1:0]  half_busy;
  logic [1:0]  half_queued;

  logic [9:0]  index_start;
  logic [9:0]  base_start;
  logic        counts_enable;
  logic [9:0]  closes_start;
  logic        mismatch_start;

  assign index_start = group_first ? '0 : entry_index;
  assign base_start = group_first ? '0 : base_count;
  assign counts_enable = group_first ? group_counts : chunk_counts;
  assign closes_start = group_first ? '0 : chunk_closes;
  assign mismatch_start = group_first ? 1'b0 : chunk_mismatch;

  // local stack
  logic                        stack_go;
  logic [2:0]                  stack_pops;
  logic [jtb_pkg::SLOTS-1:0][19:0]      stack_push_record;
  logic [2:0]                  stack_top_increment;
  logic [jtb_pkg::SLOTS-1:0][19:0]      stack_top_record;
  logic [9:0]                  stack_size;
  logic                        stack_ready;
  logic                        stack_end_ready;
  logic [9:0]                  closes_next;
  logic                        mismatch_next;

  jtb_local_stack u_local_stack (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .stack_go              (stack_go),
    .stack_pops            (stack_pops),
    .stack_pushes          (group_push_total),
    .stack_push_record     (stack_push_record),
    .stack_top_increment   (stack_top_increment),
    .stack_chunk_end       (group_last),
    .stack_end_closes      (closes_next),
    .stack_end_mismatch    (mismatch_next),
    .stack_top_record      (stack_top_record),
    .stack_size            (stack_size),
    .stack_ready           (stack_ready),
    .stack_end_ready       (stack_end_ready),
    .stack_request         (stack_request),
    .stack_request_write   (stack_request_write),
    .stack_request_address (stack_request_address),
    .stack_request_data    (stack_request_data),
    .stack_read_data       (stack_read_data),
    .open_tail_valid       (open_tail_valid),
    .open_tail_word        (open_tail_word),
    .chunk_done_valid      (chunk_done_valid),
    .chunk_done_ready      (chunk_done_ready),
    .chunk_done_closes     (chunk_done_closes),
    .chunk_done_opens      (chunk_done_opens),
    .chunk_done_open_word  (chunk_done_open_word),
    .chunk_done_mismatch   (chunk_done_mismatch)
  );

  // advance conditions
  assign advance = group_valid
                && bank_ready
                && close_room
                && stack_ready
                && (!group_first || !half_queued[write_half])
                && (!group_last || stack_end_ready);
  assign stack_go = advance;

  // stack depth available to this group
  logic [jtb_pkg::SLOTS:0] size_at_least;

  always_comb begin
    size_at_least[0] = 1'b1;
    for (int q = 1; q <= jtb_pkg::SLOTS; q++) begin
      size_at_least[q] = stack_size >= 10'(q);
    end
  end

  assign stack_pops = size_at_least[group_pops_wanted] ? group_pops_wanted : stack_size[2:0];

  // new top after the pops
  always_comb begin
    stack_top_increment = '0;
    for (int q = 0; q < jtb_pkg::SLOTS; q++) begin
      if (3'(q) == stack_pops && size_at_least[q+1]) begin
        stack_top_increment = group_outer_items[q];
      end
    end
    if (!counts_enable) begin
      stack_top_increment = '0;
    end
  end

  // pairs, leftovers and bank values
  logic [jtb_pkg::SLOTS-1:0]            popped;
  logic [jtb_pkg::SLOTS-1:0]            leftover;
  logic [jtb_pkg::SLOTS-1:0]            base_item;
  logic [jtb_pkg::SLOTS-1:0][19:0]      popped_record;
  logic [jtb_pkg::SLOTS-1:0][9:0]       popped_count;
  logic [jtb_pkg::SLOTS-1:0][9:0]       leftover_count;
  logic [9:0]                  base_next;
  logic [jtb_pkg::SLOTS-1:0][8:0]       slot_index;
  logic [jtb_pkg::SLOTS-1:0][9:0]       value_high;
  logic [jtb_pkg::SLOTS-1:0][8:0]       value_low;
  logic [jtb_pkg::SLOTS-1:0]            slot_curly;
  logic                        group_mismatch;
  logic [2:0]                  leftover_total;
  logic [jtb_pkg::SLOTS-1:0][8:0]       popped_index;
  logic [jtb_pkg::SLOTS-1:0]            popped_curly;

  for (genvar j = 0; j < jtb_pkg::SLOTS; j++) begin : g_slot
    logic [2:0] level;

    assign level = group_stack_depth[j] - 3'd1;
    assign slot_index[j] = index_start[8:0] + 9'(j);
    assign slot_curly[j] = group_char[j][5];
    assign popped_record[j] = stack_top_record[level];
    assign popped_index[j] = popped_record[j][8:0];
    assign popped_curly[j] = popped_record[j][9];
    assign popped_count[j] = popped_record[j][19:10] + 10'(group_outer_items[level]);
  end

  always_comb begin
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      popped[j] = group_reach[j] && size_at_least[group_stack_depth[j]];
      leftover[j] = group_reach[j] && !size_at_least[group_stack_depth[j]];
      base_item[j] = group_item_outer[j] && !size_at_least[group_item_depth[j]];
    end

    // counts at the chunk's own levels restart at every leftover close
    base_next = base_start;
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      logic [2:0] since;
      logic       earlier;
      since = '0;
      earlier = 1'b0;
      for (int k = 0; k < j; k++) begin
        if (leftover[k]) begin
          since = '0;
          earlier = 1'b1;
        end else if (base_item[k]) begin
          since = since + 3'd1;
        end
      end
      leftover_count[j] = earlier ? 10'(since) : base_start + 10'(since);
    end
    begin
      logic [2:0] tail_items;
      logic       any_leftover;
      logic [2:0] all_items;
      tail_items = '0;
      all_items = '0;
      any_leftover = 1'b0;
      for (int k = 0; k < jtb_pkg::SLOTS; k++) begin
        if (leftover[k]) begin
          tail_items = '0;
          any_leftover = 1'b1;
        end else if (base_item[k]) begin
          tail_items = tail_items + 3'd1;
        end
        if (base_item[k]) begin
          all_items = all_items + 3'd1;
        end
      end
      base_next = any_leftover ? 10'(tail_items) : base_start + 10'(all_items);
    end

    // entry values and type checks
    group_mismatch = 1'b0;
    leftover_total = '0;
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      value_high[j] = '0;
      value_low[j] = '0;
      if (group_item[j] && !group_open[j]) begin
        value_high[j] = group_length[j];
        value_low[j] = group_offset[j];
      end
      if (group_open[j] && group_open_matched[j]) begin
        value_high[j] = 10'(group_open_inner[j]);
        if (slot_curly[j]) begin
          value_high[j] = 10'(group_open_inner[j] >> 1);
        end
        if (!counts_enable) begin
          value_high[j] = '0;
        end
        value_low[j] = slot_index[group_open_partner[j]];
      end
      if (group_close[j] && !group_reach[j]) begin
        value_low[j] = slot_index[group_close_partner[j]];
        if (slot_curly[group_close_partner[j]] != slot_curly[j]) begin
          group_mismatch = 1'b1;
        end
      end
      if (popped[j]) begin
        value_low[j] = popped_index[j];
        if (popped_curly[j] != slot_curly[j]) begin
          group_mismatch = 1'b1;
        end
      end
      if (leftover[j]) begin
        leftover_total = leftover_total + 3'd1;
      end
    end
  end

  assign closes_next = closes_start + 10'(leftover_total);
  assign mismatch_next = mismatch_start || group_mismatch;

  // pushed opens, bottom first
  always_comb begin
    for (int r = 0; r < jtb_pkg::SLOTS; r++) begin
      logic [1:0] i;
      i = group_push_slot[r];
      stack_push_record[r] = {counts_enable ? 10'(group_open_inner[i]) : 10'd0, slot_curly[i], slot_index[i]};
    end
  end

  // chunk state update
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_index <= '0;
      base_count <= '0;
      chunk_counts <= 1'b0;
      chunk_closes <= '0;
      chunk_mismatch <= 1'b0;
      write_half <= 1'b0;
      half_busy <= '0;
      half_queued <= '0;
    end else begin
      if (advance) begin
        entry_index <= index_start + 10'(group_count);
        base_count <= base_next;
        chunk_counts <= counts_enable;
        chunk_closes <= closes_next;
        chunk_mismatch <= mismatch_next;
        if (group_last) begin
          write_half <= !write_half;
        end
      end
      // a chunk may start into a half that is still draining, and waits in the bank
      for (int h = 0; h < 2; h++) begin
        if (advance && group_first && write_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
          if (half_busy[h] && !half_release[h]) begin
            half_queued[h] <= 1'b1;
          end
        end else if (half_release[h]) begin
          if (half_queued[h]) begin
            half_queued[h] <= 1'b0;
          end else begin
            half_busy[h] <= 1'b0;
          end
        end
      end
    end
  end

  assign bank_half_busy = half_busy;

  // groups pass to the bank's input register directly
  always_comb begin
    bank_valid = advance;
    bank_first = group_first;
    bank_last = group_last;
    bank_half = write_half;
    bank_index = index_start;
    bank_count = group_count;
    bank_char = group_char;
    bank_high = value_high;
    bank_low = value_low;
    pair_valid = popped;
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      pair_open[j] = popped_index[j];
      pair_close[j] = slot_index[j];
      pair_count[j] = '0;
      if (counts_enable) begin
        pair_count[j] = popped_curly[j] ? popped_count[j] >> 1 : popped_count[j];
      end
    end
  end

  // leftover closes, registered for the record store
  logic                      close_pending;
  logic [jtb_pkg::SLOTS-1:0] close_leftover;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      close_pending <= 1'b0;
      close_last <= 1'b0;
    end else begin
      close_pending <= advance;
      close_last <= advance && group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      close_leftover <= leftover;
      for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
        close_record[j] <= {counts_enable ? leftover_count[j] : 10'd0, slot_curly[j], slot_index[j]};
      end
    end
  end

  assign close_valid = close_leftover & {jtb_pkg::SLOTS{close_pending}};

  // a chunk never holds more than 512 entries
  assert property (@(posedge clk) disable iff (!rst_sync_n) !advance || index_start + 10'(group_count) <= 10'd512);

endmodule
