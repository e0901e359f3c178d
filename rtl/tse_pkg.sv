package tse_pkg;

  // fir span in chips, sized at the first synthesis
  localparam int FIR_SPAN = 7;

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

  // registers and queues of the top
  localparam logic [31:0] CHIP_ID = 32'h5453_4501;
  localparam int CODE_BITS = 254;
  localparam int DELAY_BITS = 5;
  localparam int IRQ_BITS = 11;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAC_FIFO_DEPTH = 8;
  localparam int KEY_FIFO_DEPTH = 4;
  localparam int KEY_RAMS = 4;
  localparam int KEY_RAM_ROWS = 256;
  localparam int KEY_WORDS_MAX = KEY_RAMS * KEY_RAM_ROWS;
  localparam int COEF_WRITES = NUM_PHASES * FIR_SPAN;

  // command queue entry: kind, chain, phase, tap, data
  localparam int COMMAND_BITS = 2 + 3 + 6 + 3 + COEF_BITS;
  localparam logic [1:0] COMMAND_POWER = 2'd0;
  localparam logic [1:0] COMMAND_OFFSET = 2'd1;
  localparam logic [1:0] COMMAND_COEF = 2'd2;
  localparam logic [1:0] COMMAND_START = 2'd3;

  // power sequence in clk_tx cycles
  localparam int POWER_BOUND_CYCLES = 2048;
  localparam int TILE_RESET_CYCLES = 16;
  localparam int TILE_RELEASE_CYCLES = 8;

endpackage
