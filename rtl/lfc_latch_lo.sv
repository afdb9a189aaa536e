// -----------------------------------------------------------------------------
// lfc_latch_lo.sv
// Latch transparent while the clock is low
// -----------------------------------------------------------------------------
module lfc_latch_lo (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_L u_latch (
    .D   (d),
    .CLK (clk),
    .Q   (q)
  );

endmodule
