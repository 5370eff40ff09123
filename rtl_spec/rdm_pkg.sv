package rdm_pkg;

  // block size
  localparam int NUM_SLICES = 8;
  localparam int BEAT_LANES = 16;
  localparam int LLR_WIDTH = 6;
  localparam int SOFT_WIDTH = 8;
  localparam int WORD_LANES = 32;
  localparam int WORD_BITS = WORD_LANES * SOFT_WIDTH;

  // reorder bank
  localparam int SLOTS = 20;
  localparam int STREAMS = 8;

  // sizing parameter: 32 or 16 lanes combined per pass
  localparam int COMBINE_LANES = 32;

  // buffer geometry
  localparam int LOCAL_COLS = 9;
  localparam int COL_WORDS = 12;
  localparam int HALF_WORDS = LOCAL_COLS * COL_WORDS;
  localparam int BANKS = 4;
  localparam int BANK_LINES = 64;

  // local column carried by lanes without an LLR
  localparam logic [3:0] NO_COLUMN = 4'hf;

  // close-order FIFO entry kinds
  localparam logic [1:0] KIND_PACKET = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_PORTS = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
