// -----------------------------------------------------------------------------
// lfc_loader.sv
// Register port, status registers and fold-domain command crossing
// -----------------------------------------------------------------------------
module lfc_loader (
  // Register port
  input  logic        cclk,
  input  logic        crst,
  input  logic        crst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // Sequencer
  input  logic        fclk,
  input  logic        frst,
  input  logic        running,
  input  logic        drained,
  input  logic        clear_active,
  input  logic [5:0]  clear_word,
  output logic        ctrl_write,
  output logic        ctrl_run,
  output logic        ctrl_sync_enable,
  output logic        folds_write,
  output logic [5:0]  folds_value,
  output logic        clear_start,

  // SRAM writes
  output logic [3:0]  ld_valid,
  output logic        ld_top_valid,
  output logic        ld_clear,
  output logic [4:0]  ld_sram,
  output logic [5:0]  ld_word,
  output logic [2:0]  ld_lane,
  output logic [31:0] ld_data
);

  localparam int          ROWS       = lfc_pkg::ROWS;
  localparam int          QUAD_SRAMS = lfc_pkg::QUAD_SRAMS;
  localparam logic [31:0] INFO       = {16'h4C46, 8'(QUAD_SRAMS), 4'h0, 4'(ROWS)};

  // Read data bits that some register can set, the others are tied to 0
  localparam logic [31:0] READ_BITS  = INFO | 32'h0000_003F;

  // Address decode
  logic [6:0]  index;
  logic [1:0]  quadrant;
  logic [6:0]  quadrant_base;
  logic [6:0]  sram_index;
  logic        quadrant_space;
  logic        broadcast_space;
  logic        top_space;
  logic        register_space;
  logic        sram_valid;
  logic [3:0]  target_quadrants;
  logic        target_top;
  logic        target_ctrl;
  logic        target_folds;
  logic        target_status;
  logic        crossing;
  logic [31:0] read_value;

  // Register port state
  logic        busy;
  logic        req;
  logic        idle;
  logic        take;
  logic        take_local;
  logic        take_crossing;
  logic        done;
  logic [1:0]  status_clear;
  logic [1:0]  ctrl_shadow;
  logic [5:0]  folds_shadow;
  logic        fold_reset_seen;
  logic        write_while_running;
  logic        ack_sync;
  logic        running_status;
  logic [1:0]  fold_reset_sync;
  logic [1:0]  fold_reset_taken;

  // Held request, no reset
  logic [3:0]  hold_quadrants;
  logic        hold_top;
  logic        hold_ctrl;
  logic        hold_folds;
  logic [4:0]  hold_sram;
  logic [5:0]  hold_word;
  logic [2:0]  hold_lane;
  logic [31:0] hold_data;

  // Fold side
  logic        req_sync;
  logic        port_live;
  logic        execute;
  logic        fabric_busy;
  logic        sram_write;
  logic        clear_request;
  logic        reject;
  logic        accept;
  logic        lane_write;
  logic        wait_start;
  logic        finished;
  logic        waiting;
  logic        abandoned;
  logic        ack;
  logic        ack_launch;
  logic        error;
  logic        running_flag;
  logic [1:0]  fold_reset_event;
  logic [1:0]  fold_reset_taken_sync;
  logic [1:0]  fold_reset_recorded;
  logic        fold_reset_new;
  logic        fold_reset_pending;

  // ===========================================================================
  // Configuration clock side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign index = rp_addr[15:9];
  assign quadrant_space = index < 7'd84;
  assign broadcast_space = index >= 7'd84 && index < 7'd105;
  assign top_space = index >= 7'd105 && index < 7'd113;
  assign register_space = index == 7'd127;

  always_comb begin
    if (index >= 7'd63) begin
      quadrant = 2'd3;
    end else if (index >= 7'd42) begin
      quadrant = 2'd2;
    end else if (index >= 7'd21) begin
      quadrant = 2'd1;
    end else begin
      quadrant = 2'd0;
    end
  end

  assign quadrant_base = quadrant_space ? 7'(21 * quadrant) : 7'd84;
  assign sram_index = index - quadrant_base;
  assign sram_valid = sram_index < 7'(QUAD_SRAMS);

  for (genvar q = 0; q < 4; q++) begin : g_target
    assign target_quadrants[q] = sram_valid && (broadcast_space || (quadrant_space && quadrant == 2'(q)));
  end

  assign target_top = top_space;
  assign target_ctrl = register_space && rp_addr[8:0] == 9'd0;
  assign target_folds = register_space && rp_addr[8:0] == 9'd1;
  assign target_status = register_space && rp_addr[8:0] == 9'd2;
  assign crossing = rp_we && (|target_quadrants || target_top || target_ctrl || target_folds);

  always_comb begin
    read_value = '0;
    if (register_space) begin
      case (rp_addr[8:0])
        9'd0:    read_value = {30'd0, ctrl_shadow};
        9'd1:    read_value = {26'd0, folds_shadow};
        9'd2:    read_value = {29'd0, write_while_running, fold_reset_seen, running_status};
        9'd3:    read_value = INFO;
        default: read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------
  // Reads and local writes answer at the edge after the take. A crossing write
  // raises req only once the previous acknowledge has returned to 0.
  assign idle = !busy && !rp_ack;
  assign take = rp_req && idle;
  assign take_local = take && !crossing;
  assign take_crossing = take && crossing;
  assign done = busy && req && ack_sync;

  always_ff @(posedge cclk) begin
    if (crst) begin
      busy <= 1'b0;
      req <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      rp_ack <= take_local || done;

      if (take_crossing) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (done) begin
        req <= 1'b0;
      end else if ((take_crossing || busy) && !ack_sync) begin
        req <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_data
    if (READ_BITS[b]) begin : g_register
      always_ff @(posedge cclk) begin
        if (crst) begin
          rp_rdata[b] <= 1'b0;
        end else begin
          rp_rdata[b] <= take_local && !rp_we && read_value[b];
        end
      end
    end else begin : g_zero
      assign rp_rdata[b] = 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    if (take_crossing) begin
      hold_quadrants <= target_quadrants;
      hold_top <= target_top;
      hold_ctrl <= target_ctrl;
      hold_folds <= target_folds;
      hold_sram <= top_space ? 5'(index - 7'd105) : sram_index[4:0];
      hold_word <= rp_addr[8:3];
      hold_lane <= rp_addr[2:0];
      hold_data <= rp_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadows and status
  // ---------------------------------------------------------------------------
  assign status_clear = (take && rp_we && target_status) ? rp_wdata[2:1] : 2'b00;

  always_ff @(posedge cclk) begin
    if (crst) begin
      ctrl_shadow <= '0;
      folds_shadow <= 6'd63;
    end else begin
      if (take && rp_we && target_ctrl) begin
        ctrl_shadow <= rp_wdata[1:0];
      end
      if (take && rp_we && target_folds) begin
        folds_shadow <= rp_wdata[5:0];
      end
    end
  end

  // A set in the cycle of a clear wins. The configuration reset clears what was
  // recorded, but a fold reset event that the fold domain still holds shows at
  // once, so a read taken at the first edge after the reset sees it. An event
  // sets the bit only at the edge that records it, because it takes further
  // edges to fall after the record and would undo a clear.
  always_ff @(posedge cclk) begin
    if (crst) begin
      fold_reset_seen <= |fold_reset_sync;
      write_while_running <= 1'b0;
    end else begin
      fold_reset_seen <= |(fold_reset_sync & ~fold_reset_taken) || (fold_reset_seen && !status_clear[0]);
      write_while_running <= (done && error) || (write_while_running && !status_clear[1]);
    end
  end

  // Returns each fold reset event once it is recorded, and its fall once seen
  always_ff @(posedge cclk) begin
    if (crst) begin
      fold_reset_taken <= 2'b00;
    end else begin
      fold_reset_taken <= fold_reset_sync;
    end
  end

  // The fold domain's levels are synchronized through the configuration reset,
  // so that STATUS shows them from the first edge that takes a request
  lfc_sync u_acknowledge_sync (
    .clk (cclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  lfc_sync u_running_sync (
    .clk (cclk),
    .rst (1'b0),
    .d   (running_flag),
    .q   (running_status)
  );

  for (genvar e = 0; e < 2; e++) begin : g_fold_reset_sync
    lfc_sync u_fold_reset_sync (
      .clk (cclk),
      .rst (1'b0),
      .d   (fold_reset_event[e]),
      .q   (fold_reset_sync[e])
    );
  end

  // ===========================================================================
  // Fold clock side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------
  // The request and the configuration reset pin cross without the fold reset,
  // because the acknowledge that depends on them outlives it. The pin gates the
  // fold side's use of cclk levels, since the cclk registers are cleared only
  // from the third cclk edge of a power-up.
  lfc_sync u_request_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  lfc_sync u_port_live_sync (
    .clk (fclk),
    .rst (1'b0),
    .d   (crst_n),
    .q   (port_live)
  );

  assign execute = req_sync && port_live && !ack && !ack_launch && !waiting && !frst;
  assign fabric_busy = running || !drained;
  assign sram_write = |hold_quadrants || hold_top;
  assign clear_request = hold_ctrl && hold_data[2];
  assign reject = fabric_busy && (sram_write || hold_folds || clear_request);
  assign accept = execute && !reject;

  // A clear applies sync_enable and ignores run
  assign ctrl_write = accept && hold_ctrl;
  assign ctrl_run = hold_data[0] && !hold_data[2];
  assign ctrl_sync_enable = hold_data[1];
  assign folds_write = accept && hold_folds;
  assign folds_value = hold_data[5:0];
  assign clear_start = accept && clear_request;
  assign lane_write = accept && sram_write;

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  // Every CTRL write with run = 0 (halt, clear, or sync_enable while halted) is
  // acknowledged once the pipeline has drained and a clear has ended. If req
  // falls meanwhile (configuration reset) the command is abandoned without an
  // acknowledge, so that a request raised after the reset is not taken as done.
  assign wait_start = ctrl_write && !ctrl_run;
  assign finished = drained && !clear_active;

  // A command is acknowledged one edge after it is executed, once its lane has
  // passed the fold feed stage. A fold reset in that edge drops the
  // acknowledge with the lane, so the write is performed again after the reset.
  always_ff @(posedge fclk) begin
    if (frst) begin
      ack_launch <= 1'b0;
    end else begin
      ack_launch <= execute && !wait_start;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      waiting <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (wait_start) begin
        waiting <= 1'b1;
      end else if (waiting && finished) begin
        waiting <= 1'b0;
      end

      if (waiting && finished) begin
        abandoned <= 1'b0;
      end else if (waiting && !req_sync) begin
        abandoned <= 1'b1;
      end
    end
  end

  // A raised acknowledge marks the request as served and survives the fold
  // reset until req falls, so a write taken before the reset is never performed
  // a second time. Only the configuration reset clears it early.
  always_ff @(posedge fclk) begin
    if (!port_live || !req_sync) begin
      ack <= 1'b0;
    end else if (!frst && ack_launch) begin
      ack <= 1'b1;
    end else if (!frst && waiting && finished) begin
      ack <= !abandoned;
    end
  end

  // Error flag held with the acknowledge
  always_ff @(posedge fclk) begin
    if (execute) begin
      error <= reject;
    end
  end

  // ---------------------------------------------------------------------------
  // Load strobes
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (frst) begin
      ld_valid <= '0;
      ld_top_valid <= 1'b0;
      ld_clear <= 1'b0;
    end else begin
      ld_valid <= {4{clear_active}} | ({4{lane_write}} & hold_quadrants);
      ld_top_valid <= clear_active || (lane_write && hold_top);
      ld_clear <= clear_active;
    end
  end

  always_ff @(posedge fclk) begin
    if (lane_write) begin
      ld_sram <= hold_sram;
      ld_lane <= hold_lane;
      ld_data <= hold_data;
    end
  end

  always_ff @(posedge fclk) begin
    if (clear_active) begin
      ld_word <= clear_word;
    end else if (lane_write) begin
      ld_word <= hold_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Status sources
  // ---------------------------------------------------------------------------
  always_ff @(posedge fclk) begin
    if (frst) begin
      running_flag <= 1'b0;
    end else begin
      running_flag <= fabric_busy;
    end
  end

  // Each fold reset raises an event that stays set until the cclk side has
  // recorded it and the fold reset has ended, so that a fold reset that ends
  // during a configuration reset (power-up) is still seen. The two events take
  // turns: an event that has fallen is free again only once the cclk side has
  // seen it fall, and a fold reset that begins before then raises the other
  // one, so that the cclk side sees a new rise for it. A fold reset that begins
  // while neither is free is held pending until one is. Only one event is high
  // at a time, and a fold reset that goes on while an event is high is carried
  // by that event. As for the commands, the cclk side is heard only while
  // crst_n is high, and a configuration reset hands a held second event to the
  // first, which is recorded again after it.
  assign fold_reset_recorded = fold_reset_taken_sync & {2{port_live}};
  assign fold_reset_new = (frst || fold_reset_pending) && !(|fold_reset_event);

  always_ff @(posedge fclk) begin
    fold_reset_event[0] <= ((frst || fold_reset_pending) && !fold_reset_event[1] && !fold_reset_recorded[0])
                           || (fold_reset_event[1] && !port_live)
                           || (fold_reset_event[0] && (frst || !fold_reset_recorded[0]));
    fold_reset_event[1] <= port_live
                           && ((fold_reset_new && fold_reset_recorded[0] && !fold_reset_recorded[1])
                               || (fold_reset_event[1] && (frst || !fold_reset_recorded[1])));
    fold_reset_pending  <= fold_reset_new && fold_reset_recorded[0] && fold_reset_recorded[1];
  end

  for (genvar e = 0; e < 2; e++) begin : g_fold_reset_taken_sync
    lfc_sync u_fold_reset_taken_sync (
      .clk (fclk),
      .rst (1'b0),
      .d   (fold_reset_taken[e]),
      .q   (fold_reset_taken_sync[e])
    );
  end

endmodule
