module jtb_global_stack #(
  parameter int WIDTH = 58
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  clear,

  input  logic                  pop,
  input  logic [1:0]            push_count,
  input  logic [2:0][WIDTH-1:0] push_data,
  input  logic                  add_valid,
  input  logic [9:0]            add_value,

  output logic [WIDTH-1:0]      top_data,
  output logic                  top_ready,
  output logic [10:0]           depth
);

  // Levels are numbered from 0 at the bottom. Level l lies in SRAM l mod 4 at address l / 4,
  // and the top levels are cached in eight slots, level l in slot l mod 8, from cache_low up.
  // Spills and fills are chosen from registers only and reach the SRAM pins through a register,
  // so this cycle's pop or push never drives an SRAM pin.

  localparam int COUNT_LOW = 33;
  localparam logic [24:0] COUNT_LIMIT = 25'h1FF_FFFF;

  logic [7:0][WIDTH-1:0] slot;
  logic [3:0]            cached;
  logic [10:0]           cache_low;
  logic [2:0]            top_slot;

  // SRAM work of this cycle
  logic                  spill_now;
  logic [2:0]            spill_count;
  logic                  fill_now;
  logic [2:0]            fill_count;
  logic                  fill_busy;

  // a fill at the SRAM pins, then on the SRAM outputs
  logic                  fill_issued;
  logic [2:0]            issued_count;
  logic                  fill_arriving;
  logic [2:0]            arriving_count;
  logic                  landing;
  logic [3:0]            slots_free;
  logic [2:0]            land_count;
  logic [2:0]            land_low;

  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_address;
  logic [3:0][63:0]      bank_write_data;
  logic [3:0][63:0]      bank_read_data;

  // Spill the cache above five levels, so that three pushes always fit in the eight slots. A
  // fill waits for the one in flight and is dropped if a spill is chosen before it lands,
  // because the cache would then no longer be contiguous.
  assign fill_busy = fill_issued || fill_arriving;
  assign spill_now = cached >= 4'd6;
  assign spill_count = 3'(cached - 4'd5);
  assign fill_now = !fill_busy && cached <= 4'd3 && cache_low != 11'd0;
  assign fill_count = (cache_low < 11'd4) ? cache_low[2:0] : 3'd4;
  assign landing = fill_arriving && !spill_now;

  // Only the levels of a fill that fit beside the cached ones land, the highest first, because
  // pushes since the fill was chosen may have taken slots.
  assign slots_free = 4'd8 - cached;
  assign land_count = ({1'b0, arriving_count} > slots_free) ? slots_free[2:0] : arriving_count;
  assign land_low = cache_low[2:0] - land_count;

  // SRAM pins, one access per SRAM since the levels of a spill or a fill lie in different SRAMs
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] fill_step;
        logic [1:0] spill_step;

        fill_step = cache_low[1:0] - 2'(bank) - 2'd1;
        spill_step = 2'(bank) - cache_low[1:0];
        bank_enable[bank] <= (fill_now && {1'b0, fill_step} < fill_count) || (spill_now && {1'b0, spill_step} < spill_count);
        bank_write[bank] <= spill_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0]       fill_step;
      logic [1:0]       spill_step;
      logic [10:0]      fill_level;
      logic [10:0]      spill_level;
      logic [WIDTH-1:0] spill_entry;

      fill_step = cache_low[1:0] - 2'(bank) - 2'd1;
      spill_step = 2'(bank) - cache_low[1:0];
      fill_level = cache_low - 11'd1 - {9'd0, fill_step};
      spill_level = cache_low + {9'd0, spill_step};
      spill_entry = slot[spill_level[2:0]];

      bank_address[bank] <= spill_now ? spill_level[9:2] : fill_level[9:2];
      bank_write_data[bank] <= {{(64 - WIDTH){1'b0}}, spill_entry};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    jtb_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // fill in flight
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      fill_issued <= 1'b0;
      fill_arriving <= 1'b0;
    end else begin
      fill_issued <= fill_now;
      fill_arriving <= fill_issued && !spill_now;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_now) begin
      issued_count <= fill_count;
    end
    arriving_count <= issued_count;
  end

  // saturating count add on the top level
  logic [WIDTH-1:0] added_entry;

  assign top_slot = depth[2:0] - 3'd1;
  assign top_data = slot[top_slot];
  assign top_ready = (cached != 4'd0);

  // The upper 15 bits of each slot's count have their increment and an all-ones flag formed
  // beside the slot, so that the add carries through ten bits only.
  if (WIDTH > COUNT_LOW) begin : g_add
    logic [7:0][14:0] upper_plus;
    logic [7:0]       upper_full;
    logic [24:0]      top_count;
    logic [10:0]      low_sum;

    for (genvar index = 0; index < 8; index++) begin : g_upper
      logic [WIDTH-1:0] entry;
      assign entry = slot[index];
      assign upper_plus[index] = entry[COUNT_LOW + 10 +: 15] + 15'd1;
      assign upper_full[index] = &entry[COUNT_LOW + 10 +: 15];
    end

    assign top_count = top_data[COUNT_LOW +: 25];
    assign low_sum = {1'b0, top_count[9:0]} + {1'b0, add_value};

    always_comb begin
      added_entry = top_data;
      if (low_sum[10] && upper_full[top_slot]) begin
        added_entry[COUNT_LOW +: 25] = COUNT_LIMIT;
      end else begin
        added_entry[COUNT_LOW +: 25] = {low_sum[10] ? upper_plus[top_slot] : top_count[24:10], low_sum[9:0]};
      end
    end
  end else begin : g_no_add
    assign added_entry = top_data;
  end

  // Slot writers. A push wins over a landing fill in the same slot: the fill's lowest levels
  // are then given up, which keeps the cache contiguous. The add goes to the top level, which
  // no push or fill writes, so it is tested first to keep the sum one select from the slot.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      logic [2:0]       push_step;
      logic [2:0]       fill_step;
      logic [WIDTH-1:0] pushed_entry;
      logic [63:0]      filled_word;

      push_step = 3'(index) - depth[2:0];
      fill_step = 3'(index) - land_low;
      pushed_entry = push_data[push_step[1:0]];
      filled_word = bank_read_data[index % 4];

      if (add_valid && 3'(index) == top_slot) begin
        slot[index] <= added_entry;
      end else if (push_step < {1'b0, push_count}) begin
        slot[index] <= pushed_entry;
      end else if (landing && fill_step < land_count) begin
        slot[index] <= filled_word[WIDTH-1:0];
      end
    end
  end

  // depth and occupancy, the pointer candidates formed from registers ahead of the select
  logic [3:0][10:0] depth_up;
  logic [10:0]      depth_down;
  logic [10:0]      depth_next;
  logic [3:0]       cached_base;
  logic [3:0][3:0]  cached_up;
  logic [3:0]       over_up;
  logic             cached_over;
  logic [3:0]       cached_next;
  logic [3:0][10:0] low_over;
  logic [10:0]      low_kept;
  logic [10:0]      low_next;

  for (genvar step = 0; step < 4; step++) begin : g_candidate
    assign depth_up[step] = depth + 11'(step);
    assign low_over[step] = depth + 11'(step) - 11'd8;
  end

  assign depth_down = depth - 11'd1;
  assign depth_next = pop ? depth_down : depth_up[push_count];

  assign cached_base = cached - (spill_now ? {1'b0, spill_count} : 4'd0) + (landing ? {1'b0, land_count} : 4'd0);

  // a landing fill and pushes can together exceed the slots, and the lowest levels then drop
  for (genvar step = 0; step < 4; step++) begin : g_cached
    logic [4:0] sum;
    assign sum = {1'b0, cached_base} + 5'(step);
    assign over_up[step] = sum > 5'd8;
    assign cached_up[step] = over_up[step] ? 4'd8 : sum[3:0];
  end

  assign cached_over = !pop && over_up[push_count];
  assign cached_next = pop ? cached_base - 4'd1 : cached_up[push_count];

  assign low_kept = landing ? cache_low - {8'd0, land_count} : cache_low + (spill_now ? {8'd0, spill_count} : 11'd0);
  assign low_next = cached_over ? low_over[push_count] : low_kept;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      depth <= 11'd0;
      cached <= 4'd0;
      cache_low <= 11'd0;
    end else begin
      depth <= depth_next;
      cached <= cached_next;
      cache_low <= low_next;
    end
  end

  pop_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !pop || (top_ready && push_count == 2'd0 && !add_valid));
  add_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    !add_valid || top_ready);
  depth_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    depth + {9'd0, push_count} <= 11'd1024);
  cache_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    cached <= 4'd8 && {7'd0, cached} <= depth && cache_low == depth - {7'd0, cached});

endmodule
