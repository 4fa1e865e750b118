// ============================================================
// cdec_sram_256.sv  256x32 SRAM wrapper with request and capture
// ============================================================

module cdec_sram_256 (
  input  logic        clk,
  input  logic        rst_n,

  // Port 0, read or write
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        read_valid,

  // Port 1, read
  input  logic        enable1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1,
  output logic        read_valid1
);

  // ----------------------------------------------------------
  // Request registers beside the macro
  // ----------------------------------------------------------
  logic        select_n;
  logic        write_n;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        select1_n;
  logic [7:0]  address1_q;
  logic        read_pending;
  logic        read_pending1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n      <= 1'b1;
      write_n       <= 1'b1;
      select1_n     <= 1'b1;
      read_pending  <= 1'b0;
      read_pending1 <= 1'b0;
    end else begin
      select_n      <= !enable;
      write_n       <= !write;
      select1_n     <= !enable1;
      read_pending  <= !select_n && write_n;
      read_pending1 <= !select1_n;
    end
  end

  always_ff @(posedge clk) begin
    address_q    <= address;
    write_data_q <= write_data;
    address1_q   <= address1;
  end

  // ----------------------------------------------------------
  // Macro
  // ----------------------------------------------------------
  logic [31:0] macro_data;
  logic [31:0] macro_data1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (4'b1111),
    .addr0  (address_q),
    .din0   (write_data_q),
    .dout0  (macro_data),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1_q),
    .dout1  (macro_data1)
  );

  // ----------------------------------------------------------
  // Capture registers
  // ----------------------------------------------------------
  // Read data appears after the falling edge, so these paths have half a cycle.
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= macro_data;
    if (read_pending1)
      read_data1 <= macro_data1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_valid1 <= 1'b0;
    end else begin
      read_valid  <= read_pending;
      read_valid1 <= read_pending1;
    end
  end

endmodule
