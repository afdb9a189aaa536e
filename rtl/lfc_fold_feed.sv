// -----------------------------------------------------------------------------
// lfc_fold_feed.sv
// Register stage of the fold address and load lanes
// -----------------------------------------------------------------------------
module lfc_fold_feed #(
  parameter int INDEX_BITS = 5
) (
  input  logic                  fclk,
  input  logic                  seq_valid_in,
  input  logic [5:0]            seq_fold_in,
  input  logic                  ld_valid_in,
  input  logic                  ld_clear_in,
  input  logic [INDEX_BITS-1:0] ld_sram_in,
  input  logic [5:0]            ld_word_in,
  input  logic [2:0]            ld_lane_in,
  input  logic [31:0]           ld_data_in,
  output logic                  seq_valid,
  output logic [5:0]            seq_fold,
  output logic                  ld_valid,
  output logic                  ld_clear,
  output logic [INDEX_BITS-1:0] ld_sram,
  output logic [5:0]            ld_word,
  output logic [2:0]            ld_lane,
  output logic [31:0]           ld_data
);

  // No reset: the stage copies the sequencer and the loader, which clear from
  // the first edges of the fold reset, one edge later
  always_ff @(posedge fclk) begin
    seq_valid <= seq_valid_in;
    seq_fold  <= seq_fold_in;
    ld_valid  <= ld_valid_in;
    ld_clear  <= ld_clear_in;
    ld_sram   <= ld_sram_in;
    ld_word   <= ld_word_in;
    ld_lane   <= ld_lane_in;
    ld_data   <= ld_data_in;
  end

endmodule
