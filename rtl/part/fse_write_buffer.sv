// ----------------------------------------------------------------------------
// fse_write_buffer.sv : pending table write and SRAM port order
// ----------------------------------------------------------------------------
module fse_write_buffer
  import fse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Probe read and the write in the stage register
  input  logic                read,
  input  logic                stage_write,
  input  logic [BUCKET_W-1:0] stage_bucket,
  input  logic [WAY_W-1:0]    stage_way,
  input  logic [WORD_W-1:0]   stage_word,

  // Port grants
  output logic                commit_pending,
  output logic                commit_stage,

  // Pending write
  output logic                pending_valid,
  output logic [BUCKET_W-1:0] pending_bucket,
  output logic [WAY_W-1:0]    pending_way,
  output logic [WORD_W-1:0]   pending_word
);

  logic pending_load;
  logic gated_clk;

  // Port order: probe, pending write, staged write
  assign commit_pending = pending_valid & ~read;
  assign commit_stage   = stage_write & ~read;
  assign pending_load   = stage_write & read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else
      pending_valid <= read & (pending_valid | stage_write);
  end

  // Pending word
  fse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pending_bucket <= stage_bucket;
    pending_way    <= stage_way;
    pending_word   <= stage_word;
  end

  // A write is staged only after a cycle without a probe, in which the pending
  // write drained, so commit_stage need not wait for it.
  a_single_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_write && pending_valid));

endmodule
