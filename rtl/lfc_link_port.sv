// -----------------------------------------------------------------------------
// lfc_link_port.sv
// Chip link pin registers
// -----------------------------------------------------------------------------
module lfc_link_port (
  input  logic         fclk,
  input  logic         frst,
  input  logic [255:0] link_in,
  output logic [255:0] link_out,
  output logic [255:0] to_switch,
  input  logic [255:0] from_switch
);

  logic port_reset;

  // Local copy of the fold reset, one hop from the arm
  always_ff @(posedge fclk) begin
    port_reset <= frst;
  end

  // Input pins, no reset
  always_ff @(posedge fclk) begin
    to_switch <= link_in;
  end

  // Output pins
  always_ff @(posedge fclk) begin
    if (port_reset) begin
      link_out <= '0;
    end else begin
      link_out <= from_switch;
    end
  end

endmodule
