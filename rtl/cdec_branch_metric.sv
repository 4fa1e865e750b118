// ============================================================
// cdec_branch_metric.sv  Branch metrics of one radix-4 step
// ============================================================

module cdec_branch_metric
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  input  logic [23:0]      values,
  input  logic [1:0]       code,
  input  logic             second_half,
  input  logic             pair_load,
  input  logic             metric_load,

  output logic [63:0][5:0] branch_metric_mcs,
  output logic [15:0][5:0] branch_metric_cs
);

  // ----------------------------------------------------------
  // Costs of each value against a coded 0 and a coded 1
  // ----------------------------------------------------------
  // The second half of a step at 32 states per cycle sees the states with
  // b(2s+1) = 1, whose coded bits at 2s+1 are inverted, so the costs of
  // those values swap and the same branch labels serve both halves.
  logic [5:0]      swap;
  logic [5:0][3:0] cost_zero;
  logic [5:0][3:0] cost_one;

  always_comb begin
    if (!second_half)
      swap = 6'b000000;
    else if (code == CODE_CS)
      swap = 6'b001100;
    else
      swap = 6'b111000;
  end

  for (genvar i = 0; i < 6; i++) begin : g_value
    logic [3:0] value;
    logic [3:0] magnitude_negative;
    logic [3:0] magnitude_positive;

    assign value              = values[4*i +: 4];
    assign magnitude_negative = value[3] ? 4'(-value) : 4'd0;
    assign magnitude_positive = value[3] ? 4'd0 : value;
    assign cost_zero[i]       = swap[i] ? magnitude_positive : magnitude_negative;
    assign cost_one[i]        = swap[i] ? magnitude_negative : magnitude_positive;
  end

  // ----------------------------------------------------------
  // Pair sums, registered
  // ----------------------------------------------------------
  logic                 pair_clk;
  logic                 pair_code_cs;
  logic [2:0][3:0][4:0] pair_sum;

  cdec_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk)
    pair_code_cs <= code == CODE_CS;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    always_ff @(posedge pair_clk) begin
      pair_sum[pair][0] <= {1'b0, cost_zero[2*pair]} + {1'b0, cost_zero[2*pair+1]};
      pair_sum[pair][1] <= {1'b0, cost_one[2*pair]}  + {1'b0, cost_zero[2*pair+1]};
      pair_sum[pair][2] <= {1'b0, cost_zero[2*pair]} + {1'b0, cost_one[2*pair+1]};
      pair_sum[pair][3] <= {1'b0, cost_one[2*pair]}  + {1'b0, cost_one[2*pair+1]};
    end
  end

  // ----------------------------------------------------------
  // Branch metrics, registered
  // ----------------------------------------------------------
  // Entry i holds the metric of coded bits i, value k against bit k. The
  // table of the other code holds zeros, so each ACS candidate takes the
  // OR of its two entries and no code select fans out across the array.
  logic metric_clk;

  cdec_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_load),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_mcs
    always_ff @(posedge metric_clk)
      branch_metric_mcs[i] <= pair_code_cs ? 6'd0 : {1'b0, pair_sum[0][i%4]} + {1'b0, pair_sum[1][(i/4)%4]} + {1'b0, pair_sum[2][i/16]};
  end

  for (genvar i = 0; i < 16; i++) begin : g_cs
    always_ff @(posedge metric_clk)
      branch_metric_cs[i] <= pair_code_cs ? {1'b0, pair_sum[0][i%4]} + {1'b0, pair_sum[1][i/4]} : 6'd0;
  end

endmodule
