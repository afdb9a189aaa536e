// -----------------------------------------------------------------------------
// lfc_sync.sv
// Two-flop level synchronizer
// -----------------------------------------------------------------------------
module lfc_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;

  // First stage takes no reset so that it samples only the asynchronous input
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= 1'b0;
    end else begin
      q <= meta;
    end
  end

endmodule
