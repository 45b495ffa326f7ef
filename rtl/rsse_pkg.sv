package rsse_pkg;

  localparam int TAPS = 8;

  localparam int TILES = 8;
  localparam int WINDOW_STEPS = 128;
  localparam int STATES = 8;

  localparam int SAMPLE_BITS = 8;
  localparam int TAP_BITS = 10;
  localparam int METRIC_BITS = 12;

  localparam int LATENCY_SYMBOLS = 287;
  localparam int LATENCY_ECHO = 291;

  localparam int TILE_SCAN_CHAINS = 4;
  localparam int CORE_SCAN_CHAINS = 16;
  localparam int RING_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + CORE_SCAN_CHAINS + RING_SCAN_CHAINS;

endpackage
