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

  localparam int ROWS      = lfc_pkg::ROWS;
  localparam int SITES     = lfc_pkg::SITES;
  localparam int LANES     = lfc_pkg::LANES;
  localparam int SIDE_BITS = SITES * LANES;

  logic                  rst;
  logic [ROWS-1:0]       bank_enable;
  logic [ROWS-1:0]       bank_load;
  logic [3*ROWS*256-1:0] sram_data;
  logic [3*ROWS-1:0]     fuse_pin;
  logic [2:0]            fuse [ROWS];
  logic [SIDE_BITS-1:0]  north_in [ROWS];
  logic [SIDE_BITS-1:0]  north_out [ROWS];
  logic [SIDE_BITS-1:0]  south_in [ROWS];
  logic [SIDE_BITS-1:0]  south_out [ROWS];

  // Site of the other row that carries the same logical column, as an offset
  // (0 same site, 1 one to the west, 2 one to the east)
  function automatic logic [1:0] source_offset(input logic [2:0] own_fuse, input logic [2:0] other_fuse, input int site);
    int column;
    int source;
    column = site;
    if (!own_fuse[2] && site > int'(own_fuse[1:0])) begin
      column = site - 1;
    end
    source = column;
    if (!other_fuse[2] && column >= int'(other_fuse[1:0])) begin
      source = column + 1;
    end
    if (source < site) begin
      return 2'd1;
    end
    // An unused spare may point past the row end, so it keeps its own site
    if (source > site && site < SITES - 1) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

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
      .fuse        (fuse[r]),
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

  for (genvar r = 0; r < ROWS - 1; r++) begin : g_link
    for (genvar p = 0; p < SITES; p++) begin : g_site
      logic [1:0]       down_offset;
      logic [1:0]       up_offset;
      logic [LANES-1:0] down_west;
      logic [LANES-1:0] down_east;
      logic [LANES-1:0] up_west;
      logic [LANES-1:0] up_east;

      assign down_offset = source_offset(fuse[r + 1], fuse[r], p);
      assign up_offset = source_offset(fuse[r], fuse[r + 1], p);

      if (p > 0) begin : g_west
        assign down_west = south_out[r][LANES * (p - 1) +: LANES];
        assign up_west = north_out[r + 1][LANES * (p - 1) +: LANES];
      end else begin : g_west_edge
        assign down_west = south_out[r][LANES * p +: LANES];
        assign up_west = north_out[r + 1][LANES * p +: LANES];
      end

      if (p < SITES - 1) begin : g_east
        assign down_east = south_out[r][LANES * (p + 1) +: LANES];
        assign up_east = north_out[r + 1][LANES * (p + 1) +: LANES];
      end else begin : g_east_edge
        assign down_east = south_out[r][LANES * p +: LANES];
        assign up_east = north_out[r + 1][LANES * p +: LANES];
      end

      always_comb begin
        case (down_offset)
          2'd1:    north_in[r + 1][LANES * p +: LANES] = down_west;
          2'd2:    north_in[r + 1][LANES * p +: LANES] = down_east;
          default: north_in[r + 1][LANES * p +: LANES] = south_out[r][LANES * p +: LANES];
        endcase
      end

      always_comb begin
        case (up_offset)
          2'd1:    south_in[r][LANES * p +: LANES] = up_west;
          2'd2:    south_in[r][LANES * p +: LANES] = up_east;
          default: south_in[r][LANES * p +: LANES] = north_out[r + 1][LANES * p +: LANES];
        endcase
      end
    end
  end

endmodule
