module jtb_axi_reader (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_local_n,
  input  logic         scan_en,

  input  logic         job_start,
  input  logic [47:6]  job_doc_addr,
  input  logic [31:0]  job_length,

  output logic [47:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  input  logic [511:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         rd_rvalid,
  output logic         rd_rready,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  input  logic         slot_release,

  output logic         read_error
);

  typedef enum logic [1:0] {
    IDLE,
    SIZE,
    CREDIT,
    ADDRESS
  } state_t;

  // staging capacity in beats
  localparam logic [7:0] STAGING_BEATS = 8'd128;
  localparam logic [7:0] SLOT_BEATS = 8'd8;

  state_t      state;
  logic [26:0] remaining;
  logic [4:0]  burst_beats;
  logic [4:0]  burst_length;
  logic [7:0]  credits;
  logic [47:10] block_address;
  logic [9:6]  beat_address;
  logic        address_valid;

  logic [4:0]  room;
  logic        remaining_short;
  logic        address_taken;
  logic        burst_issue;
  logic [7:0]  credits_taken;
  logic [7:0]  credits_returned;
  logic        active;

  logic        intake_valid;
  logic        intake_clock;

  assign active = rst_sync_n && rst_local_n;

  // beats left to the next 1 KB boundary, so no burst crosses 4 KB
  assign room = 5'd16 - {1'b0, beat_address};
  assign remaining_short = (remaining[26:5] == 22'd0) && (remaining[4:0] < room);
  assign burst_issue = (state == CREDIT) && ({3'd0, burst_beats} <= credits);

  // AR handshake: ARREADY enters only these two flops, and the sequencer acts on the
  // registered handshake in the next cycle, so the port keeps its whole budget
  always_ff @(posedge clk) begin
    if (!rst_local_n || job_start) begin
      address_valid <= 1'b0;
      address_taken <= 1'b0;
    end else begin
      address_valid <= (address_valid && !rd_arready) || burst_issue;
      address_taken <= address_valid && rd_arready;
    end
  end

  // burst sequencer
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= IDLE;
      remaining <= 27'd0;
      burst_beats <= 5'd0;
      burst_length <= 5'd0;
    end else if (job_start) begin
      state <= SIZE;
      remaining <= {1'b0, job_length[31:6]} + {26'd0, |job_length[5:0]};
    end else begin
      case (state)
        SIZE: begin
          if (remaining == 27'd0) begin
            state <= IDLE;
          end else begin
            state <= CREDIT;
            burst_beats <= remaining_short ? remaining[4:0] : room;
            burst_length <= (remaining_short ? remaining[4:0] : room) - 5'd1;
          end
        end
        CREDIT: begin
          if (burst_issue) begin
            state <= ADDRESS;
            remaining <= remaining - {22'd0, burst_beats};
          end
        end
        ADDRESS: begin
          if (address_taken) begin
            state <= SIZE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // burst address, advanced to the next 1 KB block once taken
  always_ff @(posedge clk) begin
    if (job_start) begin
      block_address <= job_doc_addr[47:10];
      beat_address <= job_doc_addr[9:6];
    end else if (address_taken) begin
      block_address <= block_address + 38'd1;
      beat_address <= 4'd0;
    end
  end

  // staging credits, returned a chunk slot at a time
  assign credits_taken = burst_issue ? {3'd0, burst_beats} : 8'd0;
  assign credits_returned = slot_release ? SLOT_BEATS : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credits <= STAGING_BEATS;
    end else if (job_start) begin
      credits <= STAGING_BEATS;
    end else begin
      credits <= credits - credits_taken + credits_returned;
    end
  end

  assign rd_araddr = {block_address, beat_address, 6'd0};
  assign rd_arlen = {3'd0, burst_length};
  assign rd_arvalid = address_valid && active;

  // RREADY rises with the synchronizer, as the neighbor expects once ARESETn ends, so the
  // intake register resets from the synchronizer too; no beat can arrive before the first AR
  assign rd_rready = rst_sync_n;

  // read data intake
  assign intake_valid = rd_rvalid && rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= intake_valid;
    end
  end

  jtb_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_valid),
    .test_enable (scan_en),
    .gated_clk   (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    beat_data <= rd_rdata;
  end

  // sticky response error
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_error <= 1'b0;
    end else if (job_start) begin
      read_error <= 1'b0;
    end else if (intake_valid && rd_rresp != 2'b00) begin
      read_error <= 1'b1;
    end
  end

  address_hold_check: assert property (@(posedge clk) disable iff (!active)
    !$past(address_valid && !rd_arready) || (address_valid && $stable(rd_araddr) && $stable(rd_arlen)));

  credit_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    credits <= STAGING_BEATS + SLOT_BEATS);

endmodule
