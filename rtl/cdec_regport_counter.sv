// ============================================================
// cdec_regport_counter.sv  Wrapping 16-bit event counter
// ============================================================

module cdec_regport_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= '0;
    else
      count <= count + 16'(increment);
  end

endmodule
