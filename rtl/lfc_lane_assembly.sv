// -----------------------------------------------------------------------------
// lfc_lane_assembly.sv
// Lane assembly and SRAM pin registers of a loader
// -----------------------------------------------------------------------------
module lfc_lane_assembly #(
  parameter int SRAMS          = 8,
  parameter int INDEX_BITS     = $clog2(SRAMS),
  parameter int ADDRESS_COPIES = 1
) (
  input  logic                  fclk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  seq_valid,
  input  logic [5:0]            seq_fold,
  input  logic                  ld_valid,
  input  logic                  ld_clear,
  input  logic [INDEX_BITS-1:0] ld_sram,
  input  logic [5:0]            ld_word,
  input  logic [2:0]            ld_lane,
  input  logic [31:0]           ld_data,
  output logic [255:0]          lane_data,
  output logic [SRAMS-1:0]      sram_ce,
  output logic [SRAMS-1:0]      sram_we,
  output logic [5:0]            sram_addr [ADDRESS_COPIES]
);

  logic [2:0]            lane_count;
  logic [INDEX_BITS-1:0] tag_sram;
  logic [5:0]            tag_word;
  logic                  tag_match;
  logic                  lane_accept;
  logic                  clear_step;
  logic                  word_done;
  logic [SRAMS-1:0]      write_request;
  logic [SRAMS-1:0]      write_pin;
  logic                  write_lock;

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

  // A clear step also drops a partly assembled word
  always_ff @(posedge fclk) begin
    if (rst) begin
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
    if (rst) begin
      tag_sram <= '0;
      tag_word <= '0;
    end else if (lane_accept) begin
      tag_sram <= ld_sram;
      tag_word <= ld_word;
    end
  end

  // Lane registers drive the SRAM write data directly, and a clear step zeroes them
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
  // A fold read wins over a write, which the loader never sends while running
  for (genvar s = 0; s < SRAMS; s++) begin : g_sram_pins
    assign write_request[s] = clear_step || (word_done && ld_sram == INDEX_BITS'(s));

    always_ff @(posedge fclk) begin
      sram_ce[s] <= seq_valid || write_request[s];
      write_pin[s] <= write_request[s] && !seq_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Write lock after scan
  // ---------------------------------------------------------------------------
  lfc_write_lock u_write_lock (
    .clk     (fclk),
    .rst     (rst),
    .scan_en (scan_en),
    .lock    (write_lock)
  );

  assign sram_we = write_pin & {SRAMS{~write_lock}};

  for (genvar c = 0; c < ADDRESS_COPIES; c++) begin : g_address
    always_ff @(posedge fclk) begin
      sram_addr[c] <= seq_valid ? seq_fold : ld_word;
    end
  end

endmodule
