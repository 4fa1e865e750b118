// ============================================================
// cdec_check.sv  CRC check and output stream of decoded blocks
// ============================================================

module cdec_check
  import cdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptors from the depuncture unit
  input  logic        desc_valid,
  output logic        desc_ready,
  input  block_desc_t desc,

  // Decoded chunks from the Viterbi unit
  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [31:0] bits_data,
  input  logic        bits_last,

  // Output stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,

  // CRC result of a block that used IR
  output logic        ir_result,
  output logic [1:0]  ir_result_slot,
  output logic        ir_result_pass,

  // Counter pulses
  output logic        count_block,
  output logic        count_crc_fail,
  output logic        count_radio_drop
);

  typedef enum logic [1:0] {
    IDLE,
    BITS,
    STATUS
  } state_t;

  // ============================================================
  // Descriptor buffer
  // ============================================================
  state_t      state;
  block_desc_t head;
  logic        queue_full;
  logic        queue_empty;
  logic        out_free;
  logic        block_load;
  logic        header_load;

  // The head descriptor is loaded and the datapath cleared in every idle
  // cycle while one waits, so that only the header word and the pop depend
  // on dec_ready.
  assign desc_ready  = !queue_full;
  assign out_free    = !dec_valid || dec_ready;
  assign block_load  = state == IDLE && !queue_empty;
  assign header_load = block_load && out_free;

  cdec_check_fifo u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (desc_valid && !queue_full),
    .push_data (desc),
    .full      (queue_full),
    .pop       (header_load),
    .head      (head),
    .empty     (queue_empty)
  );

  // ============================================================
  // Block constants
  // ============================================================
  // Chunk j forms shifted chunk j, the CRC input preceded by 32 - (K mod 32)
  // zeros. Shifted chunks below update_chunks carry data, and the parity
  // starts at bit 0 of shifted chunk update_chunks.
  block_desc_t block;
  logic [9:0]  data_bits;
  logic [5:0]  crc_bits;
  logic [4:0]  shift;
  logic [4:0]  update_chunks;
  logic [4:0]  data_words;
  logic [4:0]  final_index;
  logic [4:0]  parity_chunk;
  logic [31:0] last_word_mask;

  assign data_bits      = scheme_data_bits(block.cs);
  assign crc_bits       = scheme_crc_bits(block.cs);
  assign shift          = data_bits[4:0];
  assign update_chunks  = data_bits[9:5] + 5'd1;
  assign data_words     = 5'((data_bits + 10'd31) >> 5);
  assign final_index    = crc_bits > 6'd32 ? update_chunks + 5'd1 : update_chunks;
  assign parity_chunk   = 5'((data_bits + 10'(crc_bits) - 10'd1) >> 5);
  assign last_word_mask = shift == 5'd0 ? '1 : ~(32'hFFFF_FFFF << shift);

  // ============================================================
  // Handshakes and word sources
  // ============================================================
  logic [4:0]  chunk_index;
  logic [31:0] hold;
  logic        hold_full;
  logic        result_known;
  logic        final_compare;
  logic        crc_pass;
  logic        bits_short;

  logic        bits_accept;
  logic        flush;
  logic        emit;
  logic        data_chunk;
  logic        word_load;
  logic        hold_load;
  logic        held_word_load;
  logic        status_load;
  logic        out_load;

  assign bits_ready  = state == BITS && !hold_full;
  assign bits_accept = bits_valid && bits_ready;

  // Shifted chunks still owed after the last chunk are formed from zeros.
  assign flush = state == STATUS && !block.dropped && chunk_index <= final_index;
  assign emit  = bits_accept || flush;

  assign data_chunk     = bits_accept && chunk_index < data_words;
  assign word_load      = data_chunk && out_free;
  assign hold_load      = data_chunk && !out_free;
  assign held_word_load = hold_full && out_free;
  assign status_load    = state == STATUS && !hold_full && out_free
                          && (block.dropped || result_known || final_compare);
  assign out_load       = header_load || word_load || held_word_load || status_load;

  // ============================================================
  // Block sequencer
  // ============================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (header_load && head.dropped)
            state <= STATUS;
          else if (header_load)
            state <= BITS;
        BITS:
          if (bits_accept && bits_last)
            state <= STATUS;
        default:
          if (status_load)
            state <= IDLE;
      endcase
    end
  end

  // A data word goes straight to the output register when that is free,
  // and waits in the hold register otherwise, which stops the chunks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_full <= 1'b0;
    else if (hold_load)
      hold_full <= 1'b1;
    else if (held_word_load)
      hold_full <= 1'b0;
  end

  // ============================================================
  // Chunk datapath
  // ============================================================
  logic        datapath_clk;
  logic [31:0] chunk;
  logic [31:0] previous;
  logic [63:0] window;
  logic [31:0] data_word;
  logic [31:0] shifted;
  logic        shifted_update;
  logic        shifted_parity;
  logic        shifted_upper;
  logic        shifted_final;

  cdec_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (block_load || emit || shifted_update || shifted_parity),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  assign chunk     = bits_accept ? bits_data : 32'd0;
  assign window    = {chunk, previous};
  assign data_word = chunk_index == data_words - 5'd1 ? bits_data & last_word_mask : bits_data;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      block          <= '0;
      chunk_index    <= '0;
      bits_short     <= 1'b0;
      result_known   <= 1'b0;
      shifted_update <= 1'b0;
      shifted_parity <= 1'b0;
      shifted_upper  <= 1'b0;
      shifted_final  <= 1'b0;
    end else if (block_load) begin
      block          <= head;
      chunk_index    <= '0;
      bits_short     <= 1'b0;
      result_known   <= 1'b0;
      shifted_update <= 1'b0;
      shifted_parity <= 1'b0;
    end else begin
      if (emit) begin
        chunk_index    <= chunk_index == '1 ? chunk_index : chunk_index + 5'd1;
        shifted_update <= chunk_index < update_chunks;
        shifted_parity <= chunk_index >= update_chunks && chunk_index <= final_index;
        shifted_upper  <= chunk_index != update_chunks;
        shifted_final  <= chunk_index == final_index;
      end else begin
        shifted_update <= 1'b0;
        shifted_parity <= 1'b0;
      end
      if (bits_accept && bits_last && chunk_index < parity_chunk)
        bits_short <= 1'b1;
      if (final_compare)
        result_known <= 1'b1;
    end
  end

  // Chunk j-1 before the first chunk is all zeros. The shifted chunk is
  // window bits K mod 32 upwards, with the schemes grouped by that shift.
  always_ff @(posedge datapath_clk) begin
    if (block_load)
      previous <= '0;
    else if (emit)
      previous <= chunk;

    if (emit) begin
      case (block.cs)
        CS1, CS4:              shifted <= window[24 +: 32];
        CS2, MCS1, MCS6, MCS9: shifted <= window[18 +: 32];
        CS3:                   shifted <= window[30 +: 32];
        MCS3:                  shifted <= window[10 +: 32];
        default:               shifted <= window[2 +: 32];
      endcase
    end

    if (hold_load)
      hold <= data_word;
  end

  assign final_compare = shifted_parity && shifted_final;

  cdec_crc u_crc (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .cs            (block.cs),
    .clear         (block_load),
    .update        (shifted_update),
    .parity_enable (shifted_parity),
    .parity_upper  (shifted_upper),
    .shifted       (shifted),
    .pass          (crc_pass)
  );

  // ============================================================
  // Header and status words
  // ============================================================
  logic [31:0] header_word;
  logic [31:0] status_word;

  always_comb begin
    header_word       = '0;
    header_word[3:0]  = head.cs;
    header_word[7:4]  = head.ctx;
    header_word[8]    = head.carrier;
    if (!head.dropped) begin
      header_word[9]     = head.rlc_index;
      header_word[11:10] = applied_puncturing(head.cs, head.puncturing);
      header_word[13:12] = head.ir_used ? head.ir_slot : 2'd0;
      header_word[14]    = head.ir_used;
      header_word[15]    = head.ir_used && head.combine;
      header_word[25:16] = scheme_data_bits(head.cs);
    end
  end

  // A block whose chunks end before its parity is complete fails.
  always_comb begin
    status_word    = '0;
    status_word[0] = !block.dropped && !bits_short && crc_pass;
    status_word[1] = block.dropped;
    status_word[2] = block.dropped && block.length_error;
    status_word[3] = !block.dropped && block.ir_used && block.empty_combine;
  end

  // ============================================================
  // Output register
  // ============================================================
  logic output_clk;

  cdec_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else if (out_load)
      dec_valid <= 1'b1;
    else if (dec_ready)
      dec_valid <= 1'b0;
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data  <= '0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
    end else begin
      dec_first <= header_load;
      dec_last  <= status_load;
      if (header_load)
        dec_data <= header_word;
      else if (word_load)
        dec_data <= data_word;
      else if (held_word_load)
        dec_data <= hold;
      else
        dec_data <= status_word;
    end
  end

  // ============================================================
  // IR result and counter pulses
  // ============================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ir_result <= 1'b0;
    else
      ir_result <= final_compare && block.ir_used;
  end

  assign ir_result_slot = block.ir_slot;
  assign ir_result_pass = crc_pass && !bits_short;

  logic status_taken;

  assign status_taken     = dec_valid && dec_ready && dec_last;
  assign count_block      = status_taken && !dec_data[1];
  assign count_crc_fail   = status_taken && !dec_data[1] && !dec_data[0];
  assign count_radio_drop = status_taken && dec_data[1];

endmodule
