// -----------------------------------------------------------------------------
// lfc_global_switch.sv
// Registered switch between quadrants, chip link and neighbours
// -----------------------------------------------------------------------------
module lfc_global_switch (
  input  logic                                 fclk,
  input  logic [lfc_pkg::SWITCH_RESETS-1:0]    frst,
  input  logic [lfc_pkg::GS_SELECT_BITS-1:0]   select,
  input  logic [4*lfc_pkg::GS_TRACKS-1:0]      gs_out,
  output logic [4*lfc_pkg::GS_TRACKS-1:0]      gs_in,
  input  logic [255:0]                         link_in,
  output logic [255:0]                         link_out,
  input  logic [127:0]                         nbw_in,
  output logic [127:0]                         nbw_out,
  input  logic [127:0]                         nbe_in,
  output logic [127:0]                         nbe_out
);

  localparam int TRACKS    = lfc_pkg::GS_TRACKS;
  localparam int CODE_BITS = lfc_pkg::LINK_CODE_BITS;

  // Select word fields
  localparam int LINK_BASE = 8 * TRACKS;
  localparam int WEST_BASE = LINK_BASE + 256 * CODE_BITS;
  localparam int EAST_BASE = WEST_BASE + 256;

  // ---------------------------------------------------------------------------
  // Quadrant inputs
  // ---------------------------------------------------------------------------
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    for (genvar i = 0; i < TRACKS; i++) begin : g_track
      localparam int LINK     = (TRACKS * q + i) % 256;
      localparam int NEIGHBOR = (TRACKS * (q / 2) + i) % 128;

      logic [1:0] code;
      logic [3:0] source;

      assign code = select[2 * (TRACKS * q + i) +: 2];
      assign source[0] = gs_out[TRACKS * (q ^ 2) + i];
      assign source[1] = gs_out[TRACKS * (q ^ 1) + i];
      assign source[2] = link_in[LINK];

      if (q % 2 == 0) begin : g_west
        assign source[3] = nbw_in[NEIGHBOR];
      end else begin : g_east
        assign source[3] = nbe_in[NEIGHBOR];
      end

      localparam int RESET = lfc_pkg::GS_RESET_BASE + q * ((TRACKS + lfc_pkg::RESET_GROUP - 1) / lfc_pkg::RESET_GROUP)
                             + i / lfc_pkg::RESET_GROUP;

      always_ff @(posedge fclk) begin
        if (frst[RESET]) begin
          gs_in[TRACKS * q + i] <= 1'b0;
        end else begin
          gs_in[TRACKS * q + i] <= source[code];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chip link outputs
  // ---------------------------------------------------------------------------
  // With 2-bit codes only the four quadrant sources can be reached
  for (genvar j = 0; j < 256; j++) begin : g_link
    localparam int TRACK = j % TRACKS;

    logic [CODE_BITS-1:0]    code;
    logic [2**CODE_BITS-1:0] source;

    assign code = select[LINK_BASE + CODE_BITS * j +: CODE_BITS];
    assign source[0] = gs_out[TRACK];
    assign source[1] = gs_out[TRACKS + TRACK];
    assign source[2] = gs_out[2 * TRACKS + TRACK];
    assign source[3] = gs_out[3 * TRACKS + TRACK];

    if (CODE_BITS == 3) begin : g_outer
      assign source[4] = link_in[j];
      assign source[5] = nbw_in[j % 128];
      assign source[6] = nbe_in[j % 128];
      assign source[7] = 1'b0;
    end

    always_ff @(posedge fclk) begin
      if (frst[lfc_pkg::LINK_RESET_BASE + j / lfc_pkg::RESET_GROUP]) begin
        link_out[j] <= 1'b0;
      end else begin
        link_out[j] <= source[code];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour outputs
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < 128; j++) begin : g_neighbor
    localparam int TRACK = j % TRACKS;

    logic [1:0] west_code;
    logic [1:0] east_code;
    logic [3:0] west_source;
    logic [3:0] east_source;

    assign west_code = select[WEST_BASE + 2 * j +: 2];
    assign west_source[0] = gs_out[TRACK];
    assign west_source[1] = gs_out[2 * TRACKS + TRACK];
    assign west_source[2] = link_in[j];
    assign west_source[3] = nbe_in[j];

    assign east_code = select[EAST_BASE + 2 * j +: 2];
    assign east_source[0] = gs_out[TRACKS + TRACK];
    assign east_source[1] = gs_out[3 * TRACKS + TRACK];
    assign east_source[2] = link_in[128 + j];
    assign east_source[3] = nbw_in[j];

    always_ff @(posedge fclk) begin
      if (frst[lfc_pkg::WEST_RESET_BASE + j / lfc_pkg::RESET_GROUP]) begin
        nbw_out[j] <= 1'b0;
      end else begin
        nbw_out[j] <= west_source[west_code];
      end
    end
    always_ff @(posedge fclk) begin
      if (frst[lfc_pkg::EAST_RESET_BASE + j / lfc_pkg::RESET_GROUP]) begin
        nbe_out[j] <= 1'b0;
      end else begin
        nbe_out[j] <= east_source[east_code];
      end
    end
  end

endmodule
