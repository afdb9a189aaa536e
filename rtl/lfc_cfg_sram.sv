// -----------------------------------------------------------------------------
// lfc_cfg_sram.sv
// Configuration SRAM, 64 words of 256 bits
// -----------------------------------------------------------------------------
module lfc_cfg_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd,
  input  logic         scan_en
);

  logic write_enable;

  // No write while the chains shift
  assign write_enable = we & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
