// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of random data through every scan chain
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

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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
    .frst_n      (1'b1),
    .crst_n      (1'b1),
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
    .frst_n      (1'b1),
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

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_in changes 1 ns after the rising edge and scan_out is sampled 1 ns
  // before the next, after the falling edge. Each line of the dump holds the
  // cycle's scan_in and scan_out, chain 0 rightmost.
  initial begin
    int    cycles;
    int    seed;
    int    dump;
    string dump_name;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "scan_shift: +cycles=N and +dump=FILE are required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    dump = $fopen(dump_name, "w");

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
    $finish;
  end

endmodule
