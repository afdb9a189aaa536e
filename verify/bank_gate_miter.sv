// -----------------------------------------------------------------------------
// bank_gate_miter.sv
// Row banks behind the designed gate and a forced gate
// -----------------------------------------------------------------------------
module bank_gate_miter (
  input  logic                     fclk,
  input  logic                     frst_n_next,
  input  logic                     scan_en,
  input  logic                     seq_valid,
  input  logic [5:0]               seq_fold,
  input  logic                     ld_valid,
  input  logic                     ld_clear,
  input  logic [4:0]               ld_sram,
  input  logic [5:0]               ld_word,
  input  logic [2:0]               ld_lane,
  input  logic [31:0]              ld_data,
  input  logic [lfc_pkg::ROWS-1:0] lut_data,
  input  logic [lfc_pkg::ROWS-1:0] switch_data
);

  localparam int ROWS = lfc_pkg::ROWS;

  logic            rst;
  logic [ROWS-1:0] bank_enable;
  logic [ROWS-1:0] bank_load;

  // ---------------------------------------------------------------------------
  // Legal use
  // ---------------------------------------------------------------------------
  // frst_n, the top's synchronous fold reset, changes on the rising fclk edge.
  // scan_en is free, and so is frst_n while scan_en is high (the top holds it
  // high then). A fold reset ends only after 8 edges in a row with frst_n and
  // scan_en low, and one such reset follows power-up and every shift before
  // the banks are compared.
  logic       frst_n = 1'b0;
  logic [3:0] held = '0;
  logic       checking = 1'b0;

  always_ff @(posedge fclk) begin
    frst_n <= frst_n_next;
    if (frst_n || scan_en) begin
      held <= '0;
    end else if (held < 4'd8) begin
      held <= held + 4'd1;
    end
    if (scan_en) begin
      checking <= 1'b0;
    end else if (held == 4'd8) begin
      checking <= 1'b1;
    end
  end

  always_comb begin
    if (!frst_n && frst_n_next && !scan_en) begin
      assume (held == 4'd8);
    end
    if (!checking && !scan_en) begin
      assume (!frst_n_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Enable and load pipeline as designed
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
    .sram_data   ()
  );

  // ---------------------------------------------------------------------------
  // One bank bit of each half per row, written as in lfc_tile
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic designed_clk;
    logic forced_clk;
    logic designed_lut;
    logic designed_switch;
    logic forced_lut;
    logic forced_switch;

    lfc_clock_gate u_designed (
      .clk     (fclk),
      .enable  (bank_enable[r]),
      .scan_en (scan_en),
      .gclk    (designed_clk)
    );

    lfc_clock_gate u_forced (
      .clk     (fclk),
      .enable  (1'b1),
      .scan_en (scan_en),
      .gclk    (forced_clk)
    );

    always_ff @(posedge designed_clk) designed_lut <= bank_load[r] ? lut_data[r] : 1'b0;
    always_ff @(negedge designed_clk) designed_switch <= bank_load[r] ? switch_data[r] : 1'b0;
    always_ff @(posedge forced_clk) forced_lut <= bank_load[r] ? lut_data[r] : 1'b0;
    always_ff @(negedge forced_clk) forced_switch <= bank_load[r] ? switch_data[r] : 1'b0;

    always_comb begin
      if (checking) begin
        assert (designed_lut == forced_lut && designed_switch == forced_switch);
      end
    end
  end

endmodule
