// -----------------------------------------------------------------------------
// lfc_clock_gate.sv
// Integrated clock gate, forced on by scan enable
// -----------------------------------------------------------------------------
module lfc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
