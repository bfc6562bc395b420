module jtb_lane_input (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [2:0]   chunk_state,
  input  logic         chunk_counts,
  input  logic         chunk_doc_end,

  output logic         port_valid,
  output logic [127:0] port_data,
  output logic [4:0]   port_bytes,
  output logic         port_first,
  output logic         port_last,
  output logic [2:0]   port_state,
  output logic         port_counts,
  output logic         port_doc_end,

  input  logic         side_valid,
  input  logic [15:0]  side_ends,
  input  logic [15:0]  side_brackets,
  input  logic [15:0]  side_starts,
  input  logic         side_tail,
  input  logic [4:0]   side_beat,

  output logic         beat_valid,
  input  logic         beat_take,
  output logic [127:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_counts,
  output logic [15:0]  beat_ends,
  output logic [15:0]  beat_brackets,
  output logic [15:0]  beat_starts,
  output logic         beat_tail,
  output logic [4:0]   beat_index,

  output logic         ready_low,
  output logic         chunk_busy
);

  localparam int DEPTH = 8;

  // port register
  logic ready_register;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= chunk_data;
    port_bytes <= chunk_bytes;
    port_first <= chunk_first;
    port_last <= chunk_last;
    port_state <= chunk_state;
    port_counts <= chunk_counts;
    port_doc_end <= chunk_doc_end;
  end

  assign chunk_ready = ready_register && rst_sync_n;

  // the classifier reads the port register directly and writes its results into
  // the entry a cycle later, so the summary path never waits on the fifo, and
  // the compactor takes an entry once both parts are written
  logic [3:0] write_pointer;
  logic [3:0] side_pointer;
  logic [3:0] read_pointer;
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 4'd0;
      side_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (side_valid) begin
        side_pointer <= side_pointer + 4'd1;
      end
      if (beat_take) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign occupancy = write_pointer - read_pointer;
  assign occupancy_next = occupancy + {3'd0, port_valid} - {3'd0, beat_take};

  // storage
  logic [DEPTH-1:0]         raw_clock;
  logic [DEPTH-1:0]         side_clock;
  logic [DEPTH-1:0][127:0]  raw_data;
  logic [DEPTH-1:0]         raw_first;
  logic [DEPTH-1:0]         raw_last;
  logic [DEPTH-1:0]         raw_counts;
  logic [DEPTH-1:0][15:0]   stored_ends;
  logic [DEPTH-1:0][15:0]   stored_brackets;
  logic [DEPTH-1:0][15:0]   stored_starts;
  logic [DEPTH-1:0]         stored_tail;
  logic [DEPTH-1:0][4:0]    stored_beat;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    jtb_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (raw_clock[entry])
    );

    jtb_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (side_valid && side_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (side_clock[entry])
    );

    logic [127:0] entry_data;
    logic         entry_first;
    logic         entry_last;
    logic         entry_counts;
    logic [15:0]  entry_ends;
    logic [15:0]  entry_brackets;
    logic [15:0]  entry_starts;
    logic         entry_tail;
    logic [4:0]   entry_beat;

    always_ff @(posedge raw_clock[entry]) begin
      entry_data <= port_data;
      entry_first <= port_first;
      entry_last <= port_last;
      entry_counts <= port_counts;
    end

    always_ff @(posedge side_clock[entry]) begin
      entry_ends <= side_ends;
      entry_brackets <= side_brackets;
      entry_starts <= side_starts;
      entry_tail <= side_tail;
      entry_beat <= side_beat;
    end

    assign raw_data[entry] = entry_data;
    assign raw_first[entry] = entry_first;
    assign raw_last[entry] = entry_last;
    assign raw_counts[entry] = entry_counts;
    assign stored_ends[entry] = entry_ends;
    assign stored_brackets[entry] = entry_brackets;
    assign stored_starts[entry] = entry_starts;
    assign stored_tail[entry] = entry_tail;
    assign stored_beat[entry] = entry_beat;
  end

  // head of the fifo, once classified
  assign beat_valid = side_pointer != read_pointer;
  assign beat_data = raw_data[read_pointer[2:0]];
  assign beat_first = raw_first[read_pointer[2:0]];
  assign beat_last = raw_last[read_pointer[2:0]];
  assign beat_counts = raw_counts[read_pointer[2:0]];
  assign beat_ends = stored_ends[read_pointer[2:0]];
  assign beat_brackets = stored_brackets[read_pointer[2:0]];
  assign beat_starts = stored_starts[read_pointer[2:0]];
  assign beat_tail = stored_tail[read_pointer[2:0]];
  assign beat_index = stored_beat[read_pointer[2:0]];

  // ready credit: the beats admitted by ready in the last five cycles and the one
  // admitted by the next ready must fit beside the beats held
  logic [3:0] ready_history;
  logic [3:0] promised;

  always_comb begin
    promised = 4'd1 + {3'd0, ready_register};
    for (int i = 0; i < 4; i++) begin
      promised = promised + {3'd0, ready_history[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_register <= 1'b0;
      ready_history <= 4'd0;
    end else begin
      ready_register <= {1'b0, occupancy_next} + {1'b0, promised} <= 5'(DEPTH);
      ready_history <= {ready_history[2:0], ready_register};
    end
  end

  assign ready_low = !ready_register;

  // a beat that breaks the ready latency would overwrite the head
  assert property (@(posedge clk) disable iff (!rst_sync_n) !port_valid || occupancy != 4'(DEPTH) || beat_take);

  // a chunk between its first and last beat at the port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      chunk_busy <= 1'b0;
    end else if (port_valid) begin
      chunk_busy <= !port_last;
    end
  end

endmodule
