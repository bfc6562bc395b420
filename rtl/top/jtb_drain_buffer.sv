module jtb_drain_buffer #(
  parameter int ROWS = 8,
  parameter int META = 67
) (
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,
  input  logic                      clear,

  // rows requested this cycle, in drain order, never two of one lane pair; a request names its
  // lane pair (even or odd lanes)
  input  logic [1:0]                allocate_count,
  input  logic [1:0][META-1:0]      allocate_meta,
  input  logic [1:0]                allocate_odd,
  output logic [$clog2(ROWS):0]     free,

  // row data returned by the lanes, at most one even and one odd lane at a time; stream_upper
  // names the lane of each pair whose row can land two cycles later
  input  logic [3:0][511:0]         drain_data,
  input  logic [3:0]                drain_data_valid,
  input  logic [1:0]                stream_upper,

  // the two oldest rows, one in an even slot and one in an odd slot
  output logic [1:0]                head_ready,
  output logic                      head_odd,
  output logic [511:0]              even_row,
  output logic [7:0]                even_pending,
  output logic [5:0]                even_rotation,
  output logic [511:0]              odd_row,
  output logic [7:0]                odd_pending,
  output logic [5:0]                odd_rotation,
  output logic [1:0][META-1:0]      head_meta,
  input  logic [1:0]                release_count
);

  localparam int INDEX = $clog2(ROWS);
  localparam int WORD = 520;

  // meta fields: rotation selects, count, base, chunk, end of chunk, end of tape
  function automatic logic [5:0] meta_rotation(input logic [META-1:0] meta);
    meta_rotation = meta[66:61];
  endfunction

  function automatic logic [3:0] meta_count(input logic [META-1:0] meta);
    meta_count = meta[60:57];
  endfunction

  function automatic logic [31:0] meta_base(input logic [META-1:0] meta);
    meta_base = meta[56:25];
  endfunction

  function automatic logic [22:0] meta_chunk(input logic [META-1:0] meta);
    meta_chunk = meta[24:2];
  endfunction

  function automatic logic [ROWS-1:0] step(input logic [ROWS-1:0] slots);
    step = {slots[ROWS-2:0], slots[ROWS-1]};
  endfunction

  logic [ROWS-1:0][META-1:0] meta;
  logic [ROWS-1:0]           slot_even;
  logic [ROWS-1:0]           slot_odd;
  logic [ROWS-1:0]           arrived;
  logic [ROWS-1:0]           outstanding;
  logic [ROWS-1:0]           tail;
  logic [ROWS-1:0]           head;
  logic [ROWS-1:0]           second;
  logic [ROWS-1:0]           third;
  logic [ROWS-1:0]           fourth;

  assign second = step(head);
  assign third = step(second);
  assign fourth = step(third);

  // head position after this cycle's releases
  logic [ROWS-1:0] head_next;
  logic [ROWS-1:0] released;

  assign head_next = release_count[1] ? third : (release_count[0] ? second : head);
  assign released = (head & {ROWS{release_count != 2'd0}}) | (second & {ROWS{release_count == 2'd2}});

  // lane select
  logic [1:0]               stream_valid;
  logic [1:0][511:0]        stream_data;

  // The lane select follows stream_upper two cycles late. It is copied once for each entry and
  // again for each byte and lane, which keeps every fan-out short, and above all the one ahead
  // of the base add.
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    assign stream_valid[stream] = drain_data_valid[stream] || drain_data_valid[stream + 2];

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic entry_upper;

      (* keep *)
      always_ff @(posedge clk) begin
        entry_upper <= stream_upper[stream];
      end

      for (genvar position = 0; position < 8; position++) begin : g_byte
        localparam int LOW = (entry * 8 + position) * 8;

        logic lower;
        logic upper;

        (* keep *)
        always_ff @(posedge clk) begin
          lower <= !entry_upper;
          upper <= entry_upper;
        end

        assign stream_data[stream][LOW +: 8] = (drain_data[stream][LOW +: 8] & {8{lower}})
                                             | (drain_data[stream + 2][LOW +: 8] & {8{upper}});

        select_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
          (!drain_data_valid[stream] || (lower && !upper)) && (!drain_data_valid[stream + 2] || (upper && !lower)));
      end
    end
  end

  // The slot of each lane pair's next row, and that row's request details, are kept in
  // registers, so a landing row meets no slot decode or meta select. The next choice is made
  // from registers alone, among the pair's waiting slots other than the current one, and the
  // drain valid only enables its load. While a pair waits for nothing, the choice is loaded
  // every cycle, so a slot allocated in this cycle joins a cycle later, long before its row.
  logic [1:0][ROWS-1:0]     expected;
  logic [1:0][7:0]          expected_mask;
  logic [1:0][31:0]         expected_base;
  logic [1:0][22:0]         expected_chunk;
  logic [1:0][5:0]          expected_rotation;
  logic [1:0][ROWS-1:0]     target;
  logic [ROWS-1:0][INDEX-1:0] distance;

  // position of each slot counted from the head
  always_comb begin
    logic [INDEX-1:0] head_index;
    head_index = '0;
    for (int slot = 0; slot < ROWS; slot++) begin
      if (head[slot]) begin
        head_index = INDEX'(slot);
      end
    end
    for (int slot = 0; slot < ROWS; slot++) begin
      if (INDEX'(slot) >= head_index) begin
        distance[slot] = INDEX'(slot) - head_index;
      end else begin
        distance[slot] = INDEX'(slot + ROWS - int'(head_index));
      end
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_expected
    logic [ROWS-1:0] candidate;
    logic [ROWS-1:0] oldest;
    logic [META-1:0] oldest_meta;
    logic [7:0]      oldest_mask;
    logic            load;
    logic            expected_clock;

    assign target[stream] = expected[stream] & {ROWS{stream_valid[stream]}};
    assign candidate = outstanding & ~expected[stream] & (stream == 1 ? slot_odd : slot_even);
    assign load = stream_valid[stream] || expected[stream] == '0;

    always_comb begin
      oldest_meta = '0;
      for (int slot = 0; slot < ROWS; slot++) begin
        oldest[slot] = candidate[slot];
        for (int other = 0; other < ROWS; other++) begin
          if (other != slot && candidate[other] && distance[other] < distance[slot]) begin
            oldest[slot] = 1'b0;
          end
        end
        oldest_meta = oldest_meta | (meta[slot] & {META{oldest[slot]}});
      end
      for (int position = 0; position < 8; position++) begin
        oldest_mask[position] = 4'(position) < meta_count(oldest_meta);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n || clear) begin
        expected[stream] <= '0;
      end else if (load) begin
        expected[stream] <= oldest;
      end
    end

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (expected_clock)
    );

    logic [7:0]  mask;
    logic [31:0] base;
    logic [22:0] chunk;
    logic [5:0]  rotation;

    always_ff @(posedge expected_clock) begin
      mask <= oldest_mask;
      base <= meta_base(oldest_meta);
      chunk <= meta_chunk(oldest_meta);
      rotation <= meta_rotation(oldest_meta);
    end

    assign expected_mask[stream] = mask;
    assign expected_base[stream] = base;
    assign expected_chunk[stream] = chunk;
    assign expected_rotation[stream] = rotation;
  end

  // Entries are made absolute as they land, so slots and head registers hold finished rows.
  // Brackets take the chunk's tape base and scalars its byte offset. A pending open leaves
  // with the index it must carry if never patched, so a held beat needs no fix on its way out.
  // Each landing word holds the row and its pending flags above it.
  logic [1:0][WORD-1:0] landing;

  for (genvar stream = 0; stream < 2; stream++) begin : g_landing
    for (genvar position = 0; position < 8; position++) begin : g_entry
      logic [63:0] entry;
      logic [7:0]  character;
      logic        open;
      logic        close;
      logic        waiting;
      logic [31:0] bracket_index;
      logic [31:0] scalar_index;
      logic [31:0] index;

      assign entry = stream_data[stream][position * 64 +: 64];
      assign character = entry[63:56];
      assign open = character == 8'h7B || character == 8'h5B;
      assign close = character == 8'h7D || character == 8'h5D;
      assign waiting = open ? entry[31:0] == 32'd0 : !close && entry[55:32] == 24'd0;

      // both sums are formed while the type decodes
      assign bracket_index = entry[31:0] + expected_base[stream];
      assign scalar_index = {entry[31:9] + expected_chunk[stream], entry[8:0]};
      assign index = (open && waiting) ? 32'hFFFF_FFFF : ((open || close) ? bracket_index : scalar_index);

      assign landing[stream][position * 64 +: 64] = {entry[63:32], index};
      assign landing[stream][512 + position] = waiting && expected_mask[stream][position];
    end
  end

  // Rows are stored as they land, and the storage is kept inverted: the kit's flops have only
  // an inverted output, so one inverter on each write bus replaces one behind every stored bit.
  logic [ROWS-1:0][WORD-1:0] row;

  // each slot's lane pair is fixed when the row is requested, so its write select is a register
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_row
    logic            row_clock;
    logic [WORD-1:0] stored;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (target[0][slot] || target[1][slot]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= ~((landing[0] & {WORD{slot_even[slot]}}) | (landing[1] & {WORD{slot_odd[slot]}}));
    end

    assign row[slot] = ~stored;
  end

  // head registers, one for the even slots and one for the odd
  logic [1:0]              release_parity;
  logic [1:0][WORD-1:0]    head_word;
  logic [1:0][5:0]         head_rotation;

  assign release_parity[0] = (release_count != 2'd0 && !head_odd) || release_count == 2'd2;
  assign release_parity[1] = (release_count != 2'd0 && head_odd) || release_count == 2'd2;

  // Each slot parity keeps a copy of its oldest row, so the packer reads a register. The copy
  // is loaded from the parity's next slot when its row is released, and straight from a landing
  // word when the row it needs lands in the same cycle. Which source it takes follows from
  // registers only: a lane pair that waits for the current slot's row, else one that waits for
  // the next slot's row, else the next slot. The head cannot be released while its own row is
  // still awaited, so the release and the drain valid reach only the register's clock gate.
  // The slot pointer is kept in a copy for each entry of the row to keep the fan-out short.
  for (genvar parity = 0; parity < 2; parity++) begin : g_head
    logic [ROWS/2-1:0]      pointer;
    logic [ROWS-1:0]        current_slot;
    logic [1:0]             land_current;
    logic                   head_clock;

    always_comb begin
      current_slot = '0;
      for (int index = 0; index < ROWS / 2; index++) begin
        current_slot[2 * index + parity] = pointer[index];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n || clear) begin
        pointer <= (ROWS / 2)'(1);
      end else if (release_parity[parity]) begin
        pointer <= {pointer[ROWS/2-2:0], pointer[ROWS/2-1]};
      end
    end

    for (genvar stream = 0; stream < 2; stream++) begin : g_land
      assign land_current[stream] = (expected[stream] & current_slot) != '0;
    end

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (release_parity[parity] || (stream_valid[0] && land_current[0]) || (stream_valid[1] && land_current[1])),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    for (genvar position = 0; position < 9; position++) begin : g_select
      localparam int LOW = position * 64;
      localparam int WIDTH = position == 8 ? 8 : 64;

      logic [ROWS/2-1:0] copy;
      logic [ROWS/2-1:0] copy_following;
      logic [ROWS-1:0]   copy_current;
      logic [ROWS-1:0]   copy_next;
      logic [1:0]        from_current;
      logic [1:0]        from_next;
      logic [1:0]        from_stream;
      logic              from_slot;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_sync_n || clear) begin
          copy <= (ROWS / 2)'(1);
        end else if (release_parity[parity]) begin
          copy <= copy_following;
        end
      end

      assign copy_following = {copy[ROWS/2-2:0], copy[ROWS/2-1]};

      always_comb begin
        copy_current = '0;
        copy_next = '0;
        for (int index = 0; index < ROWS / 2; index++) begin
          copy_current[2 * index + parity] = copy[index];
          copy_next[2 * index + parity] = copy_following[index];
        end
      end

      for (genvar stream = 0; stream < 2; stream++) begin : g_source
        assign from_current[stream] = (expected[stream] & copy_current) != '0;
        assign from_next[stream] = (expected[stream] & copy_next) != '0;
        assign from_stream[stream] = from_current[stream] || (from_next[stream] && from_current == 2'b00);
      end

      assign from_slot = from_stream == 2'b00;

      logic [ROWS/2-1:0][WIDTH-1:0] part;
      logic [WIDTH-1:0]             slot_part;

      for (genvar index = 0; index < ROWS / 2; index++) begin : g_part
        assign part[index] = row[2 * index + parity][LOW +: WIDTH] & {WIDTH{copy_following[index]}};
      end

      always_comb begin
        slot_part = '0;
        for (int index = 0; index < ROWS / 2; index++) begin
          slot_part = slot_part | part[index];
        end
      end

      logic [WIDTH-1:0]             held;

      always_ff @(posedge head_clock) begin
        held <= (landing[0][LOW +: WIDTH] & {WIDTH{from_stream[0]}})
              | (landing[1][LOW +: WIDTH] & {WIDTH{from_stream[1]}})
              | (slot_part & {WIDTH{from_slot}});
      end

      assign head_word[parity][LOW +: WIDTH] = held;

      // the rotation loads with the pending flags
      if (position == 8) begin : g_rotation
        logic [5:0] slot_rotation;

        always_comb begin
          slot_rotation = '0;
          for (int slot = 0; slot < ROWS; slot++) begin
            slot_rotation = slot_rotation | (meta_rotation(meta[slot]) & {6{copy_next[slot]}});
          end
        end

        logic [5:0] rotation;

        always_ff @(posedge head_clock) begin
          rotation <= (expected_rotation[0] & {6{from_stream[0]}})
                    | (expected_rotation[1] & {6{from_stream[1]}})
                    | (slot_rotation & {6{from_slot}});
        end

        assign head_rotation[parity] = rotation;
      end

      copy_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
        copy == pointer);
    end

    // the head register against its slot, once the row has arrived
    logic [WORD-1:0] current_row;
    logic [META-1:0] current_meta;

    always_comb begin
      current_row = '0;
      current_meta = '0;
      for (int slot = 0; slot < ROWS; slot++) begin
        current_row = current_row | (row[slot] & {WORD{current_slot[slot]}});
        current_meta = current_meta | (meta[slot] & {META{current_slot[slot]}});
      end
    end

    head_data_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
      (arrived & current_slot) == '0 || (head_word[parity] == current_row
        && head_rotation[parity] == meta_rotation(current_meta)));
    land_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
      !release_parity[parity] || land_current == 2'b00);
  end

  // Allocations and releases are decided late in the cycle, so the counts only select among
  // steps formed from their own registers.
  logic [ROWS-1:0]        tail_second;
  logic [ROWS-1:0]        tail_next;
  logic [INDEX:0]         free_next;
  logic [4:0][INDEX:0]    free_step;

  assign tail_second = step(tail);
  assign tail_next = allocate_count[1] ? step(tail_second) : (allocate_count[0] ? tail_second : tail);

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      free_step[offset] = free + (INDEX + 1)'(offset) - (INDEX + 1)'(2);
    end
    free_next = free_step[3'd2 + 3'(release_count) - 3'(allocate_count)];
  end

  // slot states
  logic [ROWS-1:0] allocate_here;
  logic [ROWS-1:0] arrived_next;

  always_comb begin
    for (int slot = 0; slot < ROWS; slot++) begin
      if (target[0][slot] || target[1][slot]) begin
        arrived_next[slot] = 1'b1;
      end else if (released[slot]) begin
        arrived_next[slot] = 1'b0;
      end else begin
        arrived_next[slot] = arrived[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      arrived <= '0;
      outstanding <= '0;
      tail <= ROWS'(1);
      head <= ROWS'(1);
      head_odd <= 1'b0;
      head_ready <= 2'b00;
      free <= (INDEX + 1)'(ROWS);
    end else begin
      arrived <= arrived_next;
      for (int slot = 0; slot < ROWS; slot++) begin
        if (allocate_here[slot]) begin
          outstanding[slot] <= 1'b1;
        end else if (target[0][slot] || target[1][slot]) begin
          outstanding[slot] <= 1'b0;
        end
      end
      tail <= tail_next;
      head <= head_next;
      head_odd <= release_count == 2'd1 ? !head_odd : head_odd;
      head_ready[0] <= (arrived_next & head_next) != '0;
      head_ready[1] <= (arrived_next & step(head_next)) != '0;
      free <= free_next;
    end
  end

  // request details, written when the row is requested
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_meta
    logic             first_here;
    logic             second_here;
    logic             meta_clock;
    logic [META-1:0]  stored;

    assign first_here = allocate_count != 2'd0 && tail[slot];
    assign second_here = allocate_count == 2'd2 && tail_second[slot];
    assign allocate_here[slot] = first_here || second_here;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (meta_clock)
    );

    logic             stored_even;
    logic             stored_odd;

    always_ff @(posedge meta_clock) begin
      stored <= second_here ? allocate_meta[1] : allocate_meta[0];
      stored_even <= second_here ? !allocate_odd[1] : !allocate_odd[0];
      stored_odd <= second_here ? allocate_odd[1] : allocate_odd[0];
    end

    assign meta[slot] = stored;
    assign slot_even[slot] = stored_even;
    assign slot_odd[slot] = stored_odd;
  end

  // Request details of the two oldest rows are registered for the packer's fit test. They are
  // reloaded every cycle and may read a slot's old details for the cycle after it is
  // allocated, which is harmless because its row lands six cycles later at the earliest.
  logic [3:0][META-1:0] meta_ahead;

  always_comb begin
    meta_ahead = '0;
    for (int slot = 0; slot < ROWS; slot++) begin
      meta_ahead[0] = meta_ahead[0] | (meta[slot] & {META{head[slot]}});
      meta_ahead[1] = meta_ahead[1] | (meta[slot] & {META{second[slot]}});
      meta_ahead[2] = meta_ahead[2] | (meta[slot] & {META{third[slot]}});
      meta_ahead[3] = meta_ahead[3] | (meta[slot] & {META{fourth[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int rank = 0; rank < 2; rank++) begin
      head_meta[rank] <= release_count[1] ? meta_ahead[rank + 2]
                       : (release_count[0] ? meta_ahead[rank + 1] : meta_ahead[rank]);
    end
  end

  assign even_row = head_word[0][511:0];
  assign even_pending = head_word[0][519:512];
  assign even_rotation = head_rotation[0];
  assign odd_row = head_word[1][511:0];
  assign odd_pending = head_word[1][519:512];
  assign odd_rotation = head_rotation[1];

  // checks on the registered views of the head
  logic [META-1:0] meta_at_head;
  logic [META-1:0] meta_at_second;
  logic            odd_at_head;

  always_comb begin
    meta_at_head = '0;
    meta_at_second = '0;
    odd_at_head = 1'b0;
    for (int slot = 0; slot < ROWS; slot++) begin
      meta_at_head = meta_at_head | (meta[slot] & {META{head[slot]}});
      meta_at_second = meta_at_second | (meta[slot] & {META{second[slot]}});
      if (slot % 2 == 1) begin
        odd_at_head = odd_at_head || head[slot];
      end
    end
  end

  head_odd_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    head_odd == odd_at_head);
  ready_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    head_ready == {(arrived & second) != '0, (arrived & head) != '0});
  meta_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    (!head_ready[0] || head_meta[0] == meta_at_head) && (!head_ready[1] || head_meta[1] == meta_at_second));
  pair_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(drain_data_valid[0] && drain_data_valid[2]) && !(drain_data_valid[1] && drain_data_valid[3]));
  allocate_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    allocate_count != 2'd2 || allocate_odd[0] != allocate_odd[1]);
  even_expected_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(stream_valid[0]) || ($onehot(expected[0]) && (expected[0] & outstanding) != '0));
  odd_expected_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(stream_valid[1]) || ($onehot(expected[1]) && (expected[1] & outstanding) != '0));
  slot_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    (target[0] & ~slot_even) == '0 && (target[1] & ~slot_odd) == '0);
  head_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    $onehot(head));

endmodule
