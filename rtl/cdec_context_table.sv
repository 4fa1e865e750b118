// ============================================================
// cdec_context_table.sv  Enable, carrier and IR enable per context
// ============================================================

module cdec_context_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [3:0]  index,
  input  logic [2:0]  write_data,

  output logic [15:0] ctx_enable,
  output logic [15:0] ctx_carrier,
  output logic [15:0] ctx_ir_enable
);

  logic table_clk;

  cdec_clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable    <= '0;
      ctx_carrier   <= '0;
      ctx_ir_enable <= '0;
    end else if (write) begin
      ctx_enable[index]    <= write_data[0];
      ctx_carrier[index]   <= write_data[1];
      ctx_ir_enable[index] <= write_data[2];
    end
  end

endmodule
