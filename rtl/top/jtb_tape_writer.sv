module jtb_tape_writer (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic              job_start,
  input  logic              queue_start,
  input  logic [47:6]       job_tape_addr,

  // drain grants from the merge
  input  logic              grant_valid,
  output logic              grant_ready,
  input  logic [22:0]       grant_chunk,
  input  logic [9:0]        grant_entries,
  input  logic [31:0]       grant_base,
  input  logic              grant_last,

  // patches to drained chunks
  input  logic              wpatch_valid,
  output logic              wpatch_ready,
  input  logic [31:0]       wpatch_index,
  input  logic [1:0]        wpatch_mask,
  input  logic [55:0]       wpatch_value,
  input  logic              wpatch_curly,
  input  logic              merge_done,

  // lane drain ports
  output logic [3:0]        drain_valid,
  input  logic [3:0]        drain_ready,
  output logic [3:0]        drain_half,
  output logic [3:0][5:0]   drain_row,
  output logic [3:0]        drain_last,
  input  logic [3:0][511:0] drain_data,
  input  logic [3:0]        drain_data_valid,

  // AXI4 write manager
  output logic [47:0]       wr_awaddr,
  output logic [7:0]        wr_awlen,
  output logic              wr_awvalid,
  input  logic              wr_awready,
  output logic [511:0]      wr_wdata,
  output logic [63:0]       wr_wstrb,
  output logic              wr_wlast,
  output logic              wr_wvalid,
  input  logic              wr_wready,
  input  logic [1:0]        wr_bresp,
  input  logic              wr_bvalid,
  output logic              wr_bready,

  output logic              job_done,
  output logic [31:0]       job_entries,
  output logic              write_error
);

  localparam int ROWS = 10;
  localparam int META = 68;
  localparam int FLIGHT = $clog2(ROWS + 1);

  // granted chunks: the one being requested and the one queued after it
  logic [1:0]        chunk_valid;
  logic [1:0][22:0]  chunk_number;
  logic [1:0][9:0]   chunk_entries;
  logic [1:0][31:0]  chunk_base;
  logic [1:0]        chunk_final;
  logic [1:0][6:0]   chunk_rows;
  logic [5:0]        chunk_next_row;

  logic              grant_take;
  logic              grant_empty;
  logic              grant_queued;
  logic [6:0]        grant_rows;
  logic              granted_any;

  // An empty chunk other than the tape's last has nothing to pack, but only a drain read frees
  // its half. It waits beside the chunk queue rather than in it, and its read goes out with the
  // rows of earlier chunks, so that it costs no request cycle. Grants wait while it is held,
  // so every chunk in the queue is older than it.
  logic              empty_valid;
  logic [1:0]        empty_lane;
  logic              empty_send;

  assign grant_ready = rst_sync_n && !chunk_valid[1] && !empty_valid;
  assign grant_take = grant_valid && grant_ready;
  assign grant_empty = grant_entries == 10'd0 && !grant_last;
  assign grant_queued = grant_take && !grant_empty;
  assign grant_rows = (grant_entries == 10'd0) ? 7'd1 : 7'({1'b0, grant_entries} + 11'd7 >> 3);

  // drain requests
  logic [3:0]        drain_ready_seen;
  logic [1:0][7:0]   stream_outstanding;
  logic [1:0][1:0]   stream_lane;
  logic [1:0]        stream_started;
  logic [1:0]        stream_ok;
  logic [1:0][1:0]   request_lane;
  logic [1:0]        request;
  logic [3:0]        lane_dropping;
  logic [3:0][FLIGHT-1:0] lane_rows;
  logic [3:0][FLIGHT-1:0] lane_ahead;
  logic [3:0]        row_dropped;
  logic [3:0]        row_valid;
  logic              first_ends_chunk;
  logic              second_ends_chunk;
  logic [1:0][3:0]   request_count;
  logic [1:0][5:0]   request_rotation;
  logic [1:0]        request_within;
  logic [1:0][META-1:0] request_meta;
  logic [$clog2(ROWS):0] buffer_free;
  logic [$clog2(ROWS):0] buffer_room;

  always_comb begin
    for (int position = 0; position < 2; position++) begin
      logic [22:0] chunk;
      logic [1:0]  lane;
      chunk = chunk_number[position];
      lane = chunk[1:0];
      request_lane[position] = lane;
      stream_ok[position] = stream_outstanding[lane[0]] == 8'd0 || stream_lane[lane[0]] == lane || stream_started[lane[0]];
    end
  end

  assign first_ends_chunk = {1'b0, chunk_next_row} == chunk_rows[0] - 7'd1;
  assign second_ends_chunk = chunk_rows[1] == 7'd1;

  // With empty chunks between them, the two queued chunks can lie in one pair or one lane
  // (k and k + 2, or k and k + 4). Two rows of one pair requested in one cycle would land in
  // one cycle, so the second chunk's first row then waits to be the first request of a later
  // cycle, which the pair's registered state allows only once the pair may move.
  logic second_other_pair;

  assign second_other_pair = chunk_number[1][0] != chunk_number[0][0];

  assign request[0] = chunk_valid[0] && drain_ready_seen[request_lane[0]] && buffer_room != '0 && stream_ok[0];
  assign request[1] = request[0] && first_ends_chunk && chunk_valid[1] && second_other_pair
    && drain_ready_seen[request_lane[1]] && stream_ok[1] && buffer_room >= ($clog2(ROWS) + 1)'(2);

  // The empty chunk's read takes no slot and no place in its pair's order, and its row is
  // dropped. It waits for every queued chunk of its lane, which is older.
  assign empty_send = empty_valid && drain_ready_seen[empty_lane] && !lane_dropping[empty_lane]
    && !(chunk_valid[0] && request_lane[0] == empty_lane) && !(chunk_valid[1] && request_lane[1] == empty_lane);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      empty_valid <= 1'b0;
    end else if (grant_take && grant_empty) begin
      empty_valid <= 1'b1;
    end else if (empty_send) begin
      empty_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      empty_lane <= grant_chunk[1:0];
    end
  end

  // entries in the requested row: the last row of a chunk may be partial or empty
  always_comb begin
    logic [9:0] remaining;
    remaining = chunk_entries[0] - {1'b0, chunk_next_row, 3'd0};
    request_count[0] = (remaining >= 10'd8) ? 4'd8 : remaining[3:0];
    request_count[1] = (chunk_entries[1] >= 10'd8) ? 4'd8 : chunk_entries[1][3:0];
    for (int position = 0; position < 2; position++) begin
      logic [31:0] base;
      logic [2:0]  offset;
      base = chunk_base[position];
      offset = base[2:0];
      request_rotation[position] = {offset[2], !offset[2], offset[1:0] == 2'd3, offset[1:0] == 2'd2, offset[1:0] == 2'd1, offset[1:0] == 2'd0};
      // A row whose entries end in the beat where they start leaves room for any row after
      // it. The flag rides with the row, so the packer's test for two rows reads registers.
      request_within[position] = {1'b0, offset} + request_count[position] <= 4'd7;
    end
    request_meta[0] = {request_within[0], request_rotation[0], request_count[0], chunk_base[0], chunk_number[0], first_ends_chunk, first_ends_chunk && chunk_final[0]};
    request_meta[1] = {request_within[1], request_rotation[1], request_count[1], chunk_base[1], chunk_number[1], second_ends_chunk, second_ends_chunk && chunk_final[1]};
  end

  // chunk queue
  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      chunk_valid <= 2'b00;
      granted_any <= 1'b0;
    end else begin
      if (grant_take) begin
        granted_any <= 1'b1;
      end
      if (request[0] && first_ends_chunk) begin
        if (chunk_valid[1] && !(request[1] && second_ends_chunk)) begin
          chunk_valid[0] <= 1'b1;
          chunk_valid[1] <= grant_queued;
        end else begin
          chunk_valid[0] <= grant_queued;
          chunk_valid[1] <= 1'b0;
        end
      end else if (grant_queued) begin
        if (chunk_valid[0]) begin
          chunk_valid[1] <= 1'b1;
        end else begin
          chunk_valid[0] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request[0] && first_ends_chunk) begin
      if (chunk_valid[1] && !(request[1] && second_ends_chunk)) begin
        chunk_number[0] <= chunk_number[1];
        chunk_entries[0] <= chunk_entries[1];
        chunk_base[0] <= chunk_base[1];
        chunk_final[0] <= chunk_final[1];
        chunk_rows[0] <= chunk_rows[1];
        chunk_next_row <= request[1] ? 6'd1 : 6'd0;
        chunk_number[1] <= grant_chunk;
        chunk_entries[1] <= grant_entries;
        chunk_base[1] <= grant_base;
        chunk_final[1] <= grant_last;
        chunk_rows[1] <= grant_rows;
      end else begin
        chunk_number[0] <= grant_chunk;
        chunk_entries[0] <= grant_entries;
        chunk_base[0] <= grant_base;
        chunk_final[0] <= grant_last;
        chunk_rows[0] <= grant_rows;
        chunk_next_row <= 6'd0;
      end
    end else begin
      if (request[0]) begin
        chunk_next_row <= chunk_next_row + 6'd1;
      end
      if (grant_queued && !chunk_valid[0]) begin
        chunk_number[0] <= grant_chunk;
        chunk_entries[0] <= grant_entries;
        chunk_base[0] <= grant_base;
        chunk_final[0] <= grant_last;
        chunk_rows[0] <= grant_rows;
        chunk_next_row <= 6'd0;
      end
      if (grant_queued && chunk_valid[0]) begin
        chunk_number[1] <= grant_chunk;
        chunk_entries[1] <= grant_entries;
        chunk_base[1] <= grant_base;
        chunk_final[1] <= grant_last;
        chunk_rows[1] <= grant_rows;
      end
    end
  end

  // Rows of one lane pair come back in request order. A pair moves to its other lane once
  // nothing is outstanding, or once the first row of its present chunk has come back seven
  // cycles after its request. A lane serves the later reads of a half as soon as it has served
  // the first, so every row still outstanding then lands before the new lane's first row can.
  logic [1:0]        stream_opened;
  logic [1:0][6:0]   stream_opening;
  logic [1:0][3:0]   stream_upper_delay;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      stream_opened[stream] = (request[0] && chunk_next_row == 6'd0 && chunk_number[0][0] == stream[0])
                           || (request[1] && chunk_number[1][0] == stream[0]);
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic issued;
    logic returned;

    assign issued = (request[0] && chunk_number[0][0] == 1'(stream)) || (request[1] && chunk_number[1][0] == 1'(stream));
    assign returned = row_valid[stream] || row_valid[stream + 2];

    always_ff @(posedge clk) begin
      if (!rst_sync_n || job_start) begin
        stream_outstanding[stream] <= 8'd0;
        stream_lane[stream] <= 2'd0;
        stream_started[stream] <= 1'b0;
        stream_opening[stream] <= 7'd0;
        stream_upper_delay[stream] <= 4'd0;
      end else begin
        stream_outstanding[stream] <= stream_outstanding[stream] + 8'(issued) - 8'(returned);
        if (request[0] && chunk_number[0][0] == 1'(stream)) begin
          stream_lane[stream] <= request_lane[0];
        end
        if (request[1] && chunk_number[1][0] == 1'(stream)) begin
          stream_lane[stream] <= request_lane[1];
        end
        stream_opening[stream] <= {stream_opening[stream][5:0], stream_opened[stream]};
        if (stream_opened[stream]) begin
          stream_started[stream] <= 1'b0;
        end else if (returned && stream_opening[stream][6]) begin
          stream_started[stream] <= 1'b1;
        end
        stream_upper_delay[stream] <= {stream_upper_delay[stream][2:0], stream_lane[stream][1]};
      end
    end
  end

  // Each lane counts its rows in flight, so the dropped row is the one that follows the rows
  // in flight when its read was sent.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      row_dropped[lane] = drain_data_valid[lane] && lane_dropping[lane] && lane_ahead[lane] == '0;
      row_valid[lane] = drain_data_valid[lane] && !row_dropped[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      lane_rows <= '0;
      lane_dropping <= '0;
      lane_ahead <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic sent_real;
        logic sent_empty;
        sent_real = (request[0] && request_lane[0] == 2'(lane)) || (request[1] && request_lane[1] == 2'(lane));
        sent_empty = empty_send && empty_lane == 2'(lane);
        lane_rows[lane] <= lane_rows[lane] + FLIGHT'(sent_real) - FLIGHT'(row_valid[lane]);
        if (sent_empty) begin
          lane_dropping[lane] <= 1'b1;
          lane_ahead[lane] <= lane_rows[lane] - FLIGHT'(row_valid[lane]);
        end else if (row_dropped[lane]) begin
          lane_dropping[lane] <= 1'b0;
        end else if (row_valid[lane] && lane_dropping[lane]) begin
          lane_ahead[lane] <= lane_ahead[lane] - FLIGHT'(1);
        end
      end
    end
  end

  // drain port registers, loaded only if ready was high two cycles before the transfer
  logic [3:0] drain_out_valid;

  // each lane alternates its halves from reset on, across jobs
  logic [3:0] lane_half;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_half <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if ((request[0] && first_ends_chunk && request_lane[0] == 2'(lane)) || (request[1] && second_ends_chunk && request_lane[1] == 2'(lane))
            || (empty_send && empty_lane == 2'(lane))) begin
          lane_half[lane] <= !lane_half[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_ready_seen <= 4'd0;
      drain_out_valid <= 4'd0;
    end else begin
      drain_ready_seen <= drain_ready;
      for (int lane = 0; lane < 4; lane++) begin
        drain_out_valid[lane] <= (request[0] && request_lane[0] == 2'(lane)) || (request[1] && request_lane[1] == 2'(lane))
          || (empty_send && empty_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (request[1] && request_lane[1] == 2'(lane)) begin
        drain_half[lane] <= lane_half[lane];
        drain_row[lane] <= 6'd0;
        drain_last[lane] <= second_ends_chunk;
      end else if (request[0] && request_lane[0] == 2'(lane)) begin
        drain_half[lane] <= lane_half[lane];
        drain_row[lane] <= chunk_next_row;
        drain_last[lane] <= first_ends_chunk;
      end else if (empty_send && empty_lane == 2'(lane)) begin
        drain_half[lane] <= lane_half[lane];
        drain_row[lane] <= 6'd0;
        drain_last[lane] <= 1'b1;
      end
    end
  end

  assign drain_valid = drain_out_valid & {4{rst_sync_n}};

  // returned rows in drain order
  logic [1:0]              head_ready;
  logic                    head_odd;
  logic [511:0]            even_row;
  logic [7:0]              even_pending;
  logic [5:0]              even_rotation;
  logic [511:0]            odd_row;
  logic [7:0]              odd_pending;
  logic [5:0]              odd_rotation;
  logic [1:0][META-1:0]    head_meta;
  logic [1:0]              release_count;
  logic [1:0]              allocate_count;
  logic [1:0]              allocate_odd;
  logic [1:0][META-1:0]    allocate_meta;

  assign allocate_count = {1'b0, request[0]} + {1'b0, request[1]};
  assign allocate_meta = request_meta;
  assign allocate_odd = {chunk_number[1][0], chunk_number[0][0]};

  jtb_drain_buffer #(
    .ROWS (ROWS),
    .META (META)
  ) u_drain_buffer (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .clear            (job_start),
    .allocate_count   (allocate_count),
    .allocate_meta    (allocate_meta),
    .allocate_odd     (allocate_odd),
    .free             (buffer_free),
    .drain_data       (drain_data),
    .drain_data_valid (row_valid & {4{rst_sync_n}}),
    .stream_upper     ({stream_upper_delay[1][3], stream_upper_delay[0][3]}),
    .head_ready       (head_ready),
    .head_odd         (head_odd),
    .even_row         (even_row),
    .even_pending     (even_pending),
    .even_rotation    (even_rotation),
    .odd_row          (odd_row),
    .odd_pending      (odd_pending),
    .odd_rotation     (odd_rotation),
    .head_meta        (head_meta),
    .release_count    (release_count)
  );

  // reading rows into the packer
  logic [3:0]  head_count_first;
  logic [3:0]  head_count_second;
  logic        head_chunk_end;
  logic        pair;
  logic        take_first;
  logic        take_second;
  logic        advance;
  logic        write_room;
  logic        tape_last_pending;
  logic        tape_last_taken;
  logic        tape_finished;

  assign head_count_first = head_meta[0][60:57];
  assign head_count_second = head_meta[1][60:57];
  assign head_chunk_end = head_meta[0][1];

  // the packer's output register moves on when the write queue has room
  logic          beat_valid;

  assign advance = !beat_valid || write_room;
  assign take_first = advance && head_ready[0];
  assign pair = head_chunk_end && head_ready[1] && (head_meta[0][67] || head_meta[1][67]);
  assign take_second = take_first && pair;
  assign release_count = {1'b0, take_first} + {1'b0, take_second};
  assign tape_last_pending = head_meta[0][0] || (pair && head_meta[1][0]);
  assign tape_last_taken = take_first && tape_last_pending;

  // a row taken by the packer frees its slot for a request in the same cycle
  assign buffer_room = buffer_free + ($clog2(ROWS) + 1)'(take_first);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      tape_finished <= 1'b0;
    end else begin
      if (tape_last_taken || (merge_done && !granted_any)) begin
        tape_finished <= 1'b1;
      end
    end
  end

  // packer
  logic          patch_held;
  logic          patch_advanced;
  logic [31:0]   patch_index;
  logic [1:0]    patch_mask;
  logic [55:0]   patch_value;
  logic          patch_curly;
  logic [31:0]   queued_index;
  logic          packer_patch_accept;
  logic [511:0]  beat_data;
  logic [7:0]    beat_pending;
  logic [7:0]    beat_strobe;
  logic [28:0]   beat_number;
  logic [31:0]   frontier;
  logic          packer_idle;

  jtb_packer u_packer (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .advance        (advance),
    .load           (take_first),
    .head_odd       (head_odd),
    .even_row       (even_row),
    .even_pending   (even_pending),
    .even_rotation  (even_rotation),
    .odd_row        (odd_row),
    .odd_pending    (odd_pending),
    .odd_rotation   (odd_rotation),
    .count_first    (head_count_first),
    .count_second   (pair ? head_count_second : 4'd0),
    .start_first    (head_meta[0][27:25]),
    .start_second   (head_meta[1][27:25]),
    .tape_last      (tape_last_pending),
    .patch_valid    (patch_held),
    .patch_beat     (patch_index[31:3]),
    .patch_position (patch_index[2:0]),
    .patch_queued   (queued_index[31:3]),
    .patch_advanced (patch_advanced),
    .patch_mask     (patch_mask),
    .patch_value    (patch_value),
    .patch_accept   (packer_patch_accept),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pending   (beat_pending),
    .beat_strobe    (beat_strobe),
    .beat_number    (beat_number),
    .frontier       (frontier),
    .idle           (packer_idle)
  );

  // hold buffer
  logic          hold_insert;
  logic          hold_patch_hit;
  logic          hold_patch_accept;
  logic          hold_release_enable;
  logic          flush;
  logic          hold_out_valid;
  logic [511:0]  hold_out_data;
  logic [7:0]    hold_out_strobe;
  logic [28:0]   hold_out_beat;
  logic          hold_out_evicted;
  logic          hold_empty;
  logic          patch_drained;
  logic          memory_patch;
  logic          evictions_written;

  assign hold_insert = beat_valid && write_room && beat_pending != 8'd0;

  // entries other than opens: a pending one is the scalar that waits for its length
  logic [7:0] beat_scalar;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [7:0] character;
      character = beat_data[slot * 64 + 56 +: 8];
      beat_scalar[slot] = character != 8'h7B && character != 8'h5B;
    end
  end

  jtb_hold_buffer u_hold_buffer (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .clear          (job_start),
    .insert_valid   (hold_insert),
    .insert_data    (beat_data),
    .insert_pending (beat_pending),
    .insert_scalar  (beat_scalar),
    .insert_strobe  (beat_strobe),
    .insert_beat    (beat_number),
    .patch_valid    (patch_held && patch_drained),
    .patch_beat     (patch_index[31:3]),
    .patch_position (patch_index[2:0]),
    .patch_queued   (queued_index[31:3]),
    .patch_advanced (patch_advanced),
    .patch_mask     (patch_mask),
    .patch_value    (patch_value),
    .patch_hit      (hold_patch_hit),
    .patch_accept   (hold_patch_accept),
    .release_enable (hold_release_enable),
    .flush          (flush),
    .out_valid      (hold_out_valid),
    .out_data       (hold_out_data),
    .out_strobe     (hold_out_strobe),
    .out_beat       (hold_out_beat),
    .out_evicted    (hold_out_evicted),
    .empty          (hold_empty)
  );

  // Patches wait in a queue, so the merge goes on while the oldest one waits for its entry to
  // be drained. The oldest is held and applied in the packer, the hold buffer or memory.
  localparam int PATCH_DEPTH = 4;
  localparam int PATCH_ITEM = 91;

  logic                         patch_done;
  logic                         patch_load;
  logic [PATCH_ITEM-1:0]        queued_patch;
  logic                         queued_present;
  logic [$clog2(PATCH_DEPTH):0] queued_count;

  assign wpatch_ready = rst_sync_n && queued_count != ($clog2(PATCH_DEPTH) + 1)'(PATCH_DEPTH);

  jtb_register_fifo #(
    .WIDTH (PATCH_ITEM),
    .DEPTH (PATCH_DEPTH)
  ) u_patch_queue (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .clear      (job_start),
    .push       (wpatch_valid && wpatch_ready),
    .push_data  ({wpatch_index, wpatch_mask, wpatch_curly, wpatch_value}),
    .pop        (patch_load),
    .head_data  (queued_patch),
    .not_empty  (queued_present),
    .count      (queued_count)
  );

  assign queued_index = queued_patch[90:59];
  assign patch_load = queued_present && (!patch_held || patch_done);

  // Every registered test of the held patch is also formed for the queue's head, and the cycle
  // after a load takes the head's, so a patch can be applied in its first cycle.
  logic below_held;
  logic below_queued;

  always_ff @(posedge clk) begin
    below_held <= patch_index < frontier;
    below_queued <= queued_index < frontier;
  end

  assign patch_drained = patch_advanced ? below_queued : below_held;
  assign memory_patch = patch_held && patch_drained && !packer_patch_accept && !hold_patch_hit && evictions_written
    && write_room && !beat_valid;
  assign patch_done = packer_patch_accept || hold_patch_accept || memory_patch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      patch_held <= 1'b0;
      patch_advanced <= 1'b0;
    end else begin
      patch_advanced <= patch_load;
      if (patch_load) begin
        patch_held <= 1'b1;
      end else if (patch_done) begin
        patch_held <= 1'b0;
      end
    end
  end

  // the load is decided late, so it drives one gate enable rather than a load select per bit
  logic patch_clock;

  jtb_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (patch_load),
    .test_enable (scan_en),
    .gated_clk   (patch_clock)
  );

  always_ff @(posedge patch_clock) begin
    {patch_index, patch_mask, patch_curly, patch_value} <= queued_patch;
  end

  // write queue: one beat per cycle from the packer, the hold buffer or a patch
  logic          write_push;
  logic [511:0]  write_data;
  logic [7:0]    write_entries;
  logic [28:0]   write_beat;
  logic          write_follows;
  logic          write_evicted;
  logic          write_idle;
  logic          beat_complete;

  assign beat_complete = beat_valid && write_room && beat_pending == 8'd0;
  assign hold_release_enable = write_room && !beat_valid && !memory_patch;
  assign flush = merge_done && tape_finished && packer_idle && !patch_held && !queued_present;

  // only opens are patched in memory, and the type byte comes with the patch
  logic [511:0] patch_data;

  assign patch_data = {8{patch_curly ? 8'h7B : 8'h5B, patch_value}};

  // the three sources never push in one cycle, so an and-or picks the beat
  assign write_push = beat_complete || hold_out_valid || memory_patch;
  assign write_data = (beat_data & {512{beat_complete}})
                    | (hold_out_data & {512{hold_out_valid}})
                    | (patch_data & {512{memory_patch}});
  assign write_entries = (beat_strobe & {8{beat_complete}})
                       | (hold_out_strobe & {8{hold_out_valid}})
                       | ((8'd1 << patch_index[2:0]) & {8{memory_patch}});
  assign write_beat = (beat_number & {29{beat_complete}})
                    | (hold_out_beat & {29{hold_out_valid}})
                    | (patch_index[31:3] & {29{memory_patch}});
  assign write_evicted = hold_out_evicted;

  // Packer beats are numbered in order, so a complete beat continues the previous cycle's push
  // when that push was also a complete packer beat. Any other cycle ends the run, even while the
  // address channel stalls and the open burst waits in the queue.
  logic       run_open;
  logic [5:0] page_beat;

  assign page_beat = job_tape_addr[11:6] + beat_number[5:0];
  assign write_follows = beat_complete && run_open && page_beat != 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      run_open <= 1'b0;
    end else begin
      run_open <= beat_complete;
    end
  end

  jtb_axi_writer u_axi_writer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .job_start         (queue_start),
    .tape_address      (job_tape_addr),
    .push              (write_push),
    .push_data         (write_data),
    .push_entries      (write_entries),
    .push_beat         (write_beat),
    .push_follows      (write_follows),
    .push_evicted      (write_evicted),
    .room              (write_room),
    .idle              (write_idle),
    .evictions_written (evictions_written),
    .write_error       (write_error),
    .wr_awaddr         (wr_awaddr),
    .wr_awlen          (wr_awlen),
    .wr_awvalid        (wr_awvalid),
    .wr_awready        (wr_awready),
    .wr_wdata          (wr_wdata),
    .wr_wstrb          (wr_wstrb),
    .wr_wlast          (wr_wlast),
    .wr_wvalid         (wr_wvalid),
    .wr_wready         (wr_wready),
    .wr_bresp          (wr_bresp),
    .wr_bvalid         (wr_bvalid),
    .wr_bready         (wr_bready)
  );

  // completion
  logic done_sent;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      job_done <= 1'b0;
      done_sent <= 1'b0;
      job_entries <= 32'd0;
    end else begin
      job_done <= 1'b0;
      if (grant_take && grant_last) begin
        job_entries <= grant_base + {22'd0, grant_entries};
      end
      if (flush && hold_empty && write_idle && lane_dropping == 4'd0 && !done_sent && !job_done) begin
        job_done <= 1'b1;
        done_sent <= 1'b1;
      end
    end
  end

  memory_patch_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !memory_patch || patch_mask == 2'b11);
  push_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    $onehot0({beat_complete, hold_out_valid, memory_patch}));
  second_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(request[1]) || (request_lane[1][0] != request_lane[0][0]));
  within_check: assert property (@(posedge clk) disable iff (!rst_sync_n || job_start)
    !(take_first && head_chunk_end && head_ready[1])
    || ((head_meta[0][67] || head_meta[1][67])
        == ({2'd0, head_meta[0][27:25]} + {1'd0, head_count_first} + {1'd0, head_count_second} <= 5'd15)));

endmodule
