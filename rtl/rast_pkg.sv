package rast_pkg;

  localparam int ROWS_PER_BAND = 4;
  localparam int LANES = 4;
  localparam int SWATH_PIXELS = 1024;
  localparam int WORDS_PER_ROW = 128;
  localparam int BUFFER_ROWS = 16;

  localparam int LANE_CLK_CHAINS = 16;
  localparam int LANE_RING_CHAINS = 2;
  localparam int LANE_SCAN_CHAINS = LANE_CLK_CHAINS + LANE_RING_CHAINS;
  localparam int TOP_CLK_CHAINS = 10;
  localparam int TOP_RING_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_CHAINS + TOP_RING_CHAINS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  localparam int TRAP_BITS = 128;
  localparam int LANE_TRAP_BITS = 96;
  localparam int RING_BITS = 32;

  localparam logic [1:0] KIND_TRAPEZOID = 2'd0;
  localparam logic [1:0] KIND_END_OF_BAND = 2'd1;
  localparam logic [1:0] KIND_END_OF_FRAME = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_COMMIT = 2'd2;
  localparam logic [1:0] RING_NOP = 2'd3;

  localparam int LANE_STAGED_BITS = 207;
  localparam int TOP_STAGED_BITS = 516;
  localparam int STATUS_BITS = 48;

endpackage
