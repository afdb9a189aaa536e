// -----------------------------------------------------------------------------
// consensus.v
// Scan logic with a redundant consensus term
// -----------------------------------------------------------------------------
// In f = a & b | !a & c | b & c the term b & c is redundant, so its stuck-at-0
// faults are untestable and the fault coverage stays below a floor of 100 %.
// args: --floor 100
// fails: u_bc/Y stuck-at-0 (AND2x2)  proven untestable
module consensus (clk, scan_en, scan_in, a, b, c, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output scan_out;
  wire not_a;
  wire ab;
  wire ac;
  wire bc;
  wire f;
  wire f_qn;

  INVx1_ASAP7_75t_L u_not (.A(a), .Y(not_a));
  AND2x2_ASAP7_75t_L u_ab (.A(a), .B(b), .Y(ab));
  AND2x2_ASAP7_75t_L u_ac (.A(not_a), .B(c), .Y(ac));
  AND2x2_ASAP7_75t_L u_bc (.A(b), .B(c), .Y(bc));
  OR3x1_ASAP7_75t_L u_f (.A(ab), .B(ac), .C(bc), .Y(f));
  SDFHx1_ASAP7_75t_L r_f (.CLK(clk), .D(f), .SE(scan_en), .SI(scan_in), .QN(f_qn));
  BUFx2_ASAP7_75t_L u_out (.A(f_qn), .Y(scan_out));
endmodule
