// ----------------------------------------------------------------------------
// fse_way.sv : one table way, SRAM and key compare
// ----------------------------------------------------------------------------
module fse_way
  import fse_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clk,

  // SRAM port
  input  logic                read,
  input  logic                clearing,
  input  logic                commit_pending,
  input  logic                commit_stage,
  input  logic [ADDR_W-1:0]   address,
  input  logic [WORD_W-1:0]   write_data,

  // Pending write and probe in the stage register
  input  logic                pending_valid,
  input  logic [BUCKET_W-1:0] pending_bucket,
  input  logic [WAY_W-1:0]    pending_way,
  input  logic [WORD_W-1:0]   pending_word,
  input  logic [BUCKET_W-1:0] stage_bucket,
  input  logic [WAY_W-1:0]    stage_way,
  input  logic [KEY_W-1:0]    stage_key,

  // Compare register
  output logic                hit,
  output logic                valid,
  output logic [STATE_W-1:0]  state,
  output logic [FLOW_W-1:0]   flow
);

  localparam logic [WAY_W-1:0] WAY = WAY_W'(INDEX);

  logic              write;
  logic              enable;
  logic              forward;
  logic [WORD_W-1:0] read_data;
  logic [WORD_W-1:0] word;

  // Table SRAM
  assign write = clearing
               | (commit_pending & (pending_way == WAY))
               | (commit_stage & (stage_way == WAY));
  assign enable = read | write;

  fse_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // The SRAM was read ahead of a pending write to this bucket and way, so the
  // pending word replaces its data.
  assign forward = pending_valid & (pending_bucket == stage_bucket) & (pending_way == WAY);
  assign word    = forward ? pending_word : read_data;

  // Key compare
  always_ff @(posedge clk) begin
    hit   <= word[WORD_VALID] & (word[WORD_KEY_LSB +: KEY_W] == stage_key);
    valid <= word[WORD_VALID];
    state <= word[WORD_STATE_LSB +: STATE_W];
    flow  <= word[WORD_FLOW_LSB +: FLOW_W];
  end

endmodule
