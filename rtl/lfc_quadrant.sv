// -----------------------------------------------------------------------------
// lfc_quadrant.sv
// Hardened quadrant: tile rows, configuration, row ends
// -----------------------------------------------------------------------------
module lfc_quadrant (
  input  logic                             fclk,
  input  logic                             frst_n,
  input  logic                             seq_valid,
  input  logic [5:0]                       seq_fold,
  input  logic                             ld_valid,
  input  logic                             ld_clear,
  input  logic [4:0]                       ld_sram,
  input  logic [5:0]                       ld_word,
  input  logic [2:0]                       ld_lane,
  input  logic [31:0]                      ld_data,
  input  logic [lfc_pkg::GS_TRACKS-1:0]    gs_in,
  output logic [lfc_pkg::GS_TRACKS-1:0]    gs_out,
  input  logic [3*lfc_pkg::ROWS-1:0]       fuse_repair,
  input  logic                             scan_en,
  input  logic [lfc_pkg::QUAD_CHAINS-1:0]  scan_in,
  output logic [lfc_pkg::QUAD_CHAINS-1:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  assign gs_out = '0;

endmodule
