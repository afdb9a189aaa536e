// -----------------------------------------------------------------------------
// lfc_write_lock.sv
// SRAM write lock held from scan shift to a fold reset
// -----------------------------------------------------------------------------
module lfc_write_lock (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic lock
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] seen_qn;
  logic [DEPTH-1:0] seen_next;
  logic             scan_n;

  // The registers that start an SRAM write are scan flops, and so are the reset
  // pipeline registers, so after a shift both hold pattern bits. The lock is
  // set while scan_en is high and clears only once rst has been seen at DEPTH
  // edges in a row, one more than the pattern can hold it through the
  // quadrant's three reset registers. These cells stay outside the chains.
  assign scan_n = ~scan_en;

  assign seen_next[0] = rst;
  for (genvar i = 1; i < DEPTH - 1; i++) begin : g_count
    assign seen_next[i] = ~seen_qn[i - 1] & rst;
  end
  assign seen_next[DEPTH - 1] = ~seen_qn[DEPTH - 1] | (~seen_qn[DEPTH - 2] & rst);

  for (genvar i = 0; i < DEPTH; i++) begin : g_seen
    DFFASRHQNx1_ASAP7_75t_L u_seen (
      .CLK    (clk),
      .D      (seen_next[i]),
      .RESETN (scan_n),
      .SETN   (1'b1),
      .QN     (seen_qn[i])
    );
  end

  assign lock = seen_qn[DEPTH - 1];

endmodule
