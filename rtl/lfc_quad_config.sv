// -----------------------------------------------------------------------------
// lfc_quad_config.sv
// Quadrant configuration SRAMs, fold address and lane loader
// -----------------------------------------------------------------------------
module lfc_quad_config (
  input  logic                                 fclk,
  input  logic                                 frst_n,
  input  logic                                 scan_en,
  output logic                                 rst,
  input  logic                                 seq_valid,
  input  logic [5:0]                           seq_fold,
  input  logic                                 ld_valid,
  input  logic                                 ld_clear,
  input  logic [4:0]                           ld_sram,
  input  logic [5:0]                           ld_word,
  input  logic [2:0]                           ld_lane,
  input  logic [31:0]                          ld_data,
  output logic [lfc_pkg::ROWS-1:0]             bank_enable,
  output logic [lfc_pkg::ROWS-1:0]             bank_load,
  output logic [lfc_pkg::QUAD_SRAMS*256-1:0]   sram_data
);

  localparam int ROWS       = lfc_pkg::ROWS;
  localparam int QUAD_SRAMS = lfc_pkg::QUAD_SRAMS;

  logic                  fold_reset;

  logic                  ld_valid_q;
  logic                  ld_clear_q;
  logic [4:0]            ld_sram_q;
  logic [5:0]            ld_word_q;
  logic [2:0]            ld_lane_q;
  logic [31:0]           ld_data_q;

  logic [255:0]          lane_data;
  logic [QUAD_SRAMS-1:0] sram_ce;
  logic [QUAD_SRAMS-1:0] sram_we;
  logic [5:0]            sram_addr [ROWS];

  logic                  read_valid;
  logic                  drain;

  // ---------------------------------------------------------------------------
  // Fold reset register
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    fold_reset <= ~frst_n;
  end

  assign rst = fold_reset & ~scan_en;

  // ---------------------------------------------------------------------------
  // Load pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (rst) begin
      ld_valid_q <= 1'b0;
      ld_clear_q <= 1'b0;
      ld_sram_q <= '0;
      ld_word_q <= '0;
      ld_lane_q <= '0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_clear_q <= ld_clear;
      ld_sram_q <= ld_sram;
      ld_word_q <= ld_word;
      ld_lane_q <= ld_lane;
    end
  end

  always_ff @(posedge fclk) begin
    ld_data_q <= ld_data;
  end

  // ---------------------------------------------------------------------------
  // Lane assembly and SRAM pin registers
  // ---------------------------------------------------------------------------
  // One address copy per row of SRAMs
  lfc_lane_assembly #(
    .SRAMS          (QUAD_SRAMS),
    .INDEX_BITS     (5),
    .ADDRESS_COPIES (ROWS)
  ) u_lanes (
    .fclk      (fclk),
    .rst       (rst),
    .scan_en   (scan_en),
    .seq_valid (seq_valid),
    .seq_fold  (seq_fold),
    .ld_valid  (ld_valid_q),
    .ld_clear  (ld_clear_q),
    .ld_sram   (ld_sram_q),
    .ld_word   (ld_word_q),
    .ld_lane   (ld_lane_q),
    .ld_data   (ld_data_q),
    .lane_data (lane_data),
    .sram_ce   (sram_ce),
    .sram_we   (sram_we),
    .sram_addr (sram_addr)
  );

  // ---------------------------------------------------------------------------
  // Configuration SRAMs
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < QUAD_SRAMS; s++) begin : g_sram
    lfc_cfg_sram u_sram (
      .clk     (fclk),
      .ce      (sram_ce[s]),
      .we      (sram_we[s]),
      .addr    (sram_addr[s / 3]),
      .wd      (lane_data),
      .rd      (sram_data[256 * s +: 256]),
      .scan_en (scan_en)
    );
  end

  // ---------------------------------------------------------------------------
  // Valid pipeline and bank clock enable
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (rst) begin
      read_valid <= 1'b0;
      drain <= 1'b0;
    end else begin
      read_valid <= seq_valid;
      drain <= bank_load[0];
    end
  end

  // One bank_load copy per row because each drives 768 bank inputs
  for (genvar r = 0; r < ROWS; r++) begin : g_row_load
    always_ff @(posedge fclk) begin
      if (rst) begin
        bank_load[r] <= 1'b0;
      end else begin
        bank_load[r] <= read_valid;
      end
    end

    // The gated clock runs for the read, the load and one zero load after it, and
    // runs throughout reset so that the banks clear
    assign bank_enable[r] = read_valid || bank_load[r] || drain || rst;
  end

endmodule
