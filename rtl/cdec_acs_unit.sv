// ============================================================
// cdec_acs_unit.sv  Radix-4 add-compare-select unit
// ============================================================

module cdec_acs_unit (
  input  logic [3:0][9:0] path_metric,
  input  logic [3:0][5:0] branch_metric_mcs,
  input  logic [5:0]      branch_metric_cs,
  output logic [9:0]      path_metric_next,
  output logic [1:0]      decision
);

  // ----------------------------------------------------------
  // Parallel-prefix arithmetic
  // ----------------------------------------------------------
  function automatic logic [9:0] prefix_add(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;
    logic [9:0] group_generate;
    logic [9:0] group_propagate;
    logic [9:0] next_generate;
    logic [9:0] next_propagate;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 10; span = 2 * span) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < 10; i++) begin
        next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    return propagate_bits ^ {group_generate[8:0], 1'b0};
  endfunction

  // Sign of (a - b) mod 1024, from the carry into bit 9 of a + ~b + 1
  function automatic logic difference_negative(input logic [9:0] a, input logic [9:0] b);
    logic [15:0] level_generate;
    logic [15:0] level_propagate;
    logic [9:0]  inverted;
    inverted        = ~b;
    level_generate  = 16'd0;
    level_propagate = 16'hffff;
    level_generate[0]  = 1'b1;
    level_propagate[0] = 1'b0;
    for (int i = 0; i < 9; i++) begin
      level_generate[i+1]  = a[i] & inverted[i];
      level_propagate[i+1] = a[i] | inverted[i];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_generate[i]  = level_generate[2*i+1] | (level_propagate[2*i+1] & level_generate[2*i]);
        level_propagate[i] = level_propagate[2*i+1] & level_propagate[2*i];
      end
    end
    return a[9] ^ inverted[9] ^ level_generate[0];
  endfunction

  // ----------------------------------------------------------
  // Candidates
  // ----------------------------------------------------------
  logic [3:0][5:0] branch_metric;
  logic [3:0][9:0] candidate;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      branch_metric[p] = branch_metric_mcs[p] | branch_metric_cs;
      candidate[p]     = prefix_add(path_metric[p], {4'd0, branch_metric[p]});
    end
  end

  // ----------------------------------------------------------
  // Six comparisons
  // ----------------------------------------------------------
  // A difference of 512 never occurs, since candidates of one state lie
  // within 448 of each other, so the sign of the modulo difference gives
  // the greater-than rule exactly.
  logic greater_01;
  logic greater_02;
  logic greater_03;
  logic greater_12;
  logic greater_13;
  logic greater_23;

  assign greater_01 = difference_negative(candidate[1], candidate[0]);
  assign greater_02 = difference_negative(candidate[2], candidate[0]);
  assign greater_03 = difference_negative(candidate[3], candidate[0]);
  assign greater_12 = difference_negative(candidate[2], candidate[1]);
  assign greater_13 = difference_negative(candidate[3], candidate[1]);
  assign greater_23 = difference_negative(candidate[3], candidate[2]);

  // ----------------------------------------------------------
  // Select, lowest index on ties
  // ----------------------------------------------------------
  logic [3:0] select;

  assign select[0] = !greater_01 && !greater_02 && !greater_03;
  assign select[1] =  greater_01 && !greater_12 && !greater_13;
  assign select[2] =  greater_02 &&  greater_12 && !greater_23;
  assign select[3] =  greater_03 &&  greater_13 &&  greater_23;

  assign path_metric_next = ({10{select[0]}} & candidate[0])
                          | ({10{select[1]}} & candidate[1])
                          | ({10{select[2]}} & candidate[2])
                          | ({10{select[3]}} & candidate[3]);

  assign decision = {select[2] || select[3], select[1] || select[3]};

endmodule
