// ============================================================
// cdec_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================

module cdec_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  // Assertion and release both follow clk edges, so that no stream handshake
  // is torn by a reset that falls just before an edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = scan_mode ? raw_rst_n : stage2;

endmodule
