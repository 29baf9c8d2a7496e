// ----------------------------------------------------------------------------
// fse_table_clear.sv : table clear sweep after reset
// ----------------------------------------------------------------------------
module fse_table_clear
  import fse_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clearing,
  output logic [ADDR_W-1:0] address
);

  // The sweep also writes address 0 while rst_n is low, which is harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      address  <= '0;
    end else if (clearing) begin
      clearing <= (address != '1);
      address  <= address + ADDR_W'(1);
    end
  end

endmodule
