// -----------------------------------------------------------------------------
// lfc_top_config.sv
// Global-switch SRAMs, lane loader and select pipeline
// -----------------------------------------------------------------------------
module lfc_top_config (
  input  logic                                fclk,
  input  logic                                frst,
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

  logic [2:0]           lane_count;
  logic [2:0]           tag_sram;
  logic [5:0]           tag_word;
  logic                 tag_match;
  logic                 lane_accept;
  logic                 clear_step;
  logic                 word_done;
  logic [255:0]         lane_data;

  logic [SRAMS-1:0]     write_request;
  logic [SRAMS-1:0]     sram_ce;
  logic [SRAMS-1:0]     sram_we;
  logic [5:0]           sram_addr;
  logic [256*SRAMS-1:0] read_data;

  logic                 fetch_valid;
  logic                 read_valid;

  // ---------------------------------------------------------------------------
  // Lane assembly
  // ---------------------------------------------------------------------------
  // Lane 0 restarts with its tag, lane n needs lanes 0..n-1 of the same tag held.
  // A held lane sent again (a request repeated across a configuration reset)
  // overwrites itself and keeps the count.
  assign tag_match = (tag_sram == ld_sram) && (tag_word == ld_word);
  assign clear_step = ld_valid && ld_clear;
  assign lane_accept = ld_valid && !ld_clear && ((ld_lane == 3'd0) || (tag_match && lane_count != 3'd0 && ld_lane <= lane_count));
  assign word_done = lane_accept && (ld_lane == 3'd7);

  always_ff @(posedge fclk) begin
    if (frst) begin
      lane_count <= '0;
    end else if (lane_accept) begin
      if (ld_lane == 3'd0 || ld_lane == lane_count) begin
        lane_count <= ld_lane + 3'd1;
      end
    end else if (ld_valid) begin
      lane_count <= '0;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      tag_sram <= '0;
      tag_word <= '0;
    end else if (lane_accept) begin
      tag_sram <= ld_sram;
      tag_word <= ld_word;
    end
  end

  // Lane registers drive the SRAM write data, and a clear step zeroes them
  for (genvar n = 0; n < 8; n++) begin : g_lane
    always_ff @(posedge fclk) begin
      if (clear_step) begin
        lane_data[32 * n +: 32] <= '0;
      end else if (lane_accept && ld_lane == 3'(n)) begin
        lane_data[32 * n +: 32] <= ld_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pin registers
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < SRAMS; g++) begin : g_sram_pins
    assign write_request[g] = clear_step || (word_done && ld_sram == 3'(g));

    always_ff @(posedge fclk) begin
      sram_ce[g] <= seq_valid || write_request[g];
      sram_we[g] <= write_request[g] && !seq_valid;
    end
  end

  always_ff @(posedge fclk) begin
    sram_addr <= seq_valid ? seq_fold : ld_word;
  end

  // ---------------------------------------------------------------------------
  // Configuration SRAMs
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < SRAMS; g++) begin : g_sram
    lfc_cfg_sram u_sram (
      .clk     (fclk),
      .ce      (sram_ce[g]),
      .we      (sram_we[g]),
      .addr    (sram_addr),
      .wd      (lane_data),
      .rd      (read_data[256 * g +: 256]),
      .scan_en (scan_en)
    );
  end

  // ---------------------------------------------------------------------------
  // Select pipeline
  // ---------------------------------------------------------------------------
  // Zeros whenever no fold is in flight, so the switch selects code 0 while halted
  always_ff @(posedge fclk) begin
    if (frst) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch_valid <= seq_valid;
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      select[USED_BITS-1:0] <= '0;
    end else if (read_valid) begin
      select[USED_BITS-1:0] <= read_data[USED_BITS-1:0];
    end else begin
      select[USED_BITS-1:0] <= '0;
    end
  end

  if (USED_BITS < SELECT_BITS) begin : g_unused
    assign select[SELECT_BITS-1:USED_BITS] = '0;
  end

endmodule
