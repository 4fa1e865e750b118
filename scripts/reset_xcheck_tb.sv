// ============================================================
// reset_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [31:0] dec_data;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic        eq0_ready;
  logic        eq1_ready;
  logic        dec_valid;
  logic        dec_first;
  logic        dec_last;
  logic        reg_ack;
  integer      errors = 0;

  always #6.41 clk = !clk;
  always #12.5 reg_clk = !reg_clk;

  // Inputs idle and dec_ready low, so that no output is cleared by
  // traffic and each must take its value from the reset.
  cdec dut (
    .eq0_valid (1'b0), .eq0_ready (eq0_ready), .eq0_soft ('0), .eq0_first (1'b0), .eq0_last (1'b0),
    .eq0_ctx   ('0),   .eq0_burst ('0),        .eq0_cs   ('0), .eq0_rlc   ('0),
    .eq1_valid (1'b0), .eq1_ready (eq1_ready), .eq1_soft ('0), .eq1_first (1'b0), .eq1_last (1'b0),
    .eq1_ctx   ('0),   .eq1_burst ('0),        .eq1_cs   ('0), .eq1_rlc   ('0),
    .dec_valid (dec_valid), .dec_ready (1'b0), .dec_data (dec_data), .dec_first (dec_first), .dec_last (dec_last),
    .reg_req   (1'b0), .reg_we (1'b0), .reg_addr ('0), .reg_wdata ('0), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .clk       (clk),  .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // Control outputs, each a single bit that must be 0 or 1. The XOR
  // reduction is unknown when any bit is; Icarus 13's $isunknown reports
  // some known concatenations as unknown, so it is not used.
  task automatic check_controls(input string when);
    if ((^{eq0_ready, eq1_ready, dec_valid, dec_first, dec_last, reg_ack}) === 1'bx) begin
      $display("XCHECK FAIL %s: eq0_ready %b eq1_ready %b dec_valid %b dec_first %b dec_last %b reg_ack %b",
               when, eq0_ready, eq1_ready, dec_valid, dec_first, dec_last, reg_ack);
      errors = errors + 1;
    end
  endtask

  initial begin
    repeat (6) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    repeat (200) begin
      @(negedge clk);
      check_controls("after reset");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
