// -----------------------------------------------------------------------------
// falling_edge.v
// Falling-edge flop behind a rising-edge flop with a constant input
// -----------------------------------------------------------------------------
// r_rise always captures 1, so after the rising edge its QN is 0 and u_inv/A
// stuck-at-0 cannot be seen at r_fall, which captures at the falling edge.
// Taken from the loaded value instead, the fault would look detected.
// args: --floor 100
// fails: u_inv/A stuck-at-0 (INVx1)  proven untestable
module falling_edge (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire one;
  wire rise_qn;
  wire rise_q;
  wire fall_qn;

  TIEHIx1_ASAP7_75t_L u_one (.H(one));
  SDFHx1_ASAP7_75t_L r_rise (.CLK(clk), .D(one), .SE(scan_en), .SI(fall_qn), .QN(rise_qn));
  INVx1_ASAP7_75t_L u_inv (.A(rise_qn), .Y(rise_q));
  SDFLx1_ASAP7_75t_L r_fall (.CLK(clk), .D(rise_q), .SE(scan_en), .SI(scan_in), .QN(fall_qn));
  BUFx2_ASAP7_75t_L u_out (.A(rise_qn), .Y(scan_out));
endmodule
