// -----------------------------------------------------------------------------
// unknown_cell.v
// Scan logic with a cell that the kit does not have
// -----------------------------------------------------------------------------
// fails: no Liberty function for the cells XOR2x9_ASAP7_75t_L (1)
module unknown_cell (clk, scan_en, scan_in, a, b, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  output scan_out;
  wire x;
  wire x_qn;

  XOR2x9_ASAP7_75t_L u_x (.A(a), .B(b), .Y(x));
  SDFHx1_ASAP7_75t_L r_x (.CLK(clk), .D(x), .SE(scan_en), .SI(scan_in), .QN(x_qn));
  BUFx2_ASAP7_75t_L u_out (.A(x_qn), .Y(scan_out));
endmodule
