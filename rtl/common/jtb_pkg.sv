package jtb_pkg;

  // revision
`ifdef JTB_FINAL
  localparam bit COUNTS = 1'b1;
`else
  localparam bit COUNTS = 1'b0;
`endif

  // tape slots per lane per cycle
  localparam int SLOTS = 4;

  // entry kinds
  localparam logic [1:0] KIND_SCALAR = 2'd0;
  localparam logic [1:0] KIND_OPEN   = 2'd1;
  localparam logic [1:0] KIND_CLOSE  = 2'd2;

  // record stream word kinds
  localparam logic [1:0] RECORD_CLOSES = 2'd0;
  localparam logic [1:0] RECORD_OPENS  = 2'd1;
  localparam logic [1:0] RECORD_END    = 2'd2;

  // port handshake latency at the lane pins
  localparam int READY_LATENCY = 4;

endpackage
