// ============================================================
// cdec_acs_array.sv  Path metrics and add-compare-select array
// ============================================================

module cdec_acs_array
  import cdec_pkg::*;
#(
  parameter int UNITS = STATES_PER_CYCLE
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [63:0][5:0]     branch_metric_mcs,
  input  logic [15:0][5:0]     branch_metric_cs,
  input  logic                 step_enable,
  input  logic                 second_half,
  input  logic                 block_start,
  input  logic                 best_search,

  output logic [2*UNITS-1:0]   decisions,
  output logic                 best_valid,
  output logic [5:0]           best_state
);

  localparam int STATES = 64;

  // ----------------------------------------------------------
  // Branch labels of the trellis
  // ----------------------------------------------------------
  // history[j] is b(2s+1-j) on the branch from {state[3:0], p} to state,
  // and bit i of a tap mask selects the term D^i of a generator.
  function automatic logic [7:0] branch_history(input logic [5:0] state, input logic [1:0] p);
    logic [7:0] history;
    history[0] = state[5];
    history[1] = state[4];
    history[2] = state[3];
    history[3] = state[2];
    history[4] = state[1];
    history[5] = state[0];
    history[6] = p[1];
    history[7] = p[0];
    return history;
  endfunction

  function automatic logic tap_parity(input logic [7:0] history, input int offset, input logic [6:0] taps);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < 7; i++)
      if (taps[i])
        parity = parity ^ history[i+offset];
    return parity;
  endfunction

  // Coded bits C(6s) to C(6s+5): G4, G7, G5 at 2s, then at 2s+1
  function automatic int mcs_index(input logic [5:0] state, input logic [1:0] p);
    logic [7:0] history;
    logic [5:0] coded;
    history  = branch_history(state, p);
    coded[0] = tap_parity(history, 1, 7'b1101101);
    coded[1] = tap_parity(history, 1, 7'b1001111);
    coded[2] = tap_parity(history, 1, 7'b1010011);
    coded[3] = tap_parity(history, 0, 7'b1101101);
    coded[4] = tap_parity(history, 0, 7'b1001111);
    coded[5] = tap_parity(history, 0, 7'b1010011);
    return int'(coded);
  endfunction

  // Coded bits C(4s) to C(4s+3): G0, G1 at 2s, then at 2s+1
  function automatic int cs_index(input logic [5:0] state);
    logic [7:0] history;
    logic [3:0] coded;
    history  = branch_history(state, 2'd0);
    coded[0] = tap_parity(history, 1, 7'b0011001);
    coded[1] = tap_parity(history, 1, 7'b0011011);
    coded[2] = tap_parity(history, 0, 7'b0011001);
    coded[3] = tap_parity(history, 0, 7'b0011011);
    return int'(coded);
  endfunction

  // ----------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------
  logic metric_enable;
  logic decision_enable;
  logic metric_clk;
  logic decision_clk;

  if (UNITS == STATES) begin : g_full_enable
    assign metric_enable = block_start || step_enable;
  end else begin : g_half_enable
    assign metric_enable = block_start || (step_enable && second_half);
  end

  assign decision_enable = step_enable;

  cdec_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_enable),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  cdec_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_enable),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  // ----------------------------------------------------------
  // Units
  // ----------------------------------------------------------
  logic [STATES-1:0][9:0] path_metric;
  logic [UNITS-1:0][9:0]  unit_metric;
  logic [UNITS-1:0][1:0]  unit_decision;

  for (genvar k = 0; k < UNITS; k++) begin : g_unit
    logic [3:0][9:0] predecessor_metric;
    logic [3:0][5:0] unit_branch_mcs;

    for (genvar p = 0; p < 4; p++) begin : g_candidate
      assign predecessor_metric[p] = path_metric[4*(k%16)+p];
      assign unit_branch_mcs[p]    = branch_metric_mcs[mcs_index(6'(k), 2'(p))];
    end

    cdec_acs_unit u_unit (
      .path_metric       (predecessor_metric),
      .branch_metric_mcs (unit_branch_mcs),
      .branch_metric_cs  (branch_metric_cs[cs_index(6'(k))]),
      .path_metric_next  (unit_metric[k]),
      .decision          (unit_decision[k])
    );
  end

  // ----------------------------------------------------------
  // Path-metric registers
  // ----------------------------------------------------------
  // Start values load at the edge that brings a block's first step into
  // the branch-metric register, so the loop carries no start multiplexer
  // beyond one gate.
  logic [STATES-1:0][9:0] path_metric_load;
  logic [STATES-1:0][9:0] search_metric;

  if (UNITS == STATES) begin : g_full_array
    assign path_metric_load = unit_metric;
    assign search_metric    = path_metric;
  end else begin : g_half_array
    logic      hold_enable;
    logic      hold_clk;
    logic [UNITS-1:0][9:0] hold_metric;

    assign hold_enable = step_enable && !second_half;

    cdec_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_enable),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk)
      hold_metric <= unit_metric;

    // The hold register equals the lower half of the path metrics until
    // the next step's first half, so the best-state search reads it there
    // and loads only the upper half of the loop's registers.
    assign path_metric_load = {unit_metric, hold_metric};
    assign search_metric    = {path_metric[STATES-1:UNITS], hold_metric};
  end

  always_ff @(posedge metric_clk) begin
    for (int j = 0; j < STATES; j++)
      path_metric[j] <= block_start ? ((j == 0) ? 10'd0 : 10'd256) : path_metric_load[j];
  end

  // ----------------------------------------------------------
  // Decision register
  // ----------------------------------------------------------
  always_ff @(posedge decision_clk)
    decisions <= unit_decision;

  // ----------------------------------------------------------
  // Best state
  // ----------------------------------------------------------
  // A minimum search over the path metrics of each step that starts a
  // warm-up, two levels of pairs a cycle, in the cycle after the step.
  // The first level adds one comparator and one multiplexer input to
  // each path-metric bit and should be placed beside those registers.
  // The left entry of a pair wins unless it is greater, which keeps the
  // lowest state among equal metrics.
  //
  // From the fourth step of a block on, the metrics of one step lie
  // within 144 of each other, so comparing them modulo 512 gives the
  // order of the modulo-1024 rule. The search drops bit 9.
  function automatic logic right_lower(input logic [8:0] left, input logic [8:0] right);
    logic [8:0] difference;
    difference = right - left;
    return difference[8];
  endfunction

  logic                   search_pending;
  logic                   level2_valid;
  logic                   level2_clk;
  logic                   level4_clk;
  logic [15:0][8:0]       level2_metric;
  logic [15:0][1:0]       level2_state;
  logic [3:0][8:0]        level4_metric;
  logic [3:0][5:0]        level4_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
      level2_valid   <= 1'b0;
      best_valid     <= 1'b0;
    end else begin
      search_pending <= best_search;
      level2_valid   <= search_pending;
      best_valid     <= level2_valid;
    end
  end

  cdec_clock_gate u_level2_gate (
    .clk       (clk),
    .enable    (search_pending),
    .scan_en   (scan_en),
    .gated_clk (level2_clk)
  );

  cdec_clock_gate u_level4_gate (
    .clk       (clk),
    .enable    (level2_valid),
    .scan_en   (scan_en),
    .gated_clk (level4_clk)
  );

  logic [STATES-1:0][8:0] search_low;

  for (genvar j = 0; j < STATES; j++) begin : g_search
    assign search_low[j] = search_metric[j][8:0];
  end

  // Levels 1 and 2, groups of four states
  always_ff @(posedge level2_clk) begin
    for (int g = 0; g < 16; g++) begin
      logic [1:0][8:0] pair_metric;
      logic [1:0]      pair_state;
      for (int h = 0; h < 2; h++) begin
        pair_state[h]  = right_lower(search_low[4*g+2*h], search_low[4*g+2*h+1]);
        pair_metric[h] = pair_state[h] ? search_low[4*g+2*h+1] : search_low[4*g+2*h];
      end
      if (right_lower(pair_metric[0], pair_metric[1])) begin
        level2_metric[g] <= pair_metric[1];
        level2_state[g]  <= {1'b1, pair_state[1]};
      end else begin
        level2_metric[g] <= pair_metric[0];
        level2_state[g]  <= {1'b0, pair_state[0]};
      end
    end
  end

  // Levels 3 and 4, groups of sixteen states
  always_ff @(posedge level4_clk) begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0][8:0] pair_metric;
      logic [1:0][2:0] pair_state;
      for (int h = 0; h < 2; h++) begin
        if (right_lower(level2_metric[4*g+2*h], level2_metric[4*g+2*h+1])) begin
          pair_metric[h] = level2_metric[4*g+2*h+1];
          pair_state[h]  = {1'b1, level2_state[4*g+2*h+1]};
        end else begin
          pair_metric[h] = level2_metric[4*g+2*h];
          pair_state[h]  = {1'b0, level2_state[4*g+2*h]};
        end
      end
      if (right_lower(pair_metric[0], pair_metric[1])) begin
        level4_metric[g] <= pair_metric[1];
        level4_state[g]  <= {2'(g), 1'b1, pair_state[1]};
      end else begin
        level4_metric[g] <= pair_metric[0];
        level4_state[g]  <= {2'(g), 1'b0, pair_state[0]};
      end
    end
  end

  // Levels 5 and 6, read by the traceback in the cycle of best_valid
  logic [1:0][8:0] final_metric;
  logic [1:0][5:0] final_state;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (right_lower(level4_metric[2*h], level4_metric[2*h+1])) begin
        final_metric[h] = level4_metric[2*h+1];
        final_state[h]  = level4_state[2*h+1];
      end else begin
        final_metric[h] = level4_metric[2*h];
        final_state[h]  = level4_state[2*h];
      end
    end
    best_state = right_lower(final_metric[0], final_metric[1]) ? final_state[1] : final_state[0];
  end

endmodule
