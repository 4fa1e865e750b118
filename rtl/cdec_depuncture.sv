// ============================================================
// cdec_depuncture.sv  Depuncturing, ring reads and IR combining
// ============================================================

module cdec_depuncture
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Block queue and slot release
  input  logic             queue_valid,
  input  queue_entry_t     queue_entry,
  output logic             queue_pop,
  output logic             release_valid,
  output logic             release_first,
  output logic             release_second,
  output logic [3:0]       release_ctx,
  output logic             release_carrier,

  // Ring reads
  output logic [3:0]       decode_read_request,
  output logic [3:0][8:0]  decode_read_address,
  input  logic [3:0]       decode_read_grant,
  input  logic [3:0][31:0] decode_read_data,
  input  logic [3:0]       decode_read_valid,

  // IR reads and writes
  output logic             ir_fetch_request,
  output logic             ir_fetch_bank,
  output logic [8:0]       ir_fetch_address,
  input  logic [1:0][31:0] ir_fetch_data,
  output logic             ir_store_request,
  output logic             ir_store_bank,
  output logic [8:0]       ir_store_address,
  output logic [31:0]      ir_store_data,

  // Context table and IR flags
  input  logic [15:0]      ctx_ir_enable,
  input  logic [3:0]       ir_holding,
  output logic             ir_set,
  output logic [1:0]       ir_set_slot,
  input  logic             ir_result,
  input  logic [1:0]       ir_result_slot,

  // Step stream
  output logic             step_valid,
  input  logic             step_ready,
  output logic [23:0]      step_values,
  output logic [1:0]       step_code,
  output logic             step_first,
  output logic             step_last,

  // Descriptor stream
  output logic             desc_valid,
  input  logic             desc_ready,
  output block_desc_t      desc
);

  localparam int OUTPUT_ENTRIES = 5;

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
  // Block sequence
  // ----------------------------------------------------------
  typedef enum logic [1:0] {
    CTRL_IDLE,
    CTRL_DROP,
    CTRL_BLOCK,
    CTRL_WALK
  } ctrl_state_t;

  ctrl_state_t state;
  logic        walk_busy;
  logic        walk_start;
  logic [3:0]  walk_cs;
  logic [1:0]  walk_puncturing;
  logic [1:0]  walk_bank;
  logic        walk_pair;
  logic        queue_take;
  logic        stream_start;
  logic        block_start;
  logic        desc_free;

  // Radio block in progress
  logic [3:0] radio_cs;
  logic       radio_pair;
  logic [3:0] radio_ctx;
  logic       radio_carrier;
  logic [9:0] radio_rlc;
  logic       radio_short;
  logic       rlc_index;

  // RLC block in progress
  logic [4:0] block_rlc;
  logic       block_ir_used;
  logic [1:0] block_slot;
  logic       block_store;
  logic       block_combine;
  logic [1:0] block_code;

  logic [3:0] ir_pending;

  assign desc_free = !desc_valid || desc_ready;
  assign block_rlc = rlc_index ? radio_rlc[9:5] : radio_rlc[4:0];
  assign block_ir_used = scheme_is_mcs(radio_cs) && ctx_ir_enable[radio_ctx];

  // The queue head is only taken into registers here, and the pop leaves
  // from a register. The entry stays at the queue head for that cycle,
  // while this unit has already left CTRL_IDLE.
  assign queue_take  = (state == CTRL_IDLE) && queue_valid && !walk_busy;
  assign block_start = (state == CTRL_BLOCK) && desc_free && !(block_ir_used && ir_pending[block_rlc[3:2]]);

  // The ring streams and the walk of the entry's first RLC block start a
  // cycle after the take, from the registered entry. The second RLC block of
  // MCS-7 shares the entry, and its walk starts as soon as the first has
  // passed. An entry of MCS-8 or MCS-9 holds one RLC block.
  assign walk_start      = stream_start ||
                           (state == CTRL_WALK && !walk_busy && !rlc_index && radio_cs == MCS7);
  assign walk_cs         = radio_cs;
  assign walk_puncturing = applied_puncturing(radio_cs, (stream_start && !rlc_index) ? radio_rlc[1:0] : radio_rlc[6:5]);
  assign walk_bank       = radio_ctx[1:0] + {radio_pair && rlc_index, 1'b0};
  assign walk_pair       = radio_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= CTRL_IDLE;
      rlc_index    <= 1'b0;
      ir_pending   <= '0;
      ir_set       <= 1'b0;
      queue_pop    <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      queue_pop    <= queue_take;
      stream_start <= queue_take && !queue_entry.dropped;
      case (state)
        CTRL_IDLE: begin
          rlc_index <= queue_take && queue_entry.rlc_index;
          if (queue_take && queue_entry.dropped)
            state <= CTRL_DROP;
          else if (queue_take)
            state <= CTRL_BLOCK;
        end
        CTRL_DROP: begin
          if (desc_free)
            state <= CTRL_IDLE;
        end
        CTRL_BLOCK: begin
          if (block_start)
            state <= CTRL_WALK;
        end
        default: begin
          if (walk_start) begin
            rlc_index <= 1'b1;
            state     <= CTRL_BLOCK;
          end else if (!walk_busy) begin
            state <= CTRL_IDLE;
          end
        end
      endcase

      // IR slot interlock until the block's CRC result
      for (int slot = 0; slot < 4; slot++) begin
        if (block_start && block_ir_used && block_rlc[3:2] == 2'(slot))
          ir_pending[slot] <= 1'b1;
        else if (ir_result && ir_result_slot == 2'(slot))
          ir_pending[slot] <= 1'b0;
      end
      ir_set <= block_start && block_ir_used;
    end
  end

  always_ff @(posedge data_clk) begin
    if (queue_take) begin
      radio_cs      <= queue_entry.cs;
      radio_pair    <= scheme_paired(queue_entry.cs);
      radio_ctx     <= queue_entry.ctx;
      radio_carrier <= queue_entry.carrier;
      radio_rlc     <= queue_entry.rlc;
      radio_short   <= queue_entry.length_error;
    end
    if (block_start) begin
      block_slot    <= block_ir_used ? block_rlc[3:2] : 2'd0;
      block_store   <= block_ir_used;
      block_combine <= block_ir_used && block_rlc[4] && ir_holding[block_rlc[3:2]];
      block_code    <= scheme_code(radio_cs);
      ir_set_slot   <= block_rlc[3:2];
    end
  end

  // ----------------------------------------------------------
  // Descriptors
  // ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else if ((state == CTRL_DROP && desc_free) || block_start)
      desc_valid <= 1'b1;
    else if (desc_ready)
      desc_valid <= 1'b0;
  end

  always_ff @(posedge data_clk) begin
    if (state == CTRL_DROP && desc_free) begin
      desc              <= '0;
      desc.dropped      <= 1'b1;
      desc.length_error <= radio_short;
      desc.cs           <= radio_cs;
      desc.ctx          <= radio_ctx;
      desc.carrier      <= radio_carrier;
    end else if (block_start) begin
      desc.dropped       <= 1'b0;
      desc.length_error  <= 1'b0;
      desc.cs            <= radio_cs;
      desc.ctx           <= radio_ctx;
      desc.carrier       <= radio_carrier;
      desc.rlc_index     <= rlc_index;
      desc.puncturing    <= applied_puncturing(radio_cs, block_rlc[1:0]);
      desc.ir_used       <= block_ir_used;
      desc.ir_slot       <= block_ir_used ? block_rlc[3:2] : 2'd0;
      desc.combine       <= block_ir_used && block_rlc[4];
      desc.empty_combine <= block_ir_used && block_rlc[4] && !ir_holding[block_rlc[3:2]];
    end
  end

  // ----------------------------------------------------------
  // Puncturing walk
  // ----------------------------------------------------------
  logic            plan_valid;
  logic            plan_take;
  logic [5:0]      plan_transmit;
  logic [5:0][2:0] plan_select;
  logic [1:0]      plan_rotation;
  logic [1:0]      plan_partner;
  logic            plan_pair;
  logic [3:0][1:0] plan_pops;
  logic            plan_first;
  logic            plan_last;
  logic [1:0]      plan_phase;

  cdec_depuncture_walk u_walk (
    .clk              (clk),
    .rst_n            (rst_n),
    .data_clk         (data_clk),
    .start            (walk_start),
    .start_cs         (walk_cs),
    .start_puncturing (walk_puncturing),
    .start_bank       (walk_bank),
    .start_pair       (walk_pair),
    .busy             (walk_busy),
    .plan_valid       (plan_valid),
    .plan_take        (plan_take),
    .plan_transmit    (plan_transmit),
    .plan_select      (plan_select),
    .plan_rotation    (plan_rotation),
    .plan_partner     (plan_partner),
    .plan_pair        (plan_pair),
    .plan_pops        (plan_pops),
    .plan_first       (plan_first),
    .plan_last        (plan_last),
    .plan_phase       (plan_phase)
  );

  // ----------------------------------------------------------
  // Ring streams, one per bank
  // ----------------------------------------------------------
  // Bank k holds burst (k - ctx) mod 4 of the radio block. An entry of
  // MCS-8 or MCS-9 reads only the two bursts of its RLC block.
  logic [3:0]      stream_done;
  logic [3:0][1:0] stream_pop;
  logic [3:0]      have_one;
  logic [3:0]      have_two;
  logic [3:0][2:0] head0;
  logic [3:0][2:0] head1;
  logic [4:0]      last_word;
  logic            release_pending;

  always_comb begin
    case (scheme_burst_values(radio_cs))
      9'd93:   last_word = 5'd9;
      9'd312:  last_word = 5'd31;
      9'd306:  last_word = 5'd30;
      default: last_word = 5'd11;
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_stream
    logic [1:0] burst;
    logic [3:0] slot;
    logic       start;

    assign burst = 2'(bank) - radio_ctx[1:0];
    assign slot  = (burst == 2'd3) ? {3'b110, radio_carrier} : {burst, radio_ctx[3:2]};
    assign start = stream_start && (!radio_pair || burst[1] == rlc_index);

    cdec_depuncture_stream u_stream (
      .clk             (clk),
      .rst_n           (rst_n),
      .data_clk        (data_clk),
      .start           (start),
      .start_slot      (slot),
      .start_last_word (last_word),
      .done            (stream_done[bank]),
      .read_request    (decode_read_request[bank]),
      .read_address    (decode_read_address[bank]),
      .read_grant      (decode_read_grant[bank]),
      .read_valid      (decode_read_valid[bank]),
      .read_data       (decode_read_data[bank][29:0]),
      .pop             (stream_pop[bank]),
      .have_one        (have_one[bank]),
      .have_two        (have_two[bank]),
      .head0           (head0[bank]),
      .head1           (head1[bank])
    );
  end

  // Slots are released once the last word of every burst has been read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_valid   <= 1'b0;
    end else begin
      release_valid <= release_pending && (stream_done == 4'hf);
      if (stream_start)
        release_pending <= 1'b1;
      else if (stream_done == 4'hf)
        release_pending <= 1'b0;
    end
  end

  assign release_first   = !radio_pair || !rlc_index;
  assign release_second  = !radio_pair || rlc_index;
  assign release_ctx     = radio_ctx;
  assign release_carrier = radio_carrier;

  // ----------------------------------------------------------
  // Step issue
  // ----------------------------------------------------------
  // A step issues only with room for it in the output buffer, counting the
  // steps in the three cycles of IR read latency, so those never stall.
  // A popped entry counts from the next cycle on, which keeps step_ready
  // out of the issue decision. The fifth entry covers that cycle.
  logic [2:0]      credits;
  logic            output_pop;
  logic            credit_ok;
  logic            streams_ok;
  logic            issue_ready;
  logic            need_fetch;
  logic            fetch_free;
  logic            fire;
  logic [7:0]      fetch_word;
  logic [8:0]      fetch_base;
  logic [3:0][2:0] lead0;
  logic [1:0][2:0] lead1;
  logic [5:0][2:0] in_order;
  logic [5:0][2:0] raw;

  always_comb begin
    streams_ok = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      case (plan_pops[bank])
        2'd0:    ;
        2'd1:    streams_ok = streams_ok && have_one[bank];
        default: streams_ok = streams_ok && have_two[bank];
      endcase
    end
  end

  assign credit_ok   = credits != 3'd0;
  assign issue_ready = (state == CTRL_WALK) && plan_valid && streams_ok && credit_ok;
  // A block that only stores also fetches its last, partial word, so that
  // the values beyond M in that word are written back unchanged. A fetch
  // waits while a write-back goes to its bank, which the scheduler takes
  // first.
  assign need_fetch  = block_combine ? (plan_phase != 2'd3) : (block_store && plan_last);
  assign fetch_free  = !(ir_store_request && (ir_store_bank == fetch_word[0]));
  assign fire        = issue_ready && (!need_fetch || fetch_free);
  assign plan_take   = fire;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      stream_pop[bank] = fire ? plan_pops[bank] : 2'd0;
  end

  // IR word fetch
  always_comb begin
    case (block_slot)
      2'd0:    fetch_base = 9'd0;
      2'd1:    fetch_base = 9'd115;
      2'd2:    fetch_base = 9'd230;
      default: fetch_base = 9'd345;
    endcase
  end

  assign ir_fetch_request = issue_ready && need_fetch;
  assign ir_fetch_bank    = fetch_word[0];
  assign ir_fetch_address = fetch_base + 9'(fetch_word[7:1]);

  always_ff @(posedge data_clk) begin
    if (block_start)
      fetch_word <= 8'd0;
    else if (fire && block_store && plan_phase != 2'd3)
      fetch_word <= fetch_word + 8'd1;
  end

  // Transmitted values in order, then placed at their mother positions. For
  // MCS-8 and MCS-9 they alternate between the rotation and partner banks.
  always_comb begin
    lead0[0] = head0[plan_rotation];
    lead0[1] = head0[plan_partner];
    lead0[2] = plan_pair ? head1[plan_rotation] : head0[plan_rotation + 2'd2];
    lead0[3] = plan_pair ? head1[plan_partner] : head0[plan_rotation + 2'd3];
    for (int m = 0; m < 2; m++)
      lead1[m] = head1[plan_rotation + 2'(m)];
    in_order = {lead1[1], lead1[0], lead0[3], lead0[2], lead0[1], lead0[0]};
    for (int i = 0; i < 6; i++)
      raw[i] = plan_transmit[i] ? in_order[plan_select[i]] : 3'd0;
  end

  // ----------------------------------------------------------
  // IR read latency
  // ----------------------------------------------------------
  typedef struct packed {
    logic [5:0][2:0] raw;
    logic            first;
    logic            last;
    logic [1:0]      code;
    logic [1:0]      phase;
    logic            store;
    logic            combine;
    logic            fetched;
    logic            fetch_bank;
    logic [1:0]      slot;
  } step_payload_t;

  logic [2:0]          delay_valid;
  step_payload_t [2:0] delay;
  step_payload_t       issued;

  always_comb begin
    issued.raw        = raw;
    issued.first      = plan_first;
    issued.last       = plan_last;
    issued.code       = block_code;
    issued.phase      = plan_phase;
    issued.store      = block_store;
    issued.combine    = block_combine;
    issued.fetched    = need_fetch;
    issued.fetch_bank = fetch_word[0];
    issued.slot       = block_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[1:0], fire};
  end

  always_ff @(posedge data_clk) begin
    delay[0] <= issued;
    delay[1] <= delay[0];
    delay[2] <= delay[1];
  end

  // ----------------------------------------------------------
  // IR combining
  // ----------------------------------------------------------
  logic [5:0][3:0] combined;
  logic            combine_busy;

  cdec_depuncture_combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .data_clk        (data_clk),
    .step_valid      (delay_valid[2]),
    .step_raw        (delay[2].raw),
    .step_last       (delay[2].last),
    .step_first      (delay[2].first),
    .step_phase      (delay[2].phase),
    .step_store      (delay[2].store),
    .step_combine    (delay[2].combine),
    .step_fetched    (delay[2].fetched),
    .step_fetch_bank (delay[2].fetch_bank),
    .step_slot       (delay[2].slot),
    .fetch_data      (ir_fetch_data),
    .step_out        (combined),
    .store_request   (ir_store_request),
    .store_bank      (ir_store_bank),
    .store_address   (ir_store_address),
    .store_data      (ir_store_data),
    .busy            (combine_busy)
  );

  // ----------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------
  typedef struct packed {
    logic        first;
    logic        last;
    logic [1:0]  code;
    logic [23:0] values;
  } step_entry_t;

  step_entry_t [OUTPUT_ENTRIES-1:0] entry;
  step_entry_t                      entry_in;
  step_entry_t                      entry_out;
  logic [2:0]                       write_index;
  logic [2:0]                       read_index;
  logic [2:0]                       entry_count;
  logic [2:0]                       entry_count_next;

  assign output_pop       = step_valid && step_ready;
  assign entry_count_next = entry_count + 3'(delay_valid[2]) - 3'(output_pop);

  assign entry_in.first  = delay[2].first;
  assign entry_in.last   = delay[2].last;
  assign entry_in.code   = delay[2].code;
  assign entry_in.values = combined;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      entry_count <= '0;
      step_valid  <= 1'b0;
      credits     <= 3'(OUTPUT_ENTRIES);
    end else begin
      if (delay_valid[2])
        write_index <= (write_index == 3'(OUTPUT_ENTRIES - 1)) ? 3'd0 : write_index + 3'd1;
      if (output_pop)
        read_index <= (read_index == 3'(OUTPUT_ENTRIES - 1)) ? 3'd0 : read_index + 3'd1;
      entry_count <= entry_count_next;
      step_valid  <= entry_count_next != 3'd0;
      credits     <= credits - 3'(fire) + 3'(output_pop);
    end
  end

  always_ff @(posedge data_clk) begin
    if (delay_valid[2])
      entry[write_index] <= entry_in;
  end

  assign entry_out   = entry[read_index];
  assign step_values = entry_out.values;
  assign step_code   = entry_out.code;
  assign step_first  = entry_out.first;
  assign step_last   = entry_out.last;

  assign data_enable = (state != CTRL_IDLE) || queue_valid || walk_busy || (delay_valid != 3'd0) ||
                       step_valid || combine_busy || release_pending;

endmodule
