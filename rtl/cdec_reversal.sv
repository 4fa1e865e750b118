// ============================================================
// cdec_reversal.sv  Segment bit reversal and bits stream
// ============================================================

module cdec_reversal
  import cdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Segments from the traceback
  input  logic       allocate,
  input  logic [6:0] allocate_top,
  input  logic       allocate_last,
  output logic       allocate_ready,
  input  logic       bits_write,
  input  logic [6:0] bits_position,
  input  logic [1:0] bits_value,
  input  logic       segment_done,

  // Bits stream to the check unit
  output logic        bits_valid,
  input  logic        bits_ready,
  output logic [31:0] bits_data,
  output logic        bits_last
);

  // A chunk holds the bits of 16 words, and segments start on chunk
  // boundaries since D is a multiple of 16.
  localparam int CHUNK_WORDS = 16;
  localparam int DEPTH       = SEGMENT_WORDS + WARMUP_WORDS - 1;

  // ----------------------------------------------------------
  // Half states
  // ----------------------------------------------------------
  // A half is busy from its allocation until its last chunk leaves, and
  // full once its segment has been traced. Halves are taken in turn.
  logic [1:0]      busy;
  logic [1:0]      full;
  logic [1:0][6:0] last_position;
  logic [1:0]      block_end;
  logic            allocate_half;
  logic            write_half;
  logic            drain_half;
  logic [2:0]      drain_chunk;
  logic [6:0]      drain_last;
  logic            drain;
  logic            drain_end;
  logic            completing;

  // The half whose segment completes in this cycle drains at once, its
  // first word passing beside the buffer, which saves a cycle at the
  // end of each block.
  assign allocate_ready = !busy[allocate_half];
  assign completing     = segment_done && write_half == drain_half;
  assign drain          = (full[drain_half] || completing) && (!bits_valid || bits_ready);
  assign drain_last     = last_position[drain_half];
  assign drain_end      = drain_chunk == drain_last[6:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 2'b00;
      full           <= 2'b00;
      last_position  <= '0;
      block_end      <= 2'b00;
      allocate_half  <= 1'b0;
      write_half     <= 1'b0;
      drain_half     <= 1'b0;
      drain_chunk    <= 3'd0;
    end else begin
      if (allocate) begin
        busy[allocate_half]          <= 1'b1;
        last_position[allocate_half] <= allocate_top;
        block_end[allocate_half]     <= allocate_last;
        allocate_half                <= !allocate_half;
      end

      if (segment_done) begin
        full[write_half] <= 1'b1;
        write_half       <= !write_half;
      end

      if (drain) begin
        if (drain_end) begin
          busy[drain_half] <= 1'b0;
          full[drain_half] <= 1'b0;
          drain_half       <= !drain_half;
          drain_chunk      <= 3'd0;
        end else begin
          drain_chunk <= drain_chunk + 3'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------
  // Buffer
  // ----------------------------------------------------------
  logic [1:0] buffer [2][DEPTH];

  always_ff @(posedge clk) begin
    if (bits_write)
      buffer[write_half][bits_position] <= bits_value;
  end

  // ----------------------------------------------------------
  // Chunk select
  // ----------------------------------------------------------
  // Words beyond the end of a block's last segment read as zero, which
  // also keeps the select inside the buffer.
  logic [31:0] chunk;
  logic [15:0] word_present;

  assign word_present[0] = 1'b1;

  for (genvar k = 1; k < CHUNK_WORDS; k++) begin : g_present
    assign word_present[k] = !drain_end || (4'(k) <= drain_last[3:0]);
  end

  for (genvar k = 0; k < CHUNK_WORDS; k++) begin : g_word
    logic [6:0] position;
    logic [1:0] stored;

    assign position = {drain_chunk, 4'(k)};
    assign stored   = buffer[drain_half][position];

    if (k == 0) begin : g_first
      assign chunk[1:0] = completing ? bits_value : stored;
    end else begin : g_other
      assign chunk[2*k +: 2] = word_present[k] ? stored : 2'b00;
    end
  end

  // ----------------------------------------------------------
  // Output register
  // ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
      bits_data  <= 32'd0;
      bits_last  <= 1'b0;
    end else if (drain) begin
      bits_valid <= 1'b1;
      bits_data  <= chunk;
      bits_last  <= block_end[drain_half] && drain_end;
    end else if (bits_ready) begin
      bits_valid <= 1'b0;
    end
  end

endmodule
