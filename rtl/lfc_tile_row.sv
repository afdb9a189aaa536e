// -----------------------------------------------------------------------------
// lfc_tile_row.sv
// Tile row with spare site, repair and row ends
// -----------------------------------------------------------------------------
module lfc_tile_row #(
  parameter bit NORTH_EDGE = 1'b0,
  parameter bit SOUTH_EDGE = 1'b0
) (
  input  logic                                        fclk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        bank_enable,
  input  logic                                        bank_load,
  input  logic [255:0]                                lut_word,
  input  logic [255:0]                                select_word,
  input  logic [255:0]                                switch_word,
  input  logic [2:0]                                  fuse_pin,
  output logic [lfc_pkg::SITES-1:1]                   site_shift,
  input  logic [15:0]                                 gs_in,
  output logic [15:0]                                 gs_out,
  input  logic [lfc_pkg::SITES*lfc_pkg::LANES-1:0]    north_in,
  output logic [lfc_pkg::SITES*lfc_pkg::LANES-1:0]    north_out,
  input  logic [lfc_pkg::SITES*lfc_pkg::LANES-1:0]    south_in,
  output logic [lfc_pkg::SITES*lfc_pkg::LANES-1:0]    south_out
);

  localparam int SITES    = lfc_pkg::SITES;
  localparam int COLUMNS  = lfc_pkg::COLUMNS;
  localparam int LANES    = lfc_pkg::LANES;
  localparam int TRACKS   = lfc_pkg::TRACKS;
  localparam int CFG_BITS = lfc_pkg::CFG_BITS;

  logic                bank_clk;
  logic [SITES-1:0]    shift;
  logic [CFG_BITS-1:0] bank_data [COLUMNS];
  logic [CFG_BITS-1:0] bank_out [SITES];
  logic [CFG_BITS-1:0] cfg [SITES];
  logic [TRACKS-1:0]   track_in [SITES];
  logic [TRACKS-1:0]   track_out [SITES];
  logic [LANES-1:0]    east_in [SITES];
  logic [LANES-1:0]    west_in [SITES];
  logic [LANES-1:0]    east_out [SITES];
  logic [LANES-1:0]    west_out [SITES];
  logic [15:0]         gs_in_q;
  logic [LANES-1:0]    west_end;
  logic [LANES-1:0]    east_end;
  logic [15:0]         end_value;
  logic [15:0]         end_hi;

  // ---------------------------------------------------------------------------
  // Fuse pipeline and bank clock
  // ---------------------------------------------------------------------------
  // The pipeline register holds the setting decoded per site (site p takes
  // logical column p - 1), so every repair mux is driven straight from a flop.
  // The setting is static, so no reset.
  for (genvar p = 1; p < SITES; p++) begin : g_shift
    always_ff @(posedge fclk) begin
      site_shift[p] <= !fuse_pin[2] && (p > fuse_pin[1:0]);
    end
  end

  assign shift = {site_shift, 1'b0};

  lfc_clock_gate u_bank_gate (
    .clk     (fclk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  // ---------------------------------------------------------------------------
  // Sites
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < COLUMNS; c++) begin : g_bank_data
    assign bank_data[c] = {switch_word[64 * c +: 64], select_word[64 * c +: 64], lut_word[64 * c +: 64]};
  end

  for (genvar p = 0; p < SITES; p++) begin : g_site
    assign track_in[p] = {west_in[p], south_in[LANES * p +: LANES], east_in[p], north_in[LANES * p +: LANES]};

    assign north_out[LANES * p +: LANES] = track_out[p][7:0];
    assign east_out[p] = track_out[p][15:8];
    assign south_out[LANES * p +: LANES] = track_out[p][23:16];
    assign west_out[p] = track_out[p][31:24];

    if (p < COLUMNS) begin : g_column
      lfc_tile #(
        .HAS_BANK   (1'b1),
        .NORTH_EDGE (NORTH_EDGE),
        .SOUTH_EDGE (SOUTH_EDGE)
      ) u_tile (
        .clk       (fclk),
        .bank_clk  (bank_clk),
        .bank_load (bank_load),
        .bank_data (bank_data[p]),
        .bank_out  (bank_out[p]),
        .cfg       (cfg[p]),
        .track_in  (track_in[p]),
        .track_out (track_out[p])
      );
    end else begin : g_spare
      lfc_tile #(
        .HAS_BANK   (1'b0),
        .NORTH_EDGE (NORTH_EDGE),
        .SOUTH_EDGE (SOUTH_EDGE)
      ) u_tile (
        .clk       (fclk),
        .bank_clk  (1'b0),
        .bank_load (1'b0),
        .bank_data ('0),
        .bank_out  (bank_out[p]),
        .cfg       (cfg[p]),
        .track_in  (track_in[p]),
        .track_out (track_out[p])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration repair
  // ---------------------------------------------------------------------------
  assign cfg[0] = bank_out[0];

  for (genvar p = 1; p < COLUMNS; p++) begin : g_cfg_repair
    assign cfg[p] = shift[p] ? bank_out[p - 1] : bank_out[p];
  end

  assign cfg[SITES - 1] = bank_out[COLUMNS - 1];

  // ---------------------------------------------------------------------------
  // East-west tracks with bypass wires
  // ---------------------------------------------------------------------------
  // Site p - 1 is the bad site exactly where shift rises between p - 1 and p
  assign west_in[0] = gs_in_q[7:0];
  assign west_in[1] = shift[1] ? gs_in_q[7:0] : east_out[0];

  for (genvar p = 2; p < SITES; p++) begin : g_west_in
    assign west_in[p] = (shift[p] && !shift[p - 1]) ? east_out[p - 2] : east_out[p - 1];
  end

  for (genvar p = 0; p < SITES - 2; p++) begin : g_east_in
    assign east_in[p] = (shift[p + 2] && !shift[p + 1]) ? west_out[p + 2] : west_out[p + 1];
  end

  assign east_in[SITES - 2] = shift[SITES - 1] ? west_out[SITES - 1] : gs_in_q[15:8];
  assign east_in[SITES - 1] = gs_in_q[15:8];

  // ---------------------------------------------------------------------------
  // Row ends
  // ---------------------------------------------------------------------------
  assign west_end = shift[1] ? west_out[1] : west_out[0];
  assign east_end = shift[SITES - 1] ? east_out[SITES - 1] : east_out[SITES - 2];
  assign end_value = {east_end, west_end};

  // Hold the end value through the low phase for the gs_out register
  for (genvar i = 0; i < 16; i++) begin : g_end_latch
    lfc_latch_hi u_end_hi (
      .clk (fclk),
      .d   (end_value[i]),
      .q   (end_hi[i])
    );
  end

  always_ff @(posedge fclk) begin
    if (rst) begin
      gs_out <= '0;
    end else begin
      gs_out <= end_hi;
    end
  end

  always_ff @(posedge fclk) begin
    if (rst) begin
      gs_in_q <= '0;
    end else begin
      gs_in_q <= gs_in;
    end
  end

endmodule
