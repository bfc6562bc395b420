module jtb_merge (
  input  logic             clk,
  input  logic             rst_sync_n,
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
  localparam int QUEUE_DEPTH = 2;

  // patches to drained chunks wait in the writer until their rows have been read
  localparam int WRITER_DEPTH = 8;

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

  // receive buffers

  logic [3:0][SUMMARY_WIDTH-1:0] summary_packed;
  logic [3:0][SUMMARY_WIDTH-1:0] summary_head;
  logic [3:0]                    summary_present;
  logic [3:0][3:0]               summary_count;
  logic [3:0]                    summary_take;

  logic [3:0][RECORD_WORD-1:0]   record_packed;
  logic [3:0][RECORD_WORD-1:0]   record_head;
  logic [3:0]                    record_present;
  logic [3:0][3:0]               record_count_used;
  logic [3:0]                    record_take;
  logic [3:0]                    record_take_both;
  logic [3:0]                    record_next_end;
  logic [3:0]                    record_next_error;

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

    jtb_register_fifo #(
      .WIDTH (SUMMARY_WIDTH),
      .DEPTH (RECEIVE_DEPTH)
    ) u_summary_fifo (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .clear      (job_start),
      .push       (summary_valid[lane] && rst_sync_n),
      .push_data  (summary_packed[lane]),
      .pop        (summary_take[lane]),
      .head_data  (summary_head[lane]),
      .not_empty  (summary_present[lane]),
      .count      (summary_count[lane])
    );

    jtb_record_fifo #(
      .WIDTH (RECORD_WORD),
      .DEPTH (RECEIVE_DEPTH)
    ) u_record_fifo (
      .clk          (clk),
      .rst_sync_n   (rst_sync_n),
      .clear        (job_start),
      .push         (record_valid[lane] && rst_sync_n),
      .push_data    (record_packed[lane]),
      .pop          (record_take[lane]),
      .pop_second   (record_take_both[lane]),
      .head_data    (record_head[lane]),
      .second_end   (record_next_end[lane]),
      .second_error (record_next_error[lane]),
      .not_empty    (record_present[lane]),
      .count        (record_count_used[lane])
    );

    assign summary_ready[lane] = rst_sync_n && summary_count[lane] <= 4'(RECEIVE_LIMIT);
    assign record_ready[lane] = rst_sync_n && record_count_used[lane] <= 4'(RECEIVE_LIMIT);
  end

  // job and chunk state

  logic [22:0]  chunk;
  logic [23:0]  chunks_left;
  logic [31:0]  base_current;
  logic [31:0]  base_previous;
  logic [31:0]  base_next;
  logic [9:0]   entries_current;
  logic [9:0]   entries_previous;
  logic [9:0]   low_count_current;
  logic         transition_done;
  logic [1:0]   word_position;
  logic [31:0]  excess;
  logic         excess_nonzero;
  logic [10:0]  floor_level;
  logic [4:0]   errors;

  logic         pending_valid;
  logic         pending_previous;
  logic [2:0]   pending_place;
  logic [8:0]   pending_entry;
  logic [31:0]  pending_index;
  logic [23:0]  pending_length;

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
  logic [24:0]                 stack_add_value;
  logic [STACK_WIDTH-1:0]      stack_top;
  logic                        stack_top_ready;
  logic [10:0]                 depth;

  jtb_global_stack #(
    .WIDTH (STACK_WIDTH)
  ) u_stack (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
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

  // output queues

  logic [3:0]                  lane_push;
  logic [3:0][LANE_ITEM-1:0]   lane_push_data;
  logic [3:0]                  lane_pop;
  logic [3:0][LANE_ITEM-1:0]   lane_head;
  logic [3:0]                  lane_present;
  logic [3:0][1:0]             lane_used;
  logic [3:0]                  lane_room;

  logic                        writer_push;
  logic [WRITER_ITEM-1:0]      writer_push_data;
  logic [WRITER_ITEM-1:0]      writer_head;
  logic                        writer_present;
  logic [3:0]                  writer_used;

  logic                        grant_push;
  logic [GRANT_ITEM-1:0]       grant_push_data;
  logic [GRANT_ITEM-1:0]       grant_head;
  logic                        grant_present;
  logic [1:0]                  grant_used;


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

  // a queue has room when the item leaving stage A and the one decided now both fit
  for (genvar lane = 0; lane < 4; lane++) begin : g_room
    assign lane_room[lane] = {1'b0, lane_used[lane]} + {2'd0, lane_push[lane]} <= 3'(QUEUE_DEPTH - 1) + {2'd0, lane_pop[lane]};
  end


  // current record word
  logic [RECORD_WORD-1:0]  word;
  logic                    end_error;
  logic                    end_follows;
  logic [1:0]              word_kind;
  logic [1:0]              word_records;
  logic                    word_last_record;
  logic [RECORD_WIDTH-1:0] record;
  logic [8:0]              record_entry;
  logic                    record_curly;
  logic [9:0]              record_partial;

  assign word = record_head[lane_current];
  assign end_follows = record_next_end[lane_current];
  assign end_error = (word_kind == jtb_pkg::RECORD_END) ? word[4] : record_next_error[lane_current];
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
  logic [1:0]               summary_lane;
  logic [SUMMARY_WIDTH-1:0] summary;
  logic [9:0]               summary_entry_count;
  logic [9:0]               summary_head_bytes;
  logic                     summary_head_continues;
  logic                     summary_tail_continues;
  logic [8:0]               summary_tail_start;
  logic                     summary_string_error;
  logic [9:0]               summary_low;
  logic                     summary_is_last;

  assign summary_lane = (state == STATE_SUMMARY) ? lane_current : lane_current + 2'd1;
  assign summary = summary_head[summary_lane];
  assign summary_entry_count = summary[9:0];
  assign summary_head_bytes = summary[19:10];
  assign summary_head_continues = summary[20];
  assign summary_tail_continues = summary[21];
  assign summary_tail_start = summary[30:22];
  assign summary_string_error = summary[31];
  assign summary_is_last = (state == STATE_SUMMARY) ? (chunks_left == 24'd1) : (chunks_left == 24'd2);

  if (COUNTS) begin : g_low
    assign summary_low = summary[SUMMARY_WIDTH-1:32];
  end else begin : g_no_low
    assign summary_low = 10'd0;
  end

  // pending scalar length
  logic [24:0] pending_sum;
  logic [23:0] pending_total;
  logic        pending_closes;

  assign pending_sum = {1'b0, pending_length} + {15'd0, summary_head_bytes};
  assign pending_total = pending_sum[24] ? 24'hFF_FFFF : pending_sum[23:0];
  assign pending_closes = pending_valid && (!summary_head_continues || summary_is_last);

  // cycle decisions
  logic take_summary;
  logic do_close;
  logic close_pops;
  logic do_transition;
  logic transition_adds;
  logic do_opens_fast;
  logic do_open_slow;
  logic open_slow_pushes;
  logic do_end;
  logic do_finish;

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
  assign room_writer = writer_used <= 4'(WRITER_DEPTH - 2);
  assign room_grant = {1'b0, grant_used} + {2'd0, grant_push} <= 3'(QUEUE_DEPTH - 1) + {2'd0, grant_valid && grant_ready};
  assign summary_room = !pending_closes || (pending_previous ? lane_room[pending_place[1:0]] : room_writer);
  assign close_room = room_current && (!close_pops || ((depth > floor_level) ? room_previous : room_writer));
  assign transition_room = transition_done || (room_previous && room_grant);

  always_comb begin
    take_summary = 1'b0;
    do_close = 1'b0;
    do_transition = 1'b0;
    do_opens_fast = 1'b0;
    do_open_slow = 1'b0;
    do_end = 1'b0;
    do_finish = 1'b0;
    fold = 1'b0;

    transition_adds = COUNTS && low_count_current != 10'd0 && depth != 11'd0 && !excess_nonzero;
    close_pops = !excess_nonzero && depth != 11'd0;
    open_slow_pushes = !excess_nonzero && depth != 11'd1024;

    case (state)
      STATE_SUMMARY: begin
        take_summary = summary_present[summary_lane] && summary_room;
      end
      STATE_RECORDS: begin
        if (record_present[lane_current]) begin
          if (word_kind == jtb_pkg::RECORD_CLOSES) begin
            do_close = (!close_pops || stack_top_ready) && close_room;
          end else if ((transition_done || !transition_adds || stack_top_ready) && transition_room) begin
            do_transition = !transition_done;
            if (word_kind == jtb_pkg::RECORD_OPENS) begin
              if (!excess_nonzero && depth + {9'd0, word_records} <= 11'd1024) begin
                do_opens_fast = 1'b1;

                // the chunk's end word is taken with its last open word
                if (end_follows) begin
                  do_end = 1'b1;
                  fold = chunks_left != 24'd1 && summary_present[summary_lane] && summary_room;
                  take_summary = fold;
                end
              end else begin
                do_open_slow = open_slow_pushes || room_current;
              end
            end else begin
              do_end = 1'b1;
              fold = chunks_left != 24'd1 && summary_present[summary_lane] && summary_room;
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

  assign summary_take = {3'd0, take_summary} << summary_lane;
  assign record_take = {3'd0, (do_close && word_last_record) || do_opens_fast || (do_open_slow && word_last_record) || do_end} << lane_current;
  assign record_take_both = {3'd0, do_opens_fast && do_end} << lane_current;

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
    stack_add_value = {15'd0, low_count_current};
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
      source = do_open_slow ? word_position : 2'(slot);
      pushed = word[4 + source * RECORD_WIDTH +: RECORD_WIDTH];
      stack_push_data[slot] = stack_entry(base_current + {23'd0, pushed[8:0]}, pushed[RECORD_WIDTH-1:9]);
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
    if (do_transition && chunk != 23'd0) begin
      item1_valid = 1'b1;
      item1_lane = lane_previous;
      item1 = lane_item(half_previous, 1'b1, 9'd0, 2'b00, 56'd0);
      item_grant_valid = 1'b1;
      item_grant = {chunk - 23'd1, entries_previous, base_previous, 1'b0};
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
    if (!rst_sync_n || job_start) begin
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
    a_open_previous <= depth > floor_level;
    a_place <= {half_current, lane_current};
    a_place_previous <= place_previous;
    a_base_current <= base_current;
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
  assign open_value_absolute = a_base_current + {23'd0, a_close_entry};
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_push
    assign lane_push[lane] = (b_item0_valid && b_item0_lane == 2'(lane)) || (b_item1_valid && b_item1_lane == 2'(lane));
    assign lane_push_data[lane] = (b_item0_valid && b_item0_lane == 2'(lane)) ? b_item0 : b_item1;
  end

  assign grant_push = a_grant_valid;
  assign grant_push_data = a_grant;

  // lane patch queues, registered again by the top on their way to the lanes
  logic [3:0] patch_ready_seen;
  logic [3:0] patch_ready_earlier;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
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
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .clear      (job_start),
      .push       (lane_push[lane]),
      .push_data  (lane_push_data[lane]),
      .pop        (lane_pop[lane]),
      .head_data  (lane_head[lane]),
      .not_empty  (lane_present[lane]),
      .count      (lane_used[lane])
    );

    // a patch leaves only if ready was high two cycles before
    assign lane_pop[lane] = lane_present[lane] && patch_ready_earlier[lane] && rst_sync_n;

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
    .rst_sync_n (rst_sync_n),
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
    .DEPTH (QUEUE_DEPTH)
  ) u_grant_queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .clear      (job_start),
    .push       (grant_push),
    .push_data  (grant_push_data),
    .pop        (grant_valid && grant_ready),
    .head_data  (grant_head),
    .not_empty  (grant_present),
    .count      (grant_used)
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

  // job state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= STATE_IDLE;
      chunk <= 23'd0;
      chunks_left <= 24'd0;
      transition_done <= 1'b0;
      word_position <= 2'd0;
      excess <= 32'd0;
      excess_nonzero <= 1'b0;
      floor_level <= 11'd0;
      errors <= 5'd0;
      pending_valid <= 1'b0;
      merge_done <= 1'b0;
    end else if (job_start) begin
      chunk <= 23'd0;
      chunks_left <= {1'b0, job_length[31:9]} + {23'd0, job_length[8:0] != 9'd0};
      transition_done <= 1'b0;
      word_position <= 2'd0;
      excess <= 32'd0;
      excess_nonzero <= 1'b0;
      floor_level <= 11'd0;
      errors <= 5'd0;
      pending_valid <= 1'b0;
      merge_done <= 1'b0;
      state <= (job_length == 32'd0) ? STATE_DRAIN : STATE_SUMMARY;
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
          pending_index <= base_next + {22'd0, summary_entry_count} - 32'd1;
          pending_length <= 24'd512 - {15'd0, summary_tail_start};
        end else if (pending_closes) begin
          pending_valid <= 1'b0;
        end else begin
          pending_length <= pending_total;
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
          excess <= excess - 32'd1;
          excess_nonzero <= excess != 32'd1;
        end else if (depth == 11'd0) begin
          errors[1] <= 1'b1;
        end
      end

      // closes resolved
      if (do_transition) begin
        transition_done <= 1'b1;
        floor_level <= depth;
      end

      // leftover opens beyond the fast path
      if (do_open_slow) begin
        if (word_last_record) begin
          word_position <= 2'd0;
        end else begin
          word_position <= word_position + 2'd1;
        end
        if (!open_slow_pushes) begin
          excess <= excess + 32'd1;
          excess_nonzero <= 1'b1;
          errors[2] <= 1'b1;
        end
      end

      // chunk end
      if (do_end) begin
        transition_done <= 1'b0;
        word_position <= 2'd0;
        if (end_error) begin
          errors[0] <= 1'b1;
        end
        if (chunks_left == 24'd1) begin
          state <= STATE_FINISH;
        end else begin
          chunk <= chunk + 23'd1;
          chunks_left <= chunks_left - 24'd1;
          state <= fold ? STATE_RECORDS : STATE_SUMMARY;
        end
      end

      if (do_finish) begin
        if (depth != 11'd0 || excess_nonzero) begin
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

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_half <= 4'd0;
    end else if (do_end) begin
      lane_half[lane_current] <= !lane_half[lane_current];
    end
  end

  // chunk bases
  always_ff @(posedge clk) begin
    if (job_start) begin
      base_next <= 32'd0;
    end else begin
      if (do_end) begin
        base_previous <= base_current;
        entries_previous <= entries_current;
      end
      if (take_summary) begin
        base_current <= base_next;
        base_next <= base_next + {22'd0, summary_entry_count};
        entries_current <= summary_entry_count;
        low_count_current <= summary_low;
      end
    end
  end

  assign merge_errors = errors;

  lane_push_check: assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(b_item0_valid && b_item1_valid && b_item0_lane == b_item1_lane));
  scalar_check: assert property (@(posedge clk) disable iff (!rst_sync_n)
    take_summary && summary_tail_continues |-> !(pending_valid && !pending_closes));
  queue_check: assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(writer_push && writer_used == 4'(WRITER_DEPTH)));

endmodule
