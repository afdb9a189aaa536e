// -----------------------------------------------------------------------------
// lfc_model_pkg.sv
// Fold-level reference model of the cluster
// -----------------------------------------------------------------------------
package lfc_model_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int R         = lfc_pkg::ROWS;
  localparam int QUADS     = 4;
  localparam int COLS      = lfc_pkg::COLUMNS;
  localparam int QSRAMS    = lfc_pkg::QUAD_SRAMS;
  localparam int TSRAMS    = lfc_pkg::TOP_SRAMS;
  localparam int NFOLDS    = lfc_pkg::FOLDS;
  localparam int GS        = lfc_pkg::GS_TRACKS;
  localparam int LINK_BITS = lfc_pkg::LINK_CODE_BITS;

  // Pin vectors are {nbe, nbw, link}, for the inputs and for the outputs
  localparam int PINS      = 512;
  localparam int PIN_NBW   = 256;
  localparam int PIN_NBE   = 384;

  // Global-switch sources: gs_out of the four quadrants, the input pin registers, constant 0
  localparam int SRC_PINS  = 4 * GS;
  localparam int SRC_ZERO  = SRC_PINS + PINS;
  localparam int SOURCES   = SRC_ZERO + 1;

  // Global-switch destinations: gs_in of the four quadrants, then the output pins
  localparam int DST_PINS  = 4 * GS;
  localparam int DESTS     = DST_PINS + PINS;

  // Select word fields
  localparam int LINK_FIELD = 8 * GS;
  localparam int NBW_FIELD  = LINK_FIELD + 256 * LINK_BITS;
  localparam int NBE_FIELD  = NBW_FIELD + 256;

  // Register port
  localparam int BROADCAST_INDEX = 84;
  localparam int TOP_INDEX       = 105;
  localparam int RESERVED_INDEX  = 113;
  localparam int CSR_INDEX       = 127;
  localparam bit [15:0] CTRL_ADDRESS   = 16'hFE00;
  localparam bit [15:0] FOLDS_ADDRESS  = 16'hFE01;
  localparam bit [15:0] STATUS_ADDRESS = 16'hFE02;
  localparam bit [15:0] INFO_ADDRESS   = 16'hFE03;
  localparam bit [31:0] INFO_VALUE     = {16'h4C46, 8'(3 * R), 4'h0, 4'(R)};

  // cclk cycles after a change of the fold domain's run state before STATUS.running must show it
  localparam int RUNNING_SETTLE = 8;

  // Fold cycles from the last issued fold to the end of the drain
  localparam int DRAIN_CYCLES = 9;

  // Rising edge after the fall of frst_n from which the output pins hold 0: the pin registers take
  // the fold reset through two reset registers more than the rest of the top, whose registers clear
  // from the third edge. Nothing cleared earlier shows at the pins before this edge.
  localparam int RESET_EDGE = 5;

  // cclk steps after a fold reset's fall from which a STATUS clear is taken after the edge that
  // records it, the third cclk edge after the event rises. A clear raised in the third step can
  // land on either side of that edge and is counted as early.
  localparam int RECORD_STEPS = 4;

  // Loop bounds held in variables, so that the compiled model keeps its loops
  // instead of unrolling them into hundreds of megabytes of code
  int n_quads  = QUADS;
  int n_rows   = R;
  int n_cols   = COLS;
  int n_folds  = NFOLDS;
  int n_qsrams = QSRAMS;
  int n_tsrams = TSRAMS;
  int n_gs     = GS;
  int n_dests  = DESTS;
  int n_pins   = PINS;
  int n_link   = 256;
  int n_nb     = 128;

  function automatic string pin_name(int p);
    if (p < PIN_NBW) return $sformatf("link_out[%0d]", p);
    if (p < PIN_NBE) return $sformatf("nbw_out[%0d]", p - PIN_NBW);
    return $sformatf("nbe_out[%0d]", p - PIN_NBE);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration SRAM contents and their decoded form
  // ---------------------------------------------------------------------------
  class lfc_config;
    bit [255:0] quad_word [QUADS][QSRAMS][NFOLDS];
    bit [255:0] top_word  [TSRAMS][NFOLDS];

    bit [15:0]  lut_table     [QUADS][R][COLS][NFOLDS][4];
    bit [4:0]   select_track  [QUADS][R][COLS][NFOLDS][16];
    bit [5:0]   switch_source [QUADS][R][COLS][NFOLDS][32];
    // Index NFOLDS is the all-zero word of the halted select pipeline
    shortint unsigned gs_source [NFOLDS + 1][DESTS];
    bit stale;

    function new();
      stale = 1;
    endfunction

    function void clear_all();
      for (int q = 0; q < n_quads; q++) begin
        for (int s = 0; s < n_qsrams; s++) begin
          for (int f = 0; f < n_folds; f++) quad_word[q][s][f] = '0;
        end
      end
      for (int g = 0; g < n_tsrams; g++) begin
        for (int f = 0; f < n_folds; f++) top_word[g][f] = '0;
      end
      stale = 1;
    endfunction

    function void write_quad(int q, int s, int f, bit [255:0] value);
      quad_word[q][s][f] = value;
      stale = 1;
    endfunction

    function void write_top(int g, int f, bit [255:0] value);
      top_word[g][f] = value;
      stale = 1;
    endfunction

    function void decode();
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) begin
            for (int f = 0; f < n_folds; f++) begin
              bit [191:0] cfg;
              cfg[63:0]    = quad_word[q][3 * r][f][64 * c +: 64];
              cfg[127:64]  = quad_word[q][3 * r + 1][f][64 * c +: 64];
              cfg[191:128] = quad_word[q][3 * r + 2][f][64 * c +: 64];
              for (int j = 0; j < 4; j++) begin
                lut_table[q][r][c][f][j] = cfg[16 * j +: 16];
              end
              for (int m = 0; m < 16; m++) begin
                select_track[q][r][c][f][m] = 5'(2 * int'(cfg[64 + 4 * m +: 4]) + m % 2);
              end
              for (int o = 0; o < 32; o++) begin
                int code;
                int side;
                int lane;
                code = int'(cfg[128 + 2 * o +: 2]);
                side = o / 8;
                lane = o % 8;
                if (code == 0) begin
                  switch_source[q][r][c][f][o] = 6'(32 + lane % 4);
                end else begin
                  switch_source[q][r][c][f][o] = 6'(((side + code) % 4) * 8 + (lane + code + 6) % 8);
                end
              end
            end
          end
        end
      end

      for (int f = 0; f <= n_folds; f++) begin
        bit [2047:0] word;
        word = '0;
        if (f < NFOLDS) begin
          for (int g = 0; g < n_tsrams; g++) word[256 * g +: 256] = top_word[g][f];
        end

        // gs_in of each quadrant
        for (int q = 0; q < n_quads; q++) begin
          for (int i = 0; i < n_gs; i++) begin
            int code;
            int x;
            code = int'(word[2 * (GS * q + i) +: 2]);
            x = (GS * (q >> 1) + i) % 128;
            case (code)
              0:       gs_source[f][GS * q + i] = 16'((q ^ 2) * GS + i);
              1:       gs_source[f][GS * q + i] = 16'((q ^ 1) * GS + i);
              2:       gs_source[f][GS * q + i] = 16'(SRC_PINS + (GS * q + i) % 256);
              default: gs_source[f][GS * q + i] = 16'(SRC_PINS + ((q % 2 == 0) ? PIN_NBW : PIN_NBE) + x);
            endcase
          end
        end

        // link_out
        for (int j = 0; j < n_link; j++) begin
          int code;
          code = int'(word[LINK_FIELD + LINK_BITS * j +: LINK_BITS]);
          case (code)
            0, 1, 2, 3: gs_source[f][DST_PINS + j] = 16'(code * GS + j % GS);
            4:          gs_source[f][DST_PINS + j] = 16'(SRC_PINS + j);
            5:          gs_source[f][DST_PINS + j] = 16'(SRC_PINS + PIN_NBW + j % 128);
            6:          gs_source[f][DST_PINS + j] = 16'(SRC_PINS + PIN_NBE + j % 128);
            default:    gs_source[f][DST_PINS + j] = 16'(SRC_ZERO);
          endcase
        end

        // nbw_out and nbe_out
        for (int j = 0; j < n_nb; j++) begin
          int code;
          code = int'(word[NBW_FIELD + 2 * j +: 2]);
          case (code)
            0:       gs_source[f][DST_PINS + PIN_NBW + j] = 16'(0 * GS + j % GS);
            1:       gs_source[f][DST_PINS + PIN_NBW + j] = 16'(2 * GS + j % GS);
            2:       gs_source[f][DST_PINS + PIN_NBW + j] = 16'(SRC_PINS + j);
            default: gs_source[f][DST_PINS + PIN_NBW + j] = 16'(SRC_PINS + PIN_NBE + j);
          endcase
          code = int'(word[NBE_FIELD + 2 * j +: 2]);
          case (code)
            0:       gs_source[f][DST_PINS + PIN_NBE + j] = 16'(1 * GS + j % GS);
            1:       gs_source[f][DST_PINS + PIN_NBE + j] = 16'(3 * GS + j % GS);
            2:       gs_source[f][DST_PINS + PIN_NBE + j] = 16'(SRC_PINS + 128 + j);
            default: gs_source[f][DST_PINS + PIN_NBE + j] = 16'(SRC_PINS + PIN_NBW + j);
          endcase
        end
      end
      stale = 0;
    endfunction

    // LUTs of fold f that compute a function of their inputs
    function int busy_luts(int f);
      int count;
      count = 0;
      if (stale) decode();
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) begin
            for (int j = 0; j < 4; j++) begin
              if (lut_table[q][r][c][f][j] != 16'h0000 && lut_table[q][r][c][f][j] != 16'hFFFF) count++;
            end
          end
        end
      end
      return count;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lane assembly of one quadrant or of the top configuration
  // ---------------------------------------------------------------------------
  class lfc_lane_unit;
    bit         open;
    int         sram;
    int         word;
    int         expected_lane;
    bit [255:0] data;

    function void empty();
      open = 0;
      expected_lane = 0;
    endfunction

    // Returns 1 when lane 7 completes the word in full. A lane already held is overwritten.
    function bit put(int s, int w, int lane, bit [31:0] value, output bit [255:0] full);
      full = '0;
      if (lane == 0) begin
        open = 1;
        sram = s;
        word = w;
        data = '0;
        data[31:0] = value;
        expected_lane = 1;
        return 0;
      end
      if (open && sram == s && word == w && lane <= expected_lane) begin
        data[32 * lane +: 32] = value;
        if (lane == expected_lane) expected_lane++;
        if (lane == 7) begin
          full = data;
          empty();
          return 1;
        end
        return 0;
      end
      empty();
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fold-domain state of one candidate history
  // ---------------------------------------------------------------------------
  class lfc_state;
    // Sequencer: slot[0] is the register in this cycle, slot[k] k cycles ago ({valid, fold})
    bit       run;
    bit       armed;
    bit       sync;
    bit       in_reset;
    int       fold_count;
    int       next_fold;
    bit [6:0] slot [5];
    bit       fsync_reg;

    // Fabric: high latches of each tile in this cycle, row-end latches, registers
    bit [31:0]      hi [QUADS][R][COLS];
    bit [GS-1:0]    row_end [QUADS];
    bit [GS-1:0]    gs_out [QUADS];
    bit [DESTS-1:0] gs_reg;
    bit [PINS-1:0]  pin_out;
    bit [PINS-1:0]  pin_in;

    // Bookkeeping, not part of the state
    longint cycle;
    longint fold0_cycle;
    longint halt_cycle;
    string  origin;

    function new();
      reset();
      in_reset = 0;
      cycle = 0;
      origin = "reset";
    endfunction

    function lfc_state copy();
      lfc_state other;
      other = new();
      other.run         = run;
      other.armed       = armed;
      other.sync        = sync;
      other.in_reset    = in_reset;
      other.fold_count  = fold_count;
      other.next_fold   = next_fold;
      other.slot        = slot;
      other.fsync_reg   = fsync_reg;
      other.hi          = hi;
      other.row_end     = row_end;
      other.gs_out      = gs_out;
      other.gs_reg      = gs_reg;
      other.pin_out     = pin_out;
      other.pin_in      = pin_in;
      other.cycle       = cycle;
      other.fold0_cycle = fold0_cycle;
      other.halt_cycle  = halt_cycle;
      other.origin      = origin;
      return other;
    endfunction

    function void reset();
      run = 0;
      armed = 0;
      sync = 0;
      in_reset = 1;
      fold_count = NFOLDS;
      next_fold = 0;
      foreach (slot[k]) slot[k] = '0;
      fsync_reg = 0;
      for (int q = 0; q < n_quads; q++) begin
        row_end[q] = '0;
        gs_out[q] = '0;
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) hi[q][r][c] = '0;
        end
      end
      gs_reg = '0;
      pin_out = '0;
      pin_in = '0;
      fold0_cycle = -1;
      halt_cycle = -1;
    endfunction

    function bit same(lfc_state other);
      if (run != other.run || armed != other.armed || sync != other.sync) return 0;
      if (in_reset != other.in_reset || fsync_reg != other.fsync_reg) return 0;
      if (fold_count != other.fold_count) return 0;
      if (pin_out != other.pin_out || pin_in != other.pin_in || gs_reg != other.gs_reg) return 0;
      if (run && !armed && next_fold != other.next_fold) return 0;
      foreach (slot[k]) if (slot[k] != other.slot[k]) return 0;
      for (int q = 0; q < n_quads; q++) begin
        if (row_end[q] != other.row_end[q] || gs_out[q] != other.gs_out[q]) return 0;
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) if (hi[q][r][c] != other.hi[q][r][c]) return 0;
        end
      end
      return 1;
    endfunction

    // Nothing in flight and every latch and register at 0
    function bit drained();
      if (run) return 0;
      foreach (slot[k]) if (slot[k][6]) return 0;
      if (pin_out != '0 || gs_reg != '0) return 0;
      for (int q = 0; q < n_quads; q++) begin
        if (row_end[q] != '0 || gs_out[q] != '0) return 0;
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) if (hi[q][r][c] != '0) return 0;
        end
      end
      return 1;
    endfunction

    function void start(bit with_sync);
      run = 1;
      armed = with_sync;
      sync = with_sync;
      next_fold = 0;
      halt_cycle = -1;
      fold0_cycle = -1;
    endfunction

    function void halt();
      run = 0;
      armed = 0;
      halt_cycle = cycle;
    endfunction

    function string describe();
      string text;
      text = $sformatf("%s, cycle %0d, %s", origin, cycle,
                       in_reset ? "in reset" : (!run ? "halted" : (armed ? "armed" : "running")));
      if (slot[4][6]) text = {text, $sformatf(", tiles in fold %0d", slot[4][5:0])};
      if (slot[0][6]) text = {text, $sformatf(", sequencer at fold %0d of %0d", slot[0][5:0], fold_count)};
      return text;
    endfunction

    // One rising edge of fclk: the inputs are the pin values that this edge samples
    function void step(lfc_config cfg, bit [PINS-1:0] inputs, bit fsync);
      bit [6:0]          lut_slot;
      bit [6:0]          switch_slot;
      bit [31:0]         out_track [QUADS][R][COLS];
      bit [SOURCES-1:0]  source;
      bit [DESTS-1:0]    gs_next;
      int                gs_fold;
      bit [6:0]          issue;

      lut_slot = slot[4];
      switch_slot = slot[3];

      // Tiles apply the LUT and select words of slot 4 and the switch-box word of slot 3
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) begin
            bit [31:0] h;
            bit [3:0]  lut_out;
            h = hi[q][r][c];
            lut_out = '0;
            if (lut_slot[6]) begin
              int f;
              f = int'(lut_slot[5:0]);
              for (int j = 0; j < 4; j++) begin
                bit [3:0] index;
                for (int i = 0; i < 4; i++) index[i] = h[cfg.select_track[q][r][c][f][4 * j + i]];
                lut_out[j] = cfg.lut_table[q][r][c][f][j][index];
              end
            end
            if (switch_slot[6]) begin
              bit [35:0] pool;
              int f;
              f = int'(switch_slot[5:0]);
              pool = {lut_out, h};
              for (int o = 0; o < 32; o++) out_track[q][r][c][o] = pool[cfg.switch_source[q][r][c][f][o]];
            end else begin
              out_track[q][r][c] = {8{lut_out}};
            end
          end
        end
      end
      if (lut_slot[6] && lut_slot[5:0] == 0 && fold0_cycle < 0) fold0_cycle = cycle;

      // Global switch with the select word of the fold that the tiles apply
      source = {1'b0, pin_in, gs_out[3], gs_out[2], gs_out[1], gs_out[0]};
      gs_fold = lut_slot[6] ? int'(lut_slot[5:0]) : NFOLDS;
      for (int d = 0; d < n_dests; d++) gs_next[d] = source[cfg.gs_source[gs_fold][d]];

      // High latches of the next fold
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          for (int c = 0; c < n_cols; c++) begin
            bit [7:0] north;
            bit [7:0] east;
            bit [7:0] south;
            bit [7:0] west;
            north = (r > 0) ? out_track[q][r - 1][c][23:16] : 8'h00;
            south = (r < R - 1) ? out_track[q][r + 1][c][7:0] : 8'h00;
            east  = (c < COLS - 1) ? out_track[q][r][c + 1][31:24] : gs_reg[GS * q + 16 * r + 8 +: 8];
            west  = (c > 0) ? out_track[q][r][c - 1][15:8] : gs_reg[GS * q + 16 * r +: 8];
            hi[q][r][c] = {west, south, east, north};
          end
        end
      end

      // Row-end latches, gs_out registers, global-switch and pin registers
      for (int q = 0; q < n_quads; q++) begin
        gs_out[q] = row_end[q];
        for (int r = 0; r < n_rows; r++) begin
          row_end[q][16 * r +: 8] = out_track[q][r][0][31:24];
          row_end[q][16 * r + 8 +: 8] = out_track[q][r][COLS - 1][15:8];
        end
      end
      pin_out = gs_reg[DST_PINS +: PINS];
      gs_reg = gs_next;
      pin_in = in_reset ? '0 : inputs;

      // Sequencer
      issue = '0;
      if (run && !in_reset) begin
        if (sync && fsync_reg) begin
          issue = {1'b1, 6'd0};
          armed = 0;
          next_fold = 1 % fold_count;
        end else if (!armed) begin
          issue = {1'b1, 6'(next_fold)};
          next_fold = (next_fold + 1) % fold_count;
        end
      end
      slot[4] = slot[3];
      slot[3] = slot[2];
      slot[2] = slot[1];
      slot[1] = slot[0];
      slot[0] = issue;
      fsync_reg = in_reset ? 1'b0 : fsync;
      cycle++;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Cluster model: configuration, candidate fold-domain histories, register port
  // ---------------------------------------------------------------------------
  typedef enum int {NO_EVENT, START_EVENT, HALT_EVENT, RESET_EVENT} fold_event_e;

  class lfc_model;
    lfc_config    cfg;
    lfc_state     candidates [$];
    fold_event_e  pending;
    int           pending_edges;
    string        last_error;

    // cclk side
    bit [1:0]     ctrl_shadow;
    bit [5:0]     folds_shadow;
    bit           reset_seen;
    bit           reset_held;
    bit           record_pending;
    bit           clear_early;
    longint       reset_fall_cclk;
    int           port_awake;
    bit           port_served;
    bit           write_error;
    longint       cclk_now;
    longint       running_changed;

    // Fold side at the level of requests
    bit           fold_running;
    bit           fold_in_reset;
    lfc_lane_unit quad_lanes [QUADS];
    lfc_lane_unit top_lanes;

    function new();
      lfc_state first;
      cfg = new();
      first = new();
      candidates.push_back(first);
      pending = NO_EVENT;
      for (int q = 0; q < n_quads; q++) quad_lanes[q] = new();
      top_lanes = new();
      // Both reset pins are low from the start
      reset_held = 1;
      config_reset();
      fold_running = 0;
      fold_in_reset = 1;
      running_changed = 0;
      cclk_now = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Fold clock
    // -------------------------------------------------------------------------

    // Expected output pins of this cycle (first surviving history)
    function bit [PINS-1:0] outputs();
      return candidates[0].pin_out;
    endfunction

    function lfc_state lead();
      return candidates[0];
    endfunction

    // Keeps the histories whose pins match; 0 and a message when none does
    function bit check(bit [PINS-1:0] actual, output string message);
      lfc_state keep [$];
      message = "";
      foreach (candidates[i]) if (candidates[i].pin_out == actual) keep.push_back(candidates[i]);
      if (keep.size() == 0) begin
        bit [PINS-1:0] expected;
        int            count;
        int            shown;
        expected = candidates[0].pin_out;
        count = 0;
        shown = 0;
        for (int p = 0; p < n_pins; p++) begin
          if (expected[p] != actual[p]) begin
            count++;
            if (shown < 6) begin
              message = {message, $sformatf(" %s=%0d", pin_name(p), actual[p])};
              shown++;
            end
          end
        end
        message = $sformatf("%0d output bits differ from the model (%s; %0d histories):%s",
                            count, candidates[0].describe(), candidates.size(), message);
        return 0;
      end
      candidates = keep;
      return 1;
    endfunction

    function void step(bit [PINS-1:0] inputs, bit fsync);
      if (cfg.stale) cfg.decode();

      // A fold-domain event whose edge the crossing decides may happen at this edge
      if (pending == RESET_EVENT) begin
        pending_edges++;
        if (pending_edges == RESET_EDGE) begin
          foreach (candidates[i]) begin
            candidates[i].reset();
            // A fold reset shorter than the reset latency has ended already
            candidates[i].in_reset = fold_in_reset;
            candidates[i].origin = "fold reset";
          end
          pending = NO_EVENT;
        end
      end else if (pending != NO_EVENT) begin
        int count;
        count = candidates.size();
        for (int i = 0; i < count; i++) begin
          lfc_state other;
          if (pending == START_EVENT && (!candidates[i].run || candidates[i].armed)) begin
            other = candidates[i].copy();
            other.start(0);
            other.origin = $sformatf("start at cycle %0d", other.cycle);
            candidates.push_back(other);
          end
          if (pending == HALT_EVENT && candidates[i].run) begin
            other = candidates[i].copy();
            other.halt();
            other.origin = $sformatf("halt at cycle %0d", other.cycle);
            candidates.push_back(other);
          end
        end
      end

      foreach (candidates[i]) candidates[i].step(cfg, inputs, fsync);
      merge();
    endfunction

    function void merge();
      lfc_state keep [$];
      foreach (candidates[i]) begin
        bit found;
        found = 0;
        foreach (keep[k]) if (!found && keep[k].same(candidates[i])) found = 1;
        if (!found) keep.push_back(candidates[i]);
      end
      candidates = keep;
    endfunction

    // Closes a start or halt window at the acknowledge; 0 when no history fits
    function bit close_event();
      lfc_state keep [$];
      fold_event_e kind;
      kind = pending;
      pending = NO_EVENT;
      foreach (candidates[i]) begin
        if (kind == START_EVENT && candidates[i].run && !candidates[i].armed) keep.push_back(candidates[i]);
        if (kind == HALT_EVENT && !candidates[i].run && candidates[i].drained() &&
            candidates[i].cycle - candidates[i].halt_cycle >= DRAIN_CYCLES) keep.push_back(candidates[i]);
      end
      if (keep.size() == 0) begin
        last_error = (kind == START_EVENT) ?
          "the run had not started by its acknowledge" :
          "the halt was acknowledged before the drain ended";
        return 0;
      end
      candidates = keep;
      return 1;
    endfunction

    // frst_n fell before the next rising edge
    function void fold_reset_assert();
      running_changed = cclk_now;
      pending = RESET_EVENT;
      pending_edges = 0;
      fold_running = 0;
      fold_in_reset = 1;
      reset_seen = 1;
      reset_held = 1;
      record_pending = 1;
      reset_fall_cclk = cclk_now;
      foreach (quad_lanes[q]) quad_lanes[q].empty();
      top_lanes.empty();
    endfunction

    function void fold_reset_release();
      foreach (candidates[i]) candidates[i].in_reset = 0;
      fold_in_reset = 0;
      running_changed = cclk_now;
    endfunction

    // The fold domain holds its reset event until the cclk side has recorded it,
    // so fold_reset_seen survives a configuration reset that began before then
    function void config_reset();
      ctrl_shadow = 2'b00;
      folds_shadow = 6'd63;
      reset_seen = reset_held;
      record_pending = reset_held;
      port_served = 0;
      write_error = 0;
    endfunction

    // Falling cclk edge. The fold side drops its event once both resets have ended. The cclk
    // side records a held event once, at its first edge out of the configuration reset or three
    // edges after the event rises, and a STATUS clear taken up to that edge does not take. A
    // request raised after the port has answered one, or more than 6 steps after crst_n rose,
    // is taken after the first edge.
    function void cclk_step(bit port_live);
      cclk_now++;
      port_awake = port_live ? port_awake + 1 : 0;
      if (port_live && !fold_in_reset) reset_held = 0;
      if (record_pending && port_live && (port_served || port_awake > 6) &&
          cclk_now - reset_fall_cclk >= RECORD_STEPS) begin
        record_pending = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------

    // Reads, and writes to STATUS, INFO and reserved addresses, are answered on the cclk side
    function bit local_request(bit write, bit [15:0] address);
      int index;
      int s;
      index = int'(address[15:9]);
      s = (index < BROADCAST_INDEX) ? index % 21 : index - BROADCAST_INDEX;
      if (!write || (index >= RESERVED_INDEX && index < CSR_INDEX)) return 1;
      if (index < TOP_INDEX) return s >= QSRAMS;
      if (index == CSR_INDEX) return address != CTRL_ADDRESS && address != FOLDS_ADDRESS;
      return 0;
    endfunction

    // The request is presented: a run or halt decided by the crossing opens a window
    function void request(bit write, bit [15:0] address, bit [31:0] data);
      clear_early = record_pending;
      if (write && address == CTRL_ADDRESS && !data[2]) begin
        if (fold_running && !data[0]) begin
          pending = HALT_EVENT;
        end else if (data[0] && !data[1] && (!fold_running || candidates[0].armed)) begin
          pending = START_EVENT;
        end
      end
    endfunction

    local function void deliver_quad(int q, int s, int w, int lane, bit [31:0] value);
      bit [255:0] full;
      if (quad_lanes[q].put(s, w, lane, value, full)) cfg.write_quad(q, s, w, full);
    endfunction

    local function void set_all(bit sync_value);
      foreach (candidates[i]) candidates[i].sync = sync_value;
    endfunction

    local function bit write_ctrl(bit [31:0] data);
      ctrl_shadow = data[1:0];
      if (data[2]) begin
        if (fold_running) begin
          write_error = 1;
        end else begin
          cfg.clear_all();
          foreach (quad_lanes[q]) quad_lanes[q].empty();
          top_lanes.empty();
          set_all(data[1]);
        end
        return 1;
      end
      if (data[0]) begin
        if (!fold_running) begin
          fold_running = 1;
          running_changed = cclk_now;
          if (data[1]) begin
            foreach (candidates[i]) candidates[i].start(1);
            return 1;
          end
          return close_event();
        end
        if (pending == START_EVENT) return close_event();
        set_all(data[1]);
        return 1;
      end
      if (fold_running) begin
        fold_running = 0;
        running_changed = cclk_now;
        return close_event();
      end
      set_all(data[1]);
      return 1;
    endfunction

    // The request is acknowledged: expected read data and the bits to compare; 0 when the
    // fold-domain histories contradict the acknowledge
    function bit complete(bit write, bit [15:0] address, bit [31:0] data,
                          output bit [31:0] expected, output bit [31:0] mask);
      int index;
      int word;
      int lane;
      bit ok;
      index = int'(address[15:9]);
      word = int'(address[8:3]);
      lane = int'(address[2:0]);
      expected = '0;
      mask = '1;
      ok = 1;

      if (index < TOP_INDEX) begin
        int s;
        s = (index < BROADCAST_INDEX) ? index % 21 : index - BROADCAST_INDEX;
        if (write && s < QSRAMS) begin
          if (fold_running) begin
            write_error = 1;
          end else if (index < BROADCAST_INDEX) begin
            deliver_quad(index / 21, s, word, lane, data);
          end else begin
            for (int q = 0; q < n_quads; q++) deliver_quad(q, s, word, lane, data);
          end
        end
      end else if (index < RESERVED_INDEX) begin
        if (write) begin
          if (fold_running) begin
            write_error = 1;
          end else begin
            bit [255:0] full;
            if (top_lanes.put(index - TOP_INDEX, word, lane, data, full)) cfg.write_top(index - TOP_INDEX, word, full);
          end
        end
      end else if (index == CSR_INDEX) begin
        case (address)
          CTRL_ADDRESS: begin
            if (write) ok = write_ctrl(data);
            else expected = {30'b0, ctrl_shadow};
          end
          FOLDS_ADDRESS: begin
            if (write) begin
              folds_shadow = data[5:0];
              if (fold_running) begin
                write_error = 1;
              end else begin
                foreach (candidates[i]) candidates[i].fold_count = int'(data[5:0]) + 1;
              end
            end else begin
              expected = {26'b0, folds_shadow};
            end
          end
          STATUS_ADDRESS: begin
            if (write) begin
              if (data[1] && !clear_early) reset_seen = 0;
              if (data[2]) write_error = 0;
            end else begin
              expected = {29'b0, write_error, reset_seen, fold_running};
              if (cclk_now - running_changed < RUNNING_SETTLE || pending != NO_EVENT) mask[0] = 0;
            end
          end
          INFO_ADDRESS: begin
            if (!write) expected = INFO_VALUE;
          end
          default: ;
        endcase
      end
      if (write) expected = '0;
      port_served = 1;
      return ok;
    endfunction
  endclass

endpackage
