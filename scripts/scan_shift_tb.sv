// ============================================================
// scan_shift_tb.sv  Shift bench for the stitched netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 160;
  localparam int PERIOD = 40;
  localparam int DEPTH  = 4096;

  logic             clock;
  logic [7:0]       scan_in;
  wire  [7:0]       scan_out;
  int               length [CHAINS];
  bit               pattern [CHAINS][DEPTH];
  int               mismatches [CHAINS];
  int               first_miss [CHAINS];
  int               longest;
  int               value;
  int               failed;
  logic [31:0]      state;

  cdec dut (
    .eq0_valid (1'b0),
    .eq0_ready (),
    .eq0_soft  (24'd0),
    .eq0_first (1'b0),
    .eq0_last  (1'b0),
    .eq0_ctx   (4'd0),
    .eq0_burst (2'd0),
    .eq0_cs    (4'd0),
    .eq0_rlc   (10'd0),
    .eq1_valid (1'b0),
    .eq1_ready (),
    .eq1_soft  (24'd0),
    .eq1_first (1'b0),
    .eq1_last  (1'b0),
    .eq1_ctx   (4'd0),
    .eq1_burst (2'd0),
    .eq1_cs    (4'd0),
    .eq1_rlc   (10'd0),
    .dec_valid (),
    .dec_ready (1'b0),
    .dec_data  (),
    .dec_first (),
    .dec_last  (),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .clk       (clock),
    .rst_n     (1'b1),
    .reg_clk   (clock),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks from the tester, in phase, rising at 20 ns
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  // Lengths and patterns
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] + WINDOW >= DEPTH) begin
        $display("chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state = 32'h9E3779B9 ^ (chain + 1) * 32'h85EBCA6B;
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
  end

  // Shift: bit n enters at time 40n and, after L rising edges, stands
  // at scan_out when bit n + L enters.
  initial begin
    #0;
    for (int cycle = 0; cycle <= longest + WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %0d: %0d bits out after %0d shifts", chain, WINDOW, length[chain]);
      else begin
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts, first at shift %0d",
                 chain, mismatches[chain], WINDOW, length[chain], first_miss[chain]);
        failed++;
      end
    end
    $display("chains failed: %0d", failed);
    $finish;
  end

endmodule
