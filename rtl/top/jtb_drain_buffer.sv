module jtb_drain_buffer #(
  parameter int ROWS = 8,
  parameter int META = 67
) (
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,
  input  logic                      clear,

  // rows requested this cycle, in drain order; a request names its lane pair (even or odd lanes)
  input  logic [1:0]                allocate_count,
  input  logic [1:0][META-1:0]      allocate_meta,
  input  logic [1:0]                allocate_odd,
  output logic [$clog2(ROWS):0]     free,

  // row data returned by the lanes, at most one even and one odd lane at a time; each lane pair
  // has requests outstanding to one lane only, the upper one when stream_upper is set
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

  logic [ROWS-1:0][META-1:0] meta;
  logic [ROWS-1:0]           arrived;
  logic [INDEX-1:0]          tail;
  logic [ROWS-1:0]           head;
  logic [ROWS-1:0]           second;
  logic [INDEX:0]            used;

  assign second = {head[ROWS-2:0], head[ROWS-1]};

  logic [1:0]               stream_valid;
  logic [1:0][511:0]        stream_data;

  // A pair changes lanes only while none of its rows is in flight, and a row returns at the
  // earliest seven cycles after its request, so the lane select may lag stream_upper by a cycle.
  // Each entry of a row takes the select from a copy of its own, which keeps the fan-out short.
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    assign stream_valid[stream] = drain_data_valid[stream] || drain_data_valid[stream + 2];

    for (genvar position = 0; position < 8; position++) begin : g_select
      logic upper;

      (* keep *)
      always_ff @(posedge clk) begin
        upper <= stream_upper[stream];
      end

      assign stream_data[stream][position * 64 +: 64] = (drain_data[stream][position * 64 +: 64] & {64{!upper}})
                                                      | (drain_data[stream + 2][position * 64 +: 64] & {64{upper}});

      select_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
        !stream_valid[stream] || upper == stream_upper[stream]);
    end
  end

  // The slot of each lane pair's next row, and that row's request details, are kept in
  // registers, so a landing row meets no slot decode or meta select. They are chosen from the
  // slots still waiting for a row, oldest first from the head. A slot allocated in this cycle
  // joins the choice a cycle later, long before its row can return.
  logic [ROWS-1:0]          outstanding;
  logic [ROWS-1:0]          slot_even;
  logic [ROWS-1:0]          slot_odd;
  logic [1:0][ROWS-1:0]     expected;
  logic [1:0][3:0]          expected_count;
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
      distance[slot] = INDEX'(slot) - head_index;
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_expected
    logic [ROWS-1:0] candidate;
    logic [ROWS-1:0] oldest;
    logic [META-1:0] oldest_meta;

    assign target[stream] = expected[stream] & {ROWS{stream_valid[stream]}};
    assign candidate = outstanding & ~target[stream] & (stream == 1 ? slot_odd : slot_even);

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
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n || clear) begin
        expected[stream] <= '0;
      end else begin
        expected[stream] <= oldest;
      end
    end

    always_ff @(posedge clk) begin
      expected_count[stream] <= meta_count(oldest_meta);
      expected_base[stream] <= meta_base(oldest_meta);
      expected_chunk[stream] <= meta_chunk(oldest_meta);
      expected_rotation[stream] <= meta_rotation(oldest_meta);
    end
  end

  // Rows are stored as they arrive, and row storage is kept inverted: the kit's flops have only
  // an inverted output, so one inverter on each write bus replaces one behind every stored bit.
  logic [ROWS-1:0][511:0] row;

  // each slot's lane pair is fixed when the row is requested, so its write select is a register
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_row
    logic         row_clock;
    logic [511:0] stored;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (target[0][slot] || target[1][slot]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= ~((stream_data[0] & {512{slot_even[slot]}}) | (stream_data[1] & {512{slot_odd[slot]}}));
    end

    assign row[slot] = ~stored;
  end

  // head registers, one for the even slots and one for the odd
  logic [1:0]              release_parity;
  logic [1:0][511:0]       head_data;
  logic [1:0][3:0]         head_count;
  logic [1:0][31:0]        head_base;
  logic [1:0][22:0]        head_chunk;
  logic [1:0][5:0]         head_rotation;

  assign release_parity[0] = (release_count != 2'd0 && !head_odd) || release_count == 2'd2;
  assign release_parity[1] = (release_count != 2'd0 && head_odd) || release_count == 2'd2;

  // Each slot parity keeps a copy of its oldest row, so the packer reads a register instead of a
  // slot select. The copy is loaded from the parity's next slot when its row is released, and
  // straight from the lane select when the row it needs lands in the same cycle. The slot
  // pointer is registered, with a copy for each entry of the row to keep the fan-out short.
  for (genvar parity = 0; parity < 2; parity++) begin : g_head
    logic [ROWS/2-1:0]      pointer;
    logic [ROWS/2-1:0]      following;
    logic [ROWS-1:0]        current_slot;
    logic [ROWS-1:0]        next_slot;
    logic [1:0]             hit;
    logic                   from_slot;
    logic                   head_clock;
    logic [511:0]           slot_data;
    logic [META-1:0]        slot_meta;

    assign following = {pointer[ROWS/2-2:0], pointer[ROWS/2-1]};

    always_comb begin
      current_slot = '0;
      next_slot = '0;
      for (int index = 0; index < ROWS / 2; index++) begin
        current_slot[2 * index + parity] = pointer[index];
        next_slot[2 * index + parity] = following[index];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n || clear) begin
        pointer <= (ROWS / 2)'(1);
      end else if (release_parity[parity]) begin
        pointer <= following;
      end
    end

    for (genvar stream = 0; stream < 2; stream++) begin : g_hit
      assign hit[stream] = release_parity[parity] ? (target[stream] & next_slot) != '0
                                                   : (target[stream] & current_slot) != '0;
    end

    assign from_slot = release_parity[parity] && hit == 2'b00;

    always_comb begin
      slot_meta = '0;
      for (int slot = 0; slot < ROWS; slot++) begin
        slot_meta = slot_meta | (meta[slot] & {META{next_slot[slot]}});
      end
    end

    for (genvar position = 0; position < 8; position++) begin : g_select
      logic [ROWS/2-1:0] copy;
      logic [ROWS/2-1:0] copy_following;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_sync_n || clear) begin
          copy <= (ROWS / 2)'(1);
        end else if (release_parity[parity]) begin
          copy <= copy_following;
        end
      end

      assign copy_following = {copy[ROWS/2-2:0], copy[ROWS/2-1]};

      logic [ROWS/2-1:0][63:0] word;
      logic [63:0]             selected;

      for (genvar index = 0; index < ROWS / 2; index++) begin : g_word
        assign word[index] = row[2 * index + parity][position * 64 +: 64] & {64{copy_following[index]}};
      end

      always_comb begin
        selected = '0;
        for (int index = 0; index < ROWS / 2; index++) begin
          selected = selected | word[index];
        end
      end

      assign slot_data[position * 64 +: 64] = selected;

      copy_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
        copy == pointer);
    end

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (release_parity[parity] || hit != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head_data[parity] <= (stream_data[0] & {512{hit[0]}}) | (stream_data[1] & {512{hit[1]}})
                         | (slot_data & {512{from_slot}});
      head_count[parity] <= (expected_count[0] & {4{hit[0]}}) | (expected_count[1] & {4{hit[1]}})
                          | (meta_count(slot_meta) & {4{from_slot}});
      head_base[parity] <= (expected_base[0] & {32{hit[0]}}) | (expected_base[1] & {32{hit[1]}})
                         | (meta_base(slot_meta) & {32{from_slot}});
      head_chunk[parity] <= (expected_chunk[0] & {23{hit[0]}}) | (expected_chunk[1] & {23{hit[1]}})
                          | (meta_chunk(slot_meta) & {23{from_slot}});
      head_rotation[parity] <= (expected_rotation[0] & {6{hit[0]}}) | (expected_rotation[1] & {6{hit[1]}})
                             | (meta_rotation(slot_meta) & {6{from_slot}});
    end

    hit_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
      hit != 2'b11);

    // the head register against its slot, once the row has arrived
    logic [511:0]    current_row;
    logic [META-1:0] current_meta;

    always_comb begin
      current_row = '0;
      current_meta = '0;
      for (int slot = 0; slot < ROWS; slot++) begin
        current_row = current_row | (row[slot] & {512{current_slot[slot]}});
        current_meta = current_meta | (meta[slot] & {META{current_slot[slot]}});
      end
    end

    head_data_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
      (arrived & current_slot) == '0 || (head_data[parity] == current_row
        && head_count[parity] == meta_count(current_meta) && head_base[parity] == meta_base(current_meta)
        && head_chunk[parity] == meta_chunk(current_meta) && head_rotation[parity] == meta_rotation(current_meta)));
  end
  logic [ROWS-1:0] allocate_here;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      arrived <= '0;
      outstanding <= '0;
      tail <= '0;
      head <= ROWS'(1);
      used <= '0;
    end else begin
      for (int slot = 0; slot < ROWS; slot++) begin
        if (target[0][slot] || target[1][slot]) begin
          arrived[slot] <= 1'b1;
        end else if ((release_count != 2'd0 && head[slot]) || (release_count == 2'd2 && second[slot])) begin
          arrived[slot] <= 1'b0;
        end
      end
      for (int slot = 0; slot < ROWS; slot++) begin
        if (allocate_here[slot]) begin
          outstanding[slot] <= 1'b1;
        end else if (target[0][slot] || target[1][slot]) begin
          outstanding[slot] <= 1'b0;
        end
      end
      tail <= tail + INDEX'(allocate_count);
      if (release_count == 2'd1) begin
        head <= second;
      end else if (release_count == 2'd2) begin
        head <= {second[ROWS-2:0], second[ROWS-1]};
      end
      used <= used + (INDEX + 1)'(allocate_count) - (INDEX + 1)'(release_count);
    end
  end

  // request details, written when the row is requested
  for (genvar slot = 0; slot < ROWS; slot++) begin : g_meta
    logic             first_here;
    logic             second_here;
    logic             meta_clock;
    logic [META-1:0]  stored;

    assign first_here = allocate_count != 2'd0 && tail == INDEX'(slot);
    assign second_here = allocate_count == 2'd2 && INDEX'(tail + 1'b1) == INDEX'(slot);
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

  assign free = (INDEX + 1)'(ROWS) - used;

  // base add and pending test on the head registers
  logic [1:0][511:0] head_row;
  logic [1:0][7:0]   head_pending;

  for (genvar parity = 0; parity < 2; parity++) begin : g_arrival
    // Brackets take the chunk's tape base and scalars its byte offset. A pending open leaves
    // with the index it must carry if never patched, so a held beat needs no fix on its way out.
    for (genvar position = 0; position < 8; position++) begin : g_entry
      logic [63:0] entry;
      logic [7:0]  character;
      logic        open;
      logic        close;
      logic        waiting;
      logic [31:0] addend;
      logic [31:0] index;

      assign entry = head_data[parity][position * 64 +: 64];
      assign character = entry[63:56];
      assign open = character == 8'h7B || character == 8'h5B;
      assign close = character == 8'h7D || character == 8'h5D;
      assign waiting = open ? entry[31:0] == 32'd0 : !close && entry[55:32] == 24'd0;
      assign addend = (open || close) ? head_base[parity] : {head_chunk[parity], 9'd0};
      assign index = (open && waiting) ? 32'hFFFF_FFFF : entry[31:0] + addend;

      assign head_row[parity][position * 64 +: 64] = {entry[63:32], index};
      assign head_pending[parity][position] = waiting && 4'(position) < head_count[parity];
    end
  end

  assign even_row = head_row[0];
  assign even_pending = head_pending[0];
  assign even_rotation = head_rotation[0];
  assign odd_row = head_row[1];
  assign odd_pending = head_pending[1];
  assign odd_rotation = head_rotation[1];

  always_comb begin
    head_meta = '0;
    for (int slot = 0; slot < ROWS; slot++) begin
      head_meta[0] = head_meta[0] | (meta[slot] & {META{head[slot]}});
      head_meta[1] = head_meta[1] | (meta[slot] & {META{second[slot]}});
    end
  end

  always_comb begin
    head_odd = 1'b0;
    for (int slot = 1; slot < ROWS; slot += 2) begin
      head_odd = head_odd || head[slot];
    end
  end

  assign head_ready[0] = used != '0 && (arrived & head) != '0;
  assign head_ready[1] = used > (INDEX + 1)'(1) && (arrived & second) != '0;

  pair_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(drain_data_valid[0] && drain_data_valid[2]) && !(drain_data_valid[1] && drain_data_valid[3]));
  even_expected_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(stream_valid[0]) || ($onehot(expected[0]) && (expected[0] & outstanding) != '0));
  odd_expected_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !(stream_valid[1]) || ($onehot(expected[1]) && (expected[1] & outstanding) != '0));
  lane_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    (!drain_data_valid[0] || !stream_upper[0]) && (!drain_data_valid[2] || stream_upper[0])
    && (!drain_data_valid[1] || !stream_upper[1]) && (!drain_data_valid[3] || stream_upper[1]));
  slot_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    (target[0] & ~slot_even) == '0 && (target[1] & ~slot_odd) == '0);
  head_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    $onehot(head));

endmodule
