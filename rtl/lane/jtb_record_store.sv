module jtb_record_store
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // open stack words from the matcher, served first
  input  logic [1:0]                  stack_request,
  input  logic [1:0]                  stack_request_write,
  input  logic [1:0][6:0]             stack_request_address,
  input  logic [1:0][59:0]            stack_request_data,
  output logic [1:0][59:0]            stack_read_data,
  output logic                        open_tail_valid,
  output logic [7:0]                  open_tail_word,

  // leftover closes in order
  input  logic [jtb_pkg::SLOTS-1:0]            close_valid,
  input  logic [jtb_pkg::SLOTS-1:0][19:0]      close_record,
  input  logic                        close_last,
  output logic                        close_room,

  // finished chunks
  input  logic                        chunk_done_valid,
  output logic                        chunk_done_ready,
  input  logic [9:0]                  chunk_done_closes,
  input  logic [9:0]                  chunk_done_opens,
  input  logic [7:0]                  chunk_done_open_word,
  input  logic                        chunk_done_mismatch,

  // a summary has left the lane
  input  logic                        summary_sent,

  // record port
  output logic                        record_valid,
  input  logic                        record_ready,
  output logic [1:0]                  record_kind,
  output logic [1:0]                  record_count,
  output logic [59:0]                 record_data
);

  localparam int CLOSE_DEPTH = 8;
  localparam int CLOSE_ROOM_LIMIT = CLOSE_DEPTH - 4;
  localparam int REGION_LIMIT = 246;

  // close packing: records left over from earlier groups, then this group's
  logic [1:0]            held_count;
  logic [1:0][19:0]      held_record;
  logic [5:0][19:0]      packed_record;
  logic [2:0]            packed_count;
  logic [1:0]            packed_words;

  logic [jtb_pkg::SLOTS-1:0][2:0] close_position;

  always_comb begin
    packed_count = 3'(held_count);
    for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
      close_position[j] = packed_count;
      if (close_valid[j]) begin
        packed_count = packed_count + 3'd1;
      end
    end
    for (int k = 0; k < 6; k++) begin
      packed_record[k] = '0;
      if (k < 2 && 2'(k) < held_count) begin
        packed_record[k] = held_record[k % 2];
      end
      for (int j = 0; j < jtb_pkg::SLOTS; j++) begin
        if (close_valid[j] && close_position[j] == 3'(k)) begin
          packed_record[k] = packed_record[k] | close_record[j];
        end
      end
    end
    packed_words = packed_count >= 3'd6 ? 2'd2 : packed_count >= 3'd3 ? 2'd1 : 2'd0;
    if (close_last && packed_count != 3'd0 && packed_count != 3'd3 && packed_count != 3'd6) begin
      packed_words = packed_words + 2'd1;
    end
  end

  // close word queue
  logic [CLOSE_DEPTH-1:0][59:0] close_queue;
  logic [2:0]                   close_head;
  logic [2:0]                   close_tail;
  logic [3:0]                   close_queued;
  logic [7:0]                   close_alloc_word;
  logic [7:0]                   close_write_word;
  logic [7:0]                   close_read_word;
  logic [1:0]                   close_writes;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_count <= '0;
    end else if (close_last) begin
      held_count <= '0;
    end else if (packed_count >= 3'd6) begin
      held_count <= 2'(packed_count - 3'd6);
    end else if (packed_count >= 3'd3) begin
      held_count <= 2'(packed_count - 3'd3);
    end else begin
      held_count <= 2'(packed_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (packed_count >= 3'd3) begin
        held_record[k] <= packed_record[k + 3];
      end else begin
        held_record[k] <= packed_record[k];
      end
    end
  end

  for (genvar k = 0; k < CLOSE_DEPTH; k++) begin : g_close_queue
    logic first_word;
    logic second_word;

    assign first_word = packed_words != '0 && close_tail == 3'(k);
    assign second_word = packed_words == 2'd2 && close_tail + 3'd1 == 3'(k);

    jtb_load_register #(.WIDTH(60)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .load     (first_word || second_word),
      .data_in  (second_word ? {packed_record[5], packed_record[4], packed_record[3]}
                             : {packed_record[2], packed_record[1], packed_record[0]}),
      .data_out (close_queue[k])
    );
  end

  // the held records never exceed two, so six records at most reach the queue
  assert property (@(posedge clk) disable iff (!rst_sync_n) packed_count <= 3'd6);

  // finished chunk queue
  logic [1:0]       chunk_valid;
  logic [1:0][9:0]  chunk_closes;
  logic [1:0][9:0]  chunk_opens;
  logic [1:0][7:0]  chunk_open_word;
  logic [1:0]       chunk_mismatch;
  logic             chunk_head;
  logic             chunk_pop;

  assign chunk_done_ready = !chunk_valid[!chunk_head] || !chunk_valid[chunk_head];

  logic chunk_push_slot;

  assign chunk_push_slot = chunk_valid[chunk_head] ? !chunk_head : chunk_head;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      chunk_valid <= '0;
      chunk_head <= 1'b0;
    end else begin
      if (chunk_pop) begin
        chunk_valid[chunk_head] <= 1'b0;
        chunk_head <= !chunk_head;
      end
      if (chunk_done_valid && chunk_done_ready) begin
        chunk_valid[chunk_push_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done_valid && chunk_done_ready) begin
      chunk_closes[chunk_push_slot] <= chunk_done_closes;
      chunk_opens[chunk_push_slot] <= chunk_done_opens;
      chunk_open_word[chunk_push_slot] <= chunk_done_open_word;
      chunk_mismatch[chunk_push_slot] <= chunk_done_mismatch;
    end
  end

  assign open_tail_valid = chunk_valid[chunk_head];
  assign open_tail_word = chunk_open_word[chunk_head];

  // summaries sent ahead of their records
  logic [2:0] summary_credit;
  logic       stream_start;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      summary_credit <= '0;
    end else begin
      summary_credit <= summary_credit + 3'(summary_sent) - 3'(stream_start);
    end
  end

  // record port ready, delayed to the read issue point
  logic ready_pin;
  logic ready_delayed;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_pin <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready_pin <= record_ready && rst_sync_n;
      ready_delayed <= ready_pin;
    end
  end

  // stream state
  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_CLOSES,
    STREAM_OPENS,
    STREAM_END
  } stream_state_t;

  stream_state_t stream_state;
  logic [9:0]    stream_remaining;
  logic [7:0]    open_read_word;
  logic          stream_issue;
  logic          stream_parity;
  logic [1:0]    stream_count;
  logic          sram_free_for_stream;

  // record store SRAMs, word w of a region in SRAM w mod 2
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][63:0] sram_write_data;
  logic [1:0][63:0] sram_read_data;

  // stream reads take what the stack leaves, then close writes, head word first
  // The stream goes ahead of close writes because the bank half of its chunk is freed only after
  // the records have left, while a close word waits harmlessly in the queue.
  logic       head_parity;
  logic [1:0] close_write_parity_free;

  always_comb begin
    stream_parity = stream_state == STREAM_OPENS ? open_read_word[0] : close_read_word[0];
    sram_free_for_stream = !stack_request[stream_parity];
    stream_count = stream_remaining > 10'd3 ? 2'd3 : 2'(stream_remaining);
    stream_issue = 1'b0;
    if (ready_delayed) begin
      case (stream_state)
        STREAM_CLOSES: stream_issue = sram_free_for_stream && close_read_word != close_write_word;
        STREAM_OPENS: stream_issue = sram_free_for_stream;
        STREAM_END: stream_issue = 1'b1;
        default: stream_issue = 1'b0;
      endcase
    end
  end

  always_comb begin
    head_parity = close_write_word[0];
    close_write_parity_free = ~stack_request;
    if (stream_issue && stream_state != STREAM_END) begin
      close_write_parity_free[stream_parity] = 1'b0;
    end
    close_writes = '0;
    if (close_queued != '0 && close_write_parity_free[head_parity]) begin
      close_writes = 2'd1;
      if (close_queued >= 4'd2 && close_write_parity_free[!head_parity]) begin
        close_writes = 2'd2;
      end
    end
  end

  assign stream_start = stream_state == STREAM_IDLE && chunk_valid[chunk_head] && summary_credit != '0;
  assign chunk_pop = stream_state == STREAM_END && stream_issue;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stream_state <= STREAM_IDLE;
      stream_remaining <= '0;
      open_read_word <= '0;
    end else begin
      case (stream_state)
        STREAM_IDLE: begin
          if (stream_start) begin
            open_read_word <= chunk_open_word[chunk_head];
            if (chunk_closes[chunk_head] != '0) begin
              stream_state <= STREAM_CLOSES;
              stream_remaining <= chunk_closes[chunk_head];
            end else if (chunk_opens[chunk_head] != '0) begin
              stream_state <= STREAM_OPENS;
              stream_remaining <= chunk_opens[chunk_head];
            end else begin
              stream_state <= STREAM_END;
            end
          end
        end
        STREAM_CLOSES: begin
          if (stream_issue) begin
            stream_remaining <= stream_remaining - 10'(stream_count);
            if (stream_remaining <= 10'd3) begin
              if (chunk_opens[chunk_head] != '0) begin
                stream_state <= STREAM_OPENS;
                stream_remaining <= chunk_opens[chunk_head];
              end else begin
                stream_state <= STREAM_END;
              end
            end
          end
        end
        STREAM_OPENS: begin
          if (stream_issue) begin
            stream_remaining <= stream_remaining - 10'(stream_count);
            open_read_word <= open_read_word + 8'd1;
            if (stream_remaining <= 10'd3) begin
              stream_state <= STREAM_END;
            end
          end
        end
        default: begin
          if (stream_issue) begin
            stream_state <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  // close word pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      close_head <= '0;
      close_tail <= '0;
      close_queued <= '0;
      close_alloc_word <= '0;
      close_write_word <= '0;
      close_read_word <= '0;
    end else begin
      close_tail <= close_tail + 3'(packed_words);
      close_head <= close_head + 3'(close_writes);
      close_queued <= close_queued + 4'(packed_words) - 4'(close_writes);
      close_alloc_word <= close_alloc_word + 8'(packed_words);
      close_write_word <= close_write_word + 8'(close_writes);
      if (stream_issue && stream_state == STREAM_CLOSES) begin
        close_read_word <= close_read_word + 8'd1;
      end
    end
  end

  logic [7:0] close_used;

  assign close_used = close_alloc_word - close_read_word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      close_room <= 1'b0;
    end else begin
      close_room <= close_queued + 4'(packed_words) - 4'(close_writes) <= 4'(CLOSE_ROOM_LIMIT)
                 && close_used <= 8'(REGION_LIMIT);
    end
  end

  // SRAM ports
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sram_enable[p] = stack_request[p];
      sram_write[p] = stack_request_write[p];
      sram_address[p] = {1'b0, stack_request_address[p]};
      sram_write_data[p] = {4'd0, stack_request_data[p]};
      if (!stack_request[p] && close_writes != '0 && head_parity == 1'(p)) begin
        sram_enable[p] = 1'b1;
        sram_write[p] = 1'b1;
        sram_address[p] = {1'b1, close_write_word[7:1]};
        sram_write_data[p] = {4'd0, close_queue[close_head]};
      end
      if (!stack_request[p] && close_writes == 2'd2 && head_parity != 1'(p)) begin
        sram_enable[p] = 1'b1;
        sram_write[p] = 1'b1;
        sram_address[p] = {1'b1, close_write_word[7:1] + 7'(close_write_word[0])};
        sram_write_data[p] = {4'd0, close_queue[close_head + 3'd1]};
      end
      if (stream_issue && stream_state != STREAM_END && stream_parity == 1'(p)) begin
        sram_enable[p] = 1'b1;
        sram_write[p] = 1'b0;
        if (stream_state == STREAM_OPENS) begin
          sram_address[p] = {1'b0, open_read_word[7:1]};
        end else begin
          sram_address[p] = {1'b1, close_read_word[7:1]};
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_sram
    jtb_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[p]),
      .write      (sram_write[p]),
      .address    (sram_address[p]),
      .write_data (sram_write_data[p]),
      .read_data  (sram_read_data[p])
    );
  end

  assign stack_read_data[0] = sram_read_data[0][59:0];
  assign stack_read_data[1] = sram_read_data[1][59:0];

  // stream read in flight, then the port register
  logic       read_valid;
  logic [1:0] read_kind;
  logic [1:0] read_count;
  logic       read_parity;
  logic       read_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stream_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_issue) begin
      read_parity <= stream_parity;
      read_mismatch <= chunk_mismatch[chunk_head];
      case (stream_state)
        STREAM_CLOSES: read_kind <= jtb_pkg::RECORD_CLOSES;
        STREAM_OPENS: read_kind <= jtb_pkg::RECORD_OPENS;
        default: read_kind <= jtb_pkg::RECORD_END;
      endcase
      read_count <= stream_state == STREAM_END ? 2'd0 : stream_count;
    end
  end

  logic        port_valid;
  logic [59:0] read_word;

  always_comb begin
    read_word = read_parity ? sram_read_data[1][59:0] : sram_read_data[0][59:0];
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) >= read_count) begin
        read_word[20*slot +: 20] = '0;
      end
      if (!jtb_pkg::COUNTS) begin
        read_word[20*slot + 10 +: 10] = '0;
      end
    end
    if (read_kind == jtb_pkg::RECORD_END) begin
      read_word = {59'd0, read_mismatch};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      record_kind <= read_kind;
      record_count <= read_count;
      record_data <= read_word;
    end
  end

  assign record_valid = port_valid && rst_sync_n;

  // a chunk has at most 512 leftovers
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(chunk_done_valid && chunk_done_ready) || chunk_done_closes + chunk_done_opens <= 10'd512);

endmodule
