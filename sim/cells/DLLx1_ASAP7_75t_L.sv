// -----------------------------------------------------------------------------
// DLLx1_ASAP7_75t_L.sv
// Behavioural model of the low-transparent latch
// -----------------------------------------------------------------------------
module DLLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q <= D;
    end
  end

endmodule
