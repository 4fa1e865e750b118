// ============================================================
// cdec_crc.sv  Block CRC and parity compare, 32 bits a cycle
// ============================================================

module cdec_crc
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cs,
  input  logic        clear,
  input  logic        update,
  input  logic        parity_enable,
  input  logic        parity_upper,
  input  logic [31:0] shifted,
  output logic        pass
);

  // ----------------------------------------------------------
  // Generators without the top term
  // ----------------------------------------------------------
  // Every generator is aligned to bit 39, so that one register serves the
  // 40-bit Fire code and the 16-bit and 12-bit codes alike. The bits below
  // an aligned generator stay zero.
  localparam logic [39:0] GENERATOR_FIRE = 40'h00_0482_0009;  // D26 + D23 + D17 + D3 + 1
  localparam logic [39:0] GENERATOR_16   = 40'h10_2100_0000;  // D12 + D5 + 1
  localparam logic [39:0] GENERATOR_12   = 40'hD3_1000_0000;  // D11 + D10 + D8 + D5 + D4 + 1

  // Row i (bits 32i+31 to 32i) gives the feedback bits whose sum enters
  // remainder bit i when 32 bits are taken from a zero register. The rows
  // are kept in one flat vector, which every simulator takes as a parameter.
  function automatic logic [1279:0] update_matrix(input logic [39:0] taps);
    logic [1279:0]     matrix;
    logic [39:0]       state;
    logic              feedback;
    for (int column = 0; column < 32; column++) begin
      state = '0;
      for (int step = 0; step < 32; step++) begin
        feedback = (step == column) ^ state[39];
        state    = {state[38:0], 1'b0} ^ ({40{feedback}} & taps);
      end
      for (int row = 0; row < 40; row++)
        matrix[32*row + column] = state[row];
    end
    return matrix;
  endfunction

  localparam logic [1279:0] MATRIX_FIRE = update_matrix(GENERATOR_FIRE);
  localparam logic [1279:0] MATRIX_16   = update_matrix(GENERATOR_16);
  localparam logic [1279:0] MATRIX_12   = update_matrix(GENERATOR_12);

  // ----------------------------------------------------------
  // Parallel update
  // ----------------------------------------------------------
  // Input bit k meets register bit 39-k at the feedback. Taking 32 bits is
  // therefore the zero-register update of the feedback word plus the
  // register moved up by 32 bits, a move that is zero for the 16-bit and
  // 12-bit codes.
  logic [39:0] remainder;
  logic [31:0] feedback;
  logic [39:0] product_fire;
  logic [39:0] product_16;
  logic [39:0] product_12;
  logic [39:0] product;
  logic [39:0] remainder_moved;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      feedback[bit_index] = shifted[bit_index] ^ remainder[39 - bit_index];
  end

  always_comb begin
    for (int row = 0; row < 40; row++) begin
      product_fire[row] = ^(feedback & MATRIX_FIRE[32*row +: 32]);
      product_16[row]   = ^(feedback & MATRIX_16[32*row +: 32]);
      product_12[row]   = ^(feedback & MATRIX_12[32*row +: 32]);
    end
  end

  always_comb begin
    if (cs == CS1)
      product = product_fire;
    else if (cs <= CS4)
      product = product_16;
    else
      product = product_12;
  end

  assign remainder_moved = {remainder[7:0], 32'd0};

  // ----------------------------------------------------------
  // Parity compare
  // ----------------------------------------------------------
  // The parity starts at bit 0 of its shifted chunk, and a parity bit must
  // be the complement of the remainder bit it meets, so every compared
  // feedback bit is 1. The upper compare takes the Fire code's last 8 bits.
  logic [5:0]  crc_bits;
  logic [5:0]  parity_count;
  logic [31:0] parity_mask;
  logic        parity_match;
  logic        mismatch;

  assign crc_bits     = scheme_crc_bits(cs);
  assign parity_count = parity_upper ? crc_bits - 6'd32 : (crc_bits > 6'd32 ? 6'd32 : crc_bits);
  assign parity_mask  = 32'(~(33'h1_FFFF_FFFF << parity_count));
  assign parity_match = &(feedback | ~parity_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      mismatch  <= 1'b0;
    end else if (clear) begin
      remainder <= '0;
      mismatch  <= 1'b0;
    end else if (update) begin
      remainder <= remainder_moved ^ product;
    end else if (parity_enable) begin
      remainder <= remainder_moved;
      mismatch  <= mismatch || !parity_match;
    end
  end

  // Includes a compare in progress, so the status word needs no extra cycle
  assign pass = !mismatch && !(parity_enable && !parity_match);

endmodule
