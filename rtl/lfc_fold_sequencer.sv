// -----------------------------------------------------------------------------
// lfc_fold_sequencer.sv
// Fold address sequencer with run, sync, drain and clear
// -----------------------------------------------------------------------------
module lfc_fold_sequencer (
  input  logic       fclk,
  input  logic       frst,
  input  logic       fsync_in,
  input  logic       ctrl_write,
  input  logic       ctrl_run,
  input  logic       ctrl_sync_enable,
  input  logic       folds_write,
  input  logic [5:0] folds_value,
  input  logic       clear_start,
  output logic       seq_valid,
  output logic [5:0] seq_fold,
  output logic       running,
  output logic       drained,
  output logic       clear_active
);

  logic       fsync_q;
  logic       run;
  logic       sync_enable;
  logic [5:0] fold_count;
  logic [3:0] drain_count;
  logic       halt;
  logic       start;
  logic       restart;
  logic       last_fold;

  // ---------------------------------------------------------------------------
  // Fold sync pin register
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (frst) begin
      fsync_q <= 1'b0;
    end else begin
      fsync_q <= fsync_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state and fold count
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (frst) begin
      run <= 1'b0;
      sync_enable <= 1'b0;
    end else if (ctrl_write) begin
      run <= ctrl_run;
      sync_enable <= ctrl_sync_enable;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      fold_count <= 6'd63;
    end else if (folds_write) begin
      fold_count <= folds_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Fold issue
  // ---------------------------------------------------------------------------
  // A write with run = 1 and sync_enable = 0 starts at once, also from the armed state
  assign halt = ctrl_write && !ctrl_run;
  assign start = ctrl_write && ctrl_run && !ctrl_sync_enable && !seq_valid;
  assign restart = run && sync_enable && fsync_q;
  assign last_fold = seq_fold == fold_count;

  always_ff @(posedge fclk) begin
    if (frst) begin
      seq_valid <= 1'b0;
    end else if (halt) begin
      seq_valid <= 1'b0;
    end else if (start || restart) begin
      seq_valid <= 1'b1;
    end
  end

  // The fold address also counts the 64 words of a clear, with seq_valid low
  always_ff @(posedge fclk) begin
    if (frst) begin
      seq_fold <= '0;
    end else if (clear_start || start || restart) begin
      seq_fold <= '0;
    end else if (seq_valid && last_fold) begin
      seq_fold <= '0;
    end else if (seq_valid || clear_active) begin
      seq_fold <= seq_fold + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear and drain
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (frst) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (&seq_fold) begin
      clear_active <= 1'b0;
    end
  end

  // Drained in the ninth cycle after the last issued fold
  always_ff @(posedge fclk) begin
    if (frst) begin
      drain_count <= '0;
    end else if (seq_valid) begin
      drain_count <= 4'd8;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign drained = !seq_valid && drain_count == 4'd0;
  assign running = run;

endmodule
