module jtb_classifier (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         port_valid,
  input  logic [127:0] port_data,
  input  logic [4:0]   port_bytes,
  input  logic         port_first,
  input  logic         port_last,
  input  logic [2:0]   port_state,
  input  logic         port_counts,
  input  logic         port_doc_end,

  output logic         side_valid,
  output logic [15:0]  side_ends,
  output logic [15:0]  side_brackets,
  output logic [15:0]  side_starts,
  output logic         side_tail,
  output logic [4:0]   side_beat,

  output logic         class_valid,
  output logic         class_first,
  output logic         class_last,
  output logic         class_counts,
  output logic [15:0]  class_ends,
  output logic [15:0]  class_opens,
  output logic [15:0]  class_closes,
  output logic [15:0]  class_head_run,
  output logic         class_head_open,
  output logic         class_tail_open,
  output logic [8:0]   class_tail_offset,
  output logic         class_error
);

  localparam logic [1:0] OUT    = 2'd0;
  localparam logic [1:0] STRING = 2'd1;
  localparam logic [1:0] ESCAPE = 2'd2;

  // a transition holds the next state for each present state:
  // [1:0] from out, [3:2] from string, [5:4] from escape
  function automatic logic [5:0] compose(input logic [5:0] later, input logic [5:0] earlier);
    logic [5:0] result;
    for (int s = 0; s < 3; s++) begin
      case (earlier[2*s +: 2])
        OUT:     result[2*s +: 2] = later[1:0];
        STRING:  result[2*s +: 2] = later[3:2];
        default: result[2*s +: 2] = later[5:4];
      endcase
    end
    return result;
  endfunction

  function automatic logic [1:0] apply(input logic [5:0] transition, input logic [1:0] state);
    logic [1:0] result;
    case (state)
      OUT:     result = transition[1:0];
      STRING:  result = transition[3:2];
      default: result = transition[5:4];
    endcase
    return result;
  endfunction

  function automatic logic is_scalar_byte(input logic [7:0] value);
    logic result;
    case (value)
      8'h7B, 8'h5B, 8'h7D, 8'h5D, 8'h2C, 8'h3A, 8'h20, 8'h09, 8'h0A, 8'h0D, 8'h22: result = 1'b0;
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] prefix_and(input logic [15:0] value);
    logic [15:0] node;
    node = value;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i[level]) begin
          node[i] = node[i] & node[((i >> level) << level) - 1];
        end
      end
    end
    return node;
  endfunction

  // byte classes
  logic [15:0] byte_valid;
  logic [15:0] byte_quote;
  logic [15:0] byte_backslash;
  logic [15:0] byte_open;
  logic [15:0] byte_close;
  logic [15:0] byte_other;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_valid[i] = 5'(i) < port_bytes;
      byte_quote[i] = byte_valid[i] && port_data[8*i +: 8] == 8'h22;
      byte_backslash[i] = byte_valid[i] && port_data[8*i +: 8] == 8'h5C;
      byte_open[i] = byte_valid[i] && (port_data[8*i +: 8] == 8'h7B || port_data[8*i +: 8] == 8'h5B);
      byte_close[i] = byte_valid[i] && (port_data[8*i +: 8] == 8'h7D || port_data[8*i +: 8] == 8'h5D);
      byte_other[i] = byte_valid[i] && is_scalar_byte(port_data[8*i +: 8]);
    end
  end

  // string state prefix for all three start states
  logic [15:0][5:0] transition;
  logic [15:0][5:0] prefix;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (!byte_valid[i]) begin
        transition[i] = {ESCAPE, STRING, OUT};
      end else if (byte_quote[i]) begin
        transition[i] = {STRING, OUT, STRING};
      end else if (byte_backslash[i]) begin
        transition[i] = {STRING, ESCAPE, OUT};
      end else begin
        transition[i] = {STRING, STRING, OUT};
      end
    end
    prefix = transition;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i[level]) begin
          prefix[i] = compose(prefix[i], prefix[((i >> level) << level) - 1]);
        end
      end
    end
  end

  // first stage register
  logic              stage1_valid;
  logic              stage1_advance;
  logic              stage1_clock;
  logic [15:0][5:0]  stage1_prefix;
  logic [15:0]       stage1_byte_valid;
  logic [15:0]       stage1_quote;
  logic [15:0]       stage1_open;
  logic [15:0]       stage1_close;
  logic [15:0]       stage1_other;
  logic              stage1_first;
  logic              stage1_last;
  logic [2:0]        stage1_state;
  logic              stage1_counts;
  logic              stage1_doc_end;

  // a beat waits here for the first byte of the next beat of its chunk
  assign stage1_advance = stage1_valid && (stage1_last || port_valid);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
    end else if (port_valid) begin
      stage1_valid <= 1'b1;
    end else if (stage1_advance) begin
      stage1_valid <= 1'b0;
    end
  end

  jtb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_prefix <= prefix;
    stage1_byte_valid <= byte_valid;
    stage1_quote <= byte_quote;
    stage1_open <= byte_open;
    stage1_close <= byte_close;
    stage1_other <= byte_other;
    stage1_first <= port_first;
    stage1_last <= port_last;
    stage1_state <= port_state;
    stage1_counts <= port_counts;
    stage1_doc_end <= port_doc_end;
  end

  // carries from the previous beat of the chunk
  logic [1:0] carry_state;
  logic       carry_scalar;
  logic       carry_head;
  logic [4:0] carry_beat;
  logic [8:0] carry_start;
  logic       carry_counts;

  logic [1:0] start_state;
  logic       start_scalar;
  logic       start_head;
  logic [4:0] beat;
  logic [8:0] start_offset;
  logic       counts;

  always_comb begin
    if (stage1_first) begin
      if (stage1_state[1]) begin
        start_state = ESCAPE;
      end else if (stage1_state[0]) begin
        start_state = STRING;
      end else begin
        start_state = OUT;
      end
      start_scalar = stage1_state[2] && stage1_state[1:0] == 2'b00;
      start_head = stage1_state != 3'b000;
      beat = 5'd0;
      start_offset = 9'd0;
      counts = stage1_counts;
    end else begin
      start_state = carry_state;
      start_scalar = carry_scalar;
      start_head = carry_head;
      beat = carry_beat + 5'd1;
      start_offset = carry_start;
      counts = carry_counts;
    end
  end

  // string membership
  logic [15:0][1:0] state_before;
  logic [1:0]       end_state;
  logic [15:0]      in_string;
  logic [15:0]      string_start;
  logic [15:0]      string_end;
  logic [15:0]      outside;
  logic [15:0]      bracket_open;
  logic [15:0]      bracket_close;
  logic [15:0]      scalar;
  logic [15:0]      member;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i == 0) begin
        state_before[i] = start_state;
      end else begin
        state_before[i] = apply(stage1_prefix[i-1], start_state);
      end
      in_string[i] = stage1_byte_valid[i] && (state_before[i] != OUT || stage1_quote[i]);
      string_start[i] = stage1_quote[i] && state_before[i] == OUT;
      string_end[i] = stage1_quote[i] && state_before[i] == STRING;
      outside[i] = stage1_byte_valid[i] && !in_string[i];
      bracket_open[i] = outside[i] && stage1_open[i];
      bracket_close[i] = outside[i] && stage1_close[i];
      scalar[i] = outside[i] && stage1_other[i];
      member[i] = in_string[i] || scalar[i];
    end
    end_state = apply(stage1_prefix[15], start_state);
  end

  // token edges
  logic        next_other;
  logic [15:0] scalar_start;
  logic [15:0] token_start;
  logic [15:0] scalar_end;
  logic [15:0] last_byte;
  logic [15:0] head_run;
  logic [15:0] ends;
  logic        tail;
  logic        head_next;
  logic        head_open;

  assign next_other = is_scalar_byte(port_data[7:0]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i == 0) begin
        scalar_start[i] = scalar[i] && !start_scalar;
      end else begin
        scalar_start[i] = scalar[i] && !scalar[i-1];
      end
      token_start[i] = string_start[i] || scalar_start[i];
      if (i == 15) begin
        scalar_end[i] = scalar[i] && !(next_other && !stage1_last);
        last_byte[i] = stage1_last && stage1_byte_valid[i];
      end else begin
        scalar_end[i] = scalar[i] && !stage1_other[i+1];
        last_byte[i] = stage1_last && stage1_byte_valid[i] && !stage1_byte_valid[i+1];
      end
    end

    // bytes of a token begun in an earlier chunk
    head_run = prefix_and(member & ~token_start) & {16{start_head}};

    // one entry at the last byte of each token and at each bracket
    ends = ~head_run & (string_end | scalar_end | bracket_open | bracket_close | (last_byte & member));

    tail = stage1_last && !stage1_doc_end && member[15] && !string_end[15] && !head_run[15];
    head_next = head_run[15] && !string_end[15] && !scalar_end[15];
    head_open = head_run[15] && !string_end[15] && !stage1_doc_end;
  end

  // latest token start in the chunk
  logic       beat_has_start;
  logic [3:0] beat_last_start;
  logic [8:0] last_start;

  always_comb begin
    beat_has_start = |token_start;
    beat_last_start = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (token_start[i]) begin
        beat_last_start = 4'(i);
      end
    end
    last_start = beat_has_start ? {beat, beat_last_start} : start_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      carry_state <= OUT;
      carry_scalar <= 1'b0;
      carry_head <= 1'b0;
      carry_beat <= 5'd0;
      carry_start <= 9'd0;
      carry_counts <= 1'b0;
    end else if (stage1_advance) begin
      carry_state <= end_state;
      carry_scalar <= scalar[15];
      carry_head <= head_next;
      carry_beat <= beat;
      carry_start <= last_start;
      carry_counts <= counts;
    end
  end

  // classified beat for the compaction path
  assign side_valid = stage1_advance;
  assign side_ends = ends;
  assign side_brackets = bracket_open | bracket_close;
  assign side_starts = token_start;
  assign side_tail = tail;
  assign side_beat = beat;

  // classified beat for the summary path
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= stage1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_advance) begin
      class_first <= stage1_first;
      class_last <= stage1_last;
      class_counts <= counts;
      class_ends <= ends;
      class_opens <= bracket_open;
      class_closes <= bracket_close;
      class_head_run <= head_run;
      class_head_open <= head_open;
      class_tail_open <= tail;
      class_tail_offset <= last_start;
      class_error <= stage1_doc_end && stage1_last && end_state != OUT;
    end
  end

endmodule
