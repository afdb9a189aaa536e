// -----------------------------------------------------------------------------
// lfc_neighbor_port.sv
// Neighbour track pin registers of one edge
// -----------------------------------------------------------------------------
module lfc_neighbor_port (
  input  logic         fclk,
  input  logic         frst,
  input  logic [127:0] track_in,
  output logic [127:0] track_out,
  output logic [127:0] to_switch,
  input  logic [127:0] from_switch
);

  logic port_reset;

  // Local copy of the fold reset, one hop from the arm
  always_ff @(posedge fclk) begin
    port_reset <= frst;
  end

  // Input pins, no reset
  always_ff @(posedge fclk) begin
    to_switch <= track_in;
  end

  // Output pins
  always_ff @(posedge fclk) begin
    if (port_reset) begin
      track_out <= '0;
    end else begin
      track_out <= from_switch;
    end
  end

endmodule
