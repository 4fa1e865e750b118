// ============================================================
// cdec_sram_512.sv  512x32 single-port SRAM wrapper
// ============================================================

module cdec_sram_512 (
  input  logic        clk,
  input  logic        rst_n,

  // Port 0, read or write
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        read_valid
);

  // ----------------------------------------------------------
  // Request registers beside the macro
  // ----------------------------------------------------------
  logic        select_n;
  logic        write_n;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic        read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n     <= 1'b1;
      write_n      <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      select_n     <= !enable;
      write_n      <= !write;
      read_pending <= !select_n && write_n;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
  end

  // ----------------------------------------------------------
  // Macro
  // ----------------------------------------------------------
  // Port 1 is unused: deselected, with its address tied, and clocked
  // so that its input registers are timed like every other flop.
  logic [31:0] macro_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (address_q),
    .din0   (write_data_q),
    .dout0  (macro_data),
    // Port 1 is unused and deselected. Its clock stays on clk, since
    // a tied clock pin leaves a register pin of the macro unclocked.
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // ----------------------------------------------------------
  // Capture registers
  // ----------------------------------------------------------
  // Read data appears after the falling edge, so these paths have half a cycle.
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_pending;
  end

endmodule
