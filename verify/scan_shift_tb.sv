// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan chain shift and SRAM contents across the scan exit
// -----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = lfc_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = lfc_pkg::QUAD_CHAINS;
`endif
  localparam int ROWS = lfc_pkg::ROWS;

  // Shift mode: both clocks at 10 ns, in phase
  localparam real PERIOD = 10.0;

  // Scan exit: cycles with scan_en low before the resets, cycles in reset,
  // cycles run after them
  localparam int EXIT_CYCLES  = 8;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES   = 40;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // SRAM watch events and counts
  event preload;
  event leave;
  event stray;
  event compare;
  int   watched = 0;
  int   missed = 0;
  int   unknown = 0;
  int   changed = 0;
  int   changed_srams = 0;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
`ifdef SCAN_CLUSTER
  logic [255:0] link_out;
  logic [127:0] nbw_out;
  logic [127:0] nbe_out;
  logic         rp_ack;
  logic [31:0]  rp_rdata;

  lfc_cluster dut (
    .fclk        (clk),
    .cclk        (clk),
    .frst_n      (rst_n),
    .crst_n      (rst_n),
    .link_in     (256'd0),
    .link_out    (link_out),
    .nbw_in      (128'd0),
    .nbw_out     (nbw_out),
    .nbe_in      (128'd0),
    .nbe_out     (nbe_out),
    .fsync_in    (1'b0),
    .rp_req      (1'b0),
    .rp_we       (1'b0),
    .rp_addr     (16'd0),
    .rp_wdata    (32'd0),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .fuse_repair ({(12 * ROWS){1'b0}}),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic [16*ROWS-1:0] gs_out;

  lfc_quadrant dut (
    .fclk        (clk),
    .frst_n      (rst_n),
    .seq_valid   (1'b0),
    .seq_fold    (6'd0),
    .ld_valid    (1'b0),
    .ld_clear    (1'b0),
    .ld_sram     (5'd0),
    .ld_word     (6'd0),
    .ld_lane     (3'd0),
    .ld_data     (32'd0),
    .gs_in       ({(16 * ROWS){1'b0}}),
    .gs_out      (gs_out),
    .fuse_repair ({(3 * ROWS){1'b0}}),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always begin
    #(PERIOD / 2) clk = ~clk;
  end

  bind fakeram7_64x256 scan_exit_watch u_scan_exit ();

  // ---------------------------------------------------------------------------
  // Shift and scan exit
  // ---------------------------------------------------------------------------
  // scan_in changes 1 ns after the rising edge and scan_out is sampled 1 ns
  // before the next, after the falling edge. Each line of the dump holds the
  // cycle's scan_in and scan_out, chain 0 rightmost. The fill file has the
  // same layout and leaves every flop at 1 after the falling edge of its last
  // cycle.
  initial begin
    int                cycles;
    int                seed;
    int                dump;
    int                fill_file;
    string             dump_name;
    string             fill_name;
    logic [CHAINS-1:0] fill [$];
    logic [CHAINS-1:0] line;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)
        || !$value$plusargs("fill=%s", fill_name)) begin
      $fatal(1, "scan_shift: +cycles=N, +dump=FILE and +fill=FILE are required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fill_file = $fopen(fill_name, "r");
    if (fill_file == 0) begin
      $fatal(1, "scan_exit: no fill file %s", fill_name);
    end
    while ($fscanf(fill_file, "%b\n", line) == 1) begin
      fill.push_back(line);
    end
    $fclose(fill_file);
    if (fill.size() == 0) begin
      $fatal(1, "scan_exit: fill file %s holds no cycle", fill_name);
    end

    #1;
    -> preload;
    dump = $fopen(dump_name, "w");

    // Random data
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      #(PERIOD - 2);
      $fdisplay(dump, "%b %b", scan_in, scan_out);
    end

    $fclose(dump);
    $display("scan_shift: %0d cycles of %0d chains", cycles, CHAINS);

    // Ones in every flop
    foreach (fill[cycle]) begin
      @(posedge clk);
      #1;
      scan_in = fill[cycle];
    end
    #(PERIOD - 3);
    -> leave;

    // scan_en falls with both clocks running, before the rising edge, and the
    // resets follow as at power-up
    #1;
    scan_en = 1'b0;
    if ($test$plusargs("stray_write")) begin
      -> stray;
    end
    repeat (EXIT_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #1;
    -> compare;
    #1;

    if (watched == 0) begin
      $error("scan_exit: FAIL, no SRAM model was watched");
    end else if (missed + unknown + changed > 0) begin
      $error("scan_exit: FAIL, %0d changed words in %0d SRAMs, %0d SRAMs without ce at 1 after the fill, %0d with unknown pins",
             changed, changed_srams, missed, unknown);
    end else begin
      $display("scan_exit: PASS, %0d SRAMs unchanged (%0d fill cycles, then %0d with scan_en low, %0d in reset, %0d run)",
               watched, fill.size(), EXIT_CYCLES, RESET_CYCLES, RUN_CYCLES);
    end
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// SRAM watch
// -----------------------------------------------------------------------------
// Bound into every SRAM model. Its contents are set through the model's array
// before the shift and compared after the scan exit. A write with an unknown
// enable or address leaves the array unchanged in simulation, so such pins
// fail the check as well.
module scan_exit_watch;

  logic [255:0] preloaded [64];
  string        name;
  bit           first = 1'b0;
  bit           running = 1'b0;
  bit           seen_unknown = 1'b0;

  initial begin
    @(scan_shift_tb.preload);
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--) begin
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    end
    first = (scan_shift_tb.watched == 0);
    scan_shift_tb.watched++;
    for (int word = 0; word < 64; word++) begin
      for (int lane = 0; lane < 8; lane++) begin
        preloaded[word][32 * lane +: 32] = $urandom;
      end
      fakeram7_64x256.mem[word] = preloaded[word];
    end
  end

  // The fill must have set the pin register of ce
  initial begin
    @(scan_shift_tb.leave);
    if (fakeram7_64x256.ce_in !== 1'b1) begin
      $display("scan_exit: %s ce_in %b after the fill", name, fakeram7_64x256.ce_in);
      scan_shift_tb.missed++;
    end
    running = 1'b1;
  end

  // Test of the check itself: one word written through the array
  initial begin
    @(scan_shift_tb.stray);
    if (first) begin
      fakeram7_64x256.mem[0] = ~preloaded[0];
    end
  end

  always @(posedge fakeram7_64x256.clk) begin
    if (running && !seen_unknown
        && ($isunknown(fakeram7_64x256.ce_in)
            || (fakeram7_64x256.ce_in && $isunknown(fakeram7_64x256.we_in))
            || (fakeram7_64x256.ce_in && fakeram7_64x256.we_in && $isunknown(fakeram7_64x256.addr_in)))) begin
      $display("scan_exit: %s ce_in %b we_in %b addr_in %b at %t", name, fakeram7_64x256.ce_in,
               fakeram7_64x256.we_in, fakeram7_64x256.addr_in, $realtime);
      seen_unknown = 1'b1;
      scan_shift_tb.unknown++;
    end
  end

  always @(scan_shift_tb.compare) begin
    int words;

    running = 1'b0;
    words = 0;
    for (int word = 0; word < 64; word++) begin
      if (fakeram7_64x256.mem[word] !== preloaded[word]) begin
        $display("scan_exit: %s word %0d changed", name, word);
        words++;
      end
    end
    scan_shift_tb.changed += words;
    if (words > 0) begin
      scan_shift_tb.changed_srams++;
    end
  end

endmodule
