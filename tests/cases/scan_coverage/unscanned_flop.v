// -----------------------------------------------------------------------------
// unscanned_flop.v
// Scan chain with one flop left without its scan twin
// -----------------------------------------------------------------------------
// r_b kept its plain flop, which is not a cell that may stay outside the chains.
// fails: storage cells outside the chains and not listed: DFFHQNx1 (1)
module unscanned_flop (clk, scan_en, scan_in, a, b, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output y;
  output scan_out;
  wire a_qn;
  wire b_qn;
  wire both;

  SDFHx1_ASAP7_75t_L r_a (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(a_qn));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(clk), .D(b), .QN(b_qn));
  NOR2x1_ASAP7_75t_L u_both (.A(a_qn), .B(b_qn), .Y(both));
  BUFx2_ASAP7_75t_L u_y (.A(both), .Y(y));
  BUFx2_ASAP7_75t_L u_out (.A(a_qn), .Y(scan_out));
endmodule
