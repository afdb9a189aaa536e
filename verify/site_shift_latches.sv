// -----------------------------------------------------------------------------
// site_shift_latches.sv
// Latch cells as plain latches for the repair proof
// -----------------------------------------------------------------------------
module DHLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  always_latch begin
    if (CLK) Q = D;
  end

endmodule

module DLLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  always_latch begin
    if (!CLK) Q = D;
  end

endmodule
