module jtb_merge (
  input  logic             clk,
  input  logic             rst_local_n,
  input  logic             job_start,
  input  logic [31:0]      job_length,

  // chunk summaries
  input  logic [3:0]       summary_valid,
  output logic [3:0]       summary_ready,
  input  logic [3:0][9:0]  summary_entries,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][9:0]  summary_closes,
  input  logic [3:0][9:0]  summary_opens,
  input  logic [3:0][9:0]  summary_low_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][9:0]  summary_head_length,
  input  logic [3:0]       summary_head_open,
  input  logic [3:0]       summary_tail_open,
  input  logic [3:0][8:0]  summary_tail_offset,
  input  logic [3:0]       summary_error,

  // leftover records
  input  logic [3:0]       record_valid,
  output logic [3:0]       record_ready,
  input  logic [3:0][1:0]  record_kind,
  input  logic [3:0][1:0]  record_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][59:0] record_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // bank patches
  output logic [3:0]       patch_valid,
  input  logic [3:0]       patch_ready,
  output logic [3:0]       patch_half,
  output logic [3:0]       patch_end,
  output logic [3:0][8:0]  patch_entry,
  output logic [3:0][1:0]  patch_mask,
  output logic [3:0][55:0] patch_value,

  // drain grants
  output logic             grant_valid,
  input  logic             grant_ready,
  output logic [22:0]      grant_chunk,
  output logic [9:0]       grant_entries,
  output logic [31:0]      grant_base,
  output logic             grant_last,

  // patches to drained chunks
  output logic             wpatch_valid,
  input  logic             wpatch_ready,
  output logic [31:0]      wpatch_index,
  output logic [1:0]       wpatch_mask,
  output logic [55:0]      wpatch_value,
  output logic             wpatch_curly,

  output logic             merge_done,
  output logic [4:0]       merge_errors
);

  localparam bit COUNTS = jtb_pkg::COUNTS;

  localparam int RECEIVE_DEPTH = 8;
  localparam int GRANT_DEPTH = 2;
  localparam int WINDOW_DEPTH = 4;

  // An item claims its lane queue when it is decided and frees it when it pops, three cycles
  // later at the earliest, so three entries keep one item per cycle moving. The fourth keeps the
  // closes going while the previous chunk's lane holds patch_ready low.
  localparam int LANE_DEPTH = 4;
  localparam int LANE_COUNT = $clog2(LANE_DEPTH) + 1;

  // Patches to drained chunks wait in the writer until their rows have been read. One item can
  // be in stage A when a push is decided, so three entries keep a patch per cycle moving and the
  // fourth absorbs a patch that the writer holds.
  localparam int WRITER_DEPTH = 4;

  // ready stays high up to one buffered word, leaving room for the seven words still allowed once it falls
  localparam int RECEIVE_LIMIT = RECEIVE_DEPTH - 7;

  localparam int RECORD_WIDTH = COUNTS ? 20 : 10;
  localparam int RECORD_WORD = 4 + 3 * RECORD_WIDTH;
  localparam int SUMMARY_WIDTH = COUNTS ? 42 : 32;
  localparam int STACK_WIDTH = COUNTS ? 58 : 33;
  localparam int LANE_ITEM = 69;
  localparam int WRITER_ITEM = 91;
  localparam int GRANT_ITEM = 66;

  localparam logic [1:0] MASK_INDEX = 2'b01;
  localparam logic [1:0] MASK_UPPER = 2'b10;
  localparam logic [1:0] MASK_BOTH = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SUMMARY,
    STATE_RECORDS,
    STATE_FINISH,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  state_t state;

  // receive FIFOs beside the lanes, read into the merge through a window in chunk order

  logic [3:0][SUMMARY_WIDTH-1:0] summary_packed;
  logic [3:0][RECORD_WORD-1:0]   record_packed;
  logic [3:0]                    summary_space;
  logic [3:0]                    record_space;

  for (genvar lane = 0; lane < 4; lane++) begin : g_receive
    logic [41:0] summary_full;

    assign summary_full = {summary_low_count[lane], summary_error[lane], summary_tail_offset[lane], summary_tail_open[lane],
      summary_head_open[lane], summary_head_length[lane], summary_entries[lane]};
    assign summary_packed[lane] = summary_full[SUMMARY_WIDTH-1:0];

    always_comb begin
      record_packed[lane] = '0;
      record_packed[lane][1:0] = record_kind[lane];
      record_packed[lane][3:2] = record_count[lane];
      for (int slot = 0; slot < 3; slot++) begin
        record_packed[lane][4 + slot * RECORD_WIDTH +: RECORD_WIDTH] = record_data[lane][slot * 20 +: RECORD_WIDTH];
      end
    end

    assign summary_ready[lane] = rst_local_n && summary_space[lane];
    assign record_ready[lane] = rst_local_n && record_space[lane];
  end

  logic [1:0]               summary_take;
  logic [SUMMARY_WIDTH-1:0] summary;
  logic [2:0]               summary_window_count;
  logic [1:0]               record_take;
  logic [RECORD_WORD-1:0]   word;
  logic [RECORD_WORD-1:0]   word_second;
  logic [2:0]               record_window_count;

  jtb_lane_window #(
    .WIDTH      (SUMMARY_WIDTH),
    .DEPTH      (WINDOW_DEPTH),
    .LANE_WORDS (RECEIVE_DEPTH),
    .LIMIT      (RECEIVE_LIMIT),
    .EVERY_WORD (1'b1)
  ) u_summary_window (
    .clk         (clk),
    .rst_sync_n  (rst_local_n),
    .clear       (job_start),
    .lane_push   (summary_valid),
    .lane_data   (summary_packed),
    .lane_ready  (summary_space),
    .take        (summary_take),
    .head_data   (summary),
    .second_data (),
    .count       (summary_window_count)
  );

  jtb_lane_window #(
    .WIDTH      (RECORD_WORD),
    .DEPTH      (WINDOW_DEPTH),
    .LANE_WORDS (RECEIVE_DEPTH),
    .LIMIT      (RECEIVE_LIMIT),
    .EVERY_WORD (1'b0)
  ) u_record_window (
    .clk         (clk),
    .rst_sync_n  (rst_local_n),
    .clear       (job_start),
    .lane_push   (record_valid),
    .lane_data   (record_packed),
    .lane_ready  (record_space),
    .take        (record_take),
    .head_data   (word),
    .second_data (word_second),
    .count       (record_window_count)
  );

  // cycle decisions
  logic take_summary;
  logic do_close;
  logic close_pops;
  logic do_transition;
  logic transition_adds;
  logic grant_early;
  logic do_opens_fast;
  logic do_open_slow;
  logic open_slow_pushes;
  logic do_end;
  logic do_finish;

  logic [1:0]   word_records;

  // job and chunk state

  logic [22:0]  chunk;
  logic [22:0]  chunk_previous;
  logic [3:0]   chunk_low;
  logic [22:4]  chunk_upper;
  logic [22:4]  chunk_upper_plus;
  logic         chunk_carry;
  logic         chunk_step;
  logic [23:0]  chunks_total;
  logic [23:0]  third_last;
  logic [19:0]  third_last_before;
  logic         chunk_third_last;
  logic         chunks_one;
  logic         chunks_two;
  logic [31:0]  base_current;
  logic [31:0]  base_previous;
  logic [31:0]  base_next;
  logic [22:0]  base_current_carry;
  logic [22:0]  base_next_carry;
  logic [9:0]   base_next_low;
  logic [8:0]   base_low;
  logic [11:0]  base_middle;
  logic [10:0]  base_high;
  logic         base_owed;
  logic         middle_full;
  logic [11:0]  middle_now;
  logic [11:0]  middle_carry;
  logic         middle_now_full;
  logic         high_step;
  logic [10:0]  high_now;
  logic [10:0]  high_carry;
  logic [9:0]   entries_current;
  logic [9:0]   entries_previous;
  logic [9:0]   low_count_current;
  logic         low_count_nonzero;
  logic         transition_done;
  logic         previous_granted;
  logic [1:0]   word_position;
  logic [7:0]   excess_low;
  logic [11:0]  excess_middle;
  logic [11:0]  excess_high;
  logic         excess_borrow;
  logic         excess_carry;
  logic         excess_high_borrow;
  logic         excess_high_carry;
  logic         excess_down;
  logic         excess_up;
  logic         excess_two;
  logic         excess_nonzero;
  logic         excess_one;
  logic [11:0]  floor_distance;
  logic         above_floor;
  logic [4:0]   errors;

  logic         pending_valid;
  logic         pending_previous;
  logic [2:0]   pending_place;
  logic [8:0]   pending_entry;
  logic [31:0]  pending_index;
  logic [9:0]   pending_low;
  logic [13:0]  pending_upper;
  logic         pending_owed;

  logic [1:0]   lane_current;
  logic [1:0]   lane_previous;
  logic [2:0]   place_previous;
  logic         half_current;
  logic         half_previous;
  logic [3:0]   lane_half;

  assign lane_current = chunk[1:0];
  // A lane alternates its halves from reset on, across jobs, so the half of each lane's next chunk
  // is tracked here rather than taken from the chunk number.
  assign lane_previous = chunk[1:0] - 2'd1;
  assign half_current = lane_half[lane_current];
  assign half_previous = !lane_half[lane_previous];
  assign place_previous = {half_previous, lane_previous};

  // global stack

  logic                        stack_pop;
  logic [1:0]                  stack_push_count;
  logic [2:0][STACK_WIDTH-1:0] stack_push_data;
  logic                        stack_add_valid;
  logic [9:0]                  stack_add_value;
  logic [STACK_WIDTH-1:0]      stack_top;
  logic                        stack_top_ready;
  logic [10:0]                 depth;
  logic                        depth_zero;
  logic                        depth_full;
  logic                        depth_fits;

  jtb_global_stack #(
    .WIDTH (STACK_WIDTH)
  ) u_stack (
    .clk        (clk),
    .rst_sync_n (rst_local_n),
    .clear      (job_start),
    .pop        (stack_pop),
    .push_count (stack_push_count),
    .push_data  (stack_push_data),
    .add_valid  (stack_add_valid),
    .add_value  (stack_add_value),
    .top_data   (stack_top),
    .top_ready  (stack_top_ready),
    .depth      (depth)
  );

  // Depth tests are registers. Their next values are constant compares of the depth register,
  // one for each stack operation, selected by the operation.
  logic       depth_zero_next;
  logic       depth_full_next;
  logic [3:1] depth_room;
  logic [3:1] depth_room_next;

  always_comb begin
    logic [3:0] zero_after;
    logic [3:0] full_after;

    for (int push = 0; push < 4; push++) begin
      zero_after[push] = (push == 0) && depth == 11'd0;
      full_after[push] = depth == 11'(1024 - push);
    end
    depth_zero_next = stack_pop ? depth == 11'd1 : zero_after[stack_push_count];
    depth_full_next = !stack_pop && full_after[stack_push_count];

    for (int records = 1; records < 4; records++) begin
      logic [3:0] room_after;
      for (int push = 0; push < 4; push++) begin
        room_after[push] = depth <= 11'(1024 - records - push);
      end
      depth_room_next[records] = stack_pop ? depth <= 11'(1025 - records) : room_after[stack_push_count];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      depth_zero <= 1'b1;
      depth_full <= 1'b0;
      depth_room <= 3'b111;
    end else begin
      depth_zero <= depth_zero_next;
      depth_full <= depth_full_next;
      depth_room <= depth_room_next;
    end
  end

  assign depth_fits = (word_records == 2'd0) || depth_room[word_records];


  // The open on top belongs to the previous chunk while the depth is above the depth at that
  // chunk's transition. The distance is kept instead of the level so that the test is a sign
  // and zero test of a register.
  assign above_floor = !floor_distance[11] && floor_distance != 12'd0;

  // output queues

  logic [3:0]                  lane_push;
  logic [3:0][LANE_ITEM-1:0]   lane_push_data;
  logic [3:0]                  lane_pop;
  logic [3:0][LANE_ITEM-1:0]   lane_head;
  logic [3:0]                  lane_present;
  logic [3:0][LANE_COUNT-1:0]  lane_used;
  logic [3:0]                  lane_room;

  logic                        writer_push;
  logic [WRITER_ITEM-1:0]      writer_push_data;
  logic [WRITER_ITEM-1:0]      writer_head;
  logic                        writer_present;
  logic [2:0]                  writer_used;

  logic                        grant_push;
  logic [GRANT_ITEM-1:0]       grant_push_data;
  logic [GRANT_ITEM-1:0]       grant_head;
  logic                        grant_present;


  // stage A holds the action of the previous cycle
  logic                        a_close_valid;
  logic                        a_close_matched;
  logic [8:0]                  a_close_entry;
  logic                        a_close_curly;
  logic [9:0]                  a_close_count;
  logic [STACK_WIDTH-1:0]      a_open;
  logic                        a_open_previous;
  logic [2:0]                  a_place;
  logic [2:0]                  a_place_previous;
  logic [31:0]                 a_base_current;
  logic [22:0]                 a_base_current_carry;
  logic [8:0]                  a_base_previous_low;
  logic [9:0]                  a_entries_previous;
  logic                        a_item0_valid;
  logic [1:0]                  a_item0_lane;
  logic [LANE_ITEM-1:0]        a_item0;
  logic                        a_item1_valid;
  logic [1:0]                  a_item1_lane;
  logic [LANE_ITEM-1:0]        a_item1;
  logic                        a_writer_valid;
  logic [WRITER_ITEM-1:0]      a_writer;
  logic                        a_grant_valid;
  logic [GRANT_ITEM-1:0]       a_grant;

  // Each queue keeps a count of its entries not yet claimed by an item decided earlier. A queue
  // has room for an item decided now when one is unclaimed or its head leaves in this cycle,
  // and that test is formed a cycle ahead into a register.
  logic [3:0][LANE_COUNT-1:0] lane_free;
  logic [3:0][LANE_COUNT-1:0] lane_free_next;
  logic [3:0][LANE_COUNT-1:0] lane_used_next;
  logic [3:0]      lane_claim;
  logic [1:0]      grant_free;
  logic            grant_claim;
  logic [3:0]      patch_ready_seen;
  logic [3:0]      patch_ready_earlier;


  // current record word
  logic                    word_present;
  logic                    end_error;
  logic                    end_follows;
  logic [1:0]              word_kind;
  logic                    word_last_record;
  logic [RECORD_WIDTH-1:0] record;
  logic [8:0]              record_entry;
  logic                    record_curly;
  logic [9:0]              record_partial;

  assign word_present = (record_window_count != 3'd0);
  assign end_follows = record_window_count >= 3'd2 && word_second[1:0] == jtb_pkg::RECORD_END;
  assign end_error = (word_kind == jtb_pkg::RECORD_END) ? word[4] : word_second[4];
  assign word_kind = word[1:0];
  assign word_records = word[3:2];
  assign word_last_record = (word_position + 2'd1 >= word_records);
  assign record = word[4 + word_position * RECORD_WIDTH +: RECORD_WIDTH];
  assign record_entry = record[8:0];
  assign record_curly = record[9];

  if (COUNTS) begin : g_partial
    assign record_partial = record[RECORD_WIDTH-1:10];
  end else begin : g_no_partial
    assign record_partial = 10'd0;
  end

  // summary of the chunk to be taken next
  logic                     fold;
  logic                     summary_present_next;
  logic [9:0]               summary_entry_count;
  logic [9:0]               summary_head_bytes;
  logic                     summary_head_continues;
  logic                     summary_tail_continues;
  logic [8:0]               summary_tail_start;
  logic                     summary_string_error;
  logic [9:0]               summary_low;
  logic                     summary_is_last;

  assign summary_present_next = (summary_window_count != 3'd0);
  assign summary_entry_count = summary[9:0];
  assign summary_head_bytes = summary[19:10];
  assign summary_head_continues = summary[20];
  assign summary_tail_continues = summary[21];
  assign summary_tail_start = summary[30:22];
  assign summary_string_error = summary[31];
  assign summary_is_last = (state == STATE_SUMMARY) ? chunks_one : chunks_two;

  if (COUNTS) begin : g_low
    assign summary_low = summary[SUMMARY_WIDTH-1:32];
  end else begin : g_no_low
    assign summary_low = 10'd0;
  end

  // pending scalar length
  logic [10:0]      pending_low_sum;
  logic [1:0]       pending_step;
  logic [2:0][13:0] pending_upper_up;
  logic [2:0]       pending_over;
  logic [13:0]      pending_upper_now;
  logic             pending_saturated;
  logic [23:0]      pending_total;
  logic        pending_closes;

  // The length is kept as bits 9 to 0, bits 23 to 10 and a carry owed to the upper bits, which
  // they take in the next cycle. The sum then adds ten bits and selects the upper bits and the
  // saturation from candidates formed from registers.
  for (genvar step = 0; step < 3; step++) begin : g_pending
    assign pending_upper_up[step] = pending_upper + 14'(step);
    assign pending_over[step] = {1'b0, pending_upper} + 15'(step) > 15'h3FFF;
  end

  assign pending_low_sum = {1'b0, pending_low} + {1'b0, summary_head_bytes};
  assign pending_step = {1'b0, pending_owed} + {1'b0, pending_low_sum[10]};
  assign pending_saturated = pending_over[pending_step];
  assign pending_total = pending_saturated ? 24'hFF_FFFF : {pending_upper_up[pending_step], pending_low_sum[9:0]};
  assign pending_upper_now = pending_owed ? pending_upper_up[1] : pending_upper;

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      pending_owed <= 1'b0;
    end else if (take_summary && summary_tail_continues && !summary_is_last) begin
      pending_low <= 10'd512 - {1'b0, summary_tail_start};
      pending_upper <= 14'd0;
      pending_owed <= 1'b0;
    end else if (take_summary && !pending_closes) begin
      pending_low <= pending_saturated ? 10'h3FF : pending_low_sum[9:0];
      pending_upper <= pending_saturated ? 14'h3FFF : pending_upper_now;
      pending_owed <= !pending_saturated && pending_low_sum[10];
    end else begin
      pending_upper <= pending_upper_now;
      pending_owed <= 1'b0;
    end
  end
  assign pending_closes = pending_valid && (!summary_head_continues || summary_is_last);

  // room in the queues that this cycle's items go to
  logic room_current;
  logic room_previous;
  logic room_writer;
  logic room_grant;
  logic summary_room;
  logic close_room;
  logic transition_room;

  assign room_current = lane_room[lane_current];
  assign room_previous = lane_room[lane_previous];
  assign room_writer = writer_used <= 3'(WRITER_DEPTH - 2);
  assign room_grant = grant_free != 2'd0;
  assign summary_room = !pending_closes || (pending_previous ? lane_room[pending_place[1:0]] : room_writer);
  assign close_room = room_current && (!close_pops || (above_floor ? room_previous : room_writer));
  assign transition_room = transition_done || previous_granted || (room_previous && room_grant);

  // Once the stack holds no open of the previous chunk, no close of this chunk can patch that
  // chunk's bank, so its end marker and grant go out while the closes continue. They are held
  // in a cycle that takes the opens or the end word, whose transition sends them instead.
  assign grant_early = state == STATE_RECORDS && !transition_done && !previous_granted && !above_floor
    && (!word_present || word_kind == jtb_pkg::RECORD_CLOSES) && room_previous && room_grant;

  always_comb begin
    take_summary = 1'b0;
    do_close = 1'b0;
    do_transition = 1'b0;
    do_opens_fast = 1'b0;
    do_open_slow = 1'b0;
    do_end = 1'b0;
    do_finish = 1'b0;
    fold = 1'b0;

    transition_adds = COUNTS && low_count_nonzero && !depth_zero && !excess_nonzero;
    close_pops = !excess_nonzero && !depth_zero;
    open_slow_pushes = !excess_nonzero && !depth_full;

    case (state)
      STATE_SUMMARY: begin
        take_summary = summary_present_next && summary_room;
      end
      STATE_RECORDS: begin
        if (word_present) begin
          if (word_kind == jtb_pkg::RECORD_CLOSES) begin
            do_close = (!close_pops || stack_top_ready) && close_room;
          end else if ((transition_done || !transition_adds || stack_top_ready) && transition_room) begin
            do_transition = !transition_done;
            if (word_kind == jtb_pkg::RECORD_OPENS) begin
              if (!excess_nonzero && depth_fits) begin
                do_opens_fast = 1'b1;

                // the chunk's end word is taken with its last open word
                if (end_follows) begin
                  do_end = 1'b1;
                  fold = !chunks_one && summary_present_next && summary_room;
                  take_summary = fold;
                end
              end else begin
                do_open_slow = open_slow_pushes || room_current;
              end
            end else begin
              do_end = 1'b1;
              fold = !chunks_one && summary_present_next && summary_room;
              take_summary = fold;
            end
          end
        end
      end
      STATE_FINISH: begin
        do_finish = room_current && room_grant;
      end
      default: begin
      end
    endcase
  end

  assign summary_take = {1'b0, take_summary};
  assign record_take = {1'b0, (do_close && word_last_record) || do_opens_fast || (do_open_slow && word_last_record) || do_end}
    + {1'b0, do_opens_fast && do_end};

  // A chunk-relative entry index made absolute. Only the low nine bits are added, and the upper
  // bits come from the base or from its increment, which is formed beside it.
  function automatic logic [31:0] tape_index(
    input logic [31:0] base,
    input logic [22:0] base_carry,
    input logic [9:0]  entry
  );
    logic [9:0] low;
    low = {1'b0, base[8:0]} + entry;
    tape_index = {low[9] ? base_carry : base[31:9], low[8:0]};
  endfunction

  // stack entry: running count, type, tape index of the open
  function automatic logic [STACK_WIDTH-1:0] stack_entry(
    input logic [31:0]              index,
    input logic [RECORD_WIDTH-10:0] upper
  );
    stack_entry = {(STACK_WIDTH - 32)'(upper), index};
  endfunction

  // stack operations
  always_comb begin
    stack_pop = do_close && close_pops;
    stack_push_count = 2'd0;
    stack_add_valid = do_transition && transition_adds;
    stack_add_value = low_count_current;
    stack_push_data = '0;

    if (do_opens_fast) begin
      stack_push_count = word_records;
    end
    if (do_open_slow && open_slow_pushes) begin
      stack_push_count = 2'd1;
    end

    for (int slot = 0; slot < 3; slot++) begin
      logic [RECORD_WIDTH-1:0] pushed;
      logic [1:0]              source;
      source = word_position + 2'(slot);
      pushed = word[4 + source * RECORD_WIDTH +: RECORD_WIDTH];
      stack_push_data[slot] = stack_entry(tape_index(base_current, base_current_carry, {1'b0, pushed[8:0]}), pushed[RECORD_WIDTH-1:9]);
    end
  end

  // items decided this cycle
  logic                   item0_valid;
  logic [1:0]             item0_lane;
  logic [LANE_ITEM-1:0]   item0;
  logic                   item1_valid;
  logic [1:0]             item1_lane;
  logic [LANE_ITEM-1:0]   item1;
  logic                   item_writer_valid;
  logic [WRITER_ITEM-1:0] item_writer;
  logic                   item_grant_valid;
  logic [GRANT_ITEM-1:0]  item_grant;

  // lane item: half, end, entry, mask, value
  function automatic logic [LANE_ITEM-1:0] lane_item(
    input logic       half,
    input logic       end_marker,
    input logic [8:0] entry,
    input logic [1:0] mask,
    input logic [55:0] value
  );
    lane_item = {half, end_marker, entry, mask, value};
  endfunction

  always_comb begin
    item0_valid = 1'b0;
    item0_lane = lane_current;
    item0 = '0;
    item1_valid = 1'b0;
    item1_lane = lane_previous;
    item1 = '0;
    item_writer_valid = 1'b0;
    item_writer = '0;
    item_grant_valid = 1'b0;
    item_grant = '0;

    // scalar length, in the bank while its chunk is the current or the previous one
    if (take_summary && pending_closes) begin
      if (pending_previous) begin
        item0_valid = 1'b1;
        item0_lane = pending_place[1:0];
        item0 = lane_item(pending_place[2], 1'b0, pending_entry, MASK_UPPER, {pending_total, 32'd0});
      end else begin
        item_writer_valid = 1'b1;
        item_writer = {pending_index, MASK_UPPER, 1'b0, pending_total, 32'd0};
      end
    end

    // an open beyond the stack's capacity will never match
    if (do_open_slow && !open_slow_pushes) begin
      item0_valid = 1'b1;
      item0_lane = lane_current;
      item0 = lane_item(half_current, 1'b0, record_entry, MASK_BOTH, {24'd0, ~base_current});
    end

    // end marker and grant of the previous chunk
    if (((do_transition && !previous_granted) || grant_early) && chunk != 23'd0) begin
      item1_valid = 1'b1;
      item1_lane = lane_previous;
      item1 = lane_item(half_previous, 1'b1, 9'd0, 2'b00, 56'd0);
      item_grant_valid = 1'b1;
      item_grant = {chunk_previous, entries_previous, base_previous, 1'b0};
    end

    if (do_finish) begin
      item0_valid = 1'b1;
      item0_lane = lane_current;
      item0 = lane_item(!half_current, 1'b1, 9'd0, 2'b00, 56'd0);
      item_grant_valid = 1'b1;
      item_grant = {chunk, entries_current, base_current, 1'b1};
    end
  end

  // stage A
  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      a_close_valid <= 1'b0;
      a_item0_valid <= 1'b0;
      a_item1_valid <= 1'b0;
      a_writer_valid <= 1'b0;
      a_grant_valid <= 1'b0;
    end else begin
      a_close_valid <= do_close;
      a_item0_valid <= item0_valid;
      a_item1_valid <= item1_valid;
      a_writer_valid <= item_writer_valid;
      a_grant_valid <= item_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_close_matched <= close_pops;
    a_close_entry <= record_entry;
    a_close_curly <= record_curly;
    a_close_count <= record_partial;
    a_open <= stack_top;
    a_open_previous <= above_floor;
    a_place <= {half_current, lane_current};
    a_place_previous <= place_previous;
    a_base_current <= base_current;
    a_base_current_carry <= base_current_carry;
    a_base_previous_low <= base_previous[8:0];
    a_entries_previous <= entries_previous;
    a_item0_lane <= item0_lane;
    a_item0 <= item0;
    a_item1_lane <= item1_lane;
    a_item1 <= item1;
    a_writer <= item_writer;
    a_grant <= item_grant;
  end

  // stage B: pair patches
  logic [31:0]  open_index;
  logic         open_curly;
  logic [23:0]  element_count;
  logic [31:0]  close_value;
  logic [2:0]   open_place;
  logic [8:0]   open_entry;
  logic [10:0]  open_value_relative;
  logic [31:0]  open_value_absolute;
  logic         pair_mismatch;

  assign open_index = a_open[31:0];
  assign open_curly = a_open[32];
  assign close_value = a_close_matched ? open_index - a_base_current : ~a_base_current;
  assign open_place = a_place_previous;
  assign open_entry = open_index[8:0] - a_base_previous_low;
  assign open_value_relative = {1'b0, a_entries_previous} + {2'd0, a_close_entry};
  assign open_value_absolute = tape_index(a_base_current, a_base_current_carry, {1'b0, a_close_entry});
  assign pair_mismatch = a_close_valid && a_close_matched && (open_curly != a_close_curly);

  if (COUNTS) begin : g_count
    logic [25:0] count_sum;
    logic [25:0] count_halved;
    assign count_sum = {1'b0, a_open[STACK_WIDTH-1:33]} + {16'd0, a_close_count};
    assign count_halved = open_curly ? {1'b0, count_sum[25:1]} : count_sum;
    assign element_count = (count_halved[25:24] != 2'd0) ? 24'hFF_FFFF : count_halved[23:0];
  end else begin : g_no_count
    assign element_count = 24'd0;
  end

  logic                   b_item0_valid;
  logic [1:0]             b_item0_lane;
  logic [LANE_ITEM-1:0]   b_item0;
  logic                   b_item1_valid;
  logic [1:0]             b_item1_lane;
  logic [LANE_ITEM-1:0]   b_item1;

  always_comb begin
    b_item0_valid = a_item0_valid;
    b_item0_lane = a_item0_lane;
    b_item0 = a_item0;
    b_item1_valid = a_item1_valid;
    b_item1_lane = a_item1_lane;
    b_item1 = a_item1;
    writer_push = a_writer_valid;
    writer_push_data = a_writer;

    if (a_close_valid) begin
      b_item0_valid = 1'b1;
      b_item0_lane = a_place[1:0];
      b_item0 = lane_item(a_place[2], 1'b0, a_close_entry, MASK_INDEX, {24'd0, close_value});
      if (a_close_matched && a_open_previous) begin
        b_item1_valid = 1'b1;
        b_item1_lane = open_place[1:0];
        b_item1 = lane_item(open_place[2], 1'b0, open_entry, MASK_BOTH, {element_count, 21'd0, open_value_relative});
      end
      if (a_close_matched && !a_open_previous) begin
        writer_push = 1'b1;
        writer_push_data = {open_index, MASK_BOTH, open_curly, element_count, open_value_absolute};
      end
    end
  end

  // The lane patch queues stand beside the lanes, so the items are registered here first and
  // reach the queues from flops. Their room was claimed when they were decided.
  logic                   c_item0_valid;
  logic [1:0]             c_item0_lane;
  logic [LANE_ITEM-1:0]   c_item0;
  logic                   c_item1_valid;
  logic [1:0]             c_item1_lane;
  logic [LANE_ITEM-1:0]   c_item1;

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      c_item0_valid <= 1'b0;
      c_item1_valid <= 1'b0;
    end else begin
      c_item0_valid <= b_item0_valid;
      c_item1_valid <= b_item1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_item0_lane <= b_item0_lane;
    c_item0 <= b_item0;
    c_item1_lane <= b_item1_lane;
    c_item1 <= b_item1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_push
    assign lane_push[lane] = (c_item0_valid && c_item0_lane == 2'(lane)) || (c_item1_valid && c_item1_lane == 2'(lane));
    assign lane_push_data[lane] = (c_item0_valid && c_item0_lane == 2'(lane)) ? c_item0 : c_item1;
  end

  assign grant_push = a_grant_valid;
  assign grant_push_data = a_grant;

  // queue credits
  for (genvar lane = 0; lane < 4; lane++) begin : g_claim
    assign lane_claim[lane] = (item0_valid && item0_lane == 2'(lane)) || (item1_valid && item1_lane == 2'(lane))
      || (do_close && lane_current == 2'(lane)) || (do_close && close_pops && above_floor && lane_previous == 2'(lane));
  end

  assign grant_claim = item_grant_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_free
    assign lane_free_next[lane] = lane_free[lane] - LANE_COUNT'(lane_claim[lane]) + LANE_COUNT'(lane_pop[lane]);
    assign lane_used_next[lane] = lane_used[lane] + LANE_COUNT'(lane_push[lane]) - LANE_COUNT'(lane_pop[lane]);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      lane_free <= {4{LANE_COUNT'(LANE_DEPTH)}};
      lane_room <= 4'b1111;
      grant_free <= 2'(GRANT_DEPTH);
    end else begin
      lane_free <= lane_free_next;
      for (int lane = 0; lane < 4; lane++) begin
        lane_room[lane] <= lane_free_next[lane] != '0 || (lane_used_next[lane] != '0 && patch_ready_seen[lane]);
      end
      grant_free <= grant_free - {1'b0, grant_claim} + {1'b0, grant_valid && grant_ready};
    end
  end

  // lane patch queues, registered again by the top on their way to the lanes
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      patch_ready_seen <= 4'd0;
      patch_ready_earlier <= 4'd0;
    end else begin
      patch_ready_seen <= patch_ready;
      patch_ready_earlier <= patch_ready_seen;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_patch
    jtb_register_fifo #(
      .WIDTH (LANE_ITEM),
      .DEPTH (LANE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_sync_n (rst_local_n),
      .clear      (job_start),
      .push       (lane_push[lane]),
      .push_data  (lane_push_data[lane]),
      .pop        (lane_pop[lane]),
      .head_data  (lane_head[lane]),
      .not_empty  (lane_present[lane]),
      .count      (lane_used[lane])
    );

    // a patch leaves only if ready was high two cycles before
    assign lane_pop[lane] = lane_present[lane] && patch_ready_earlier[lane];

    assign patch_valid[lane] = lane_pop[lane];
    assign patch_half[lane] = lane_head[lane][68];
    assign patch_end[lane] = lane_head[lane][67];
    assign patch_entry[lane] = lane_head[lane][66:58];
    assign patch_mask[lane] = lane_head[lane][57:56];
    assign patch_value[lane] = lane_head[lane][55:0];
  end

  // writer patch and grant queues
  jtb_register_fifo #(
    .WIDTH (WRITER_ITEM),
    .DEPTH (WRITER_DEPTH)
  ) u_writer_queue (
    .clk        (clk),
    .rst_sync_n (rst_local_n),
    .clear      (job_start),
    .push       (writer_push),
    .push_data  (writer_push_data),
    .pop        (wpatch_valid && wpatch_ready),
    .head_data  (writer_head),
    .not_empty  (writer_present),
    .count      (writer_used)
  );

  assign wpatch_valid = writer_present;
  assign wpatch_index = writer_head[90:59];
  assign wpatch_mask = writer_head[58:57];
  assign wpatch_curly = writer_head[56];
  assign wpatch_value = writer_head[55:0];

  jtb_register_fifo #(
    .WIDTH (GRANT_ITEM),
    .DEPTH (GRANT_DEPTH)
  ) u_grant_queue (
    .clk        (clk),
    .rst_sync_n (rst_local_n),
    .clear      (job_start),
    .push       (grant_push),
    .push_data  (grant_push_data),
    .pop        (grant_valid && grant_ready),
    .head_data  (grant_head),
    .not_empty  (grant_present),
    .count      ()
  );

  assign grant_valid = grant_present;
  assign grant_chunk = grant_head[65:43];
  assign grant_entries = grant_head[42:33];
  assign grant_base = grant_head[32:1];
  assign grant_last = grant_head[0];

  // everything sent
  logic quiet;

  assign quiet = !a_close_valid && !a_item0_valid && !a_item1_valid && !a_writer_valid && !a_grant_valid
    && lane_present == 4'd0 && !writer_present && !grant_present;

  // Opens beyond the stack's capacity still to be closed, in parts of 8, 12 and 12 bits. The
  // low byte steps with the decision, and each upper part takes the borrow or carry of the part
  // below in the next cycle. The value is never 2 while a borrow or carry is owed, because the
  // low byte then still lies within two steps of its wrap.
  assign excess_down = do_close && excess_nonzero;
  assign excess_up = do_open_slow && !open_slow_pushes;
  assign excess_two = excess_low == 8'd2 && excess_middle == 12'd0 && excess_high == 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      excess_low <= 8'd0;
      excess_middle <= 12'd0;
      excess_high <= 12'd0;
      excess_borrow <= 1'b0;
      excess_carry <= 1'b0;
      excess_high_borrow <= 1'b0;
      excess_high_carry <= 1'b0;
    end else begin
      if (excess_down) begin
        excess_low <= excess_low - 8'd1;
      end else if (excess_up) begin
        excess_low <= excess_low + 8'd1;
      end
      if (excess_borrow) begin
        excess_middle <= excess_middle - 12'd1;
      end else if (excess_carry) begin
        excess_middle <= excess_middle + 12'd1;
      end
      if (excess_high_borrow) begin
        excess_high <= excess_high - 12'd1;
      end else if (excess_high_carry) begin
        excess_high <= excess_high + 12'd1;
      end
      excess_borrow <= excess_down && excess_low == 8'd0;
      excess_carry <= excess_up && excess_low == 8'hFF;
      excess_high_borrow <= excess_borrow && excess_middle == 12'd0;
      excess_high_carry <= excess_carry && excess_middle == 12'hFFF;
    end
  end

  // job state
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= STATE_IDLE;
      chunks_one <= 1'b0;
      chunks_two <= 1'b0;
      transition_done <= 1'b0;
      previous_granted <= 1'b0;
      word_position <= 2'd0;
      excess_nonzero <= 1'b0;
      excess_one <= 1'b0;
      errors <= 5'd0;
      pending_valid <= 1'b0;
      merge_done <= 1'b0;
    end else if (job_start) begin
      chunks_one <= job_length != 32'd0 && job_length <= 32'd512;
      chunks_two <= job_length > 32'd512 && job_length <= 32'd1024;
      transition_done <= 1'b0;
      previous_granted <= 1'b0;
      word_position <= 2'd0;
      excess_nonzero <= 1'b0;
      excess_one <= 1'b0;
      errors <= 5'd0;
      pending_valid <= 1'b0;
      merge_done <= 1'b0;
      state <= state_t'((job_length == 32'd0) ? STATE_DRAIN : STATE_SUMMARY);
    end else begin

      // summary
      if (take_summary) begin
        if (summary_string_error) begin
          errors[4] <= 1'b1;
        end
        if (summary_tail_continues && !summary_is_last) begin
          pending_valid <= 1'b1;
          pending_previous <= 1'b1;
          pending_place <= fold ? {lane_half[lane_current + 2'd1], lane_current + 2'd1} : {half_current, lane_current};
          pending_entry <= summary_entry_count[8:0] - 9'd1;
          pending_index <= tape_index(base_next, base_next_carry, summary_entry_count - 10'd1);
        end else if (pending_closes) begin
          pending_valid <= 1'b0;
        end else begin
          pending_previous <= 1'b0;
        end
        if (state == STATE_SUMMARY) begin
          state <= STATE_RECORDS;
        end
      end

      // leftover closes
      if (do_close) begin
        if (word_last_record) begin
          word_position <= 2'd0;
        end else begin
          word_position <= word_position + 2'd1;
        end
        if (excess_nonzero) begin
          excess_nonzero <= !excess_one;
          excess_one <= excess_two;
        end else if (depth_zero) begin
          errors[1] <= 1'b1;
        end
      end

      // closes resolved
      if (do_transition) begin
        transition_done <= 1'b1;
      end
      if (grant_early) begin
        previous_granted <= 1'b1;
      end

      // leftover opens beyond the fast path
      if (do_open_slow) begin
        if (word_last_record) begin
          word_position <= 2'd0;
        end else begin
          word_position <= word_position + 2'd1;
        end
        if (!open_slow_pushes) begin
          excess_nonzero <= 1'b1;
          excess_one <= !excess_nonzero;
          errors[2] <= 1'b1;
        end
      end

      // chunk end
      if (do_end) begin
        transition_done <= 1'b0;
        previous_granted <= 1'b0;
        word_position <= 2'd0;
        if (end_error) begin
          errors[0] <= 1'b1;
        end
        if (chunks_one) begin
          state <= STATE_FINISH;
        end else begin
          chunks_one <= chunks_two;
          chunks_two <= chunk_third_last;
          state <= state_t'(fold ? STATE_RECORDS : STATE_SUMMARY);
        end
      end

      if (do_finish) begin
        if (!depth_zero || excess_nonzero) begin
          errors[3] <= 1'b1;
        end
        state <= STATE_DRAIN;
      end

      if (state == STATE_DRAIN && quiet) begin
        merge_done <= 1'b1;
        state <= STATE_DONE;
      end

      if (pair_mismatch) begin
        errors[0] <= 1'b1;
      end
    end
  end

  // Chunk number. The low bits step with the chunk's end word, and the upper bits take their
  // carry in the next cycle, so the decision never waits on a long increment.
  assign chunk_upper_plus = chunk_upper + 19'd1;
  assign chunk = {chunk_carry ? chunk_upper_plus : chunk_upper, chunk_low};
  assign chunk_step = do_end && !chunks_one;

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      chunk_low <= 4'd0;
      chunk_upper <= 19'd0;
      chunk_carry <= 1'b0;
    end else begin
      if (chunk_carry) begin
        chunk_upper <= chunk_upper_plus;
      end
      if (chunk_step) begin
        chunk_low <= chunk_low + 4'd1;
      end
      chunk_carry <= chunk_step && chunk_low == 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_step) begin
      chunk_previous <= chunk;
    end
  end

  // The job's third chunk from the end, in the split form of the chunk number, so that the flag
  // for the last two chunks is an equality of registers. It is ready two cycles after the start,
  // long before the first chunk ends.
  always_ff @(posedge clk) begin
    if (job_start) begin
      chunks_total <= {1'b0, job_length[31:9]} + {23'd0, job_length[8:0] != 9'd0};
    end
    third_last <= chunks_total - 24'd3;
    third_last_before <= third_last[23:4] - 20'd1;
  end

  assign chunk_third_last = chunk_low == third_last[3:0]
    && (chunk_carry ? {1'b0, chunk_upper} == third_last_before : {1'b0, chunk_upper} == third_last[23:4]);

  // floor distance, from candidates formed ahead of the stack operation
  logic [3:0][11:0] floor_up;
  logic [11:0]      floor_next;

  for (genvar step = 0; step < 4; step++) begin : g_floor
    assign floor_up[step] = floor_distance + 12'(step);
  end

  assign floor_next = do_transition ? {10'd0, stack_push_count} : stack_pop ? floor_distance - 12'd1 : floor_up[stack_push_count];

  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      floor_distance <= 12'd0;
    end else begin
      floor_distance <= floor_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lane_half <= 4'd0;
    end else if (do_end) begin
      lane_half[lane_current] <= !lane_half[lane_current];
    end
  end

  // Chunk bases. The next base is kept in three parts, bits 8 to 0, 20 to 9 and 31 to 21, and a
  // carry that the last summary owes to the middle part is added in the next cycle. Its value
  // and the increment of its upper 23 bits are then formed from registers with no carry chain
  // longer than 12 bits, and no increment follows the decision.
  assign middle_now = base_middle + {11'd0, base_owed};
  assign middle_carry = base_middle + (base_owed ? 12'd2 : 12'd1);
  assign middle_now_full = base_owed ? base_middle == 12'hFFE : middle_full;
  assign high_step = base_owed && middle_full;
  assign high_now = base_high + {10'd0, high_step};
  assign high_carry = base_high + {10'd0, high_step || middle_now_full};
  assign base_next = {high_now, middle_now, base_low};
  assign base_next_carry = {high_carry, middle_carry};
  assign base_next_low = {1'b0, base_low} + summary_entry_count;

  always_ff @(posedge clk) begin
    if (job_start) begin
      base_low <= 9'd0;
      base_middle <= 12'd0;
      base_high <= 11'd0;
      base_owed <= 1'b0;
      middle_full <= 1'b0;
    end else begin
      base_middle <= middle_now;
      base_high <= high_now;
      middle_full <= middle_now_full;
      base_owed <= take_summary && base_next_low[9];
      if (take_summary) begin
        base_low <= base_next_low[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!job_start) begin
      if (do_end) begin
        base_previous <= base_current;
        entries_previous <= entries_current;
      end
      if (take_summary) begin
        base_current <= base_next;
        base_current_carry <= base_next_carry;
        entries_current <= summary_entry_count;
        low_count_current <= summary_low;
        low_count_nonzero <= summary_low != 10'd0;
      end
    end
  end

  assign merge_errors = errors;

  lane_push_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !(b_item0_valid && b_item1_valid && b_item0_lane == b_item1_lane));
  scalar_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !(take_summary && summary_tail_continues) || !(pending_valid && !pending_closes));
  fast_open_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !do_opens_fast || word_position == 2'd0);
  queue_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !(writer_push && writer_used == 3'(WRITER_DEPTH)));

endmodule
