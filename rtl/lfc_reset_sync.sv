// -----------------------------------------------------------------------------
// lfc_reset_sync.sv
// Reset synchronizer with synchronous reset output
// -----------------------------------------------------------------------------
module lfc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic [COPIES-1:0] rst_active
);

  logic first_qn;
  logic release_n;
  logic reset_stage;
  logic [COPIES-1:0] reset_pipe;

  // Asynchronous assert, synchronous release
  // The cells hold the complement (QN). The first stage clears (QN = 1) and the
  // second presets (QN = 0), so release_n rises on the second edge after rst_n.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (release_n)
  );

  // Timed reset pipeline. The last stage is built in copies that are equal
  // at every edge, so that each far group of loads has a register of its own.
  always_ff @(posedge clk) begin
    reset_stage <= ~release_n;
    reset_pipe  <= {COPIES{reset_stage}};
  end

  assign rst_active = reset_pipe & {COPIES{~scan_en}};

endmodule
