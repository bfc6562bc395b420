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
  input  logic [24:0]           add_value,

  output logic [WIDTH-1:0]      top_data,
  output logic                  top_ready,
  output logic [10:0]           depth
);

  // Levels are numbered from 0 at the bottom. Level l lies in SRAM l mod 4 at
  // address l / 4, and the top levels are cached in eight slots, level l in
  // slot l mod 8. The cache keeps between one and eight levels so that a pop
  // per cycle never waits for a read.

  localparam int COUNT_LOW = 33;
  localparam logic [24:0] COUNT_LIMIT = 25'h1FF_FFFF;

  logic [7:0][WIDTH-1:0] slot;
  logic [3:0]            cached;

  logic                  fill_pending;
  logic [2:0]            fill_count;
  logic [2:0]            fill_low;

  logic [10:0]           cache_low;
  logic [2:0]            top_slot;
  logic [3:0]            cached_after_op;
  logic [10:0]           depth_after_op;
  logic [10:0]           below_after_op;

  logic                  fill_issue;
  logic [2:0]            fill_issue_count;
  logic [3:0]            fill_limit;
  logic                  spill_issue;
  logic [2:0]            spill_count;

  logic [3:0]            bank_enable;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_address;
  logic [3:0][63:0]      bank_write_data;
  logic [3:0][63:0]      bank_read_data;

  logic [7:0]            slot_push;
  logic [7:0][1:0]       slot_push_lane;
  logic [7:0]            slot_fill;
  logic [7:0]            slot_add;
  logic [WIDTH-1:0]      added_entry;

  // occupancy after this cycle's pop or push
  assign cache_low = depth - {7'd0, cached};
  assign top_slot = depth[2:0] - 3'd1;
  assign cached_after_op = cached - {3'd0, pop} + {2'd0, push_count};
  assign depth_after_op = depth - {10'd0, pop} + {9'd0, push_count};
  assign below_after_op = depth_after_op - {7'd0, cached_after_op};

  // refill below the cache, at most up to five cached levels
  assign fill_limit = 4'd5 - cached_after_op;
  assign fill_issue = !fill_pending && push_count == 2'd0 && cached_after_op <= 4'd3 && below_after_op != 11'd0;

  always_comb begin
    fill_issue_count = 3'd4;
    if (fill_limit < 4'd4) begin
      fill_issue_count = fill_limit[2:0];
    end
    if (below_after_op < {8'd0, fill_issue_count}) begin
      fill_issue_count = below_after_op[2:0];
    end
  end

  // write back the bottom of the cache above four levels
  assign spill_issue = !fill_pending && cached_after_op >= 4'd5;

  always_comb begin
    spill_count = 3'd4;
    if (cached_after_op < 4'd8) begin
      spill_count = cached_after_op[2:0] - 3'd4;
    end
  end

  // one access per SRAM, the levels of a fill or a spill lie in different SRAMs
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0]  fill_step;
      logic [1:0]  spill_step;
      logic [10:0] spill_level;

      fill_step = cache_low[1:0] - 2'(bank) - 2'd1;
      spill_step = 2'(bank) - cache_low[1:0];
      spill_level = cache_low + {9'd0, spill_step};

      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = 8'((cache_low - 11'd1 - {9'd0, fill_step}) >> 2);
      bank_write_data[bank] = '0;
      bank_write_data[bank][WIDTH-1:0] = slot[spill_level[2:0]];

      if (fill_issue && {1'b0, fill_step} < fill_issue_count) begin
        bank_enable[bank] = 1'b1;
      end
      if (spill_issue && {1'b0, spill_step} < spill_count) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = 8'(spill_level >> 2);
      end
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
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      fill_count <= fill_issue_count;
      fill_low <= cache_low[2:0] - fill_issue_count;
    end
  end

  // slot writers
  always_comb begin
    slot_push = '0;
    slot_push_lane = '0;
    slot_fill = '0;
    slot_add = '0;
    for (int lane = 0; lane < 3; lane++) begin
      logic [2:0] push_slot;
      push_slot = depth[2:0] + 3'(lane);
      if (2'(lane) < push_count) begin
        slot_push[push_slot] = 1'b1;
        slot_push_lane[push_slot] = 2'(lane);
      end
    end
    for (int step = 0; step < 4; step++) begin
      logic [2:0] fill_slot;
      fill_slot = fill_low + 3'(step);
      if (fill_pending && 3'(step) < fill_count) begin
        slot_fill[fill_slot] = 1'b1;
      end
    end
    if (add_valid) begin
      slot_add[top_slot] = 1'b1;
    end
  end

  // saturating count add on the top level
  if (WIDTH > COUNT_LOW) begin : g_add
    logic [25:0] count_sum;
    assign count_sum = {1'b0, top_data[COUNT_LOW +: 25]} + {1'b0, add_value};
    always_comb begin
      added_entry = top_data;
      added_entry[COUNT_LOW +: 25] = count_sum[25] ? COUNT_LIMIT : count_sum[24:0];
    end
  end else begin : g_no_add
    assign added_entry = top_data;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (slot_push[index]) begin
        slot[index] <= push_data[slot_push_lane[index]];
      end else if (slot_fill[index]) begin
        slot[index] <= bank_read_data[index % 4][WIDTH-1:0];
      end else if (slot_add[index]) begin
        slot[index] <= added_entry;
      end
    end
  end

  // depth and cache occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      depth <= 11'd0;
      cached <= 4'd0;
    end else begin
      depth <= depth_after_op;
      cached <= cached_after_op - (spill_issue ? {1'b0, spill_count} : 4'd0) + (fill_pending ? {1'b0, fill_count} : 4'd0);
    end
  end

  assign top_data = slot[top_slot];
  assign top_ready = (cached != 4'd0);

  pop_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    pop |-> top_ready && push_count == 2'd0 && !add_valid);
  add_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    add_valid |-> top_ready);
  depth_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    depth + {9'd0, push_count} <= 11'd1024);
  cache_check: assert property (@(posedge clk) disable iff (!rst_sync_n || clear)
    cached <= 4'd8 && {7'd0, cached} <= depth);

endmodule
