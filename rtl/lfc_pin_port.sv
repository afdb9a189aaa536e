// -----------------------------------------------------------------------------
// lfc_pin_port.sv
// Pin registers of one port of the global switch
// -----------------------------------------------------------------------------
module lfc_pin_port #(
  parameter int WIDTH = 256
) (
  input  logic             fclk,
  input  logic             frst,
  input  logic [WIDTH-1:0] pin_in,
  output logic [WIDTH-1:0] pin_out,
  output logic [WIDTH-1:0] to_switch,
  input  logic [WIDTH-1:0] from_switch
);

  localparam int GROUPS = (WIDTH + 31) / 32;

  logic [GROUPS-1:0] port_reset;

  // Local copies of the fold reset, one hop from the arm, one for every 32
  // pins along the edge
  always_ff @(posedge fclk) begin
    port_reset <= {GROUPS{frst}};
  end

  // Input pins, no reset
  always_ff @(posedge fclk) begin
    to_switch <= pin_in;
  end

  // Output pins
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = 32 * g;
    localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;
    always_ff @(posedge fclk) begin
      if (port_reset[g]) begin
        pin_out[LOW +: BITS] <= '0;
      end else begin
        pin_out[LOW +: BITS] <= from_switch[LOW +: BITS];
      end
    end
  end

endmodule
