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

  localparam int ROWS       = lfc_pkg::ROWS;
  localparam int SITES      = lfc_pkg::SITES;
  localparam int LANES      = lfc_pkg::LANES;
  localparam int QUAD_SRAMS = lfc_pkg::QUAD_SRAMS;
  localparam int SIDE_BITS  = SITES * LANES;

  logic                      rst;
  logic [ROWS-1:0]           bank_enable;
  logic [ROWS-1:0]           bank_load;
  logic [QUAD_SRAMS*256-1:0] sram_data;
  logic [3*ROWS-1:0]         fuse_pin;
  logic [SITES-1:1]          site_shift [ROWS];
  logic [SIDE_BITS-1:0]      north_in [ROWS];
  logic [SIDE_BITS-1:0]      north_out [ROWS];
  logic [SIDE_BITS-1:0]      south_in [ROWS];
  logic [SIDE_BITS-1:0]      south_out [ROWS];

  // ---------------------------------------------------------------------------
  // Scan tie-offs
  // ---------------------------------------------------------------------------
  // Chains are stitched by the flow, which also takes scan_in
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Fuse pin registers
  // ---------------------------------------------------------------------------
  // Static setting, so no reset
  always_ff @(posedge fclk) begin
    fuse_pin <= fuse_repair;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  lfc_quad_config u_config (
    .fclk        (fclk),
    .frst_n      (frst_n),
    .scan_en     (scan_en),
    .rst         (rst),
    .seq_valid   (seq_valid),
    .seq_fold    (seq_fold),
    .ld_valid    (ld_valid),
    .ld_clear    (ld_clear),
    .ld_sram     (ld_sram),
    .ld_word     (ld_word),
    .ld_lane     (ld_lane),
    .ld_data     (ld_data),
    .bank_enable (bank_enable),
    .bank_load   (bank_load),
    .sram_data   (sram_data)
  );

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    lfc_tile_row #(
      .NORTH_EDGE (r == 0),
      .SOUTH_EDGE (r == ROWS - 1)
    ) u_row (
      .fclk        (fclk),
      .rst         (rst),
      .scan_en     (scan_en),
      .bank_enable (bank_enable[r]),
      .bank_load   (bank_load[r]),
      .lut_word    (sram_data[256 * (3 * r) +: 256]),
      .select_word (sram_data[256 * (3 * r + 1) +: 256]),
      .switch_word (sram_data[256 * (3 * r + 2) +: 256]),
      .fuse_pin    (fuse_pin[3 * r +: 3]),
      .site_shift  (site_shift[r]),
      .gs_in       (gs_in[16 * r +: 16]),
      .gs_out      (gs_out[16 * r +: 16]),
      .north_in    (north_in[r]),
      .north_out   (north_out[r]),
      .south_in    (south_in[r]),
      .south_out   (south_out[r])
    );
  end

  // ---------------------------------------------------------------------------
  // North-south realignment
  // ---------------------------------------------------------------------------
  assign north_in[0] = '0;
  assign south_in[ROWS - 1] = '0;

  // A receiving site that is shifted (it carries logical column p - 1) takes the
  // west neighbour unless the sending row is shifted there too. An unshifted one
  // takes the east neighbour where the sending row shifts at p + 1.
  for (genvar r = 0; r < ROWS - 1; r++) begin : g_link
    logic [SITES:0] upper_shift;
    logic [SITES:0] lower_shift;

    assign upper_shift = {1'b0, site_shift[r], 1'b0};
    assign lower_shift = {1'b0, site_shift[r + 1], 1'b0};

    for (genvar p = 0; p < SITES; p++) begin : g_site
      logic             down_west;
      logic             down_east;
      logic             up_west;
      logic             up_east;
      logic [LANES-1:0] down_same;
      logic [LANES-1:0] up_same;

      assign down_west = lower_shift[p] && !upper_shift[p];
      assign down_east = !lower_shift[p] && upper_shift[p + 1];
      assign up_west = upper_shift[p] && !lower_shift[p];
      assign up_east = !upper_shift[p] && lower_shift[p + 1];
      assign down_same = south_out[r][LANES * p +: LANES];
      assign up_same = north_out[r + 1][LANES * p +: LANES];

      if (p == 0) begin : g_first
        assign north_in[r + 1][LANES * p +: LANES] = down_east ? south_out[r][LANES * (p + 1) +: LANES] : down_same;
        assign south_in[r][LANES * p +: LANES] = up_east ? north_out[r + 1][LANES * (p + 1) +: LANES] : up_same;
      end else if (p == SITES - 1) begin : g_last
        assign north_in[r + 1][LANES * p +: LANES] = down_west ? south_out[r][LANES * (p - 1) +: LANES] : down_same;
        assign south_in[r][LANES * p +: LANES] = up_west ? north_out[r + 1][LANES * (p - 1) +: LANES] : up_same;
      end else begin : g_middle
        always_comb begin
          if (down_west) begin
            north_in[r + 1][LANES * p +: LANES] = south_out[r][LANES * (p - 1) +: LANES];
          end else if (down_east) begin
            north_in[r + 1][LANES * p +: LANES] = south_out[r][LANES * (p + 1) +: LANES];
          end else begin
            north_in[r + 1][LANES * p +: LANES] = down_same;
          end
        end

        always_comb begin
          if (up_west) begin
            south_in[r][LANES * p +: LANES] = north_out[r + 1][LANES * (p - 1) +: LANES];
          end else if (up_east) begin
            south_in[r][LANES * p +: LANES] = north_out[r + 1][LANES * (p + 1) +: LANES];
          end else begin
            south_in[r][LANES * p +: LANES] = up_same;
          end
        end
      end
    end
  end

endmodule
