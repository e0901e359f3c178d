package tse_pkg;

  // fir span in chips, sized at the first synthesis
  localparam int FIR_SPAN = 6;

  localparam int NUM_CHAINS = 8;
  localparam int NUM_LANES = 16;
  localparam int NUM_PHASES = 48;
  localparam int NUM_SLOTS = NUM_PHASES / NUM_LANES;
  localparam int COEF_BITS = 12;
  localparam int SAMPLE_BITS = 14;
  localparam int LANE_BUS_BITS = NUM_LANES * SAMPLE_BITS;

  localparam int MAX_DELAY_CHIPS = 31;
  localparam int DRAIN_CHIPS = 48;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_CHAINS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
