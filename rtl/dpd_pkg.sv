package dpd_pkg;

  // datapath sizes
  localparam int TAPS = 3;
  localparam int LANES = 4;
  localparam int SAMPLE_WIDTH = 16;
  localparam int LANE_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int DATA_WIDTH = LANES * LANE_WIDTH;
  localparam int INDEX_WIDTH = 6;
  localparam int TABLE_DEPTH = 64;
  localparam int TABLE_WIDTH = 64;
  localparam int MACROS_PER_PHASE = 2 * TAPS;

  // tap bus: the previous word carries only the lanes that some phase's window reads,
  // the top TAPS - 1 sample lanes and the top TAPS index lanes (one more for the
  // cross-term tables)
  localparam int PREV_SAMPLE_LANES = TAPS - 1;
  localparam int PREV_INDEX_LANES = TAPS;
  localparam int PREV_SAMPLE_WIDTH = PREV_SAMPLE_LANES * LANE_WIDTH;
  localparam int PREV_INDEX_WIDTH = PREV_INDEX_LANES * INDEX_WIDTH;

  // pipeline
  localparam int LATENCY = 13;

  // coefficient staging and capture
  localparam int STAGING_DEPTH = 256;
  localparam int STAGING_WORDS_USED = TAPS * TABLE_DEPTH;
  localparam int CAPTURE_DEPTH = 256;
  localparam int CAPTURE_CYCLES = 512;

  // scan chains, sized at synthesis from both levels' flop counts
  localparam int SCAN_CHAINS_PHASE = 7;
  localparam int SCAN_CHAINS_TOP = 8;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + LANES * SCAN_CHAINS_PHASE;

endpackage
