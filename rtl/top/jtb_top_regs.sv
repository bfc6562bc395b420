module jtb_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,

  // ring node register access
  input  logic [7:0]  reg_address,
  output logic [31:0] reg_read_data,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,

  // to the core
  output logic        start_request,
  output logic [47:6] job_doc_addr,
  output logic [31:0] job_length,
  output logic [47:6] job_tape_addr,
  output logic        job_counts,

  // from the core, asynchronous levels
  input  logic        core_rst_sync_n,
  input  logic        start_acknowledge,
  input  logic        status_busy,
  input  logic        status_done,
  input  logic [6:0]  status_errors,
  input  logic [31:0] status_entries
);

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_DOC_ADDR_LO = 8'h03;
  localparam logic [7:0] ADDRESS_DOC_ADDR_HI = 8'h04;
  localparam logic [7:0] ADDRESS_DOC_LENGTH = 8'h05;
  localparam logic [7:0] ADDRESS_TAPE_ADDR_LO = 8'h06;
  localparam logic [7:0] ADDRESS_TAPE_ADDR_HI = 8'h07;
  localparam logic [7:0] ADDRESS_TAPE_ENTRIES = 8'h08;

  localparam logic [31:0] IDENTITY = 32'h4A544201;

  localparam int STATUS_WIDTH = 43;

  // core status, taken only when two samples agree
  logic [STATUS_WIDTH-1:0] status_raw;
  logic [STATUS_WIDTH-1:0] status_sync;
  logic [STATUS_WIDTH-1:0] status_previous;
  logic [STATUS_WIDTH-1:0] status_seen;
  logic                    status_update;

  logic        seen_core_reset;
  logic        seen_acknowledge;
  logic        seen_busy;
  logic        seen_done;
  logic [6:0]  seen_errors;
  logic [31:0] seen_entries;
  logic        core_reset_entry;

  assign status_raw = {!core_rst_sync_n, start_acknowledge, status_busy, status_done, status_errors, status_entries};

  jtb_sync #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sync (
    .clk      (ring_clk),
    .async_in (status_raw),
    .sync_out (status_sync)
  );

  assign status_update = (status_sync == status_previous);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      status_previous <= '0;
      status_seen <= '0;
    end else begin
      status_previous <= status_sync;
      if (status_update) begin
        status_seen <= status_sync;
      end
    end
  end

  assign {seen_core_reset, seen_acknowledge, seen_busy, seen_done, seen_errors, seen_entries} = status_seen;
  assign core_reset_entry = status_update && status_sync[STATUS_WIDTH-1] && !seen_core_reset;

  // job registers
  logic [31:6] doc_addr_low;
  logic [15:0] doc_addr_high;
  logic [31:0] doc_length;
  logic [31:6] tape_addr_low;
  logic [15:0] tape_addr_high;
  logic        control_counts;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      doc_addr_low <= 26'd0;
      doc_addr_high <= 16'd0;
      doc_length <= 32'd0;
      tape_addr_low <= 26'd0;
      tape_addr_high <= 16'd0;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_DOC_ADDR_LO: doc_addr_low <= reg_write_data[31:6];
        ADDRESS_DOC_ADDR_HI: doc_addr_high <= reg_write_data[15:0];
        ADDRESS_DOC_LENGTH: doc_length <= reg_write_data;
        ADDRESS_TAPE_ADDR_LO: tape_addr_low <= reg_write_data[31:6];
        ADDRESS_TAPE_ADDR_HI: tape_addr_high <= reg_write_data[15:0];
        default: ;
      endcase
    end
  end

  // the base revision keeps the bit but builds no counts
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      control_counts <= 1'b0;
    end else if (reg_write && reg_address == ADDRESS_CONTROL) begin
      control_counts <= reg_write_data[1];
    end
  end

  assign job_doc_addr = {doc_addr_high, doc_addr_low};
  assign job_length = doc_length;
  assign job_tape_addr = {tape_addr_high, tape_addr_low};
  assign job_counts = control_counts;

  // start request and ABORTED
  logic start_write;
  logic start_accept;
  logic abort_event;
  logic aborted;

  assign start_write = reg_write && (reg_address == ADDRESS_CONTROL) && reg_write_data[0];
  assign start_accept = start_write && !start_request && !seen_busy && !seen_acknowledge;
  // A START taken in the cycle that first sees the core reset is dropped with the request, so
  // it aborts like a pending one.
  assign abort_event = ((core_reset_entry || seen_core_reset) && (start_request || start_accept))
                    || (core_reset_entry && seen_busy);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      start_request <= 1'b0;
    end else if (seen_core_reset || core_reset_entry || seen_acknowledge) begin
      start_request <= 1'b0;
    end else if (start_accept) begin
      start_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      aborted <= 1'b0;
    end else if (abort_event) begin
      aborted <= 1'b1;
    end else if (start_write) begin
      aborted <= 1'b0;
    end
  end

  // read data, sampled by the node one cycle after the address
  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_read_data = IDENTITY;
      ADDRESS_CONTROL: reg_read_data = {30'd0, control_counts, start_request};
      ADDRESS_STATUS: reg_read_data = {17'd0, seen_errors, 5'd0, aborted, seen_done, seen_busy};
      ADDRESS_DOC_ADDR_LO: reg_read_data = {doc_addr_low, 6'd0};
      ADDRESS_DOC_ADDR_HI: reg_read_data = {16'd0, doc_addr_high};
      ADDRESS_DOC_LENGTH: reg_read_data = doc_length;
      ADDRESS_TAPE_ADDR_LO: reg_read_data = {tape_addr_low, 6'd0};
      ADDRESS_TAPE_ADDR_HI: reg_read_data = {16'd0, tape_addr_high};
      ADDRESS_TAPE_ENTRIES: reg_read_data = seen_entries;
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
