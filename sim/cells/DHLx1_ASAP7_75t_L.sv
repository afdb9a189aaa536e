// -----------------------------------------------------------------------------
// DHLx1_ASAP7_75t_L.sv
// Behavioural model of the high-transparent latch
// -----------------------------------------------------------------------------
module DHLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  logic open_phase;
  logic held;

  // The phase flag follows the clock one update late, so a flop on the
  // opening edge still samples the held value. Q must not decode CLK itself,
  // because Verilator settles such logic before the flops of that edge.
  always_ff @(posedge CLK or negedge CLK) begin
    open_phase <= CLK;
  end

  always_ff @(negedge CLK) begin
    held <= D;
  end

  assign Q = open_phase ? D : held;

endmodule
