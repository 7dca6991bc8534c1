// Flops mostly outside the clock gate, on SLVT cells

module gating_ungated (clk, enable, d, q);
  input clk;
  input enable;
  input [4:0] d;
  output [4:0] q;

  wire gclk;
  wire gclk_buffered;
  wire enable_n;
  wire [4:0] qn;
  wire tie;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(tie), .GCLK(gclk));
  BUFx2_ASAP7_75t_SL u_gclk_buffer (.A(gclk), .Y(gclk_buffered));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie));
  TAPCELL_ASAP7_75t_L u_tap ();

  // Two flops behind the gate, three on the free-running clock
  DFFHQNx1_ASAP7_75t_SL u_flop0 (.CLK(gclk_buffered), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gclk), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(d[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(clk), .D(d[4]), .QN(qn[4]));

  INVx1_ASAP7_75t_SL u_inv0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_SL u_inv2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_SL u_inv3 (.A(qn[3]), .Y(q[3]));
  NAND2x1_ASAP7_75t_SL u_nand (.A(qn[4]), .B(enable), .Y(q[4]));
endmodule
