// -----------------------------------------------------------------------------
// lfc_top_config.sv
// Global-switch SRAMs, lane loader and select pipeline
// -----------------------------------------------------------------------------
module lfc_top_config (
  input  logic                                fclk,
  input  logic                                frst,
  input  logic [lfc_pkg::TOP_SRAMS-1:0]       select_reset,
  input  logic                                scan_en,
  input  logic                                seq_valid,
  input  logic [5:0]                          seq_fold,
  input  logic                                ld_valid,
  input  logic                                ld_clear,
  input  logic [2:0]                          ld_sram,
  input  logic [5:0]                          ld_word,
  input  logic [2:0]                          ld_lane,
  input  logic [31:0]                         ld_data,
  output logic [lfc_pkg::GS_SELECT_BITS-1:0]  select
);

  localparam int SRAMS       = lfc_pkg::TOP_SRAMS;
  localparam int SELECT_BITS = lfc_pkg::GS_SELECT_BITS;

  // Bits of the select word that the switch fields use, the rest stay 0
  localparam int USED_BITS   = 8 * lfc_pkg::GS_TRACKS + 256 * lfc_pkg::LINK_CODE_BITS + 512;

  logic [255:0]         lane_data;
  logic [SRAMS-1:0]     sram_ce;
  logic [SRAMS-1:0]     sram_we;
  logic [5:0]           sram_addr [1];
  logic [256*SRAMS-1:0] read_data;

  logic                 fetch_valid;

  // ---------------------------------------------------------------------------
  // Lane assembly and SRAM pin registers
  // ---------------------------------------------------------------------------
  lfc_lane_assembly #(
    .SRAMS      (SRAMS),
    .INDEX_BITS (3)
  ) u_lanes (
    .fclk      (fclk),
    .rst       (frst),
    .scan_en   (scan_en),
    .seq_valid (seq_valid),
    .seq_fold  (seq_fold),
    .ld_valid  (ld_valid),
    .ld_clear  (ld_clear),
    .ld_sram   (ld_sram),
    .ld_word   (ld_word),
    .ld_lane   (ld_lane),
    .ld_data   (ld_data),
    .lane_data (lane_data),
    .sram_ce   (sram_ce),
    .sram_we   (sram_we),
    .sram_addr (sram_addr)
  );

  // ---------------------------------------------------------------------------
  // Configuration SRAMs
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < SRAMS; g++) begin : g_sram
    lfc_cfg_sram u_sram (
      .clk     (fclk),
      .ce      (sram_ce[g]),
      .we      (sram_we[g]),
      .addr    (sram_addr[0]),
      .wd      (lane_data),
      .rd      (read_data[256 * g +: 256]),
      .scan_en (scan_en)
    );
  end

  // ---------------------------------------------------------------------------
  // Select pipeline
  // ---------------------------------------------------------------------------
  // Zeros whenever no fold is in flight, so the switch selects code 0 while
  // halted. Each SRAM's share of the select word has its own copies of the
  // fold reset and of the read valid, since the shares lie far apart along
  // the arms.
  always_ff @(posedge fclk) begin
    if (frst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= seq_valid;
    end
  end

  for (genvar g = 0; g < SRAMS; g++) begin : g_select
    localparam int LOW  = 256 * g;
    localparam int BITS = (USED_BITS - LOW < 256) ? USED_BITS - LOW : 256;
    if (LOW < USED_BITS) begin : g_used
      logic read_valid;

      always_ff @(posedge fclk) begin
        if (select_reset[g]) begin
          read_valid <= 1'b0;
        end else begin
          read_valid <= fetch_valid;
        end
      end

      always_ff @(posedge fclk) begin
        if (select_reset[g]) begin
          select[LOW +: BITS] <= '0;
        end else if (read_valid) begin
          select[LOW +: BITS] <= read_data[LOW +: BITS];
        end else begin
          select[LOW +: BITS] <= '0;
        end
      end
    end
  end

  if (USED_BITS < SELECT_BITS) begin : g_unused
    assign select[SELECT_BITS-1:USED_BITS] = '0;
  end

endmodule
