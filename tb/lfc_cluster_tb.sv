// -----------------------------------------------------------------------------
// lfc_cluster_tb.sv
// Self-checking testbench of the cluster against the model
// -----------------------------------------------------------------------------
module lfc_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lfc_model_pkg::*;
  import lfc_image_pkg::*;

  localparam int CHAINS = lfc_pkg::SCAN_CHAINS;

  // Input stimulus on the fold clock
  localparam int INPUT_ZERO   = 0;
  localparam int INPUT_RANDOM = 1;
  localparam int INPUT_ACTIVE = 2;
  localparam int INPUT_PULSES = 3;

  `include "lfc_cluster_dut.svh"

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string    test_name = "workload";
  int       seed = 1;
  real      fclk_period_ns = 0.833;
  lfc_model model;
  lfc_image image;
  longint   fold_cycle = 0;

  // Set while a step needs naming in a failure
  string    fail_note = "";

  task automatic fail(string message);
    if (fail_note != "") message = {fail_note, ": ", message};
    $display("BENCH FAIL %s: %s (at %0t ps, fold cycle %0d)", test_name, message, $time, fold_cycle);
    $fatal(1, "BENCH FAIL");
  endtask

  // ---------------------------------------------------------------------------
  // Fold clock side: compare, drive the next inputs, step the model
  // ---------------------------------------------------------------------------
  bit       checking = 1'b0;
  bit       model_on = 1'b0;
  int       input_mode = INPUT_ZERO;
  int       fsync_cycles = 0;
  bit       frst_level = 1'b0;
  bit       frst_seen = 1'b0;
  real      frst_fall_ns = -1.0;
  bit       frst_fall_due = 1'b0;

  // Last fuse setting seen, and the fold cycles since it changed
  logic [12*lfc_pkg::ROWS-1:0] fuse_seen = '0;
  int                          fuse_age = 0;
  bit                          frst_n_seen = 1'b0;
  longint   fsync_edge_cycle = -1;

  // Counter of the workload, seen on link_out[3:0]
  bit       counting = 1'b0;
  longint   count_from = 0;
  longint   count_to = 0;
  longint   count_steps = 0;
  bit [3:0] count_history [4];

  // Start of the run under test: outputs stay 0 until fold 0's results arrive
  longint   zero_until = -1;
  longint   first_result = -1;

  // Output bits seen high inside a detection window
  bit       counting_ones = 1'b0;
  longint   output_ones = 0;

  function automatic bit [127:0] random_bits128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [127:0] sparse_toggles128();
    bit [127:0] mask;
    for (int w = 0; w < 4; w++) mask[32 * w +: 32] = $urandom() & $urandom() & $urandom();
    return mask;
  endfunction

  function automatic bit [127:0] pulse128();
    bit [127:0] value;
    value = '0;
    if ($urandom_range(1) == 1) value[$urandom_range(127)] = 1'b1;
    return value;
  endfunction

  task automatic drive_inputs();
    case (input_mode)
      INPUT_RANDOM: begin
        link_in = {random_bits128(), random_bits128()};
        nbw_in  = random_bits128();
        nbe_in  = random_bits128();
      end
      INPUT_ACTIVE: begin
        link_in = link_in ^ {sparse_toggles128(), sparse_toggles128()};
        nbw_in  = nbw_in ^ sparse_toggles128();
        nbe_in  = nbe_in ^ sparse_toggles128();
      end
      INPUT_PULSES: begin
        link_in = {pulse128(), pulse128()};
        nbw_in  = pulse128();
        nbe_in  = pulse128();
      end
      default: begin
        link_in = '0;
        nbw_in  = '0;
        nbe_in  = '0;
      end
    endcase
  endtask

  always @(negedge fclk) begin
    logic [PINS-1:0] actual;
    string           message;

    // Outputs of this cycle
    actual = {nbe_out, nbw_out, link_out};
    if (checking) begin
      if ($isunknown(actual)) fail("an output pin is unknown");
      if (!model.check(actual, message)) fail(message);
      if (zero_until >= 0 && fold_cycle <= zero_until && actual != '0) begin
        fail($sformatf("outputs before fold 0's results (expected 0 up to cycle %0d)", zero_until));
      end
      if (zero_until >= 0 && fold_cycle == zero_until + 1) first_result = (actual != '0) ? fold_cycle : -1;
      if (counting_ones) output_ones += $countones(actual);
    end

    // Workload counter: each chain adds one every second cycle
    if (counting) begin
      bit [3:0] value;
      value = link_out[3:0];
      if (fold_cycle >= count_from + 4 && fold_cycle <= count_to + 4 && value == count_history[1] + 4'd1) begin
        count_steps++;
      end
      count_history[1] = count_history[0];
      count_history[0] = value;
    end

    // Fuse rule of the integration notes: fuse_repair changes only while the
    // fold reset holds, and the rows' repair settings, four edges behind it,
    // settle before the release. The quadrants' constraints take the repair
    // settings' paths out of setup timing on this rule.
    if (fuse_repair !== fuse_seen) begin
      if (frst_n) fail("fuse_repair changed while the fold reset was released");
      fuse_seen = fuse_repair;
      fuse_age  = 0;
    end else if (fuse_age < 8) begin
      fuse_age++;
    end
    if (frst_n && !frst_n_seen && fuse_age < 4) begin
      fail("fold reset released within 4 cycles of a fuse change");
    end
    frst_n_seen = frst_n;

    // Fold reset fall at a set time, kept 3 ps clear of a rising edge so that the
    // edge that first sees it is defined. A fall after the rising edge reaches
    // the model at the next falling edge.
    if (frst_fall_due) begin
      model.fold_reset_assert();
      frst_fall_due = 1'b0;
    end
    if (frst_fall_ns >= 0.0 && frst_fall_ns < $realtime + fclk_low_ns + fclk_high_ns) begin
      real rise_ns;
      real delay;
      rise_ns = $realtime + fclk_low_ns;
      if (frst_fall_ns > rise_ns - 0.003 && frst_fall_ns < rise_ns + 0.003) frst_fall_ns = rise_ns - 0.003;
      if (frst_fall_ns < $realtime) fail("fold reset fall placed in the past");
      delay = frst_fall_ns - $realtime;
      frst_level = 1'b0;
      frst_seen = 1'b0;
      if (frst_fall_ns < rise_ns) model.fold_reset_assert();
      else frst_fall_due = 1'b1;
      frst_fall_ns = -1.0;
      fork
        begin
          #(delay);
          frst_n = 1'b0;
        end
      join_none
    end

    // Fold reset pin, at a varied phase inside the low half of the cycle
    if (frst_level != frst_seen) begin
      real delay;
      bit  level;
      delay = $urandom_range(int'(fclk_low_ns * 1000.0) - 2) / 1000.0;
      level = frst_level;
      frst_seen = frst_level;
      if (!level) model.fold_reset_assert();
      else model.fold_reset_release();
      fork
        begin
          #(delay);
          frst_n = level;
        end
      join_none
    end

    // Inputs sampled by the next rising edge
    drive_inputs();
    fsync_in = (fsync_cycles > 0);
    if (fsync_cycles > 0) begin
      fsync_cycles--;
      fsync_edge_cycle = fold_cycle + 1;
    end
    if (model_on) model.step({nbe_in, nbw_in, link_in}, fsync_in);
    fold_cycle++;
  end

  task automatic fclk_cycles(int count);
    repeat (count) @(negedge fclk);
  endtask

  task automatic cclk_cycles(int count);
    repeat (count) @(negedge cclk);
  endtask

  // High for the given number of cycles from the next negative edge
  task automatic fsync_pulse(int cycles);
    fsync_cycles = cycles;
    while (fsync_cycles > 0) @(negedge fclk);
    @(negedge fclk);
  endtask

  // ---------------------------------------------------------------------------
  // Register port: one request at a time, the next one in the cycle after rp_ack
  // ---------------------------------------------------------------------------
  // A request left out of the model is checked by the run that makes it
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit        unmodelled;
  } request_t;

  request_t  rp_queue [$];
  request_t  rp_current;
  bit        rp_busy = 1'b0;
  int        rp_wait = 0;
  int        rp_reset_cycles = 0;
  bit [31:0] rp_last_rdata = '0;
  longint    rp_done = 0;
  bit        rp_local = 1'b0;
  int        rp_awake = 0;
  int        rp_edges = 0;
  longint    rp_raised = 0;
  longint    rp_latency = 0;
  real       rp_ack_ns = 0.0;

  // Rising cclk edges since crst_n rose
  always @(posedge cclk) rp_edges = crst_n ? rp_edges + 1 : 0;

  always @(negedge cclk) begin
    model.cclk_step(crst_n === 1'b1);
    // The reset synchronizer is held off while scan_en is high and its stages
    // hold shifted data, so the count starts again when a shift ends
    rp_reset_cycles = (crst_n || scan_en) ? 0 : rp_reset_cycles + 1;
    rp_awake = crst_n ? rp_awake + 1 : 0;

    if (rp_busy) begin
      if (rp_ack === 1'b1) begin
        bit [31:0] expected;
        bit [31:0] mask;
        if ($isunknown(rp_rdata)) fail("rp_rdata unknown with rp_ack");
        if (rp_edges < 5) fail($sformatf("rp_ack on cclk edge %0d after crst_n rose, inside the port's reset", rp_edges));
        if (rp_local && rp_wait != 0) begin
          fail($sformatf("%s 0x%04h answered on the cclk side %0d cycles late",
                         rp_current.write ? "write" : "read", rp_current.address, rp_wait));
        end
        if (rp_current.unmodelled) begin
          expected = '0;
          mask = rp_current.write ? '1 : '0;
        end else if (!model.complete(rp_current.write, rp_current.address, rp_current.data, expected, mask)) begin
          fail($sformatf("write 0x%08h to 0x%04h: %s", rp_current.data, rp_current.address, model.last_error));
        end
        if ((rp_rdata & mask) != (expected & mask)) begin
          fail($sformatf("%s 0x%04h returned rp_rdata 0x%08h, expected 0x%08h (mask 0x%08h)",
                         rp_current.write ? "write" : "read", rp_current.address, rp_rdata, expected, mask));
        end
        rp_last_rdata = rp_rdata;
        rp_latency = model.cclk_now - rp_raised;
        rp_ack_ns = $realtime;
        rp_busy = 1'b0;
        rp_done++;
      end else begin
        if (crst_n && rp_ack !== 1'b0) fail("rp_ack unknown");
        rp_wait = (!crst_n || !frst_n) ? -6 : rp_wait + 1;
        if (!crst_n) rp_local = 1'b0;
        if (rp_wait > 33) begin
          fail($sformatf("%s 0x%04h not acknowledged within 32 cclk cycles",
                         rp_current.write ? "write" : "read", rp_current.address));
        end
      end
    end else begin
      if (crst_n && rp_ack !== 1'b0) fail("rp_ack without a request, or high for more than one cycle");
      if (rp_queue.size() > 0) begin
        rp_current = rp_queue.pop_front();
        rp_req   = 1'b1;
        rp_we    = rp_current.write;
        rp_addr  = rp_current.address;
        rp_wdata = rp_current.data;
        if (!rp_current.unmodelled) model.request(rp_current.write, rp_current.address, rp_current.data);
        rp_raised = model.cclk_now;
        rp_busy  = 1'b1;
        // The port leaves its reset from the fifth or sixth edge after crst_n rises. A
        // local request is answered at once during a fold reset too.
        rp_local = rp_awake > 6 && model.local_request(rp_current.write, rp_current.address);
        rp_wait  = (!crst_n || (!frst_n && !rp_local)) ? -6 : 0;
      end else begin
        // Idle: the other request signals carry junk, which the port must ignore
        rp_req   = 1'b0;
        rp_we    = 1'($urandom());
        rp_addr  = 16'($urandom());
        rp_wdata = $urandom();
      end
    end
    if (!crst_n && rp_reset_cycles >= 3 && rp_ack !== 1'b0) fail("rp_ack high during the configuration reset");
  end

  task automatic rp_post(bit write, bit [15:0] address, bit [31:0] data, bit unmodelled = 1'b0);
    request_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.unmodelled = unmodelled;
    rp_queue.push_back(item);
  endtask

  task automatic rp_drain();
    while (rp_queue.size() != 0 || rp_busy) @(negedge cclk);
  endtask

  task automatic rp_write(bit [15:0] address, bit [31:0] data);
    rp_post(1'b1, address, data);
    rp_drain();
  endtask

  task automatic rp_read(bit [15:0] address, output bit [31:0] data);
    rp_post(1'b0, address, data);
    rp_drain();
    data = rp_last_rdata;
  endtask

  task automatic read_check(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    rp_read(address, data);
    if (data != expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic load_image();
    bit [15:0] addresses [$];
    bit [31:0] values [$];
    image.writes(addresses, values);
    foreach (addresses[i]) rp_post(1'b1, addresses[i], values[i]);
    rp_drain();
    image.settle();
  endtask

  // ---------------------------------------------------------------------------
  // Resets and run control
  // ---------------------------------------------------------------------------

  // Both resets from power-up: fold reset released first
  task automatic power_up();
    frst_level = 1'b0;
    cclk_cycles(12);
    frst_level = 1'b1;
    fclk_cycles(2);
    checking = 1'b1;
    cclk_cycles(4);
    @(negedge cclk);
    #(0.7);
    crst_n = 1'b1;
    model.config_reset();
    cclk_cycles(12);
    read_check(STATUS_ADDRESS, 32'h2, "STATUS after power-up");
    rp_write(STATUS_ADDRESS, 32'h6);
    read_check(STATUS_ADDRESS, 32'h0, "STATUS after clearing it");
    read_check(INFO_ADDRESS, INFO_VALUE, "INFO");
    read_check(CTRL_ADDRESS, 32'h0, "CTRL after reset");
    read_check(FOLDS_ADDRESS, 32'h3F, "FOLDS after reset");
  endtask

  // The repair setting changes only while the fold reset holds
  task automatic fuse_reset(logic [12*R-1:0] fuses);
    frst_level = 1'b0;
    fclk_cycles(4);
    fuse_repair = fuses;
    fclk_cycles(10);
    frst_level = 1'b1;
    fclk_cycles(4);
    rp_write(STATUS_ADDRESS, 32'h2);
  endtask

  task automatic fold_reset(int cycles);
    frst_level = 1'b0;
    fclk_cycles(cycles);
    frst_level = 1'b1;
    fclk_cycles(2);
  endtask

  // crst_n edges at a varied phase of cclk
  task automatic config_reset_assert();
    @(negedge cclk);
    #($urandom_range(2400) / 1000.0);
    crst_n = 1'b0;
    model.config_reset();
  endtask

  task automatic config_reset_release();
    @(negedge cclk);
    #($urandom_range(2400) / 1000.0);
    crst_n = 1'b1;
    model.config_reset();
  endtask

  task automatic clear_config();
    rp_write(CTRL_ADDRESS, 32'h4);
    image.erase();
  endtask

  task automatic set_folds(int count);
    rp_write(FOLDS_ADDRESS, 32'(count - 1));
  endtask

  // Armed, then fold 0 from a known fsync edge
  task automatic run_sync();
    rp_write(CTRL_ADDRESS, 32'h3);
    fclk_cycles($urandom_range(7));
    fsync_pulse(1);
  endtask

  task automatic run_free();
    rp_write(CTRL_ADDRESS, 32'h1);
  endtask

  task automatic halt();
    rp_write(CTRL_ADDRESS, 32'h0);
  endtask

  task automatic status_check(bit running, bit reset_seen, bit write_error, string what);
    cclk_cycles(RUNNING_SETTLE);
    read_check(STATUS_ADDRESS, {29'b0, write_error, reset_seen, running}, what);
  endtask

  // ---------------------------------------------------------------------------
  // Programs
  // ---------------------------------------------------------------------------
  task automatic busy_program(int folds, int first_row, int last_row);
    for (int f = 0; f < folds; f++) begin
      for (int r = first_row; r <= last_row; r++) begin
        for (int c = 0; c < n_cols; c++) image.random_tile(-1, r, c, f);
      end
    end
  endtask

  // A 4-bit counter in row 0 of every quadrant: column 0 increments, column 1 returns the value.
  // Their east and west tracks carry the LUT outputs (switch code 0).
  task automatic counter_program(int folds);
    for (int f = 0; f < folds; f++) begin
      for (int j = 0; j < 4; j++) begin
        bit [15:0] table_bits;
        for (int index = 0; index < 16; index++) begin
          bit carry;
          carry = 1'b1;
          for (int b = 0; b < j; b++) carry &= index[b];
          table_bits[index] = index[j] ^ carry;
        end
        image.lut(-1, 0, 0, f, j, table_bits);
        for (int i = 0; i < 4; i++) image.input_track(-1, 0, 0, f, j, i, 8 * EAST + i);
        image.lut(-1, 0, 1, f, j, (j % 2 == 0) ? 16'hAAAA : 16'hCCCC);
        image.input_track(-1, 0, 1, f, j, j % 2, 8 * WEST + j);
      end
      if (f == 0) begin
        image.drive_luts(-1, 0, 0, f, EAST);
        image.drive_luts(-1, 0, 0, f, WEST);
        image.drive_luts(-1, 0, 1, f, WEST);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Sustained busy program with a counter whose output gives the throughput
  task automatic run_workload();
    int     folds;
    int     measured;
    int     busy;
    longint first_fold;
    real    figure;
    folds = 2;
    measured = 512;

    // Fold 0 sets every field at random; fold 1 changes the LUTs and keeps zero switch words,
    // which send every LUT output on, so that the banks change in every cycle
    power_up();
    clear_config();
    busy_program(1, 0, R - 1);
    for (int r = 0; r < n_rows; r++) begin
      for (int c = 0; c < n_cols; c++) begin
        for (int j = 0; j < 4; j++) image.lut(-1, r, c, 1, j, random_function());
      end
    end
    counter_program(folds);
    load_image();
    set_folds(folds);

    input_mode = INPUT_ACTIVE;
    run_sync();
    first_fold = fsync_edge_cycle + 5;
    count_from = first_fold;
    count_to = first_fold + measured - 1;
    count_steps = 0;
    counting = 1'b1;
    while (fold_cycle < first_fold) @(negedge fclk);
    $display("FIGURE busy_from_ns %0.1f", $realtime);
    while (fold_cycle <= count_to + 6) @(negedge fclk);
    $display("FIGURE busy_to_ns %0.1f", $realtime);
    counting = 1'b0;
    if (model.lead().fold0_cycle != first_fold) begin
      fail($sformatf("fold 0 first applied in cycle %0d, expected %0d", model.lead().fold0_cycle, first_fold));
    end
    halt();

    busy = 0;
    for (int f = 0; f < folds; f++) busy += model.cfg.busy_luts(f);
    figure = real'(count_steps) * real'(busy) / real'(folds) / real'(4 * R) / real'(measured);
    $display("FIGURE lut_evals_per_row_cycle %0.3f", figure);
    if (count_steps != measured) begin
      fail($sformatf("the fabric counter advanced %0d times in %0d fold cycles", count_steps, measured));
    end
  endtask

  // Load, run, halt and run again; fold counts 1 and 64; writes while running
  task automatic run_load_run_halt();
    power_up();
    clear_config();
    busy_program(1, 0, 1);
    load_image();
    set_folds(1);
    read_check(FOLDS_ADDRESS, 32'h0, "FOLDS");

    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(60);
    status_check(1'b1, 1'b0, 1'b0, "STATUS while running");

    // Writes while running are discarded and flagged
    rp_write({7'(BROADCAST_INDEX), 6'd0, 3'd0}, $urandom());
    status_check(1'b1, 1'b0, 1'b1, "STATUS after a lane write while running");
    rp_write(STATUS_ADDRESS, 32'h4);
    rp_write(FOLDS_ADDRESS, 32'h5);
    read_check(FOLDS_ADDRESS, 32'h5, "FOLDS shadow after a discarded write");
    rp_write(CTRL_ADDRESS, 32'h7);
    read_check(CTRL_ADDRESS, 32'h3, "CTRL shadow after a discarded clear");
    rp_write({7'(TOP_INDEX + 3), 6'd0, 3'd0}, $urandom());
    status_check(1'b1, 1'b0, 1'b1, "STATUS after FOLDS, clear and a top lane while running");
    rp_write(STATUS_ADDRESS, 32'h4);
    halt();
    status_check(1'b0, 1'b0, 1'b0, "STATUS after halt");

    // fsync while halted does nothing
    rp_write(CTRL_ADDRESS, 32'h2);
    fsync_pulse(1);
    fclk_cycles(10);
    fsync_pulse(3);
    fclk_cycles(10);

    // Run again with the same configuration and fold count
    run_sync();
    fclk_cycles(40);
    halt();

    // 64 folds, with words at folds 31 and 63
    for (int c = 0; c < n_cols; c++) begin
      image.random_tile(-1, 0, c, 31);
      image.random_tile(-1, 0, c, 63);
    end
    load_image();
    set_folds(64);
    run_sync();
    fclk_cycles(2 * 64 + 10);
    halt();

    // A run without sync_enable starts at once and ignores fsync
    run_free();
    fclk_cycles(80);
    fsync_pulse(1);
    fclk_cycles(20);
    halt();
    status_check(1'b0, 1'b0, 1'b0, "STATUS at the end");
  endtask

  // Every repair setting in every row, adjacent rows set differently
  task automatic run_repair();
    power_up();
    clear_config();
    busy_program(1, 0, R - 1);
    load_image();
    input_mode = INPUT_RANDOM;

    for (int pattern = 0; pattern < 6; pattern++) begin
      logic [12*R-1:0] fuses;
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          int setting;
          case (pattern)
            5:       setting = ((q + r) % 2 == 0) ? 4 + (r + q) % 4 : (2 * r + q) % 5;
            default: setting = (pattern + r + 2 * q) % 5;
          endcase
          fuses[3 * R * q + 3 * r +: 3] = 3'(setting);
        end
      end
      fuse_reset(fuses);
      set_folds(1);
      run_sync();
      fclk_cycles(40);
      halt();
    end
  endtask

  // Each reset alone in mid-load and in mid-run
  task automatic run_resets();
    bit [15:0] addresses [$];
    bit [31:0] values [$];
    int        split;
    int        word;
    bit [31:0] other [8];

    power_up();
    clear_config();
    busy_program(1, 0, 2);
    image.writes(addresses, values);
    image.settle();

    // Configuration reset in mid-load, with lane 0 of the next word held across it
    split = (addresses.size() / 16) * 8;
    for (int i = 0; i < split; i++) rp_post(1'b1, addresses[i], values[i]);
    rp_drain();
    rp_post(1'b1, addresses[split], values[split]);
    config_reset_assert();
    cclk_cycles(9);
    config_reset_release();
    rp_drain();
    read_check(CTRL_ADDRESS, 32'h0, "CTRL after the configuration reset");
    read_check(FOLDS_ADDRESS, 32'h3F, "FOLDS after the configuration reset");
    read_check(STATUS_ADDRESS, 32'h0, "STATUS after the configuration reset");

    // Configuration reset with the port idle, a read in the first cycle after it
    for (int i = split + 1; i < split + 8; i++) rp_post(1'b1, addresses[i], values[i]);
    rp_drain();
    config_reset_assert();
    cclk_cycles(9);
    @(posedge cclk);
    #(0.3);
    crst_n = 1'b1;
    rp_post(1'b0, INFO_ADDRESS, 32'h0);
    rp_drain();
    for (int i = split + 8; i < addresses.size(); i++) rp_post(1'b1, addresses[i], values[i]);
    rp_drain();

    // Fold reset in mid-load: lanes 0 to 3 before it, lane 4 held across it, the rest after
    word = 8 * $urandom_range(addresses.size() / 8 - 1);
    for (int lane = 0; lane < 8; lane++) other[lane] = $urandom();
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, addresses[word + lane], other[lane]);
    rp_drain();
    frst_level = 1'b0;
    cclk_cycles(3);
    rp_post(1'b1, addresses[word + 4], other[4]);
    cclk_cycles(3);
    frst_level = 1'b1;
    rp_drain();
    for (int lane = 5; lane < 8; lane++) rp_post(1'b1, addresses[word + lane], other[lane]);
    rp_drain();
    status_check(1'b0, 1'b1, 1'b0, "STATUS after the fold reset");
    rp_write(STATUS_ADDRESS, 32'h2);
    status_check(1'b0, 1'b0, 1'b0, "STATUS after clearing fold_reset_seen");

    // Fold reset with the port idle, a lane write in the first cycle after it
    word = 8 * $urandom_range(addresses.size() / 8 - 1);
    for (int lane = 0; lane < 8; lane++) other[lane] = $urandom();
    frst_level = 1'b0;
    fclk_cycles(12);
    frst_level = 1'b1;
    @(posedge frst_n);
    @(posedge cclk);
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, addresses[word + lane], other[lane]);
    rp_drain();
    rp_write(STATUS_ADDRESS, 32'h2);

    // Run, then a configuration reset with a FOLDS write held across it
    set_folds(1);
    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(40);
    config_reset_assert();
    cclk_cycles(2);
    rp_post(1'b1, FOLDS_ADDRESS, 32'h0);
    cclk_cycles(7);
    config_reset_release();
    rp_drain();
    status_check(1'b1, 1'b0, 1'b1, "STATUS after FOLDS held across the configuration reset");
    read_check(FOLDS_ADDRESS, 32'h0, "FOLDS after the held write");
    rp_write(STATUS_ADDRESS, 32'h4);

    // Configuration reset while running, a read in the first cycle after it
    config_reset_assert();
    cclk_cycles(9);
    @(posedge cclk);
    #(0.3);
    crst_n = 1'b1;
    rp_post(1'b0, CTRL_ADDRESS, 32'h0);
    rp_drain();
    fclk_cycles(20);

    // Fold reset while running, with a start (run, sync) held across it
    frst_level = 1'b0;
    cclk_cycles(3);
    rp_post(1'b1, CTRL_ADDRESS, 32'h3);
    cclk_cycles(4);
    frst_level = 1'b1;
    rp_drain();
    fclk_cycles(5);
    fsync_pulse(1);
    zero_until = fsync_edge_cycle + 6;
    fclk_cycles(70);
    status_check(1'b1, 1'b1, 1'b0, "STATUS after the fold reset in mid-run");
    rp_write(STATUS_ADDRESS, 32'h6);

    // Fold reset while running, FOLDS written in the first cycle after it, then a new run
    frst_level = 1'b0;
    fclk_cycles(12);
    frst_level = 1'b1;
    @(posedge frst_n);
    @(posedge cclk);
    rp_post(1'b1, FOLDS_ADDRESS, 32'h0);
    rp_drain();
    run_sync();
    fclk_cycles(40);
    halt();
    status_check(1'b0, 1'b1, 1'b0, "STATUS at the end");

    // Configuration reset during a clear: the fold side ends the clear without an
    // acknowledge, and the request held across the reset clears again
    rp_post(1'b1, CTRL_ADDRESS, 32'h4);
    cclk_cycles(3);
    config_reset_assert();
    cclk_cycles(9);
    config_reset_release();
    rp_drain();
    image.erase();
    status_check(1'b0, 1'b0, 1'b0, "STATUS after a clear cut by the configuration reset");

    // A fold reset that ends just after a configuration reset begins still reads as seen. The
    // cclk side recorded it before its own reset, and the fold side must not take that record
    // once the configuration reset has begun.
    frst_level = 1'b0;
    fclk_cycles(40);
    config_reset_assert();
    frst_level = 1'b1;
    cclk_cycles(9);
    config_reset_release();
    cclk_cycles(4);
    status_check(1'b0, 1'b1, 1'b0, "STATUS after a fold reset that ended inside the configuration reset");
    rp_write(STATUS_ADDRESS, 32'h2);
  endtask

  // Fold sync in mid user cycle, broadcast and single writes to one word, writes while running
  task automatic run_sync_writes();
    bit [255:0] pattern [16];

    power_up();
    clear_config();

    // Row 0 of every quadrant shows the fold number at both row ends
    for (int n = 0; n < 16; n++) begin
      for (int c = 0; c < COLS; c++) begin
        for (int j = 0; j < 4; j++) pattern[n][64 * c + 16 * j +: 16] = n[j] ? 16'hFFFF : 16'h0000;
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < n_cols; c++) begin
        for (int j = 0; j < 4; j++) image.lut(-1, 0, c, f, j, pattern[f][64 * c + 16 * j +: 16]);
      end
    end
    load_image();

    // A broadcast, then a single write to quadrant 2
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(BROADCAST_INDEX), 6'd1, 3'(lane)}, pattern[9][32 * lane +: 32]);
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(2 * 21), 6'd1, 3'(lane)}, pattern[13][32 * lane +: 32]);

    // Broadcast lanes 0 to 3, single lanes 4 to 7 to quadrant 1
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, {7'(BROADCAST_INDEX), 6'd2, 3'(lane)}, pattern[10][32 * lane +: 32]);
    for (int lane = 4; lane < 8; lane++) rp_post(1'b1, {7'(1 * 21), 6'd2, 3'(lane)}, pattern[11][32 * lane +: 32]);

    // A single lane 0 to quadrant 3 between broadcast lanes
    for (int lane = 0; lane < 3; lane++) rp_post(1'b1, {7'(BROADCAST_INDEX), 6'd3, 3'(lane)}, pattern[12][32 * lane +: 32]);
    rp_post(1'b1, {7'(3 * 21), 6'd3, 3'd0}, pattern[14][31:0]);
    for (int lane = 3; lane < 8; lane++) rp_post(1'b1, {7'(BROADCAST_INDEX), 6'd3, 3'(lane)}, pattern[12][32 * lane +: 32]);
    rp_drain();

    set_folds(4);
    input_mode = INPUT_ACTIVE;
    run_sync();
    fclk_cycles(30);

    // Syncs in mid user cycle, held, and in quick succession
    fclk_cycles($urandom_range(3));
    fsync_pulse(1);
    fclk_cycles(20);
    fsync_pulse(3);
    fclk_cycles(20);
    repeat (6) begin
      fclk_cycles($urandom_range(1, 9));
      fsync_pulse(1);
    end
    fclk_cycles(20);

    // A lane write while running is discarded
    rp_write({7'(BROADCAST_INDEX), 6'd1, 3'd0}, $urandom());
    status_check(1'b1, 1'b0, 1'b1, "STATUS after a lane write while running");
    rp_write(STATUS_ADDRESS, 32'h4);

    // sync_enable cleared while running: fsync ignored; set again: the next one restarts
    rp_write(CTRL_ADDRESS, 32'h1);
    fclk_cycles(5);
    fsync_pulse(1);
    fclk_cycles(20);
    rp_write(CTRL_ADDRESS, 32'h3);
    fclk_cycles(5);
    fsync_pulse(1);
    fclk_cycles(20);
    halt();

    // A free start, then an armed run that starts when sync_enable is cleared
    run_free();
    fclk_cycles(40);
    halt();
    rp_write(CTRL_ADDRESS, 32'h3);
    fclk_cycles(20);
    rp_write(CTRL_ADDRESS, 32'h1);
    fclk_cycles(40);
    halt();
    status_check(1'b0, 1'b0, 1'b0, "STATUS at the end");
  endtask

  // Values that live 2 and 40 folds in switch boxes only: link_in enters a west row end,
  // crosses that many tiles' latches on one lane and leaves at a row end
  task automatic run_routing();
    int entry [2];
    int life  [2];
    int exit_index [2];

    power_up();
    clear_config();
    entry[0] = 0;
    life[0] = 40;
    entry[1] = 16 * (R - 1) + 3;
    life[1] = 2;
    for (int p = 0; p < 2; p++) begin
      exit_index[p] = image.switch_path(0, entry[p] / 16, entry[p] % 16, life[p]);
      if (exit_index[p] < 0) fail($sformatf("no switch-box path of %0d tiles", life[p]));
      for (int q = 0; q < n_quads; q++) image.gs_in_code(0, q, entry[p], 2);

      // Quadrant 0 shows on link_out and 1 on nbe_out by default, 2 on nbw_out, 3 on link_out
      image.nbw_code(0, exit_index[p], 1);
      image.link_code(0, exit_index[p] + GS, 3);
    end
    load_image();
    set_folds(1);

    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(120);
    halt();
  endtask

  // Latencies through the global switch, fold by fold
  task automatic run_latency();
    int folds;
    folds = 2;

    power_up();
    clear_config();
    for (int f = 0; f < folds; f++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < n_cols; c++) begin
          image.route(-1, r, c, f, EAST, WEST);
          image.route(-1, r, c, f, WEST, EAST);
        end
      end
    end
    image.random_select_word(0);
    for (int j = 0; j < 256; j++) image.link_code(1, j, $urandom_range((1 << LINK_BITS) - 1));
    for (int j = 0; j < 128; j++) begin
      image.nbw_code(1, j, $urandom_range(3));
      image.nbe_code(1, j, $urandom_range(3));
    end
    for (int j = 0; j < 256; j++) image.link_code(0, j, 4);
    load_image();
    set_folds(folds);

    // Outputs stay 0 until fold 0's select word passes link_in to link_out
    input_mode = INPUT_RANDOM;
    rp_write(CTRL_ADDRESS, 32'h3);
    fclk_cycles(3);
    fsync_pulse(1);
    zero_until = fsync_edge_cycle + 6;
    fclk_cycles(8);
    if (first_result != zero_until + 1) fail("no output in the first cycle of fold 0's results");

    input_mode = INPUT_PULSES;
    fclk_cycles(100);
    fsync_pulse(1);
    fclk_cycles(40);
    halt();
  endtask

  // Odd neighbour pins show quadrants 2 and 3 and even ones quadrants 0 and 1, for rows 0 to 2
  function automatic void all_quadrants_word(int f);
    for (int j = 0; j < 48; j++) begin
      image.nbw_code(f, j, j % 2);
      image.nbe_code(f, j, j % 2);
    end
  endfunction

  // SRAM contents unchanged across a scan shift, writes locked until the reset after it
  task automatic run_shift();
    power_up();
    clear_config();
    busy_program(1, 0, 2);
    image.drive_luts(-1, 0, 0, 0, WEST);
    image.drive_luts(-1, 0, n_cols - 1, 0, EAST);
    all_quadrants_word(0);
    load_image();
    set_folds(1);
    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(40);
    halt();

    // Shift with both clocks at 10 ns and both resets held, random data then zeros through
    // every chain, so that no register is left holding a write to an SRAM
    frst_level = 1'b0;
    config_reset_assert();
    fclk_cycles(12);
    @(negedge fclk);
    checking = 1'b0;
    scan_en = 1'b1;
    set_fclk(10.0);
    cclk_high_ns = 5.0;
    cclk_low_ns = 5.0;
    repeat (200) begin
      @(negedge fclk);
      scan_in = CHAINS'({$urandom(), $urandom()});
    end
    repeat (1600) begin
      @(negedge fclk);
      scan_in = '0;
    end

    // Scan exit with the fold reset already released, so that no fold reset reaches the locks
    set_fclk(fclk_period_ns);
    cclk_high_ns = 2.5;
    cclk_low_ns = 2.5;
    frst_level = 1'b1;
    fclk_cycles(8);
    scan_en = 1'b0;
    fclk_cycles(8);
    config_reset_release();
    cclk_cycles(8);

    // A fold reset low across one fclk edge holds the lock's rst for three edges, one short of
    // a release. The clear after it is left out of the model and must leave every SRAM as it was.
    @(negedge fclk);
    #(0.1);
    frst_level = 1'b0;
    @(negedge fclk);
    #(0.1);
    frst_level = 1'b1;
    fclk_cycles(12);
    checking = 1'b1;
    rp_post(1'b1, CTRL_ADDRESS, 32'h4, 1'b1);
    rp_drain();
    set_folds(1);
    run_sync();
    fclk_cycles(40);
    halt();

    // Both domains reset together
    frst_level = 1'b0;
    config_reset_assert();
    cclk_cycles(9);
    frst_level = 1'b1;
    fclk_cycles(4);
    config_reset_release();
    cclk_cycles(12);

    // The old configuration runs again
    rp_write(STATUS_ADDRESS, 32'h6);
    set_folds(1);
    run_sync();
    fclk_cycles(60);
    halt();

    // Complemented LUTs in row 0, which drives its row ends, reach every quadrant
    for (int c = 0; c < n_cols; c++) begin
      for (int j = 0; j < 4; j++) image.lut(-1, 0, c, 0, j, ~image.quad_word[0][0][0][64 * c + 16 * j +: 16]);
    end
    load_image();
    run_sync();
    fclk_cycles(40);
    halt();
  endtask

  // Lane rule: out of order, sent again, mixed tags, across a clear and a fold reset
  task automatic run_lanes();
    bit [31:0] other [8];
    int        hidden;

    power_up();
    clear_config();
    busy_program(1, 0, 1);

    // Lanes 0 to 3 before a clear do not combine with lanes 4 to 7 after it
    hidden = 3;
    image.quad_dirty[0][hidden][0] = 1'b0;
    for (int lane = 0; lane < 8; lane++) other[lane] = $urandom();
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, {7'(hidden), 6'd0, 3'(lane)}, other[lane]);
    rp_drain();
    rp_write(CTRL_ADDRESS, 32'h4);
    load_image();
    for (int lane = 4; lane < 8; lane++) rp_post(1'b1, {7'(hidden), 6'd0, 3'(lane)}, other[lane]);

    // Out of order
    for (int lane = 0; lane < 8; lane++) begin
      if (lane != 3) rp_post(1'b1, {7'(1 * 21 + 1), 6'd0, 3'(lane)}, $urandom());
    end

    // Another tag between lanes
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, {7'(2 * 21 + 2), 6'd0, 3'(lane)}, $urandom());
    rp_post(1'b1, {7'(2 * 21 + 5), 6'd0, 3'd4}, $urandom());
    for (int lane = 5; lane < 8; lane++) rp_post(1'b1, {7'(2 * 21 + 2), 6'd0, 3'(lane)}, $urandom());

    // Another quadrant's lane between lanes leaves the word whole
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, {7'(0 * 21 + 0), 6'd0, 3'(lane)}, $urandom());
    rp_post(1'b1, {7'(1 * 21 + 4), 6'd0, 3'd0}, $urandom());
    for (int lane = 4; lane < 8; lane++) rp_post(1'b1, {7'(0 * 21 + 0), 6'd0, 3'(lane)}, $urandom());

    // A held lane sent again overwrites it; lane 0 sent again restarts the word
    for (int lane = 0; lane < 6; lane++) rp_post(1'b1, {7'(3 * 21 + 4), 6'd0, 3'(lane)}, $urandom());
    rp_post(1'b1, {7'(3 * 21 + 4), 6'd0, 3'd3}, $urandom());
    for (int lane = 6; lane < 8; lane++) rp_post(1'b1, {7'(3 * 21 + 4), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 0; lane < 5; lane++) rp_post(1'b1, {7'(1 * 21 + 2), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(1 * 21 + 2), 6'd0, 3'(lane)}, (lane < 3) ? $urandom() : 32'h0);

    // Lane 7 again after a complete word
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(0 * 21 + 5), 6'd0, 3'(lane)}, $urandom());
    rp_post(1'b1, {7'(0 * 21 + 5), 6'd0, 3'd7}, $urandom());

    // No lane 0
    for (int lane = 1; lane < 8; lane++) rp_post(1'b1, {7'(3 * 21 + 3), 6'd0, 3'(lane)}, $urandom());

    // Top configuration: out of order, a held lane sent again, then interleaved with a quadrant word
    for (int lane = 0; lane < 3; lane++) rp_post(1'b1, {7'(TOP_INDEX + 1), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 5; lane < 8; lane++) rp_post(1'b1, {7'(TOP_INDEX + 1), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 0; lane < 5; lane++) rp_post(1'b1, {7'(TOP_INDEX + 3), 6'd0, 3'(lane)}, $urandom());
    rp_post(1'b1, {7'(TOP_INDEX + 3), 6'd0, 3'd2}, $urandom());
    for (int lane = 5; lane < 8; lane++) rp_post(1'b1, {7'(TOP_INDEX + 3), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 0; lane < 4; lane++) rp_post(1'b1, {7'(TOP_INDEX + 2), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(2 * 21 + 3), 6'd0, 3'(lane)}, $urandom());
    for (int lane = 4; lane < 8; lane++) rp_post(1'b1, {7'(TOP_INDEX + 2), 6'd0, 3'(lane)}, $urandom());

    // Reserved indices, reserved registers, INFO and SRAM numbers beyond the quadrant's are ignored
    rp_post(1'b1, {7'(RESERVED_INDEX + 3), 6'd0, 3'd0}, $urandom());
    rp_post(1'b0, {7'(RESERVED_INDEX + 3), 6'd0, 3'd0}, 32'h0);
    rp_post(1'b0, {7'(BROADCAST_INDEX + 1), 6'd0, 3'd2}, 32'h0);
    rp_post(1'b1, 16'hFE10, $urandom());
    rp_post(1'b0, 16'hFE10, 32'h0);
    rp_post(1'b1, INFO_ADDRESS, $urandom());
    if (QSRAMS < 21) begin
      for (int lane = 0; lane < 8; lane++) rp_post(1'b1, {7'(21 + QSRAMS), 6'd0, 3'(lane)}, $urandom());
    end
    rp_drain();
    status_check(1'b0, 1'b0, 1'b0, "STATUS after dropped lanes");

    // A stale lane after a fold reset
    for (int lane = 0; lane < 7; lane++) rp_post(1'b1, {7'(1 * 21 + 0), 6'd0, 3'(lane)}, $urandom());
    rp_drain();
    fold_reset(12);
    rp_post(1'b1, {7'(1 * 21 + 0), 6'd0, 3'd7}, $urandom());
    rp_drain();
    rp_write(STATUS_ADDRESS, 32'h2);

    set_folds(1);
    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(80);
    halt();
  endtask

  // Select word of the detection runs: pins to the row ends (the even rows of quadrants 0
  // and 1 through quadrants 2 and 3), and every row end of every quadrant to a pin
  function automatic void pattern_inputs(int f);
    for (int q = 0; q < n_quads; q++) begin
      for (int i = 0; i < n_gs; i++) begin
        if (q < 2 && (i / 16) % 2 == 0) image.gs_in_code(f, q, i, 0);
        else image.gs_in_code(f, q, i, 2 + i % 2);
      end
    end
    for (int j = 0; j < n_link; j++) image.link_code(f, j, j / GS);
    for (int j = 0; j < n_nb; j++) begin
      image.nbw_code(f, j, (j < GS) ? 1 : 2);
      image.nbe_code(f, j, (j < GS) ? 1 : 3);
    end
  endfunction

  // Parity LUTs, complemented in fold 1. Half the LUTs of a fold give 1 from zero inputs, so
  // that a bank that keeps its word after a halt shows.
  function automatic void pattern_luts();
    for (int r = 0; r < n_rows; r++) begin
      for (int c = 0; c < n_cols; c++) begin
        for (int j = 0; j < 4; j++) begin
          image.lut(-1, r, c, 0, j, (j % 2 == 0) ? 16'h6996 : 16'h9669);
          image.lut(-1, r, c, 1, j, (j % 2 == 0) ? 16'h9669 : 16'h6996);
        end
      end
    end
  endfunction

  // Each input of a LUT reads its own side, turned by one side for each value of turn, on a
  // lane set by the tile and moved by shift. Fold 1 takes the complement code, that is the
  // opposite lane on another side, so four turns at shifts 0 and 2 give every select all sixteen
  // of its codes.
  function automatic void pattern_selects(int turn, int shift);
    for (int r = 0; r < n_rows; r++) begin
      for (int c = 0; c < n_cols; c++) begin
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < 4; i++) begin
            int side;
            int code;
            case (i)
              0:       side = WEST;
              1:       side = EAST;
              2:       side = NORTH;
              default: side = SOUTH;
            endcase
            code = 4 * ((side + turn) % 4) + (j + r + c + shift) % 4;
            image.select(-1, r, c, 0, 4 * j + i, code);
            image.select(-1, r, c, 1, 4 * j + i, 15 - code);
          end
        end
      end
    end
  endfunction

  // The loaded program without repair, then with every row repaired. The runs of a pass after
  // the first start from the banks that the run before left.
  task automatic pattern_detect(int folds, int setting, int runs);
    for (int pass = 0; pass < 2; pass++) begin
      logic [12*R-1:0] fuses;
      for (int q = 0; q < n_quads; q++) begin
        for (int r = 0; r < n_rows; r++) begin
          fuses[3 * R * q + 3 * r +: 3] = (pass == 0) ? 3'd7 : 3'((setting + q + r) % 4);
        end
      end
      fuse_reset(fuses);
      set_folds(folds);
      output_ones = 0;

      // Ones are counted only while the program runs, because a halt alone sends the LUT
      // outputs on
      repeat (runs) begin
        run_free();
        fclk_cycles(8);
        counting_ones = 1'b1;
        fclk_cycles(16);
        counting_ones = 1'b0;
        halt();
      end
      if (output_ones == 0) fail($sformatf("no pattern reached the outputs (pass %0d)", pass));
    end
  endtask

  // LUTs and selects on switch code 0, then each path type alone
  task automatic run_config_pattern();
    power_up();
    clear_config();
    input_mode = INPUT_RANDOM;

    pattern_inputs(0);
    pattern_luts();
    pattern_selects(0, 0);
    load_image();
    pattern_detect(2, 0, 2);

    // Selects turned to the other sides and lanes, on the same LUTs
    for (int step = 1; step < 8; step++) begin
      pattern_selects(step % 4, 2 * (step / 4));
      load_image();
      pattern_detect(2, step % 4, 1);
    end

    image.switch_all(0, 2);
    load_image();
    pattern_detect(1, 1, 1);

    for (int parity = 0; parity < 2; parity++) begin
      image.switch_turns(0, parity);
      load_image();
      pattern_detect(1, 2 + parity, 1);
    end
  endtask

  // Random configuration, repair settings and stimulus
  task automatic run_random();
    int folds;

    power_up();
    clear_config();
    folds = $urandom_range(1, 2);
    for (int f = 0; f < folds; f++) begin
      for (int r = 0; r < n_rows; r++) begin
        case ($urandom_range(7))
          0:       for (int c = 0; c < n_cols; c++) image.random_tile($urandom_range(3), r, c, f);
          1:       for (int c = 0; c < n_cols; c++) image.random_tile(-1, r, c, f);
          default: ;
        endcase
      end
    end
    if ($urandom_range(1) == 1) image.random_select_word($urandom_range(folds - 1));
    else image.random_gs_in($urandom_range(folds - 1));

    repeat (2) begin
      load_image();
      frst_level = 1'b0;
      fclk_cycles(4);
      for (int i = 0; i < 4 * R; i++) fuse_repair[3 * i +: 3] = 3'($urandom_range(7));
      fclk_cycles(8);
      frst_level = 1'b1;
      fclk_cycles(4);
      rp_write(STATUS_ADDRESS, 32'h2);

      set_folds(folds);
      input_mode = $urandom_range(1, 3);
      if ($urandom_range(1) == 1) begin
        run_sync();
        repeat (3) begin
          fclk_cycles($urandom_range(10, 40));
          fsync_pulse($urandom_range(1, 3));
        end
      end else begin
        run_free();
        fclk_cycles($urandom_range(60, 120));
      end
      fclk_cycles(20);
      halt();

      // One tile of one quadrant changes for the second run
      image.random_tile($urandom_range(3), $urandom_range(R - 1), $urandom_range(COLS - 1), $urandom_range(folds - 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Crossing writes raced against the fold reset
  // ---------------------------------------------------------------------------
  typedef enum int {
    RACE_CLEAR_RUNNING, RACE_FOLDS_RUNNING, RACE_LANE_RUNNING, RACE_START, RACE_HALT,
    RACE_CLEAR, RACE_FOLDS, RACE_QUAD_LANE, RACE_TOP_LANE
  } race_kind_e;

  // Lane races write fold 0 of SRAM 0 in quadrant 1 (seen on nbe_out[15:0]) and of
  // top SRAM 5, which holds the codes of nbw_out[15:0]
  localparam bit [15:0] RACE_QUAD_WORD = {7'(21), 6'd0, 3'd0};
  localparam bit [15:0] RACE_TOP_WORD  = {7'(TOP_INDEX + 5), 6'd0, 3'd0};

  // Crossing write after a race, rp_req to rp_ack (4 or 5 cycles when none is held up)
  localparam int RACE_NEXT_CYCLES = 8;

  real race_take_ns;
  real race_fall_ns;
  real race_rise_ns;
  real race_ack_ns;
  int  race_before [RACE_TOP_LANE + 1];
  int  race_after  [RACE_TOP_LANE + 1];

  // Row 0 of every quadrant gives 1 from every LUT in fold 0, so that the
  // outputs fed by row 0 are 1 while the configuration is kept
  task automatic race_image();
    image.erase();
    for (int c = 0; c < n_cols; c++) begin
      for (int j = 0; j < 4; j++) image.lut(-1, 0, c, 0, j, 16'hFFFF);
    end
    load_image();
  endtask

  // The write is taken at the next rising cclk edge, and frst_n falls the given
  // number of quarter fclk cycles after that edge. The rise comes low_cycles
  // falling edges later, within the low half of a cycle.
  task automatic race_write(race_kind_e kind, bit [15:0] address, bit [31:0] data, int quarter, int low_cycles);
    // The previous acknowledge has returned to 0, so req rises at the take
    rp_drain();
    cclk_cycles(2);
    checking = 1'b0;
    fail_note = $sformatf("%s, frst_n fell %0.2f fclk cycles after the take", kind.name(), quarter / 4.0);
    if (address == CTRL_ADDRESS) model.ctrl_shadow = data[1:0];
    if (address == FOLDS_ADDRESS) model.folds_shadow = data[5:0];
    rp_post(1'b1, address, data, 1'b1);
    wait (rp_busy);
    race_take_ns = $realtime + cclk_low_ns;
    race_fall_ns = race_take_ns + quarter * fclk_period_ns / 4.0;
    frst_fall_ns = race_fall_ns;
    @(negedge frst_n);
    fclk_cycles(low_cycles);
    frst_level = 1'b1;
    @(posedge frst_n);
    race_rise_ns = $realtime;
    rp_drain();
    race_ack_ns = rp_ack_ns;
  endtask

  // A crossing write made right after the race must not wait for a write that is
  // performed again without its acknowledge
  task automatic race_next(bit [15:0] address, bit [31:0] data, bit unmodelled = 1'b0);
    rp_post(1'b1, address, data, unmodelled);
    rp_drain();
    if (rp_latency > RACE_NEXT_CYCLES) begin
      fail($sformatf("the next crossing write was acknowledged %0d cclk cycles after its request, more than %0d",
                     rp_latency, RACE_NEXT_CYCLES));
    end
  endtask

  // STATUS read outside the model
  task automatic race_status(output bit [31:0] status);
    rp_post(1'b0, STATUS_ADDRESS, 32'h0, 1'b1);
    rp_drain();
    status = rp_last_rdata;
    if (status[31:3] != 0 || !status[1]) fail($sformatf("STATUS 0x%08h after the race", status));
  endtask

  // A write performed after the fold reset cannot be acknowledged before the fold
  // side leaves its reset, four fclk edges after frst_n rises, and the acknowledge
  // has crossed back through two cclk edges
  function automatic bit race_late();
    return race_ack_ns >= race_rise_ns + 4.0 * fclk_period_ns + 2.0 * (cclk_high_ns + cclk_low_ns);
  endfunction

  task automatic race_outcome(race_kind_e kind, bit after, string what);
    if (after && !race_late()) begin
      fail($sformatf("%s after the fold reset, but acknowledged %0.2f ns after frst_n rose", what, race_ack_ns - race_rise_ns));
    end
    if (after) race_after[kind]++;
    else race_before[kind]++;
  endtask

  task automatic race_cleared();
    model.cfg.clear_all();
    foreach (model.quad_lanes[q]) model.quad_lanes[q].empty();
    model.top_lanes.empty();
    image.erase();
  endtask

  // A free run outside the model, from the halted state to the halted and drained
  // state, whose outputs decide an outcome that STATUS does not show
  task automatic race_probe(output bit [15:0] nbw_bits, output bit [15:0] nbe_bits, output int link_ones);
    rp_post(1'b1, CTRL_ADDRESS, 32'h1, 1'b1);
    rp_drain();
    fclk_cycles(8);
    nbw_bits = nbw_out[15:0];
    nbe_bits = nbe_out[15:0];
    link_ones = 0;
    repeat (8) begin
      @(negedge fclk);
      link_ones += $countones(link_out[15:0]);
    end
    rp_post(1'b1, CTRL_ADDRESS, 32'h0, 1'b1);
    rp_drain();
    model.ctrl_shadow = 2'b00;
  endtask

  // Outputs fed by row 0 of quadrant 0 over eight cycles
  task automatic race_ones(output int ones);
    ones = 0;
    fclk_cycles(8);
    repeat (8) begin
      @(negedge fclk);
      ones += $countones(link_out[15:0]);
    end
  endtask

  task automatic race(race_kind_e kind, int quarter, int low_cycles);
    bit [31:0]  status;
    bit [255:0] word;
    bit [255:0] other;
    bit [15:0]  nbw_bits;
    bit [15:0]  nbe_bits;
    int         ones;

    case (kind)
      // Discarded while running: the configuration is kept and flagged, or the
      // clear is performed after the reset and zeroes the SRAMs
      RACE_CLEAR_RUNNING: begin
        race_write(kind, CTRL_ADDRESS, 32'h5, quarter, low_cycles);
        race_next(FOLDS_ADDRESS, 32'h0);
        race_status(status);
        if (status[0]) fail("running after the fold reset");
        race_outcome(kind, !status[2], "clear performed");
        if (status[2]) model.write_error = 1'b1;
        else race_cleared();
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
        run_sync();
        race_ones(ones);
        if (status[2] && ones == 0) fail("clear discarded, but the outputs read 0 in the next run");
        if (!status[2] && ones != 0) fail("clear performed, but the outputs are driven in the next run");
        if (!status[2]) begin
          halt();
          race_image();
          run_sync();
        end
      end

      // Discarded while running, or applied after the reset: 64 folds or 1 in the next run
      RACE_FOLDS_RUNNING: begin
        race_write(kind, FOLDS_ADDRESS, 32'h0, quarter, low_cycles);
        race_next(CTRL_ADDRESS, 32'h3);
        race_status(status);
        race_outcome(kind, !status[2], "FOLDS applied");
        if (status[2]) model.write_error = 1'b1;
        else foreach (model.candidates[i]) model.candidates[i].fold_count = 1;
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
        fsync_pulse(1);
        fclk_cycles(16);
      end

      // Lane 0 discarded while running, or delivered after the reset so that lanes
      // 1 to 7 written next complete the word
      RACE_LANE_RUNNING: begin
        word = ~model.cfg.quad_word[1][0][0];
        race_write(kind, RACE_QUAD_WORD, word[31:0], quarter, low_cycles);
        race_next(RACE_QUAD_WORD | 16'd1, word[63:32], 1'b1);
        for (int lane = 2; lane < 8; lane++) rp_post(1'b1, RACE_QUAD_WORD | 16'(lane), word[32 * lane +: 32], 1'b1);
        race_status(status);
        if (status[0]) fail("running after the fold reset");
        race_outcome(kind, !status[2], "lane 0 delivered");
        if (status[2]) model.write_error = 1'b1;
        else model.cfg.write_quad(1, 0, 0, word);
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
        set_folds(1);
        run_sync();
        fclk_cycles(16);
      end

      // Started and stopped by the reset, or started after it. STATUS is read
      // first, because the next write halts.
      RACE_START: begin
        race_write(kind, CTRL_ADDRESS, 32'h1, quarter, low_cycles);
        cclk_cycles(4);
        race_status(status);
        if (status[2]) fail("write_while_running set");
        race_outcome(kind, status[0], "run started");
        if (status[0]) begin
          model.fold_running = 1'b1;
          model.running_changed = model.cclk_now;
        end
        race_next(CTRL_ADDRESS, 32'h0);
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
      end

      // Halted either way, counted as performed after the reset where the
      // acknowledge allows it
      RACE_HALT: begin
        run_sync();
        fclk_cycles(4);
        race_write(kind, CTRL_ADDRESS, 32'h0, quarter, low_cycles);
        race_next(CTRL_ADDRESS, 32'h0);
        race_status(status);
        if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h after the race", status));
        if (race_late()) race_after[kind]++;
        else race_before[kind]++;
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
      end

      // The reset always meets the clear, which runs again in full
      RACE_CLEAR: begin
        race_write(kind, CTRL_ADDRESS, 32'h4, quarter, low_cycles);
        race_next(FOLDS_ADDRESS, 32'h0);
        race_status(status);
        if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h after the race", status));
        race_outcome(kind, 1'b1, "clear performed");
        race_cleared();
        rp_write(STATUS_ADDRESS, 32'h6);
        checking = 1'b1;
        run_sync();
        race_ones(ones);
        if (ones != 0) fail("clear performed, but the outputs are driven in the next run");
        halt();
        race_image();
      end

      // FOLDS applied before the reset (64 folds after it) or after it (1 fold)
      RACE_FOLDS: begin
        race_write(kind, FOLDS_ADDRESS, 32'h0, quarter, low_cycles);
        race_next(CTRL_ADDRESS, 32'h0);
        race_status(status);
        if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h after the race", status));
        rp_write(STATUS_ADDRESS, 32'h6);
        race_probe(nbw_bits, nbe_bits, ones);
        if (ones != 0 && ones != 8 * 16) fail($sformatf("%0d ones in 8 cycles, neither 1 fold nor 64", ones));
        race_outcome(kind, ones != 0, "FOLDS applied");
        if (ones != 0) foreach (model.candidates[i]) model.candidates[i].fold_count = 1;
        checking = 1'b1;
      end

      // Lane 7 after lanes 0 to 6: the word is written before the reset, or the lane
      // meets the emptied assembly after it and the word is unchanged
      RACE_QUAD_LANE: begin
        other = model.cfg.quad_word[1][0][0];
        word = ~other;
        for (int lane = 0; lane < 7; lane++) rp_post(1'b1, RACE_QUAD_WORD | 16'(lane), word[32 * lane +: 32]);
        race_write(kind, RACE_QUAD_WORD | 16'd7, word[255:224], quarter, low_cycles);
        race_next(FOLDS_ADDRESS, 32'h0);
        race_status(status);
        if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h after the race", status));
        rp_write(STATUS_ADDRESS, 32'h6);
        race_probe(nbw_bits, nbe_bits, ones);
        if (nbe_bits == {16{word[0]}}) begin
          race_outcome(kind, 1'b0, "word written");
          model.cfg.write_quad(1, 0, 0, word);
        end else if (nbe_bits == {16{other[0]}}) begin
          race_outcome(kind, 1'b1, "lane 7 dropped");
        end else begin
          fail($sformatf("nbe_out[15:0] 0x%04h shows neither word", nbe_bits));
        end
        checking = 1'b1;
      end

      // Lane 0 before the reset is emptied by it and lanes 1 to 7 are dropped, or
      // lane 0 after the reset restarts the word and lanes 1 to 7 complete it.
      // Code 0 passes row 0 of quadrant 0 (ones), code 3 the nbe_in pins (held at 0).
      RACE_TOP_LANE: begin
        other = model.cfg.top_word[5][0];
        word = ~other;
        race_write(kind, RACE_TOP_WORD, word[31:0], quarter, low_cycles);
        race_next(RACE_TOP_WORD | 16'd1, word[63:32], 1'b1);
        for (int lane = 2; lane < 8; lane++) rp_post(1'b1, RACE_TOP_WORD | 16'(lane), word[32 * lane +: 32], 1'b1);
        race_status(status);
        if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h after the race", status));
        rp_write(STATUS_ADDRESS, 32'h6);
        set_folds(1);
        race_probe(nbw_bits, nbe_bits, ones);
        if (nbw_bits == {16{!word[128]}}) begin
          race_outcome(kind, 1'b1, "word written");
          model.cfg.write_top(5, 0, word);
        end else if (nbw_bits == {16{!other[128]}}) begin
          race_outcome(kind, 1'b0, "lane 0 lost");
        end else begin
          fail($sformatf("nbw_out[15:0] 0x%04h shows neither word", nbw_bits));
        end
        checking = 1'b1;
      end

      default: ;
    endcase
    fail_note = "";
  endtask

  // Every step quarters of an fclk cycle from first to last, and at 0, 8, 18 and
  // 30 cycles
  task automatic race_sweep(race_kind_e kind, int first, int last, int step);
    int count;
    longint from_cycle;
    count = 0;
    from_cycle = fold_cycle;
    for (int quarter = 0; quarter <= 120; quarter++) begin
      bit dense;
      dense = quarter >= first && quarter <= last && (quarter - first) % step == 0;
      if (dense || quarter == 0 || quarter == 32 || quarter == 72 || quarter == 120) begin
        race(kind, quarter, 9);
        count++;
      end
    end
    $display("%s: %0d races, %0d taken before the fold reset, %0d performed after it, %0d fold cycles",
             kind.name(), count, race_before[kind], race_after[kind], fold_cycle - from_cycle);
  endtask

  // Each kind of crossing write with the fold reset falling across its acknowledge
  task automatic run_crossing_race();
    power_up();
    clear_config();
    race_image();
    input_mode = INPUT_ZERO;

    set_folds(1);
    run_sync();
    race_sweep(RACE_CLEAR_RUNNING, 1, 24, 1);
    race_sweep(RACE_FOLDS_RUNNING, 2, 24, 2);
    race_sweep(RACE_LANE_RUNNING, 2, 22, 4);
    halt();
    race_sweep(RACE_START, 2, 24, 2);
    race_sweep(RACE_HALT, 30, 50, 2);
    race_sweep(RACE_CLEAR, 12, 12, 1);
    race_sweep(RACE_FOLDS, 2, 22, 4);
    race_sweep(RACE_QUAD_LANE, 2, 22, 4);
    race_sweep(RACE_TOP_LANE, 2, 22, 4);
    second_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // A second fold reset shortly after a STATUS clear
  // ---------------------------------------------------------------------------
  localparam int SECOND_PHASES = 3;

  // STATUS request taken exactly at the given rising cclk edge, counted from the rise of crst_n
  task automatic status_at_edge(int target, bit write, bit [31:0] data);
    longint served;
    rp_drain();
    while (rp_edges < target - 1) begin
      @(posedge cclk);
      #(0.3);
    end
    served = rp_done;
    rp_post(write, STATUS_ADDRESS, data);
    wait (rp_done == served + 1);
    if (rp_edges != target) begin
      fail($sformatf("STATUS %s taken at cclk edge %0d, expected %0d", write ? "write" : "read", rp_edges, target));
    end
  endtask

  // frst_n falls (phase + 0.6) / 3 of a cclk cycle after a rising edge and holds for 14 cclk
  // cycles, then falls again gap fclk cycles after it rises and holds for 11. With lanes, lane 0
  // is taken during the first fold reset and lanes 1 to 7 follow its acknowledge. They stay out
  // of the model, because the second fold reset decides whether they complete the word.
  task automatic second_reset(int phase, int gap, bit lanes, bit [255:0] word);
    real cclk_period;
    real fall_offset;
    real fall_ns;
    int  fall_edge;

    cclk_period = cclk_high_ns + cclk_low_ns;
    fall_offset = (phase + 0.6) * cclk_period / SECOND_PHASES;
    fail_note = $sformatf("frst_n fell %0.2f ns after a cclk edge, again %0d fclk cycles after it rose", fall_offset, gap);
    if (lanes) fail_note = {fail_note, ", lanes written"};

    // First fold reset, cleared while it holds
    @(posedge cclk);
    fall_ns = $realtime + fall_offset;
    #(0.1);
    fall_edge = rp_edges;
    frst_fall_ns = fall_ns;
    status_at_edge(fall_edge + 5, 1'b0, 32'h0);
    status_at_edge(fall_edge + 8, 1'b1, 32'h2);
    status_at_edge(fall_edge + 10, 1'b0, 32'h0);
    if (lanes) rp_post(1'b1, {7'(TOP_INDEX), 6'd0, 3'd0}, word[31:0], 1'b1);
    #(fall_ns + 14.0 * cclk_period - $realtime);
    frst_level = 1'b1;

    // Second fold reset
    @(posedge frst_n);
    frst_fall_ns = $realtime + gap * fclk_period_ns;
    @(negedge frst_n);
    fall_edge = rp_edges;
    fork
      begin
        fclk_cycles(11);
        frst_level = 1'b1;
      end
    join_none

    if (lanes) begin
      rp_drain();
      for (int lane = 1; lane < 8; lane++) rp_post(1'b1, {7'(TOP_INDEX), 6'd0, 3'(lane)}, word[32 * lane +: 32], 1'b1);
      rp_drain();
      rp_post(1'b0, STATUS_ADDRESS, 32'h0);
      rp_drain();
    end else begin
      status_at_edge(fall_edge + 5, 1'b0, 32'h0);
    end
    wait (frst_n === 1'b1);
    rp_write(STATUS_ADDRESS, 32'h2);
    fail_note = "";
  endtask

  // Gaps of 4 to 12 fclk cycles with the lanes at every phase and once without, then top SRAM 0
  // word 0 written again and run
  task automatic second_reset_sweep();
    bit [255:0] word;
    int         count;
    longint     from_cycle;

    word = ~model.cfg.top_word[0][0];
    count = 0;
    from_cycle = fold_cycle;
    for (int phase = 0; phase < SECOND_PHASES; phase++) begin
      for (int gap = 4; gap <= 12; gap++) begin
        second_reset(phase, gap, 1'b1, word);
        count++;
      end
    end
    for (int gap = 4; gap <= 12; gap++) begin
      second_reset(gap % SECOND_PHASES, gap, 1'b0, word);
      count++;
    end
    $display("second fold reset: %0d cases, %0d fold cycles", count, fold_cycle - from_cycle);

    // Row 0 column 0 of quadrant 0 shows west row-end lanes 0, 2, 4 and 6 on link_out[3:0], so
    // that the codes of the word reach the pins
    for (int j = 0; j < 4; j++) begin
      image.lut(0, 0, 0, 0, j, 16'hAAAA);
      image.select(0, 0, 0, 0, 4 * j, 12 + j);
    end
    for (int lane = 0; lane < 8; lane++) image.put_top(0, 32 * lane, 32, word[32 * lane +: 32]);
    load_image();
    set_folds(1);
    input_mode = INPUT_RANDOM;
    run_sync();
    fclk_cycles(40);
    halt();
    input_mode = INPUT_ZERO;
  endtask

  // ---------------------------------------------------------------------------
  // STATUS in the first request after the configuration reset
  // ---------------------------------------------------------------------------
  // A STATUS read raised in the first cclk cycle after crst_n rises, which the
  // port takes at the fifth or sixth edge after the rise. With clear set,
  // fold_reset_seen is cleared in the cycle after its rp_ack.
  task automatic status_first_read(bit [31:0] expected, string what, bit clear = 1'b0);
    longint served;
    int     read_edge;
    @(posedge cclk);
    #(0.3);
    crst_n = 1'b1;
    model.config_reset();
    served = rp_done;
    rp_post(1'b0, STATUS_ADDRESS, 32'h0);
    if (clear) begin
      rp_post(1'b1, STATUS_ADDRESS, 32'h2);
      rp_post(1'b0, STATUS_ADDRESS, 32'h0);
    end
    wait (rp_done == served + 1);
    read_edge = rp_edges;
    if (read_edge < 5 || read_edge > 6) fail($sformatf("%s: rp_ack on cclk edge %0d after crst_n rose", what, read_edge));
    if (rp_last_rdata != expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rp_last_rdata, expected));
    if (clear) begin
      wait (rp_done == served + 2);
      if (rp_edges != read_edge + 2) fail($sformatf("%s: clear taken at cclk edge %0d, expected %0d", what, rp_edges, read_edge + 2));
      status_cleared(what);
    end
  endtask

  // The two requests after a clear of fold_reset_seen, at once and 20 cycles later
  task automatic status_cleared(string what);
    fail_note = $sformatf("%s, read after the clear", what);
    rp_drain();
    if (rp_last_rdata != 32'h0) fail($sformatf("read 0x%08h, expected 0", rp_last_rdata));
    cclk_cycles(20);
    fail_note = $sformatf("%s, read 20 cycles after the clear", what);
    read_check(STATUS_ADDRESS, 32'h0, "STATUS");
    fail_note = "";
  endtask

  // Fold reset alone: STATUS polled outside the model until it shows fold_reset_seen,
  // which is then cleared at once. Unless held, the fold reset ends after 12 cycles.
  task automatic status_fold_reset(bit held, string what);
    longint served;
    int     polls;
    frst_level = 1'b0;
    if (!held) begin
      fork
        begin
          fclk_cycles(12);
          frst_level = 1'b1;
        end
      join_none
    end

    polls = 0;
    do begin
      served = rp_done;
      rp_post(1'b0, STATUS_ADDRESS, 32'h0, 1'b1);
      wait (rp_done == served + 1);
      polls++;
    end while (!rp_last_rdata[1] && polls < 8);
    if (!rp_last_rdata[1]) fail($sformatf("%s: fold_reset_seen not shown in %0d reads", what, polls));

    rp_post(1'b1, STATUS_ADDRESS, 32'h2);
    rp_post(1'b0, STATUS_ADDRESS, 32'h0);
    wait (rp_done == served + 2);
    frst_level = 1'b1;
    status_cleared(what);
  endtask

  task automatic run_status_reset();
    // Power-up, fold reset released first
    frst_level = 1'b0;
    cclk_cycles(12);
    frst_level = 1'b1;
    fclk_cycles(2);
    checking = 1'b1;
    cclk_cycles(4);
    status_first_read(32'h2, "STATUS at power-up, fold reset released first", 1'b1);

    // Both resets again, configuration reset released first and the fold reset
    // two cycles later, before the read is taken
    frst_level = 1'b0;
    config_reset_assert();
    cclk_cycles(13);
    fork
      begin
        @(posedge crst_n);
        cclk_cycles(2);
        frst_level = 1'b1;
      end
    join_none
    status_first_read(32'h2, "STATUS at power-up, configuration reset released first", 1'b1);

    // Fold reset alone, cleared while it is held and after it ends. The held event
    // stays high for some cycles after the clear and must not set the bit again.
    status_fold_reset(1'b1, "STATUS cleared during a fold reset");
    status_fold_reset(1'b0, "STATUS cleared after a fold reset");

    // Configuration reset alone while the fabric runs
    clear_config();
    set_folds(1);
    run_free();
    fclk_cycles(40);
    config_reset_assert();
    cclk_cycles(13);
    status_first_read(32'h1, "STATUS after a configuration reset while running");
    read_check(CTRL_ADDRESS, 32'h0, "CTRL after the configuration reset");
    halt();
    status_check(1'b0, 1'b0, 1'b0, "STATUS after the halt");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    real period_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.833;
    if ($value$plusargs("period_ns=%f", period_ns)) fclk_period_ns = period_ns;
    set_fclk(fclk_period_ns);
    void'($urandom(seed));

    model = new();
    image = new();
    model_on = 1'b1;
    fuse_repair = '1;
    for (int i = 0; i < 4 * R; i++) fuse_repair[3 * i +: 3] = 3'($urandom_range(7));

    case (test_name)
      "workload":       run_workload();
      "load_run_halt":  run_load_run_halt();
      "repair":         run_repair();
      "resets":         run_resets();
      "sync":           run_sync_writes();
      "routing":        run_routing();
      "latency":        run_latency();
      "shift":          run_shift();
      "lanes":          run_lanes();
      "random":         run_random();
      "config_pattern": run_config_pattern();
      "crossing_race":  begin
        // The STATUS reads after each reset share the run, since the sign-off
        // bench takes at most 12 runs
        run_status_reset();
        config_reset_assert();
        run_crossing_race();
      end
      default:          fail("unknown test");
    endcase

    rp_drain();
    fclk_cycles(16);
    $display("FIGURE cycles %0d", fold_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog: the longest run simulates about 41 us
  initial begin
    #(100_000.0);
    fail("watchdog: the run did not end within 100 us");
  end

endmodule
