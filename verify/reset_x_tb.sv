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
  // Each domain's outputs are sampled from the edge at which the specification
  // clears them: rp_ack and rp_rdata from the third cclk edge after crst_n
  // falls, the fabric outputs from the fifth fclk edge after frst_n falls.
  // rp_ack must then stay low until crst_n rises, also with a request held on
  // the port, where a register without its reset would answer from its else
  // branch. The fabric outputs must stay 0, since the fabric never runs here.
  localparam int PORT_CLEAR_EDGE   = 3;
  localparam int FABRIC_CLEAR_EDGE = 5;

  int cclk_edges = 0;
  int fclk_edges = 0;
  int crst_low_edges = 0;
  int errors = 0;
  int samples = 0;

  always @(posedge cclk) begin
    cclk_edges++;
    crst_low_edges = crst_n ? 0 : crst_low_edges + 1;
  end

  always @(posedge fclk) fclk_edges++;

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("reset_x: %0.3f ns: %s", $realtime, message);
  endfunction

  always @(negedge cclk) begin
    if (cclk_edges >= PORT_CLEAR_EDGE) begin
      samples++;
      if ($isunknown(rp_ack) || $isunknown(rp_rdata)) begin
        report($sformatf("unknown output: rp_ack %b rp_rdata %h (cclk edge %0d)", rp_ack, rp_rdata, cclk_edges));
      end else if (!crst_n && crst_low_edges >= PORT_CLEAR_EDGE && rp_ack) begin
        report($sformatf("rp_ack high on cclk edge %0d of the configuration reset", crst_low_edges));
      end
    end
  end

  always @(negedge fclk) begin
    if (fclk_edges >= FABRIC_CLEAR_EDGE) begin
      samples++;
      if ($isunknown({link_out, nbw_out, nbe_out})) begin
        report($sformatf("unknown output: %0d unknown bits in link_out, nbw_out, nbe_out (fclk edge %0d)",
                         count_unknown({link_out, nbw_out, nbe_out}), fclk_edges));
      end else if (link_out != '0 || nbw_out != '0 || nbe_out != '0) begin
        report("fabric output not 0 while halted");
      end
    end
  end

  function automatic int count_unknown(logic [511:0] bits);
    int count = 0;
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(bits[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  task automatic wait_ack(input logic [15:0] address, output logic [31:0] read_data);
    int cycles = 0;
    do begin
      @(posedge cclk);
      cycles++;
    end while (rp_ack !== 1'b1 && cycles < 200);
    read_data = rp_rdata;
    if (rp_ack !== 1'b1) begin
      report($sformatf("no acknowledge for address %h", address));
    end
    #0.5;
    rp_req = 1'b0;
    rp_we = 1'b0;
  endtask

  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    @(posedge cclk);
    #0.5;
    rp_req = 1'b1;
    rp_we = write;
    rp_addr = address;
    rp_wdata = data;
    wait_ack(address, read_data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if ((value & mask) !== (expected & mask)) begin
      report($sformatf("read of %h gave %h, expected %h under mask %h", address, value, expected, mask));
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
    logic [31:0] read_data;

    // Power-up. The reset pins fall just after the start, because the simulator
    // takes no edge from their initial value and the asynchronous stages would
    // then act only at the first clock edge. The other inputs but scan_en are
    // unknown until the resets have acted, so that no register without its
    // reset settles from them, and are then known but not zero.
    link_in = 'x;
    nbw_in = 'x;
    nbe_in = 'x;
    fsync_in = 1'bx;
    rp_req = 1'bx;
    rp_we = 1'bx;
    rp_addr = 'x;
    rp_wdata = 'x;
    frst_n = 1'b1;
    crst_n = 1'b1;
    #0.1;
    frst_n = 1'b0;
    crst_n = 1'b0;
    repeat (PORT_CLEAR_EDGE) @(posedge cclk);
    #0.5;
    link_in = {8{32'hA5C3_0F69}};
    nbw_in = {4{32'h5A3C_F096}};
    nbe_in = {4{32'h0FF0_3CC3}};
    fsync_in = 1'b0;
    rp_req = 1'b0;
    rp_we = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    repeat (RESET_CYCLES + 4 - PORT_CLEAR_EDGE) @(posedge cclk);

    // Releases at unrelated times, configuration reset first
    #1.3 crst_n = 1'b1;
    repeat (3) @(posedge cclk);
    #0.9 frst_n = 1'b1;
    repeat (20) @(posedge cclk);

    // The register port answers with known data
    expect_read(INFO, {16'h4C46, 8'(3 * ROWS), 4'h0, 4'(ROWS)}, '1);
    expect_read(STATUS, 32'h0000_0002, 32'h0000_0007);
    expect_read(CTRL, 32'h0000_0000, '1);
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

    // Configuration reset with a read raised inside it and held until the
    // port answers after the reset
    access(1'b1, FOLDS, 32'h0000_0011, unused);
    #0.7 crst_n = 1'b0;
    repeat (PORT_CLEAR_EDGE) @(posedge cclk);
    #0.5;
    rp_req = 1'b1;
    rp_we = 1'b0;
    rp_addr = FOLDS;
    repeat (RESET_CYCLES - PORT_CLEAR_EDGE) @(posedge cclk);
    #1.1 crst_n = 1'b1;
    wait_ack(FOLDS, read_data);
    if (read_data !== 32'h0000_003F) begin
      report($sformatf("read of FOLDS held across the configuration reset gave %h, expected 0000003f", read_data));
    end
    repeat (4) @(posedge cclk);

    if (errors == 0 && samples > 0) begin
      $display("reset_x: PASS, %0d output samples known after reset", samples);
    end else begin
      $error("reset_x: FAIL, %0d errors in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
