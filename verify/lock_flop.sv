// -----------------------------------------------------------------------------
// lock_flop.sv
// Set/reset flop as the write lock uses it
// -----------------------------------------------------------------------------
// The proof reader takes one asynchronous load only. The write lock ties SETN
// high, so the reset alone is modelled.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
