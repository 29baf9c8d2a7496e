// ----------------------------------------------------------------------------
// fse_pkg.sv : shared widths, encodings and hash masks
// ----------------------------------------------------------------------------
package fse_pkg;

  // Sizes
  localparam int KEY_W       = 104;
  localparam int TAG_W       = 16;
  localparam int STATE_W     = 3;
  localparam int FLOW_W      = 20;
  localparam int PAYLOAD_W   = STATE_W + FLOW_W;
  localparam int WAYS        = 8;
  localparam int WAY_W       = (WAYS > 8) ? 4 : 3;
  localparam int SUBTABLES   = 4;
  localparam int BUCKET_W    = 8;
  localparam int FILTER_W    = 14;
  localparam int FILTER_BANKS = 4;
  localparam int WORD_W      = 128;
  localparam int ADDR_W      = 8;
  localparam int COUNTER_W   = 4;
  localparam int LANE_W      = 31;
  localparam int STATUS_W    = 3;

  // Request bus, as seen at u_subtable0
  localparam int REQ_IN_W  = 2 + KEY_W + SUBTABLES * BUCKET_W + SUBTABLES + WAY_W + PAYLOAD_W;
  localparam int REQ_OUT_W = REQ_IN_W - BUCKET_W - 1;

  // Bus operations
  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_PROBE = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Update operations
  localparam logic [1:0] UPD_INSERT   = 2'd0;
  localparam logic [1:0] UPD_TEARDOWN = 2'd1;
  localparam logic [1:0] UPD_MODIFY   = 2'd2;

  // Status codes
  localparam logic [2:0] STS_OK       = 3'd0;
  localparam logic [2:0] STS_EXISTS   = 3'd1;
  localparam logic [2:0] STS_FULL     = 3'd2;
  localparam logic [2:0] STS_ABSENT   = 3'd3;
  localparam logic [2:0] STS_REJECTED = 3'd4;

  // Result lane fields
  localparam int LANE_HIT     = 30;
  localparam int LANE_WAY_LSB = 23;
  localparam int LANE_STATE_LSB = 20;

  // Table word fields
  localparam int WORD_FLOW_LSB  = 0;
  localparam int WORD_STATE_LSB = FLOW_W;
  localparam int WORD_VALID     = FLOW_W + STATE_W;
  localparam int WORD_KEY_LSB   = FLOW_W + STATE_W + 1;

  // H3 hash masks
  // Each hash output bit is the parity of the key bits that its mask selects. The
  // masks are fixed pseudo-random words from splitmix64, so that the reference
  // model can rebuild them from the same seed.
  localparam int HASH_ROWS       = FILTER_BANKS * FILTER_W + SUBTABLES * BUCKET_W;
  localparam int BUCKET_ROW_BASE = FILTER_BANKS * FILTER_W;

  function automatic logic [63:0] splitmix64(input logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [KEY_W-1:0] hash_mask(input int row);
    return KEY_W'({splitmix64(64'(2 * row + 1)), splitmix64(64'(2 * row))});
  endfunction

endpackage
