// ============================================================
// regport_sync.sv  Bench synchronizer with crossing delay
// ============================================================

`timescale 1ns/1ps

// Same flops as the synchronizer, with the wire into its first stage
// delayed by the bench's setting for that crossing, up to the 12 ns bound
// of the maximum-delay constraint.
module cdec_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic  stage1;
  logic  delayed;
  bit    is_request;
  string name;

  initial begin
    name       = $sformatf("%m");
    is_request = name == "regport_tb.dut.u_request_sync";
    delayed    = 1'b0;
  end

  always @(async_in)
    delayed <= #(is_request ? regport_tb.request_delay : regport_tb.acknowledge_delay) async_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1   <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage1   <= delayed;
      sync_out <= stage1;
    end
  end

endmodule
