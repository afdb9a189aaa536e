// -----------------------------------------------------------------------------
// DHLx1_ASAP7_75t_L.sv
// Behavioural model of the high-transparent latch
// -----------------------------------------------------------------------------
module DHLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  // An event process rather than always_latch, so that a flop on the opening
  // edge samples the old output in every simulator
  always @(CLK or D) begin
    if (CLK) begin
      Q <= D;
    end
  end

endmodule
