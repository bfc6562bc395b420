module jtb_local_stack
(
  input  logic                        clk,
  input  logic                        rst_sync_n,

  // one group per cycle from the matcher
  input  logic                        stack_go,
  input  logic [2:0]                  stack_pops,
  input  logic [2:0]                  stack_pushes,
  input  logic [jtb_pkg::SLOTS-1:0][19:0]      stack_push_record,
  input  logic [2:0]                  stack_top_increment,
  input  logic                        stack_chunk_end,
  input  logic [9:0]                  stack_end_closes,
  input  logic                        stack_end_mismatch,
  output logic [jtb_pkg::SLOTS-1:0][19:0]      stack_top_record,
  output logic [9:0]                  stack_size,
  output logic                        stack_ready,
  output logic                        stack_end_ready,

  // open region of the record store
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

  // register top of eight words, word w of the region in register word w mod 8
  // Spills start only well above four valid records, so the matcher never pops a word in flight,
  // and two fill words a cycle outrun four pops a cycle.
  localparam int TOP_RECORDS = 24;
  localparam int SPILL_ONE = 16;
  localparam int SPILL_TWO = 19;
  localparam int FILL_ONE = 14;
  localparam int FILL_TWO = 11;
  localparam int ACCEPT_LIMIT = TOP_RECORDS - jtb_pkg::SLOTS;
  localparam int REGION_LIMIT = 250;

  function automatic logic [4:0] wrap(input logic signed [6:0] position);
    if (position < 0) begin
      return 5'(position + 7'sd24);
    end
    if (position >= 7'sd24) begin
      return 5'(position - 7'sd24);
    end
    return 5'(position);
  endfunction

  logic [TOP_RECORDS-1:0][19:0] records;
  logic signed [6:0]            top_signed;

  logic [9:0]  size;
  logic [7:0]  top_word;
  logic [1:0]  top_slot;
  logic [4:0]  top_register;
  logic [7:0]  low_word;
  logic [4:0]  resident;
  logic [1:0]  landing;
  logic [1:0][2:0] landing_word;
  logic [7:0]  spilled;
  logic [3:0]  old_words;
  logic [7:0]  floor_word;

  logic        done_pending;
  logic [9:0]  done_closes;
  logic [9:0]  done_opens;
  logic [7:0]  done_word;
  logic        done_mismatch;

  // words in flight and valid records
  logic [1:0]  inflight;
  logic [4:0]  valid_records;

  assign top_signed = $signed({2'b00, top_register});
  assign inflight = 2'(landing[0]) + 2'(landing[1]);
  assign valid_records = resident - 5'(3 * inflight);

  // spill and fill choice
  logic        flush;
  logic [1:0]  spill_count;
  logic [1:0]  fill_count;

  // Spill one word at a time while a finished chunk waits to stream, so the stream keeps one
  // SRAM. The bank half of that chunk is freed only once its records have left the lane.
  always_comb begin
    flush = old_words != '0 && inflight == '0;
    spill_count = '0;
    fill_count = '0;
    if (flush) begin
      spill_count = old_words >= 4'd2 ? 2'd2 : 2'd1;
    end else if (inflight == '0 && valid_records >= 5'(SPILL_ONE)) begin
      spill_count = (valid_records >= 5'(SPILL_TWO) && !open_tail_valid) ? 2'd2 : 2'd1;
    end else if (old_words == '0 && spilled != '0 && resident < 5'(FILL_ONE)) begin
      fill_count = (spilled >= 8'd2 && resident < 5'(FILL_TWO)) ? 2'd2 : 2'd1;
    end
  end

  // record store requests
  logic [1:0][7:0] operation_word;
  logic [1:0]      operation_valid;
  logic [1:0]      operation_parity;
  logic [1:0][6:0] operation_address;

  always_comb begin
    operation_word[0] = spill_count != '0 ? low_word : low_word - 8'd1;
    operation_word[1] = spill_count != '0 ? low_word + 8'd1 : low_word - 8'd2;
    operation_valid[0] = spill_count != '0 || fill_count != '0;
    operation_valid[1] = spill_count == 2'd2 || fill_count == 2'd2;
    operation_parity[0] = operation_word[0][0];
    operation_parity[1] = operation_word[1][0];
    operation_address[0] = operation_word[0][7:1];
    operation_address[1] = operation_word[1][7:1];
  end

  // the two words of a cycle are consecutive, so they always have opposite parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      stack_request[p] = 1'b0;
      stack_request_address[p] = '0;
      for (int k = 0; k < 2; k++) begin
        if (operation_valid[k] && operation_parity[k] == 1'(p)) begin
          stack_request[p] = 1'b1;
          stack_request_address[p] = operation_address[k];
        end
      end
      stack_request_write[p] = stack_request[p] && spill_count != '0;
    end
  end

  // spill data: SRAM p takes a register word of parity p
  logic [7:0]                  spill_select;
  logic [1:0][2:0]             operation_slot;
  logic [TOP_RECORDS*20-1:0]   records_flat;

  assign records_flat = records;
  assign operation_slot[0] = operation_word[0][2:0];
  assign operation_slot[1] = operation_word[1][2:0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      spill_select[w] = (operation_valid[0] && operation_slot[0] == 3'(w))
                     || (operation_valid[1] && operation_slot[1] == 3'(w));
    end
    stack_request_data = '0;
    for (int w = 0; w < 8; w++) begin
      if (spill_select[w]) begin
        stack_request_data[w % 2] = stack_request_data[w % 2] | records_flat[60*w +: 60];
      end
    end
  end

  // positions as one-hot vectors over the register top
  function automatic logic [TOP_RECORDS-1:0] rotate_down(input logic [TOP_RECORDS-1:0] vector, input int amount);
    return (vector >> amount) | (vector << (TOP_RECORDS - amount));
  endfunction

  logic [TOP_RECORDS-1:0]                    top_onehot;
  logic [TOP_RECORDS-1:0]                    push_base_onehot;

  assign top_onehot = TOP_RECORDS'(1) << top_register;

  always_comb begin
    push_base_onehot = top_onehot;
    for (int q = 1; q <= jtb_pkg::SLOTS; q++) begin
      if (stack_pops == 3'(q)) begin
        push_base_onehot = rotate_down(top_onehot, q);
      end
    end
  end

  // top entries, depth 1 first
  always_comb begin
    for (int q = 0; q < jtb_pkg::SLOTS; q++) begin
      logic [TOP_RECORDS-1:0] read_onehot;
      read_onehot = rotate_down(top_onehot, q + 1);
      stack_top_record[q] = '0;
      for (int e = 0; e < TOP_RECORDS; e++) begin
        if (read_onehot[e]) begin
          stack_top_record[q] = stack_top_record[q] | records[e];
        end
      end
    end
  end

  assign stack_size = size;

  // acceptance
  logic [7:0] region_tail;
  logic [7:0] region_used;

  always_comb begin
    region_tail = floor_word;
    if (open_tail_valid) begin
      region_tail = open_tail_word;
    end else if (done_pending) begin
      region_tail = done_word;
    end
  end

  assign region_used = top_word - region_tail;
  assign stack_ready = resident <= 5'(ACCEPT_LIMIT)
                    && (valid_records >= 5'(jtb_pkg::SLOTS) || (spilled == '0 && inflight == '0))
                    && region_used <= 8'(REGION_LIMIT);
  assign stack_end_ready = !done_pending;

  // new top position
  logic signed [3:0] offset;
  logic signed [3:0] linear;
  logic [7:0]        next_word;
  logic [1:0]        next_slot;
  logic [4:0]        next_register;
  logic [1:0]        pad;

  always_comb begin
    offset = $signed({1'b0, stack_pushes}) - $signed({1'b0, stack_pops});
    linear = $signed({2'b00, top_slot}) + offset;
    if (linear < -4'sd3) begin
      next_word = top_word - 8'd2;
      next_slot = 2'(linear + 4'sd6);
    end else if (linear < 4'sd0) begin
      next_word = top_word - 8'd1;
      next_slot = 2'(linear + 4'sd3);
    end else if (linear < 4'sd3) begin
      next_word = top_word;
      next_slot = 2'(linear);
    end else if (linear < 4'sd6) begin
      next_word = top_word + 8'd1;
      next_slot = 2'(linear - 4'sd3);
    end else begin
      next_word = top_word + 8'd2;
      next_slot = 2'd0;
    end
    next_register = wrap(top_signed + 7'(offset));
    pad = '0;
    if (stack_chunk_end && next_slot != '0) begin
      pad = 2'd3 - next_slot;
    end
  end

  // pointer and count update
  logic [7:0] low_next;

  assign low_next = low_word + 8'(spill_count) - 8'(fill_count);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      size <= '0;
      top_word <= '0;
      top_slot <= '0;
      top_register <= '0;
      low_word <= '0;
      resident <= '0;
      landing <= '0;
      spilled <= '0;
      old_words <= '0;
      floor_word <= '0;
      done_pending <= 1'b0;
    end else begin
      low_word <= low_next;
      resident <= resident - 5'(3 * spill_count) + 5'(3 * fill_count)
                + (stack_go ? 5'(offset) + 5'(pad) : 5'd0);

      landing <= stack_request & {2{fill_count != '0}};

      if (flush) begin
        old_words <= old_words - 4'(spill_count);
      end

      if (!flush) begin
        spilled <= spilled + 8'(spill_count) - 8'(fill_count);
      end

      if (stack_go) begin
        size <= size + 10'(stack_pushes) - 10'(stack_pops);
        top_word <= next_word;
        top_slot <= next_slot;
        top_register <= next_register;
        if (stack_chunk_end) begin
          size <= '0;
          top_slot <= '0;
          spilled <= '0;
          if (next_slot != '0) begin
            top_word <= next_word + 8'd1;
            top_register <= wrap($signed({2'b00, next_register}) + $signed({5'b0, pad}));
          end
          floor_word <= next_slot != '0 ? next_word + 8'd1 : next_word;
          old_words <= 4'((next_slot != '0 ? next_word + 8'd1 : next_word) - low_next);
        end
      end

      if (stack_go && stack_chunk_end) begin
        done_pending <= 1'b1;
      end else if (chunk_done_valid && chunk_done_ready) begin
        done_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stack_request[0] && fill_count != '0) begin
      landing_word[0] <= operation_parity[0] ? operation_slot[1] : operation_slot[0];
    end
    if (stack_request[1] && fill_count != '0) begin
      landing_word[1] <= operation_parity[0] ? operation_slot[0] : operation_slot[1];
    end
    if (stack_go && stack_chunk_end) begin
      done_closes <= stack_end_closes;
      done_opens <= size + 10'(stack_pushes) - 10'(stack_pops);
      done_word <= floor_word;
      done_mismatch <= stack_end_mismatch;
    end
  end

  assign chunk_done_valid = done_pending && old_words == '0;
  assign chunk_done_closes = done_closes;
  assign chunk_done_opens = done_opens;
  assign chunk_done_open_word = done_word;
  assign chunk_done_mismatch = done_mismatch;

  // register top writes: landing fills, pushes, count of the new top
  logic [TOP_RECORDS-1:0]        push_hit;
  logic [TOP_RECORDS-1:0][19:0]  push_value;
  logic [TOP_RECORDS-1:0]        increment_hit;
  logic [9:0]                    increment_count;
  logic [jtb_pkg::SLOTS*20-1:0]  top_flat;
  logic [7:0]                    land;

  always_comb begin
    push_hit = '0;
    push_value = '0;
    for (int r = 0; r < jtb_pkg::SLOTS; r++) begin
      logic [TOP_RECORDS-1:0] hit;
      hit = rotate_down(push_base_onehot, TOP_RECORDS - r) & {TOP_RECORDS{stack_go && 3'(r) < stack_pushes}};
      push_hit = push_hit | hit;
      for (int e = 0; e < TOP_RECORDS; e++) begin
        if (hit[e]) begin
          push_value[e] = push_value[e] | stack_push_record[r];
        end
      end
    end
    increment_hit = rotate_down(push_base_onehot, 1) & {TOP_RECORDS{stack_go && stack_top_increment != '0}};
    top_flat = stack_top_record;
    increment_count = top_flat[20*stack_pops[1:0] + 10 +: 10] + 10'(stack_top_increment);
    for (int w = 0; w < 8; w++) begin
      land[w] = landing[w % 2] && landing_word[w % 2] == 3'(w);
    end
  end

  for (genvar e = 0; e < TOP_RECORDS; e++) begin : g_record
    logic [19:0] landed;

    assign landed = stack_read_data[(e / 3) % 2][20*(e % 3) +: 20];

    always_ff @(posedge clk) begin
      if (push_hit[e]) begin
        records[e] <= push_value[e];
      end else if (land[e / 3]) begin
        records[e][9:0] <= landed[9:0];
        records[e][19:10] <= jtb_pkg::COUNTS ? landed[19:10] : '0;
      end else if (increment_hit[e]) begin
        records[e][19:10] <= increment_count;
      end
    end
  end

  // the register top never overflows, and no group pops past the chunk start
  assert property (@(posedge clk) disable iff (!rst_sync_n) resident <= 5'(TOP_RECORDS));
  assert property (@(posedge clk) disable iff (!rst_sync_n) !stack_go || size + 10'(stack_pushes) >= 10'(stack_pops));

endmodule
