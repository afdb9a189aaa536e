// -----------------------------------------------------------------------------
// lfc_tile.sv
// Fabric tile: LUTs, input selects, switch box, latches
// -----------------------------------------------------------------------------
module lfc_tile #(
  parameter bit HAS_BANK    = 1'b1,
  parameter bit NORTH_EDGE  = 1'b0,
  parameter bit SOUTH_EDGE  = 1'b0
) (
  input  logic                          clk,
  input  logic                          bank_clk,
  input  logic                          bank_load,
  input  logic [lfc_pkg::CFG_BITS-1:0]  bank_data,
  output logic [lfc_pkg::CFG_BITS-1:0]  bank_out,
  input  logic [lfc_pkg::CFG_BITS-1:0]  cfg,
  input  logic [lfc_pkg::TRACKS-1:0]    track_in,
  output logic [lfc_pkg::TRACKS-1:0]    track_out
);

  localparam int TRACKS   = lfc_pkg::TRACKS;
  localparam int LANES    = lfc_pkg::LANES;
  localparam int CFG_BITS = lfc_pkg::CFG_BITS;

  logic [TRACKS-1:0] hi;
  logic [TRACKS-1:0] lo;
  logic [15:0]       select;
  logic [3:0]        lut_out;
  logic [3:0]        lut_lo;

  // ---------------------------------------------------------------------------
  // Configuration bank
  // ---------------------------------------------------------------------------
  if (HAS_BANK) begin : g_bank
    logic [CFG_BITS-1:0] bank_next;
    logic [127:0]        lut_select_bank;
    logic [63:0]         switch_bank;

    // Zeros load whenever no fold is in flight
    assign bank_next = bank_load ? bank_data : '0;

    always_ff @(posedge bank_clk) begin
      lut_select_bank <= bank_next[127:0];
    end

    // Switch-box word of the next fold arrives half a cycle early
    always_ff @(negedge bank_clk) begin
      switch_bank <= bank_next[191:128];
    end

    assign bank_out = {switch_bank, lut_select_bank};
  end else begin : g_no_bank
    assign bank_out = '0;
  end

  // ---------------------------------------------------------------------------
  // Track latches
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    localparam int SIDE = t / LANES;

    // Tracks from the fabric's north and south edges are constant zero
    if ((NORTH_EDGE && SIDE == 0) || (SOUTH_EDGE && SIDE == 2)) begin : g_edge
      assign hi[t] = 1'b0;
      assign lo[t] = 1'b0;
    end else begin : g_latch
      lfc_latch_hi u_hi (
        .clk (clk),
        .d   (track_in[t]),
        .q   (hi[t])
      );

      lfc_latch_lo u_lo (
        .clk (clk),
        .d   (hi[t]),
        .q   (lo[t])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Input selects
  // ---------------------------------------------------------------------------
  for (genvar m = 0; m < 16; m++) begin : g_select
    logic [3:0]  code;
    logic [15:0] candidates;

    assign code = cfg[64 + 4 * m +: 4];

    // Even selects read even tracks, odd selects odd tracks
    for (genvar c = 0; c < 16; c++) begin : g_candidate
      assign candidates[c] = hi[2 * c + (m % 2)];
    end

    assign select[m] = candidates[code];
  end

  // ---------------------------------------------------------------------------
  // LUTs
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 4; j++) begin : g_lut
    logic [15:0] contents;

    assign contents = cfg[16 * j +: 16];
    assign lut_out[j] = contents[select[4 * j +: 4]];

    lfc_latch_lo u_lut_lo (
      .clk (clk),
      .d   (lut_out[j]),
      .q   (lut_lo[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Switch box
  // ---------------------------------------------------------------------------
  for (genvar o = 0; o < TRACKS; o++) begin : g_switch
    localparam int SIDE = o / LANES;
    localparam int LANE = o % LANES;

    logic [1:0] code;
    logic [3:0] sources;

    assign code = cfg[128 + 2 * o +: 2];
    assign sources[0] = lut_lo[LANE % 4];

    // Code k turns by k sides, lane shifted by k - 2
    for (genvar k = 1; k < 4; k++) begin : g_source
      assign sources[k] = lo[((SIDE + k) % 4) * LANES + (LANE + k + LANES - 2) % LANES];
    end

    assign track_out[o] = sources[code];
  end

endmodule
