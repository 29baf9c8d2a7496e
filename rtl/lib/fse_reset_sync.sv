// ----------------------------------------------------------------------------
// fse_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
// These two flops keep their asynchronous reset and stay out of the scan chains.
// In test mode the raw reset pin drives the domain, so that scan controls it.
module fse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
