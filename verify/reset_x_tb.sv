// -----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state reset check of the cluster outputs
// -----------------------------------------------------------------------------
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = lfc_pkg::ROWS;

  // Both resets are held for this many cclk cycles (8 is the minimum)
  localparam int RESET_CYCLES = 10;

  `include "../tb/lfc_cluster_dut.svh"

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  // From the time both resets have acted, every output but scan_out must be
  // known at every clock edge, and the fabric outputs must be 0 until the
  // fabric runs (it never does here).
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic check_outputs(string clock_name);
    samples++;
    if ($isunknown(rp_ack) || $isunknown(rp_rdata) || $isunknown(link_out)
        || $isunknown(nbw_out) || $isunknown(nbe_out)) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_x: %0.3f ns (%s): unknown output: rp_ack %b rp_rdata %h, %0d unknown bits in link_out, nbw_out, nbe_out",
                 $realtime, clock_name, rp_ack, rp_rdata, count_unknown({link_out, nbw_out, nbe_out}));
      end
    end else if (link_out != '0 || nbw_out != '0 || nbe_out != '0) begin
      errors++;
      if (errors <= 10) begin
        $display("reset_x: %0.3f ns (%s): fabric output not 0 while halted", $realtime, clock_name);
      end
    end
  endtask

  function automatic int count_unknown(logic [511:0] bits);
    int count = 0;
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(bits[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge fclk) begin
    if (checking) begin
      check_outputs("fclk");
    end
  end

  always @(negedge cclk) begin
    if (checking) begin
      check_outputs("cclk");
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int cycles = 0;
    @(posedge cclk);
    #0.5;
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    do begin
      @(posedge cclk);
      cycles++;
    end while (rp_ack !== 1'b1 && cycles < 200);
    read_data = rp_rdata;
    if (rp_ack !== 1'b1) begin
      errors++;
      $display("reset_x: %0.3f ns: no acknowledge for address %h", $realtime, address);
    end
    #0.5;
    rp_req = 1'b0;
    rp_we = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) begin
      errors++;
      $display("reset_x: %0.3f ns: read of %h gave %h, expected %h under mask %h",
               $realtime, address, value, expected, mask);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  localparam logic [15:0] CTRL   = 16'hFE00;
  localparam logic [15:0] FOLDS  = 16'hFE01;
  localparam logic [15:0] STATUS = 16'hFE02;
  localparam logic [15:0] INFO   = 16'hFE03;

  initial begin
    logic [31:0] unused;

    // Power-up: both resets low, inputs known but not zero
    link_in = {8{32'hA5C3_0F69}};
    nbw_in = {4{32'h5A3C_F096}};
    nbe_in = {4{32'h0FF0_3CC3}};
    repeat (RESET_CYCLES) @(posedge cclk);
    checking = 1'b1;
    repeat (4) @(posedge cclk);

    // Releases at unrelated times, configuration reset first
    #1.3 crst_n = 1'b1;
    repeat (3) @(posedge cclk);
    #0.9 frst_n = 1'b1;
    repeat (20) @(posedge cclk);

    // The register port answers with known data
    expect_read(INFO, {16'h4C46, 8'(3 * ROWS), 4'h0, 4'(ROWS)}, '1);
    expect_read(STATUS, 32'h0000_0002, 32'h0000_0007);
    access(1'b1, FOLDS, 32'h0000_0011, unused);
    expect_read(FOLDS, 32'h0000_0011, '1);
    access(1'b1, STATUS, 32'h0000_0002, unused);
    expect_read(STATUS, 32'h0000_0000, 32'h0000_0002);
    repeat (10) @(posedge cclk);

    // Fold reset alone
    #0.3 frst_n = 1'b0;
    repeat (80) @(posedge fclk);
    #0.2 frst_n = 1'b1;
    repeat (10) @(posedge cclk);
    expect_read(STATUS, 32'h0000_0002, 32'h0000_0003);

    // Configuration reset alone
    #0.7 crst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cclk);
    #1.1 crst_n = 1'b1;
    repeat (10) @(posedge cclk);
    expect_read(FOLDS, 32'h0000_003F, '1);
    repeat (4) @(posedge cclk);

    if (errors == 0 && samples > 0) begin
      $display("reset_x: PASS, %0d output samples known after reset", samples);
    end else begin
      $error("reset_x: FAIL, %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
