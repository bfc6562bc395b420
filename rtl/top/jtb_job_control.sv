module jtb_job_control (
  input  logic        clk,
  input  logic        rst_local_n,

  // from the ring domain, static while a request is pending
  input  logic        start_request,
  input  logic [47:6] ring_doc_addr,
  input  logic [31:0] ring_length,
  input  logic [47:6] ring_tape_addr,
  input  logic        ring_counts,

  // to the ring domain, as levels
  output logic        start_acknowledge,
  output logic        status_busy,
  output logic        status_done,
  output logic [6:0]  status_errors,
  output logic [31:0] status_entries,

  // job
  output logic        job_start,
  output logic [47:6] job_doc_addr,
  output logic [31:0] job_length,
  output logic [47:6] job_tape_addr,
  output logic        job_counts,

  input  logic        job_done,
  input  logic [31:0] job_entries,
  input  logic [4:0]  merge_errors,
  input  logic        read_error,
  input  logic        write_error
);

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    COMMIT,
    RUN,
    EMPTY
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen_low;
  logic        length_zero;
  logic [47:6] sync_doc_addr;
  logic [31:0] sync_length;
  logic [47:6] sync_tape_addr;
  logic        sync_counts;

  jtb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  jtb_sync #(
    .WIDTH (117)
  ) u_parameter_sync (
    .clk      (clk),
    .async_in ({ring_doc_addr, ring_length, ring_tape_addr, ring_counts}),
    .sync_out ({sync_doc_addr, sync_length, sync_tape_addr, sync_counts})
  );

  // a request left over from before a core reset must be seen low first
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  // take the parameters in the first cycle of the request and start only if the request is still
  // high two cycles later, because a ring reset clears the request and the parameters together
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && request_seen_low && !start_acknowledge) begin
      job_doc_addr <= sync_doc_addr;
      job_length <= sync_length;
      job_tape_addr <= sync_tape_addr;
      job_counts <= sync_counts && jtb_pkg::COUNTS;
    end
  end

  assign length_zero = (job_length == 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= IDLE;
      job_start <= 1'b0;
      start_acknowledge <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_entries <= 32'd0;
    end else begin
      job_start <= 1'b0;
      if (start_acknowledge && !request_sync) begin
        start_acknowledge <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (request_sync && request_seen_low && !start_acknowledge) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (request_sync) begin
            state <= COMMIT;
          end else begin
            state <= IDLE;
          end
        end
        COMMIT: begin
          if (request_sync && length_zero) begin
            state <= EMPTY;
          end else if (request_sync) begin
            state <= RUN;
          end else begin
            state <= IDLE;
          end
          if (request_sync) begin
            job_start <= 1'b1;
            start_acknowledge <= 1'b1;
            status_busy <= 1'b1;
            status_done <= 1'b0;
          end
        end
        RUN: begin
          if (job_done) begin
            state <= IDLE;
            status_busy <= 1'b0;
            status_done <= 1'b1;
            status_entries <= job_entries;
          end
        end
        EMPTY: begin
          state <= IDLE;
          status_busy <= 1'b0;
          status_done <= 1'b1;
          status_entries <= 32'd0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // error levels, registered before they cross
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      status_errors <= 7'd0;
    end else begin
      status_errors <= {write_error, read_error, merge_errors};
    end
  end

  start_check: assert property (@(posedge clk) disable iff (!rst_local_n)
    !job_start || state == RUN || state == EMPTY);

endmodule
