// Shared widths and encodings of the TLS receive engine
package tlsrx_pkg;

  // Lanes and staging
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int STAGING_WORDS = 2048;
  localparam int STAGING_LINES = 512;
  localparam int LINE_BITS = 9;
  localparam int RECORD_SLOTS = 2;

  // GF(2^128) digit width of the GHASH multiplier (16, 32 or 64)
  localparam int GHASH_DIGIT = 16;

  // Completion queue and write tracker
  localparam int CPL_ENTRIES = 64;
  localparam int CPL_TAG_BITS = 6;
  localparam int WRITE_TRACKER_DEPTH = 32;

  // Payload length in bytes, tag included
  localparam int LENGTH_BITS = 16;
  localparam int LINE_COUNT_BITS = 11;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 36;
  localparam int TOP_SCAN_CHAINS = 72;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Completion verdicts
  localparam logic [2:0] VERDICT_PASS = 3'd0;
  localparam logic [2:0] VERDICT_TAG_ERROR = 3'd1;
  localparam logic [2:0] VERDICT_UNSYNCED = 3'd2;
  localparam logic [2:0] VERDICT_WRITE_ERROR = 3'd3;
  localparam logic [2:0] VERDICT_BAD_DESCRIPTOR = 3'd4;

  // Write hints on wr_awcache
  localparam logic [3:0] AWCACHE_INJECT = 4'b1111;
  localparam logic [3:0] AWCACHE_NO_ALLOCATE = 4'b0111;

endpackage
