// ----------------------------------------------------------------------------
// fse_hash.sv : H3 hash of the key, registered
// ----------------------------------------------------------------------------
module fse_hash
  import fse_pkg::*;
(
  input  logic                             clk,
  input  logic [KEY_W-1:0]                 key,
  output logic [FILTER_BANKS*FILTER_W-1:0] filter_index,
  output logic [SUBTABLES*BUCKET_W-1:0]    bucket
);

  logic [HASH_ROWS-1:0] hash;

  for (genvar row = 0; row < HASH_ROWS; row++) begin : g_row
    localparam logic [KEY_W-1:0] MASK = hash_mask(row);

    always_ff @(posedge clk) begin
      hash[row] <= ^(key & MASK);
    end
  end

  assign filter_index = hash[BUCKET_ROW_BASE-1:0];
  assign bucket       = hash[HASH_ROWS-1:BUCKET_ROW_BASE];

endmodule
