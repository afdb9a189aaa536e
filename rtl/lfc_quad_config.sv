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

  logic [2:0]            lane_count;
  logic [4:0]            tag_sram;
  logic [5:0]            tag_word;
  logic                  tag_match;
  logic                  lane_accept;
  logic                  clear_step;
  logic                  word_done;
  logic [255:0]          lane_data;

  logic [QUAD_SRAMS-1:0] write_request;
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
  // Lane assembly
  // ---------------------------------------------------------------------------
  // Lane 0 restarts with its tag, lane n needs lanes 0..n-1 of the same tag held.
  // A held lane sent again (a request repeated across a configuration reset)
  // overwrites itself and keeps the count.
  assign tag_match = (tag_sram == ld_sram_q) && (tag_word == ld_word_q);
  assign clear_step = ld_valid_q && ld_clear_q;
  assign lane_accept = ld_valid_q && !ld_clear_q && ((ld_lane_q == 3'd0) || (tag_match && lane_count != 3'd0 && ld_lane_q <= lane_count));
  assign word_done = lane_accept && (ld_lane_q == 3'd7);

  // A clear step also drops a partly assembled word
  always_ff @(posedge fclk) begin
    if (rst) begin
      lane_count <= '0;
    end else if (lane_accept) begin
      if (ld_lane_q == 3'd0 || ld_lane_q == lane_count) begin
        lane_count <= ld_lane_q + 3'd1;
      end
    end else if (ld_valid_q) begin
      lane_count <= '0;
    end
  end

  always_ff @(posedge fclk) begin
    if (rst) begin
      tag_sram <= '0;
      tag_word <= '0;
    end else if (lane_accept) begin
      tag_sram <= ld_sram_q;
      tag_word <= ld_word_q;
    end
  end

  // Lane registers drive the SRAM write data directly, and a clear step zeroes them
  for (genvar n = 0; n < 8; n++) begin : g_lane
    always_ff @(posedge fclk) begin
      if (clear_step) begin
        lane_data[32 * n +: 32] <= '0;
      end else if (lane_accept && ld_lane_q == 3'(n)) begin
        lane_data[32 * n +: 32] <= ld_data_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pin registers
  // ---------------------------------------------------------------------------
  // A fold read wins over a write, which the loader never sends while running
  for (genvar s = 0; s < QUAD_SRAMS; s++) begin : g_sram_pins
    assign write_request[s] = clear_step || (word_done && ld_sram_q == 5'(s));

    always_ff @(posedge fclk) begin
      sram_ce[s] <= seq_valid || write_request[s];
      sram_we[s] <= write_request[s] && !seq_valid;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_address
    always_ff @(posedge fclk) begin
      sram_addr[r] <= seq_valid ? seq_fold : ld_word_q;
    end
  end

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
