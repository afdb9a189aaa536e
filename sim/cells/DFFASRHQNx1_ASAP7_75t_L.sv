// -----------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_L.sv
// Behavioural model of the set/reset flop, inverted output
// -----------------------------------------------------------------------------
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  // Set wins when both are low
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
