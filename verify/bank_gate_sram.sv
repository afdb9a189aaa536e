// -----------------------------------------------------------------------------
// bank_gate_sram.sv
// Configuration SRAM cut out of the gate proof
// -----------------------------------------------------------------------------
module lfc_cfg_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd,
  input  logic         scan_en
);

  assign rd = '0;

endmodule
