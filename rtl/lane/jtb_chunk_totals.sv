module jtb_chunk_totals (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        class_valid,
  input  logic        class_first,
  input  logic        class_last,
  input  logic        class_counts,
  input  logic [15:0] class_ends,
  input  logic [15:0] class_opens,
  input  logic [15:0] class_closes,
  input  logic [15:0] class_head_run,
  input  logic        class_head_open,
  input  logic        class_tail_open,
  input  logic [8:0]  class_tail_offset,
  input  logic        class_error,

  output logic        chunk_summary_valid,
  output logic [9:0]  chunk_summary_entries,
  output logic [9:0]  chunk_summary_closes,
  output logic [9:0]  chunk_summary_opens,
  output logic [9:0]  chunk_summary_low_count,
  output logic [9:0]  chunk_summary_head_length,
  output logic        chunk_summary_head_open,
  output logic        chunk_summary_tail_open,
  output logic [8:0]  chunk_summary_tail_offset,
  output logic        chunk_summary_error
);

  // a span is kept as its unmatched closes, its unmatched opens and the entries
  // at its lowest level, so spans join associatively
  typedef struct packed {
    logic [9:0] closes;
    logic [9:0] opens;
    logic [9:0] low;
  } span_t;

  function automatic span_t join_spans(input span_t earlier, input span_t later);
    span_t result;
    if (later.closes > earlier.opens) begin
      result.closes = earlier.closes + later.closes - earlier.opens;
      result.opens = later.opens;
      result.low = later.low;
    end else if (later.closes == earlier.opens) begin
      result.closes = earlier.closes;
      result.opens = later.opens;
      result.low = earlier.low + later.low;
    end else begin
      result.closes = earlier.closes;
      result.opens = earlier.opens - later.closes + later.opens;
      result.low = earlier.low;
    end
    if (!jtb_pkg::COUNTS) begin
      result.low = 10'd0;
    end
    return result;
  endfunction

  // byte spans, joined four at a time
  span_t [15:0] byte_span;
  span_t [3:0]  quarter_span;
  logic  [3:0][2:0] quarter_entries;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_span[i] = {9'd0, class_closes[i], 9'd0, class_opens[i], 9'd0, jtb_pkg::COUNTS && class_counts && class_ends[i] && !class_closes[i]};
    end
    for (int q = 0; q < 4; q++) begin
      quarter_span[q] = join_spans(join_spans(byte_span[4*q], byte_span[4*q + 1]), join_spans(byte_span[4*q + 2], byte_span[4*q + 3]));
      quarter_entries[q] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        quarter_entries[q] = quarter_entries[q] + {2'd0, class_ends[4*q + i]};
      end
    end
  end

  // quarter totals
  logic            quarter_valid;
  logic            quarter_first;
  logic            quarter_last;
  span_t [3:0]     quarter_span_register;
  logic [3:0][2:0] quarter_entries_register;
  logic [4:0]      quarter_head_bytes;
  logic            quarter_head_open;
  logic            quarter_tail_open;
  logic [8:0]      quarter_tail_offset;
  logic            quarter_error;
  logic [4:0]      head_bytes;

  // the head run is a prefix, so its length is the count of its ones
  always_comb begin
    head_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      head_bytes = head_bytes + {4'd0, class_head_run[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      quarter_first <= class_first;
      quarter_last <= class_last;
      quarter_span_register <= quarter_span;
      quarter_entries_register <= quarter_entries;
      quarter_head_bytes <= head_bytes;
      quarter_head_open <= class_head_open;
      quarter_tail_open <= class_tail_open;
      quarter_tail_offset <= class_tail_offset;
      quarter_error <= class_error;
    end
  end

  // beat totals
  span_t beat_span;
  logic [4:0] beat_entries;

  always_comb begin
    beat_span = join_spans(join_spans(quarter_span_register[0], quarter_span_register[1]), join_spans(quarter_span_register[2], quarter_span_register[3]));
    beat_entries = 5'd0;
    for (int q = 0; q < 4; q++) begin
      beat_entries = beat_entries + {2'd0, quarter_entries_register[q]};
    end
  end

  logic       beat_valid;
  logic       beat_first;
  logic       beat_last;
  span_t      beat_span_register;
  logic [4:0] beat_entries_register;
  logic [4:0] beat_head_bytes;
  logic       beat_head_open;
  logic       beat_tail_open;
  logic [8:0] beat_tail_offset;
  logic       beat_error;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      beat_first <= quarter_first;
      beat_last <= quarter_last;
      beat_span_register <= beat_span;
      beat_entries_register <= beat_entries;
      beat_head_bytes <= quarter_head_bytes;
      beat_head_open <= quarter_head_open;
      beat_tail_open <= quarter_tail_open;
      beat_tail_offset <= quarter_tail_offset;
      beat_error <= quarter_error;
    end
  end

  // chunk totals
  span_t      chunk_span;
  logic [9:0] chunk_entries;
  logic [9:0] chunk_head_length;
  span_t      chunk_span_next;

  assign chunk_span_next = join_spans(beat_first ? span_t'(0) : chunk_span, beat_span_register);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      chunk_span <= chunk_span_next;
      chunk_entries <= (beat_first ? 10'd0 : chunk_entries) + {5'd0, beat_entries_register};
      chunk_head_length <= (beat_first ? 10'd0 : chunk_head_length) + {5'd0, beat_head_bytes};
      chunk_summary_head_open <= beat_head_open;
      chunk_summary_tail_open <= beat_tail_open;
      chunk_summary_tail_offset <= beat_tail_offset;
      chunk_summary_error <= beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      chunk_summary_valid <= 1'b0;
    end else begin
      chunk_summary_valid <= beat_valid && beat_last;
    end
  end

  assign chunk_summary_entries = chunk_entries;
  assign chunk_summary_closes = chunk_span.closes;
  assign chunk_summary_opens = chunk_span.opens;
  assign chunk_summary_low_count = chunk_span.low;
  assign chunk_summary_head_length = chunk_head_length;

endmodule
