// -----------------------------------------------------------------------------
// site_shift_miter.sv
// Repair settings against the quadrant's fuse pins
// -----------------------------------------------------------------------------
module site_shift_miter (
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
  input  logic [3*lfc_pkg::ROWS-1:0]       fuse_repair,
  input  logic                             scan_en,
  input  logic [lfc_pkg::QUAD_CHAINS-1:0]  scan_in
);

  localparam int ROWS  = lfc_pkg::ROWS;
  localparam int SITES = lfc_pkg::SITES;

  lfc_quadrant dut (
    .fclk        (fclk),
    .frst_n      (frst_n),
    .seq_valid   (seq_valid),
    .seq_fold    (seq_fold),
    .ld_valid    (ld_valid),
    .ld_clear    (ld_clear),
    .ld_sram     (ld_sram),
    .ld_word     (ld_word),
    .ld_lane     (ld_lane),
    .ld_data     (ld_data),
    .gs_in       (gs_in),
    .gs_out      (),
    .fuse_repair (fuse_repair),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // Fuse pins two edges back
  logic [3*ROWS-1:0] fuse_1;
  logic [3*ROWS-1:0] fuse_2;
  logic [1:0]        edges = '0;

  always_ff @(posedge fclk) begin
    fuse_1 <= fuse_repair;
    fuse_2 <= fuse_1;
    if (edges != 2'd2) edges <= edges + 2'd1;
  end

  // Every other input is free, so the settings hang on the fuse pins alone
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar p = 1; p < SITES; p++) begin : g_site
      always_comb begin
        if (edges == 2'd2) begin
          assert (dut.site_shift[r][p] == (!fuse_2[3 * r + 2] && (p > fuse_2[3 * r +: 2])));
        end
      end
    end
  end

endmodule
