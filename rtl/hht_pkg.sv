// HHT parameters
package hht_pkg;

  // table shape
  localparam int STAGES = 6;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 128;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 7;
  localparam int INDEX_BITS = BANK_BITS + ROW_BITS;

  // entry fields
  localparam int DIGEST_BITS = 40;
  localparam int COUNT_BITS = 24;
  localparam int WORD_BITS = DIGEST_BITS + COUNT_BITS;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  // descriptor and stage key
  localparam int DESC_KEY_BITS = 104;
  localparam int STAGE_KEY_BITS = INDEX_BITS * DIGEST_BITS + INDEX_BITS;
  localparam int KEY_WORDS = (STAGE_KEY_BITS + 31) / 32;

  // CRC-40: x^40 + x^26 + x^23 + x^17 + x^3 + 1
  localparam logic [DIGEST_BITS-1:0] CRC_POLY = 40'h00_0482_0009;

  // export
  localparam int FIFO_DEPTH = 16;

  // clear walk: drain the stage pipeline, then one row a cycle
  localparam int CLEAR_DRAIN_CYCLES = 8;

  // scan chains
  localparam int STAGE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_REG_CHAINS = 1;
  localparam int SCAN_CHAINS = STAGES * STAGE_CHAINS + TOP_CORE_CHAINS + TOP_REG_CHAINS;

endpackage
