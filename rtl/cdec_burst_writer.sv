// ============================================================
// cdec_burst_writer.sv  Burst framing and ring writes, one carrier
// ============================================================

module cdec_burst_writer
  import cdec_pkg::*;
#(
  parameter bit CARRIER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Equalizer stream
  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [23:0] eq_soft,
  input  logic        eq_first,
  input  logic        eq_last,
  input  logic [3:0]  eq_ctx,
  input  logic [1:0]  eq_burst,
  input  logic [3:0]  eq_cs,
  input  logic [9:0]  eq_rlc,

  // Context table
  input  logic [15:0] ctx_enable,
  input  logic [15:0] ctx_carrier,
  output logic        burst_drop,

  // Burst record events to the scheduler
  output logic        record_request,
  output logic        record_open,
  output logic [3:0]  record_ctx,
  output logic [1:0]  record_burst,
  output logic [3:0]  record_cs,
  output logic        record_completes,
  output logic        record_length_error,
  output logic [9:0]  record_rlc,
  input  logic        record_grant,

  // Ring writes to the scheduler
  output logic        write_request,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [29:0] write_data,
  input  logic        write_grant
);

  // ----------------------------------------------------------
  // States
  // ----------------------------------------------------------
  // The port side frames bursts at the equalizer handshake. Between bursts
  // eq_ready is low, so that a first beat is only shown until its burst has
  // a free slot and reserved queue room. Inside a burst eq_ready falls at
  // once for a first beat, which is then held and decided like any other.
  typedef enum logic [2:0] {
    PORT_HUNT,
    PORT_STRAY,
    PORT_DROP,
    PORT_SKIP,
    PORT_OPEN,
    PORT_ENTER,
    PORT_BURST
  } port_state_t;

  typedef enum logic [1:0] {
    PACK_IDLE,
    PACK_RUN,
    PACK_FLUSH,
    PACK_END
  } pack_state_t;

  port_state_t port_state;
  port_state_t port_next;
  pack_state_t pack_state;
  pack_state_t pack_next;

  logic ready_q;
  logic ready_next;
  logic inside_q;
  logic ready_port_q;
  logic inside_port_q;
  logic accept;
  logic cut_shown;
  logic table_discard;
  logic capture;

  // eq_ready follows eq_first within the cycle, and the port budgets
  // leave that path under 1 ns at ss. Copies of ready_q and inside_q
  // drive eq_ready alone, so that it is one gate, which the flow
  // places at the pins without a port buffer.
  assign eq_ready  = ready_port_q && !(eq_first && inside_port_q);
  assign accept    = eq_valid && ready_q && !(eq_first && inside_q);
  assign cut_shown = eq_valid && eq_first && ready_q;

  // Context table entry as the beat is taken
  assign table_discard = !scheme_valid(eq_cs) || !ctx_enable[eq_ctx] || (ctx_carrier[eq_ctx] != CARRIER);

  // ----------------------------------------------------------
  // Clock gate for the data registers
  // ----------------------------------------------------------
  logic data_enable;
  logic data_clk;

  cdec_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // ----------------------------------------------------------
  // Beat buffer, two entries
  // ----------------------------------------------------------
  logic        fifo_push;
  logic        fifo_pop;
  logic        head_valid;
  logic        tail_valid;
  logic [23:0] head_soft;
  logic        head_first;
  logic        head_last;
  logic [23:0] tail_soft;
  logic        tail_first;
  logic        tail_last;
  logic        head_free;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_room_next;

  assign fifo_count      = 2'(head_valid) + 2'(tail_valid);
  assign fifo_count_next = fifo_count + 2'(fifo_push) - 2'(fifo_pop);
  assign fifo_room_next  = fifo_count_next <= 2'd1;
  assign head_free       = !head_valid || fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= tail_valid || fifo_push;
      tail_valid <= tail_valid && fifo_push;
    end else if (fifo_push) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (head_free) begin
      if (tail_valid) begin
        head_soft  <= tail_soft;
        head_first <= tail_first;
        head_last  <= tail_last;
      end else begin
        head_soft  <= eq_soft;
        head_first <= eq_first;
        head_last  <= eq_last;
      end
    end
    if (fifo_push && !(head_free && !tail_valid)) begin
      tail_soft  <= eq_soft;
      tail_first <= eq_first;
      tail_last  <= eq_last;
    end
  end

  // ----------------------------------------------------------
  // Port side
  // ----------------------------------------------------------
  logic open_grant;

  always_comb begin
    port_next  = port_state;
    ready_next = 1'b0;
    capture    = 1'b0;
    fifo_push  = 1'b0;

    case (port_state)
      PORT_HUNT: begin
        if (eq_valid && !eq_first) begin
          port_next  = PORT_STRAY;
          ready_next = 1'b1;
        end else if (eq_valid) begin
          capture = 1'b1;
          if (table_discard) begin
            port_next  = PORT_DROP;
            ready_next = 1'b1;
          end else begin
            port_next = PORT_OPEN;
          end
        end
      end

      PORT_STRAY: begin
        ready_next = !accept;
        if (accept)
          port_next = PORT_HUNT;
      end

      PORT_DROP: begin
        ready_next = !(accept && eq_last);
        if (accept)
          port_next = PORT_SKIP;
        if (accept && eq_last)
          port_next = PORT_HUNT;
      end

      PORT_SKIP: begin
        ready_next = 1'b1;
        if (cut_shown || (accept && eq_last)) begin
          port_next  = PORT_HUNT;
          ready_next = 1'b0;
        end
      end

      PORT_OPEN: begin
        if (open_grant) begin
          port_next  = PORT_ENTER;
          ready_next = 1'b1;
        end
      end

      PORT_ENTER: begin
        ready_next = 1'b1;
        if (accept) begin
          fifo_push  = 1'b1;
          port_next  = PORT_BURST;
          ready_next = !eq_last && fifo_room_next;
          if (eq_last)
            port_next = PORT_HUNT;
        end
      end

      default: begin
        ready_next = fifo_room_next;
        if (cut_shown) begin
          // The first beat is not taken. A marker with its first flag
          // enters the buffer to end the burst being packed.
          fifo_push  = 1'b1;
          port_next  = PORT_HUNT;
          ready_next = 1'b0;
        end else if (accept) begin
          fifo_push = 1'b1;
          if (eq_last) begin
            port_next  = PORT_HUNT;
            ready_next = 1'b0;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state    <= PORT_HUNT;
      ready_q       <= 1'b0;
      inside_q      <= 1'b0;
      ready_port_q  <= 1'b0;
      inside_port_q <= 1'b0;
      burst_drop    <= 1'b0;
    end else begin
      port_state    <= port_next;
      ready_q       <= ready_next;
      inside_q      <= port_next == PORT_SKIP || port_next == PORT_BURST;
      ready_port_q  <= ready_next;
      inside_port_q <= port_next == PORT_SKIP || port_next == PORT_BURST;
      burst_drop    <= accept && eq_first && port_state == PORT_DROP;
    end
  end

  // Tags of the next burst
  logic [3:0] next_ctx;
  logic [1:0] next_burst;
  logic [3:0] next_cs;
  logic [9:0] next_rlc;

  always_ff @(posedge data_clk) begin
    if (capture) begin
      next_ctx   <= eq_ctx;
      next_burst <= eq_burst;
      next_cs    <= eq_cs;
      next_rlc   <= eq_rlc;
    end
  end

  // ----------------------------------------------------------
  // Active burst
  // ----------------------------------------------------------
  logic [3:0] burst_ctx;
  logic [1:0] burst_index;
  logic       burst_ends_block;
  logic [9:0] burst_rlc;
  logic [3:0] burst_slot;
  logic [1:0] burst_bank;
  logic [5:0] burst_beats;
  logic [5:0] beat_count;
  logic [2:0] phase;
  logic [23:0] leftover;
  logic [4:0] word_index;
  logic       length_error;

  always_ff @(posedge data_clk) begin
    if (open_grant) begin
      burst_ctx        <= next_ctx;
      burst_index      <= next_burst;
      burst_ends_block <= burst_completes(next_cs, next_burst);
      burst_rlc        <= next_rlc;
      burst_slot       <= (next_burst == 2'd3) ? {3'b110, CARRIER} : {next_burst, next_ctx[3:2]};
      burst_bank       <= next_ctx[1:0] + next_burst;
      burst_beats      <= scheme_burst_beats(next_cs);
    end
  end

  // ----------------------------------------------------------
  // Packing, five beats of eight values into four words of ten
  // ----------------------------------------------------------
  logic        cut;
  logic        beat_used;
  logic        produce;
  logic        can_write;
  logic        beat_take;
  logic [2:0]  phase_next;
  logic [23:0] leftover_next;
  logic [29:0] packed_word;
  logic        need_end;
  logic        write_load;
  logic [29:0] write_load_data;

  assign cut       = head_valid && head_first && (beat_count != 6'd0);
  assign beat_used = beat_count < burst_beats;
  assign produce   = beat_used && (phase != 3'd0);
  assign can_write = !write_request || write_grant;
  assign beat_take   = (pack_state == PACK_RUN) && head_valid && !cut && (!produce || can_write);
  assign fifo_pop  = beat_take || ((pack_state == PACK_RUN) && cut);
  assign need_end  = length_error || burst_ends_block;

  always_comb begin
    case (phase)
      3'd0: begin
        packed_word   = 30'd0;
        leftover_next = head_soft;
        phase_next    = 3'd1;
      end
      3'd1: begin
        packed_word   = {head_soft[5:0], leftover[23:0]};
        leftover_next = {6'd0, head_soft[23:6]};
        phase_next    = 3'd2;
      end
      3'd2: begin
        packed_word   = {head_soft[11:0], leftover[17:0]};
        leftover_next = {12'd0, head_soft[23:12]};
        phase_next    = 3'd3;
      end
      3'd3: begin
        packed_word   = {head_soft[17:0], leftover[11:0]};
        leftover_next = {18'd0, head_soft[23:18]};
        phase_next    = 3'd4;
      end
      default: begin
        packed_word   = {head_soft[23:0], leftover[5:0]};
        leftover_next = 24'd0;
        phase_next    = 3'd0;
      end
    endcase
  end

  // Packer sequence
  always_comb begin
    pack_next       = pack_state;
    write_load      = 1'b0;
    write_load_data = packed_word;

    case (pack_state)
      PACK_IDLE: begin
        if (open_grant)
          pack_next = PACK_RUN;
      end

      PACK_RUN: begin
        if (cut) begin
          pack_next = PACK_END;
        end else if (beat_take) begin
          write_load = produce;
          if (head_last) begin
            if ((beat_used ? phase_next : phase) != 3'd0)
              pack_next = PACK_FLUSH;
            else if ((beat_count + 6'd1 != burst_beats) || burst_ends_block)
              pack_next = PACK_END;
            else
              pack_next = PACK_IDLE;
          end
        end
      end

      PACK_FLUSH: begin
        write_load_data = {6'd0, leftover};
        if (can_write) begin
          write_load = 1'b1;
          if (need_end)
            pack_next = PACK_END;
          else
            pack_next = PACK_IDLE;
        end
      end

      default: begin
        if (record_grant)
          pack_next = PACK_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pack_state <= PACK_IDLE;
    else
      pack_state <= pack_next;
  end

  always_ff @(posedge data_clk) begin
    if (open_grant) begin
      beat_count   <= 6'd0;
      phase        <= 3'd0;
      word_index   <= 5'd0;
      length_error <= 1'b0;
    end else if (pack_state == PACK_RUN && cut) begin
      length_error <= 1'b1;
    end else if (beat_take) begin
      if (beat_count != 6'h3f)
        beat_count <= beat_count + 6'd1;
      if (beat_used) begin
        phase    <= phase_next;
        leftover <= leftover_next;
      end
      if (head_last)
        length_error <= beat_count + 6'd1 != burst_beats;
    end
    if (write_load)
      word_index <= word_index + 5'd1;
  end

  // ----------------------------------------------------------
  // Write request
  // ----------------------------------------------------------
  // The scheduler takes the word in a cycle with write_grant high, and its
  // grant is registered, so a word can follow every cycle.
  logic write_request_next;

  assign write_request_next = write_load || (write_request && !write_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_request <= 1'b0;
    else
      write_request <= write_request_next;
  end

  always_ff @(posedge data_clk) begin
    if (write_load) begin
      write_bank    <= burst_bank;
      write_address <= {burst_slot, word_index};
      write_data    <= write_load_data;
    end
  end

  // ----------------------------------------------------------
  // Record events
  // ----------------------------------------------------------
  // Requests leave from registers, set from the next state, and are held
  // until the scheduler's registered grant. The next burst opens only once
  // the packer has closed the previous one, so that the scheduler sees the
  // events of one carrier in burst order.
  logic request_free;
  logic request_close;
  logic request_open;

  assign request_free  = !record_request || record_grant;
  assign request_close = (pack_next == PACK_END) && !write_request_next;
  assign request_open  = (port_next == PORT_OPEN) && (pack_next == PACK_IDLE);
  assign open_grant    = record_request && record_open && record_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_request <= 1'b0;
    else if (request_free)
      record_request <= request_close || request_open;
  end

  always_ff @(posedge data_clk) begin
    if (request_free) begin
      record_open      <= !request_close;
      record_ctx       <= request_close ? burst_ctx : (capture ? eq_ctx : next_ctx);
      record_burst     <= request_close ? burst_index : (capture ? eq_burst : next_burst);
      record_completes <= request_close ? burst_ends_block :
                          (capture ? burst_completes(eq_cs, eq_burst) : burst_completes(next_cs, next_burst));
    end
  end

  assign record_cs           = next_cs;
  assign record_length_error = length_error;
  assign record_rlc          = burst_rlc;

  assign data_enable = eq_valid || (port_state != PORT_HUNT) || (pack_state != PACK_IDLE) ||
                       head_valid || write_request;

endmodule
