// -----------------------------------------------------------------------------
// lfc_cluster_dut.svh
// Cluster under test and its clock drivers
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                                fclk = 1'b0;
  logic                                cclk = 1'b0;
  logic                                frst_n = 1'b0;
  logic                                crst_n = 1'b0;
  logic [255:0]                        link_in = '0;
  logic [255:0]                        link_out;
  logic [127:0]                        nbw_in = '0;
  logic [127:0]                        nbw_out;
  logic [127:0]                        nbe_in = '0;
  logic [127:0]                        nbe_out;
  logic                                fsync_in = 1'b0;
  logic                                rp_req = 1'b0;
  logic                                rp_we = 1'b0;
  logic [15:0]                         rp_addr = '0;
  logic [31:0]                         rp_wdata = '0;
  logic                                rp_ack;
  logic [31:0]                         rp_rdata;
  logic [12*lfc_pkg::ROWS-1:0]         fuse_repair = '0;
  logic                                scan_en = 1'b0;
  logic [lfc_pkg::SCAN_CHAINS-1:0]     scan_in = '0;
  logic [lfc_pkg::SCAN_CHAINS-1:0]     scan_out;

  lfc_cluster dut (
    .fclk        (fclk),
    .cclk        (cclk),
    .frst_n      (frst_n),
    .crst_n      (crst_n),
    .link_in     (link_in),
    .link_out    (link_out),
    .nbw_in      (nbw_in),
    .nbw_out     (nbw_out),
    .nbe_in      (nbe_in),
    .nbe_out     (nbe_out),
    .fsync_in    (fsync_in),
    .rp_req      (rp_req),
    .rp_we       (rp_we),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .fuse_repair (fuse_repair),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks: fclk from its two half periods, cclk 5 ns at an unrelated phase
  // ---------------------------------------------------------------------------
  real fclk_high_ns = 0.417;
  real fclk_low_ns  = 0.416;
  real cclk_high_ns = 2.5;
  real cclk_low_ns  = 2.5;

  function automatic void set_fclk(real period_ns);
    fclk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    fclk_low_ns = period_ns - fclk_high_ns;
  endfunction

  initial begin
    fclk = 1'b0;
    #(0.211);
    forever begin
      #(fclk_low_ns) fclk = 1'b1;
      #(fclk_high_ns) fclk = 1'b0;
    end
  end

  initial begin
    cclk = 1'b0;
    #(1.737);
    forever begin
      #(cclk_low_ns) cclk = 1'b1;
      #(cclk_high_ns) cclk = 1'b0;
    end
  end
