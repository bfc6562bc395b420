module jtb_axi_writer #(
  parameter int DEPTH = 4,
  parameter int BURST = 2
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_en,
  input  logic          job_start,
  input  logic [41:0]   tape_address,

  // beats to write, at most one per cycle
  input  logic          push,
  input  logic [511:0]  push_data,
  input  logic [7:0]    push_entries,
  input  logic [28:0]   push_beat,
  input  logic          push_follows,
  input  logic          push_evicted,
  output logic          room,

  output logic          idle,
  output logic          evictions_written,
  output logic          write_error,

  // AXI4 write manager
  output logic [47:0]   wr_awaddr,
  output logic [7:0]    wr_awlen,
  output logic          wr_awvalid,
  input  logic          wr_awready,
  output logic [511:0]  wr_wdata,
  output logic [63:0]   wr_wstrb,
  output logic          wr_wlast,
  output logic          wr_wvalid,
  input  logic          wr_wready,
  input  logic [1:0]    wr_bresp,
  input  logic          wr_bvalid,
  output logic          wr_bready
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][511:0] queue_data;
  logic [DEPTH-1:0][7:0]   queue_strobe;
  logic [DEPTH-1:0][28:0]  queue_beat;
  logic [DEPTH-1:0]        queue_follows;
  logic [DEPTH-1:0]        queue_evicted;
  logic [DEPTH-1:0]        queue_last;

  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [POINTER-1:0]      address_pointer;
  logic [POINTER:0]        used;
  logic [POINTER:0]        addressed_count;

  logic                    pushed_before;

  logic                    address_valid;
  logic                    data_valid;
  logic                    address_issue;
  logic [POINTER:0]        burst_beats;
  logic                    burst_closed;
  logic                    beat_take;

  assign room = used != (POINTER + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      pushed_before <= 1'b0;
    end else begin
      pushed_before <= push;
    end
  end

  // Beat data is stored inverted, since the kit's flops have only an inverted output.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    jtb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [511:0] stored_data;
    logic [7:0]   stored_strobe;
    logic [28:0]  stored_beat;
    logic         stored_follows;
    logic         stored_evicted;

    always_ff @(posedge entry_clock) begin
      stored_data <= ~push_data;
      stored_strobe <= push_entries;
      stored_beat <= push_beat;
      stored_follows <= push_follows;
      stored_evicted <= push_evicted;
    end

    assign queue_data[entry] = ~stored_data;
    assign queue_strobe[entry] = stored_strobe;
    assign queue_beat[entry] = stored_beat;
    assign queue_follows[entry] = stored_follows;
    assign queue_evicted[entry] = stored_evicted;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      address_pointer <= '0;
      used <= '0;
      addressed_count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (address_issue) begin
        address_pointer <= address_pointer + POINTER'(burst_beats);
      end
      if (beat_take) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      used <= used + (POINTER + 1)'(push) - (POINTER + 1)'(beat_take);
      addressed_count <= addressed_count + (address_issue ? burst_beats : '0) - (POINTER + 1)'(beat_take);
    end
  end

  // burst length: consecutive beats from the first beat without an address
  logic [POINTER:0] unaddressed;
  logic [28:0]      first_beat;
  logic [5:0]       burst_page_beat;

  assign unaddressed = used - addressed_count;
  assign first_beat = queue_beat[address_pointer];
  assign burst_page_beat = tape_address[5:0] + first_beat[5:0];

  always_comb begin
    logic stop;
    burst_beats = (POINTER + 1)'(1);
    stop = 1'b0;
    burst_closed = 1'b0;
    for (int step = 1; step < BURST; step++) begin
      logic [POINTER-1:0] index;
      index = address_pointer + POINTER'(step);
      if (!stop) begin
        if ((POINTER + 1)'(step) >= unaddressed) begin
          stop = 1'b1;
        end else if (queue_follows[index]) begin
          burst_beats = burst_beats + (POINTER + 1)'(1);
        end else begin
          stop = 1'b1;
          burst_closed = 1'b1;
        end
      end
    end
    if (burst_beats == (POINTER + 1)'(BURST)) begin
      burst_closed = 1'b1;
    end
    if (!pushed_before) begin
      burst_closed = 1'b1;
    end
    if (burst_page_beat + 6'(burst_beats) == 6'd0) begin
      burst_closed = 1'b1;
    end
  end

  assign address_issue = unaddressed != '0 && burst_closed && (!address_valid || wr_awready);

  // address channel
  logic [POINTER-1:0] burst_end;

  assign burst_end = address_pointer + POINTER'(burst_beats) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      address_valid <= 1'b0;
    end else if (address_issue) begin
      address_valid <= 1'b1;
    end else if (wr_awready) begin
      address_valid <= 1'b0;
    end
  end

  // port valids fall with the reset synchronizer, ahead of the clock
  assign wr_awvalid = address_valid && rst_sync_n;
  assign wr_wvalid = data_valid && rst_sync_n;

  always_ff @(posedge clk) begin
    if (address_issue) begin
      wr_awaddr <= {tape_address + {13'd0, queue_beat[address_pointer]}, 6'd0};
      wr_awlen <= 8'(burst_beats - 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (address_issue && burst_end == POINTER'(entry)) begin
        queue_last[entry] <= 1'b1;
      end else if (address_issue && (POINTER'(entry) - address_pointer) < POINTER'(burst_beats)) begin
        queue_last[entry] <= 1'b0;
      end
    end
  end

  // data channel: the port register loads whenever it is empty or taken
  logic w_clock;

  assign beat_take = addressed_count != '0 && (!data_valid || wr_wready);

  jtb_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  logic [511:0] head_data;
  logic [7:0]   head_strobe;
  logic         head_last;
  logic [63:0]  strobe_bytes;

  always_comb begin
    head_data = '0;
    head_strobe = '0;
    head_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (queue_data[entry] & {512{read_slot[entry]}});
      head_strobe = head_strobe | (queue_strobe[entry] & {8{read_slot[entry]}});
      head_last = head_last || (queue_last[entry] && read_slot[entry]);
    end
    for (int entry = 0; entry < 8; entry++) begin
      strobe_bytes[entry * 8 +: 8] = {8{head_strobe[entry]}};
    end
  end

  // the port register is kept inverted as well, which saves an inverter on every output bit
  logic [511:0] data_inverted;
  logic [63:0]  strobe_inverted;

  always_ff @(posedge w_clock) begin
    data_inverted <= ~head_data;
    strobe_inverted <= ~strobe_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wr_wlast <= 1'b0;
    end else if (beat_take) begin
      wr_wlast <= head_last;
    end
  end

  assign wr_wdata = ~data_inverted;
  assign wr_wstrb = ~strobe_inverted;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      data_valid <= 1'b0;
    end else if (beat_take) begin
      data_valid <= 1'b1;
    end else if (wr_wready) begin
      data_valid <= 1'b0;
    end
  end

  // responses and the order of evicted beats against their later patches
  logic [15:0] bursts_issued;
  logic [15:0] bursts_answered;
  logic [15:0] eviction_burst;
  logic [3:0]  evictions_unaddressed;

  assign wr_bready = rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || job_start) begin
      bursts_issued <= 16'd0;
      bursts_answered <= 16'd0;
      eviction_burst <= 16'd0;
      evictions_unaddressed <= 4'd0;
      write_error <= 1'b0;
    end else begin
      if (address_issue) begin
        bursts_issued <= bursts_issued + 16'd1;
        if (queue_evicted[address_pointer]) begin
          eviction_burst <= bursts_issued + 16'd1;
        end
      end
      if (wr_bvalid) begin
        bursts_answered <= bursts_answered + 16'd1;
        if (wr_bresp != 2'b00) begin
          write_error <= 1'b1;
        end
      end
      evictions_unaddressed <= evictions_unaddressed + 4'(push && push_evicted) - 4'(address_issue && queue_evicted[address_pointer]);
    end
  end

  assign evictions_written = evictions_unaddressed == 4'd0 && (bursts_answered - eviction_burst) < 16'h8000;
  assign idle = used == '0 && !address_valid && !data_valid && bursts_issued == bursts_answered;

  single_check: assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(address_issue && queue_evicted[address_pointer]) || (burst_beats == (POINTER + 1)'(1)));
  room_check: assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(push) || (room));

endmodule
