// ============================================================
// cdec_bank_scheduler.sv  Bank ports, burst records and block queue
// ============================================================

module cdec_bank_scheduler
  import cdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Burst record events, one per writer
  input  logic [1:0]          record_request,
  input  logic [1:0]          record_open,
  input  logic [1:0][3:0]     record_ctx,
  input  logic [1:0][1:0]     record_burst,
  input  logic [1:0][3:0]     record_cs,
  input  logic [1:0]          record_completes,
  input  logic [1:0]          record_length_error,
  input  logic [1:0][9:0]     record_rlc,
  output logic [1:0]          record_grant,

  // Burst writes, one per writer
  input  logic [1:0]          write_request,
  input  logic [1:0][1:0]     write_bank,
  input  logic [1:0][8:0]     write_address,
  input  logic [1:0][29:0]    write_data,
  output logic [1:0]          write_grant,

  // Block queue and slot release
  output logic                queue_valid,
  output queue_entry_t        queue_entry,
  input  logic                queue_pop,
  input  logic                release_valid,
  input  logic                release_first,
  input  logic                release_second,
  input  logic [3:0]          release_ctx,
  input  logic                release_carrier,

  // Decode reads
  input  logic [3:0]          decode_read_request,
  input  logic [3:0][8:0]     decode_read_address,
  output logic [3:0]          decode_read_grant,
  output logic [3:0][31:0]    decode_read_data,
  output logic [3:0]          decode_read_valid,

  // IR reads and writes
  input  logic                ir_fetch_request,
  input  logic                ir_fetch_bank,
  input  logic [8:0]          ir_fetch_address,
  input  logic                ir_store_request,
  input  logic                ir_store_bank,
  input  logic [8:0]          ir_store_address,
  input  logic [31:0]         ir_store_data,
  output logic [1:0][31:0]    ir_fetch_data,

  // Ring banks, port 0
  output logic [3:0]          ring_enable,
  output logic [3:0]          ring_write,
  output logic [3:0][8:0]     ring_address,
  output logic [3:0][31:0]    ring_write_data,
  input  logic [3:0][31:0]    ring_read_data,
  input  logic [3:0]          ring_read_valid,

  // IR banks, port 0
  output logic [1:0]          ir_enable,
  output logic [1:0]          ir_write,
  output logic [1:0][8:0]     ir_address,
  output logic [1:0][31:0]    ir_write_data,
  input  logic [1:0][31:0]    ir_read_data
);

  // ----------------------------------------------------------
  // Write buffers, two entries per writer
  // ----------------------------------------------------------
  // A writer hands over a word in any cycle in which write_request and
  // write_grant are high. The grant is registered and stays high while the
  // buffer has room after this cycle, so the writer never waits on the
  // bank arbitration below.
  logic [1:0]       head_valid;
  logic [1:0][1:0]  head_bank;
  logic [1:0][8:0]  head_address;
  logic [1:0][29:0] head_data;
  logic [1:0]       head_pop;
  logic [1:0]       write_empty;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_write
    logic        push;
    logic        head_free;
    logic        tail_valid;
    logic [1:0]  bank_q;
    logic [8:0]  address_q;
    logic [29:0] data_q;
    logic [1:0]  tail_bank;
    logic [8:0]  tail_address;
    logic [29:0] tail_data;
    logic        buffer_clk;

    assign push      = write_request[carrier] && write_grant[carrier];
    assign head_free = !head_valid[carrier] || head_pop[carrier];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[carrier]  <= 1'b0;
        tail_valid           <= 1'b0;
        write_grant[carrier] <= 1'b1;
      end else begin
        if (head_free) begin
          head_valid[carrier] <= tail_valid || push;
          tail_valid          <= tail_valid && push;
        end else if (push) begin
          tail_valid <= 1'b1;
        end
        write_grant[carrier] <= !(head_valid[carrier] && !head_pop[carrier] && (tail_valid || push));
      end
    end

    cdec_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (push || head_valid[carrier]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (head_free) begin
        if (tail_valid) begin
          bank_q    <= tail_bank;
          address_q <= tail_address;
          data_q    <= tail_data;
        end else begin
          bank_q    <= write_bank[carrier];
          address_q <= write_address[carrier];
          data_q    <= write_data[carrier];
        end
      end
      if (push && !(head_free && !tail_valid)) begin
        tail_bank    <= write_bank[carrier];
        tail_address <= write_address[carrier];
        tail_data    <= write_data[carrier];
      end
    end

    assign head_bank[carrier]    = bank_q;
    assign head_address[carrier] = address_q;
    assign head_data[carrier]    = data_q;
    assign write_empty[carrier]  = !head_valid[carrier] && !tail_valid;
  end

  // ----------------------------------------------------------
  // Ring banks
  // ----------------------------------------------------------
  // A write goes ahead of a decode read. When both buffers want one bank,
  // the carrier that lost the last such conflict goes first. The read grant
  // depends only on the buffer heads, so that it reaches the depuncture
  // unit straight from this unit's registers.
  logic       write_priority;
  logic [3:0] write_conflict;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic want0;
      logic want1;
      logic take0;
      logic take1;
      want0 = head_valid[0] && (head_bank[0] == 2'(bank));
      want1 = head_valid[1] && (head_bank[1] == 2'(bank));
      take0 = want0 && (!want1 || !write_priority);
      take1 = want1 && (!want0 || write_priority);
      write_conflict[bank]    = want0 && want1;
      decode_read_grant[bank] = !want0 && !want1;
      ring_enable[bank]       = want0 || want1 || decode_read_request[bank];
      ring_write[bank]        = want0 || want1;
      ring_address[bank]      = take0 ? head_address[0] : (take1 ? head_address[1] : decode_read_address[bank]);
      ring_write_data[bank]   = {2'b00, take1 ? head_data[1] : head_data[0]};
    end
  end

  assign head_pop[0] = head_valid[0] && (!write_priority || !write_conflict[head_bank[0]]);
  assign head_pop[1] = head_valid[1] && (write_priority || !write_conflict[head_bank[1]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_priority <= 1'b0;
    else if (write_conflict != 4'd0)
      write_priority <= !write_priority;
  end

  assign decode_read_data  = ring_read_data;
  assign decode_read_valid = ring_read_valid;

  // ----------------------------------------------------------
  // IR banks
  // ----------------------------------------------------------
  // A write-back is always taken. The depuncture unit holds back a fetch
  // to the bank of a write-back in the same cycle.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic store;
      logic fetch;
      store = ir_store_request && (ir_store_bank == 1'(bank));
      fetch = ir_fetch_request && (ir_fetch_bank == 1'(bank));
      ir_enable[bank]     = store || fetch;
      ir_write[bank]      = store;
      ir_address[bank]    = store ? ir_store_address : ir_fetch_address;
      ir_write_data[bank] = ir_store_data;
    end
  end

  assign ir_fetch_data = ir_read_data;

  // ----------------------------------------------------------
  // Record events
  // ----------------------------------------------------------
  // Each writer's event is captured on arrival and decided in the next
  // cycle from this unit's registers. The writer holds its request until it
  // sees the registered grant, so the request is not taken again while the
  // event is held or in the cycle of the grant. The context is also kept
  // one-hot, which shortens the record lookup.
  logic [1:0]       event_held;
  logic [1:0]       event_open;
  logic [1:0][3:0]  event_ctx;
  logic [1:0][15:0] event_select;
  logic [1:0][1:0]  event_burst;
  logic [1:0][3:0]  event_cs;
  logic [1:0]       event_completes;
  logic [1:0]       event_short;
  logic [1:0][9:0]  event_rlc;
  logic [1:0]       event_capture;
  logic [1:0]       event_grant;

  assign event_capture = record_request & ~event_held & ~record_grant;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_capture
    logic        capture_clk;
    logic        open_q;
    logic [3:0]  ctx_q;
    logic [15:0] select_q;
    logic [1:0]  burst_q;
    logic [3:0]  cs_q;
    logic        completes_q;
    logic        short_q;
    logic [9:0]  rlc_q;

    cdec_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (event_capture[carrier]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      open_q   <= record_open[carrier];
      ctx_q    <= record_ctx[carrier];
      select_q <= 16'b1 << record_ctx[carrier];
      burst_q  <= record_burst[carrier];
      cs_q        <= record_cs[carrier];
      completes_q <= record_completes[carrier];
      short_q     <= record_length_error[carrier];
      rlc_q    <= record_rlc[carrier];
    end

    assign event_open[carrier]   = open_q;
    assign event_ctx[carrier]    = ctx_q;
    assign event_select[carrier] = select_q;
    assign event_burst[carrier]  = burst_q;
    assign event_cs[carrier]        = cs_q;
    assign event_completes[carrier] = completes_q;
    assign event_short[carrier]     = short_q;
    assign event_rlc[carrier]    = rlc_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held   <= '0;
      record_grant <= '0;
    end else begin
      event_held   <= (event_held & ~event_grant) | event_capture;
      record_grant <= event_grant;
    end
  end

  // ----------------------------------------------------------
  // Burst records
  // ----------------------------------------------------------
  logic [15:0]      record_active;
  logic [15:0][1:0] record_last;
  logic [15:0][3:0] record_scheme;
  logic [15:0]      record_broken;
  logic [15:0]      record_short;
  logic [15:0]      record_carrier;

  // Slot ownership: ring slots of bursts 0 and 1 and of burst 2 by
  // context, landing slots by bank and carrier
  logic [15:0]      first_owned;
  logic [15:0]      second_owned;
  logic [7:0]       landing_owned;

  // Queue fill and reservations
  logic [3:0] queue_count;
  logic [3:0] queue_reserved;
  logic [3:0] queue_room;

  assign queue_room = 4'(QUEUE_ENTRIES) - queue_count - queue_reserved;

  // A grant takes effect in the next cycle, the update cycle, in which no
  // other event is granted. The granted event's registers and its lookup
  // hold still in that cycle and drive the writes into records, counts
  // and queue, so the grant itself only loads a few registers.
  logic update_valid;
  logic update_carrier;

  logic [1:0]          follows;
  logic [1:0]          drop_now;
  logic [1:0]          closing;
  logic [1:0]          closes_record;
  logic [1:0]          closes_clean;
  logic [1:0]          queues_first;
  logic [1:0]          queues_second;
  logic [1:0]          second_index;
  logic [1:0]          slot_free;
  logic [1:0][1:0]     entries_needed;
  logic [1:0]          event_ready;
  queue_entry_t [1:0]  event_entry;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_event
    logic [3:0] ctx;
    logic [1:0] landing;
    logic       active;
    logic [1:0] last;
    logic [3:0] scheme;
    logic       prior_broken;
    logic       prior_short;
    logic       prior_carrier;
    logic       owned_first;
    logic       owned_second;
    logic       paired;
    logic       closes_half;
    logic       broken;
    logic       short_burst;
    logic       room;

    assign ctx     = event_ctx[carrier];
    assign landing = ctx[1:0] + 2'd3;

    // Record of the event's context
    always_comb begin
      active        = 1'b0;
      last          = '0;
      scheme        = '0;
      prior_broken  = 1'b0;
      prior_short   = 1'b0;
      prior_carrier = 1'b0;
      owned_first   = 1'b0;
      owned_second  = 1'b0;
      for (int index = 0; index < 16; index++) begin
        if (event_select[carrier][index]) begin
          active        = active | record_active[index];
          last          = last | record_last[index];
          scheme        = scheme | record_scheme[index];
          prior_broken  = prior_broken | record_broken[index];
          prior_short   = prior_short | record_short[index];
          prior_carrier = prior_carrier | record_carrier[index];
          owned_first   = owned_first | first_owned[index];
          owned_second  = owned_second | second_owned[index];
        end
      end
    end

    assign broken      = prior_broken || event_short[carrier];
    assign short_burst = prior_short || event_short[carrier];

    // The last beat of burst 1 of MCS-8 and MCS-9 queues the first RLC
    // block and leaves the record open, and that of burst 3 closes it.
    assign paired                  = scheme_paired(scheme);
    assign follows[carrier]        = active && ({1'b0, last} + 3'd1 == {1'b0, event_burst[carrier]}) &&
                                     (scheme == event_cs[carrier]);
    assign closing[carrier]        = event_completes[carrier];
    assign drop_now[carrier]       = event_open[carrier] && active && !follows[carrier];
    assign closes_record[carrier]  = !event_open[carrier] && closing[carrier] && event_burst[carrier] == 2'd3 &&
                                     active && (last == 2'd3);
    assign closes_half             = !event_open[carrier] && closing[carrier] && event_burst[carrier] == 2'd1 &&
                                     active && (last == 2'd1) && paired;
    assign closes_clean[carrier]   = closes_record[carrier] && !broken;
    assign queues_first[carrier]   = (closes_half && !broken) || (closes_clean[carrier] && !paired);
    assign queues_second[carrier]  = closes_clean[carrier];
    assign second_index[carrier]   = closes_clean[carrier] && paired;
    always_comb begin
      case (event_burst[carrier])
        2'd3:    slot_free[carrier] = !landing_owned[{landing, 1'(carrier)}];
        2'd2:    slot_free[carrier] = !owned_second;
        default: slot_free[carrier] = !owned_first;
      endcase
    end
    assign entries_needed[carrier] = 2'(drop_now[carrier]) + 2'(event_open[carrier] && closing[carrier]);
    assign room                    = 4'(entries_needed[carrier]) <= queue_room;

    // A close waits until the carrier's last words have left its buffer,
    // so that a queued block never has a ring word still to be written.
    assign event_ready[carrier]    = event_held[carrier] && !update_valid &&
                                     (event_open[carrier] ? (slot_free[carrier] && room) : write_empty[carrier]);

    // A drop at a first beat reports the record's radio block, a close the
    // closing burst's.
    assign event_entry[carrier].ctx          = ctx;
    assign event_entry[carrier].cs           = scheme;
    assign event_entry[carrier].dropped      = event_open[carrier] || broken;
    assign event_entry[carrier].length_error = event_open[carrier] ? prior_short : short_burst;
    assign event_entry[carrier].carrier      = event_open[carrier] ? prior_carrier : 1'(carrier);
    assign event_entry[carrier].rlc_index    = second_index[carrier];
    assign event_entry[carrier].rlc          = event_open[carrier] ? 10'd0 : event_rlc[carrier];
  end

  // At most one record event every other cycle. Carrier 0 goes first when
  // both become ready in one cycle, and carrier 1 then goes first.
  logic carrier1_first;
  logic event_valid;
  logic event_carrier;

  assign event_grant[1] = event_ready[1] && (carrier1_first || !event_ready[0]);
  assign event_grant[0] = event_ready[0] && !event_grant[1];
  assign event_valid    = event_grant != 2'b00;
  assign event_carrier  = event_grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      carrier1_first <= 1'b0;
    else if (!update_valid)
      carrier1_first <= event_ready[1] && event_grant[0];
  end

  // ----------------------------------------------------------
  // Update cycle
  // ----------------------------------------------------------
  logic         update_open;
  logic         update_joins;
  logic         update_closes;
  logic         update_broken;
  logic [1:0]   update_bank;
  logic [15:0]  update_select;
  logic [1:0]   update_burst;
  logic [3:0]   update_scheme;
  logic         update_push;
  logic         update_first;
  logic         update_second;
  logic         update_reserve;
  logic         update_unreserve;
  queue_entry_t update_entry;
  logic         record_clk;

  cdec_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_carrier <= 1'b0;
      update_push    <= 1'b0;
    end else begin
      update_valid   <= event_valid;
      update_carrier <= event_carrier;
      update_push    <= (event_grant & (drop_now | closes_record | queues_first)) != 2'b00;
    end
  end

  assign update_bank      = update_carrier ? event_ctx[1][1:0] : event_ctx[0][1:0];
  assign update_select    = event_select[update_carrier];
  assign update_open      = event_open[update_carrier];
  assign update_joins     = follows[update_carrier];
  assign update_closes    = closes_record[update_carrier];
  assign update_broken    = event_short[update_carrier];
  assign update_burst     = event_burst[update_carrier];
  assign update_scheme    = event_cs[update_carrier];
  assign update_first     = update_valid && queues_first[update_carrier];
  assign update_second    = update_valid && queues_second[update_carrier];
  assign update_reserve   = update_valid && update_open && closing[update_carrier];
  assign update_unreserve = update_valid && !update_open && closing[update_carrier];
  assign update_entry     = event_entry[update_carrier];

  for (genvar ctx = 0; ctx < 16; ctx++) begin : g_record
    logic       hit;
    logic       active_q;
    logic [1:0] last_q;
    logic [3:0] scheme_q;
    logic       broken_q;
    logic       short_q;
    logic       carrier_q;
    logic       first_q;
    logic       second_q;

    assign hit = update_valid && update_select[ctx];

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q  <= 1'b0;
        last_q    <= '0;
        scheme_q  <= '0;
        broken_q  <= 1'b0;
        short_q   <= 1'b0;
        carrier_q <= 1'b0;
      end else if (hit) begin
        if (update_open) begin
          last_q <= update_burst;
          if (!update_joins) begin
            active_q  <= 1'b1;
            scheme_q  <= update_scheme;
            broken_q  <= update_burst != 2'd0;
            short_q   <= 1'b0;
            carrier_q <= update_carrier;
          end
        end else if (active_q) begin
          if (update_closes) begin
            active_q <= 1'b0;
          end else if (update_broken) begin
            broken_q <= 1'b1;
            short_q  <= 1'b1;
          end
        end
      end
    end

    // Ring slots of the context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q  <= 1'b0;
        second_q <= 1'b0;
      end else begin
        if (update_first && update_select[ctx])
          first_q <= 1'b1;
        else if (release_valid && release_first && release_ctx == 4'(ctx))
          first_q <= 1'b0;
        if (update_second && update_select[ctx])
          second_q <= 1'b1;
        else if (release_valid && release_second && release_ctx == 4'(ctx))
          second_q <= 1'b0;
      end
    end

    assign record_active[ctx]  = active_q;
    assign record_last[ctx]    = last_q;
    assign record_scheme[ctx]  = scheme_q;
    assign record_broken[ctx]  = broken_q;
    assign record_short[ctx]   = short_q;
    assign record_carrier[ctx] = carrier_q;
    assign first_owned[ctx]    = first_q;
    assign second_owned[ctx]   = second_q;
  end

  // Landing slots by bank and carrier
  for (genvar landing = 0; landing < 8; landing++) begin : g_landing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        landing_owned[landing] <= 1'b0;
      else if (update_second && {update_bank + 2'd3, update_carrier} == 3'(landing))
        landing_owned[landing] <= 1'b1;
      else if (release_valid && release_second && {release_ctx[1:0] + 2'd3, release_carrier} == 3'(landing))
        landing_owned[landing] <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Block queue
  // ----------------------------------------------------------
  // Entries move towards entry 0 on a pop, so that the head leaves this
  // unit straight from registers.
  queue_entry_t [QUEUE_ENTRIES-1:0] queue_store;
  logic [3:0]                       fill_slot;
  logic                             queue_clk;

  assign queue_entry = queue_store[0];
  assign fill_slot   = queue_count - 4'(queue_pop);

  cdec_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (update_push || queue_pop),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (update_push && fill_slot == 4'(entry))
        queue_store[entry] <= update_entry;
      else if (queue_pop && entry < QUEUE_ENTRIES - 1)
        queue_store[entry] <= queue_store[entry+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid    <= 1'b0;
      queue_count    <= '0;
      queue_reserved <= '0;
    end else begin
      queue_valid    <= fill_slot != 4'd0 || update_push;
      queue_count    <= fill_slot + 4'(update_push);
      queue_reserved <= queue_reserved + 4'(update_reserve) - 4'(update_unreserve);
    end
  end

endmodule
