module jtb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,

  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,

  output logic [7:0]  reg_address,
  input  logic [31:0] reg_read_data,
  output logic        reg_write,
  output logic [31:0] reg_write_data
);

  logic [2:0]  position;
  logic        taken;
  logic        is_write;
  logic [23:0] read_shift;

  // symbol position inside a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      position <= 3'd0;
    end else if (!in_frame) begin
      position <= 3'd0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // frame fields
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      taken <= 1'b0;
      is_write <= 1'b0;
      reg_address <= 8'd0;
      reg_write_data <= 32'd0;
    end else if (in_frame) begin
      if (position == 3'd0) begin
        taken <= (in_data == 8'd0);
      end
      if (position == 3'd1) begin
        is_write <= in_data[0];
      end
      if (position == 3'd2 && taken) begin
        reg_address <= in_data;
      end
      if (position >= 3'd3 && position <= 3'd6 && taken && is_write) begin
        reg_write_data <= {in_data, reg_write_data[31:8]};
      end
    end
  end

  // a write lands after the last data symbol
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= in_frame && position == 3'd6 && taken && is_write;
    end
  end

  // read data leaves a byte per symbol
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      read_shift <= 24'd0;
    end else if (in_frame && position == 3'd3) begin
      read_shift <= reg_read_data[31:8];
    end else if (in_frame) begin
      read_shift <= {8'd0, read_shift[23:8]};
    end
  end

  // outgoing symbol
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_frame <= in_frame;
      if (!in_frame) begin
        out_data <= in_data;
      end else if (position == 3'd0) begin
        out_data <= in_data - 8'd1;
      end else if (position == 3'd1 && taken) begin
        out_data <= in_data | 8'h80;
      end else if (position == 3'd3 && taken && !is_write) begin
        out_data <= reg_read_data[7:0];
      end else if (position >= 3'd4 && position <= 3'd6 && taken && !is_write) begin
        out_data <= read_shift[7:0];
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
