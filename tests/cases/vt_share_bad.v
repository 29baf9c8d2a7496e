// ----------------------------------------------------------------------------
// vt_share_bad.v : netlist with three SLVT cells in eight
// ----------------------------------------------------------------------------
module vt_share_bad (a, b, y);
  input a;
  input b;
  output y;
  wire [6:0] n;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inv1 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv2 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_buf3 (.A(n[6]), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
