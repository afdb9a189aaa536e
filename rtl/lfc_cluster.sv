// -----------------------------------------------------------------------------
// lfc_cluster.sv
// Cluster top: quadrants, global switch, loader, sequencer
// -----------------------------------------------------------------------------
module lfc_cluster (
  input  logic                             fclk,
  input  logic                             cclk,
  input  logic                             frst_n,
  input  logic                             crst_n,
  input  logic [255:0]                     link_in,
  output logic [255:0]                     link_out,
  input  logic [127:0]                     nbw_in,
  output logic [127:0]                     nbw_out,
  input  logic [127:0]                     nbe_in,
  output logic [127:0]                     nbe_out,
  input  logic                             fsync_in,
  input  logic                             rp_req,
  input  logic                             rp_we,
  input  logic [15:0]                      rp_addr,
  input  logic [31:0]                      rp_wdata,
  output logic                             rp_ack,
  output logic [31:0]                      rp_rdata,
  input  logic [12*lfc_pkg::ROWS-1:0]      fuse_repair,
  input  logic                             scan_en,
  input  logic [lfc_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [lfc_pkg::SCAN_CHAINS-1:0]  scan_out
);

  localparam int ROWS        = lfc_pkg::ROWS;
  localparam int TRACKS      = lfc_pkg::GS_TRACKS;
  localparam int QUAD_CHAINS = lfc_pkg::QUAD_CHAINS;
  localparam int QUAD_FUSES  = 3 * ROWS;

  // Resets
  logic                              fold_reset;
  logic                              fold_reset_n;
  logic                              fold_reset_arm;
  logic [lfc_pkg::TOP_SRAMS-1:0]     select_reset;
  logic [lfc_pkg::SWITCH_RESETS-1:0] switch_reset;
  logic                              config_reset;

  // Sequencer and loader
  logic                              seq_valid;
  logic [5:0]                        seq_fold;
  logic                              running;
  logic                              drained;
  logic                              clear_active;
  logic                              ctrl_write;
  logic                              ctrl_run;
  logic                              ctrl_sync_enable;
  logic                              folds_write;
  logic [5:0]                        folds_value;
  logic                              clear_start;
  logic [3:0]                        ld_valid;
  logic                              ld_top_valid;
  logic                              ld_clear;
  logic [4:0]                        ld_sram;
  logic [5:0]                        ld_word;
  logic [2:0]                        ld_lane;
  logic [31:0]                       ld_data;

  // Fold feed stages: one for each quadrant, one for the top SRAMs
  logic [4:0]                        feed_valid_in;
  logic [4:0]                        feed_seq_valid;
  logic [5:0]                        feed_seq_fold [5];
  logic [4:0]                        feed_ld_valid;
  logic [4:0]                        feed_ld_clear;
  logic [4:0]                        feed_ld_sram [5];
  logic [5:0]                        feed_ld_word [5];
  logic [2:0]                        feed_ld_lane [5];
  logic [31:0]                       feed_ld_data [5];

  // Global switch
  logic [lfc_pkg::GS_SELECT_BITS-1:0] select;
  logic [4*TRACKS-1:0]               gs_in;
  logic [4*TRACKS-1:0]               gs_out;
  logic [255:0]                      link_in_q;
  logic [255:0]                      link_out_d;
  logic [127:0]                      nbw_in_q;
  logic [127:0]                      nbw_out_d;
  logic [127:0]                      nbe_in_q;
  logic [127:0]                      nbe_out_d;

  // Fuses and scan
  logic [12*ROWS-1:0]                fuse_pin;
  logic [12*ROWS-1:0]                fuse_stage;
  logic [4*QUAD_CHAINS-1:0]          quad_scan_out;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  // The fold reset's last stage has a copy for each SRAM's share of the
  // select word, which lies along the arms far from the south band
  lfc_reset_sync #(
    .COPIES (1 + lfc_pkg::TOP_SRAMS)
  ) u_fold_reset_sync (
    .clk        (fclk),
    .rst_n      (frst_n),
    .scan_en    (scan_en),
    .rst_active ({select_reset, fold_reset})
  );

  lfc_reset_sync u_config_reset_sync (
    .clk        (cclk),
    .rst_n      (crst_n),
    .scan_en    (scan_en),
    .rst_active (config_reset)
  );

  assign fold_reset_n = ~fold_reset;

  // The switch and the pin registers take the fold reset through one register in
  // the arm, because they lie a long hop from the south band
  always_ff @(posedge fclk) begin
    fold_reset_arm <= fold_reset;
  end

  // The switch registers take equal copies of it, one for every 16 of them,
  // each beside its group along the arm
  always_ff @(posedge fclk) begin
    switch_reset <= {lfc_pkg::SWITCH_RESETS{fold_reset}};
  end

  // ---------------------------------------------------------------------------
  // Fuse pin registers
  // ---------------------------------------------------------------------------
  // Static setting, so no reset. The second stage is split per quadrant by the
  // placement, one group towards each port edge.
  always_ff @(posedge fclk) begin
    fuse_pin <= fuse_repair;
  end

  always_ff @(posedge fclk) begin
    fuse_stage <= fuse_pin;
  end

  // ---------------------------------------------------------------------------
  // Sequencer, loader and top configuration
  // ---------------------------------------------------------------------------
  lfc_fold_sequencer u_sequencer (
    .fclk             (fclk),
    .frst             (fold_reset),
    .fsync_in         (fsync_in),
    .ctrl_write       (ctrl_write),
    .ctrl_run         (ctrl_run),
    .ctrl_sync_enable (ctrl_sync_enable),
    .folds_write      (folds_write),
    .folds_value      (folds_value),
    .clear_start      (clear_start),
    .seq_valid        (seq_valid),
    .seq_fold         (seq_fold),
    .running          (running),
    .drained          (drained),
    .clear_active     (clear_active)
  );

  lfc_loader u_loader (
    .cclk             (cclk),
    .crst             (config_reset),
    .crst_n           (crst_n),
    .rp_req           (rp_req),
    .rp_we            (rp_we),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .fclk             (fclk),
    .frst             (fold_reset),
    .running          (running),
    .drained          (drained),
    .clear_active     (clear_active),
    .clear_word       (seq_fold),
    .ctrl_write       (ctrl_write),
    .ctrl_run         (ctrl_run),
    .ctrl_sync_enable (ctrl_sync_enable),
    .folds_write      (folds_write),
    .folds_value      (folds_value),
    .clear_start      (clear_start),
    .ld_valid         (ld_valid),
    .ld_top_valid     (ld_top_valid),
    .ld_clear         (ld_clear),
    .ld_sram          (ld_sram),
    .ld_word          (ld_word),
    .ld_lane          (ld_lane),
    .ld_data          (ld_data)
  );

  // The address and the load lanes reach the quadrants and the top SRAMs
  // through one register stage, beside each quadrant's control pins and beside
  // the top SRAMs, so that the hop from the sequencer and the loader has a
  // cycle of its own. The fold address therefore leads its configuration by
  // four cycles. Stage 4 feeds the top configuration.
  assign feed_valid_in = {ld_top_valid, ld_valid};

  for (genvar f = 0; f < 5; f++) begin : g_feed
    lfc_fold_feed u_feed (
      .fclk         (fclk),
      .seq_valid_in (seq_valid),
      .seq_fold_in  (seq_fold),
      .ld_valid_in  (feed_valid_in[f]),
      .ld_clear_in  (ld_clear),
      .ld_sram_in   (ld_sram),
      .ld_word_in   (ld_word),
      .ld_lane_in   (ld_lane),
      .ld_data_in   (ld_data),
      .seq_valid    (feed_seq_valid[f]),
      .seq_fold     (feed_seq_fold[f]),
      .ld_valid     (feed_ld_valid[f]),
      .ld_clear     (feed_ld_clear[f]),
      .ld_sram      (feed_ld_sram[f]),
      .ld_word      (feed_ld_word[f]),
      .ld_lane      (feed_ld_lane[f]),
      .ld_data      (feed_ld_data[f])
    );
  end

  lfc_top_config u_top_config (
    .fclk         (fclk),
    .frst         (fold_reset),
    .select_reset (select_reset),
    .scan_en      (scan_en),
    .seq_valid    (feed_seq_valid[4]),
    .seq_fold     (feed_seq_fold[4]),
    .ld_valid     (feed_ld_valid[4]),
    .ld_clear     (feed_ld_clear[4]),
    .ld_sram      (feed_ld_sram[4][2:0]),
    .ld_word      (feed_ld_word[4]),
    .ld_lane      (feed_ld_lane[4]),
    .ld_data      (feed_ld_data[4]),
    .select       (select)
  );

  // ---------------------------------------------------------------------------
  // Global switch and pin registers
  // ---------------------------------------------------------------------------
  lfc_global_switch u_global_switch (
    .fclk     (fclk),
    .frst     (switch_reset),
    .select   (select),
    .gs_out   (gs_out),
    .gs_in    (gs_in),
    .link_in  (link_in_q),
    .link_out (link_out_d),
    .nbw_in   (nbw_in_q),
    .nbw_out  (nbw_out_d),
    .nbe_in   (nbe_in_q),
    .nbe_out  (nbe_out_d)
  );

  lfc_pin_port #(.WIDTH (256)) u_link_port (
    .fclk        (fclk),
    .frst        (fold_reset_arm),
    .pin_in      (link_in),
    .pin_out     (link_out),
    .to_switch   (link_in_q),
    .from_switch (link_out_d)
  );

  lfc_pin_port #(.WIDTH (128)) u_nbw_port (
    .fclk        (fclk),
    .frst        (fold_reset_arm),
    .pin_in      (nbw_in),
    .pin_out     (nbw_out),
    .to_switch   (nbw_in_q),
    .from_switch (nbw_out_d)
  );

  lfc_pin_port #(.WIDTH (128)) u_nbe_port (
    .fclk        (fclk),
    .frst        (fold_reset_arm),
    .pin_in      (nbe_in),
    .pin_out     (nbe_out),
    .to_switch   (nbe_in_q),
    .from_switch (nbe_out_d)
  );

  // ---------------------------------------------------------------------------
  // Quadrants
  // ---------------------------------------------------------------------------
  lfc_quadrant u_quad_nw (
    .fclk        (fclk),
    .frst_n      (fold_reset_n),
    .seq_valid   (feed_seq_valid[0]),
    .seq_fold    (feed_seq_fold[0]),
    .ld_valid    (feed_ld_valid[0]),
    .ld_clear    (feed_ld_clear[0]),
    .ld_sram     (feed_ld_sram[0]),
    .ld_word     (feed_ld_word[0]),
    .ld_lane     (feed_ld_lane[0]),
    .ld_data     (feed_ld_data[0]),
    .gs_in       (gs_in[0 +: TRACKS]),
    .gs_out      (gs_out[0 +: TRACKS]),
    .fuse_repair (fuse_stage[0 +: QUAD_FUSES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 +: QUAD_CHAINS]),
    .scan_out    (quad_scan_out[0 +: QUAD_CHAINS])
  );

  lfc_quadrant u_quad_ne (
    .fclk        (fclk),
    .frst_n      (fold_reset_n),
    .seq_valid   (feed_seq_valid[1]),
    .seq_fold    (feed_seq_fold[1]),
    .ld_valid    (feed_ld_valid[1]),
    .ld_clear    (feed_ld_clear[1]),
    .ld_sram     (feed_ld_sram[1]),
    .ld_word     (feed_ld_word[1]),
    .ld_lane     (feed_ld_lane[1]),
    .ld_data     (feed_ld_data[1]),
    .gs_in       (gs_in[TRACKS +: TRACKS]),
    .gs_out      (gs_out[TRACKS +: TRACKS]),
    .fuse_repair (fuse_stage[QUAD_FUSES +: QUAD_FUSES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (quad_scan_out[QUAD_CHAINS +: QUAD_CHAINS])
  );

  lfc_quadrant u_quad_sw (
    .fclk        (fclk),
    .frst_n      (fold_reset_n),
    .seq_valid   (feed_seq_valid[2]),
    .seq_fold    (feed_seq_fold[2]),
    .ld_valid    (feed_ld_valid[2]),
    .ld_clear    (feed_ld_clear[2]),
    .ld_sram     (feed_ld_sram[2]),
    .ld_word     (feed_ld_word[2]),
    .ld_lane     (feed_ld_lane[2]),
    .ld_data     (feed_ld_data[2]),
    .gs_in       (gs_in[2 * TRACKS +: TRACKS]),
    .gs_out      (gs_out[2 * TRACKS +: TRACKS]),
    .fuse_repair (fuse_stage[2 * QUAD_FUSES +: QUAD_FUSES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (quad_scan_out[2 * QUAD_CHAINS +: QUAD_CHAINS])
  );

  lfc_quadrant u_quad_se (
    .fclk        (fclk),
    .frst_n      (fold_reset_n),
    .seq_valid   (feed_seq_valid[3]),
    .seq_fold    (feed_seq_fold[3]),
    .ld_valid    (feed_ld_valid[3]),
    .ld_clear    (feed_ld_clear[3]),
    .ld_sram     (feed_ld_sram[3]),
    .ld_word     (feed_ld_word[3]),
    .ld_lane     (feed_ld_lane[3]),
    .ld_data     (feed_ld_data[3]),
    .gs_in       (gs_in[3 * TRACKS +: TRACKS]),
    .gs_out      (gs_out[3 * TRACKS +: TRACKS]),
    .fuse_repair (fuse_stage[3 * QUAD_FUSES +: QUAD_FUSES]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out    (quad_scan_out[3 * QUAD_CHAINS +: QUAD_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched by the flow
  assign scan_out = {{(lfc_pkg::SCAN_CHAINS - 4 * QUAD_CHAINS){1'b0}}, quad_scan_out};

endmodule
