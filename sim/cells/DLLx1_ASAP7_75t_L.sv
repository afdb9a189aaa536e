// -----------------------------------------------------------------------------
// DLLx1_ASAP7_75t_L.sv
// Behavioural model of the low-transparent latch
// -----------------------------------------------------------------------------
module DLLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  logic open_phase;
  logic held;

  // Open from the falling edge, after the flops of that edge have sampled Q
  always_ff @(posedge CLK or negedge CLK) begin
    open_phase <= !CLK;
  end

  always_ff @(posedge CLK) begin
    held <= D;
  end

  assign Q = open_phase ? D : held;

endmodule
