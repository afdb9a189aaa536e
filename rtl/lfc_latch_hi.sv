// -----------------------------------------------------------------------------
// lfc_latch_hi.sv
// Latch transparent while the clock is high
// -----------------------------------------------------------------------------
module lfc_latch_hi (
  input  logic clk,
  input  logic d,
  output logic q
);

  DHLx1_ASAP7_75t_L u_latch (
    .D   (d),
    .CLK (clk),
    .Q   (q)
  );

endmodule
