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
  output logic                ir_fetch_grant,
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
  // Ring banks
  // ----------------------------------------------------------
  // A write goes ahead of a decode read. When both writers want one bank,
  // the carrier that lost the last such conflict goes first.
  logic       write_priority;
  logic [3:0] write_conflict;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic want0;
      logic want1;
      logic take0;
      logic take1;
      want0 = write_request[0] && (write_bank[0] == 2'(bank));
      want1 = write_request[1] && (write_bank[1] == 2'(bank));
      take0 = want0 && (!want1 || !write_priority);
      take1 = want1 && (!want0 || write_priority);
      write_conflict[bank]      = want0 && want1;
      decode_read_grant[bank]   = decode_read_request[bank] && !want0 && !want1;
      ring_enable[bank]         = want0 || want1 || decode_read_request[bank];
      ring_write[bank]          = want0 || want1;
      ring_address[bank]        = take0 ? write_address[0] : (take1 ? write_address[1] : decode_read_address[bank]);
      ring_write_data[bank]     = {2'b00, take1 ? write_data[1] : write_data[0]};
    end
  end

  assign write_grant[0] = write_request[0] && (!write_priority || !write_conflict[write_bank[0]]);
  assign write_grant[1] = write_request[1] && (write_priority || !write_conflict[write_bank[1]]);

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
  // A write-back is always taken, and a fetch to the same bank waits. The
  // fetch grant does not depend on the fetch request, which is late.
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

  assign ir_fetch_grant = !(ir_store_request && (ir_store_bank == ir_fetch_bank));
  assign ir_fetch_data  = ir_read_data;

  // ----------------------------------------------------------
  // Burst records
  // ----------------------------------------------------------
  logic [15:0]      record_active;
  logic [15:0][1:0] record_last;
  logic [15:0][3:0] record_scheme;
  logic [15:0]      record_broken;
  logic [15:0]      record_short;
  logic [15:0]      record_carrier;

  // Record write a cycle after its grant
  logic             update_valid;
  logic [3:0]       update_ctx;

  // Slot ownership: ring slots by context, landing slots by bank and carrier
  logic [15:0]      ring_owned;
  logic [7:0]       landing_owned;

  // Queue fill and reservations
  logic [3:0] queue_count;
  logic [3:0] queue_reserved;
  logic [3:0] queue_room;

  assign queue_room = 4'(QUEUE_ENTRIES) - queue_count - queue_reserved;

  logic [1:0]          follows;
  logic [1:0]          drop_now;
  logic [1:0]          closing;
  logic [1:0]          closes_record;
  logic [1:0]          closes_clean;
  logic [1:0]          slot_free;
  logic [1:0][1:0]     entries_needed;
  logic [1:0]          event_ready;
  queue_entry_t [1:0]  event_entry;

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_event
    logic [3:0] ctx;
    logic [2:0] landing;
    logic       active;
    logic [1:0] last;
    logic       broken;
    logic       short_burst;

    assign ctx         = record_ctx[carrier];
    assign landing     = {ctx[1:0] + 2'd3, 1'(carrier)};
    assign active      = record_active[ctx];
    assign last        = record_last[ctx];
    assign broken      = record_broken[ctx] || record_length_error[carrier];
    assign short_burst = record_short[ctx] || record_length_error[carrier];

    assign follows[carrier]        = active && ({1'b0, last} + 3'd1 == {1'b0, record_burst[carrier]}) &&
                                     (record_scheme[ctx] == record_cs[carrier]);
    assign closing[carrier]        = record_burst[carrier] == 2'd3;
    assign drop_now[carrier]       = record_open[carrier] && active && !follows[carrier];
    assign closes_record[carrier]  = !record_open[carrier] && closing[carrier] && active && (last == 2'd3);
    assign closes_clean[carrier]   = closes_record[carrier] && !broken;
    assign slot_free[carrier]      = closing[carrier] ? !landing_owned[landing] : !ring_owned[ctx];
    assign entries_needed[carrier] = 2'(drop_now[carrier]) + 2'(record_open[carrier] && closing[carrier]);
    assign event_ready[carrier]    = record_request[carrier] && !(update_valid && update_ctx == ctx) &&
                                     (!record_open[carrier] || (slot_free[carrier] && 4'(entries_needed[carrier]) <= queue_room));

    // A drop at a first beat reports the record's radio block, a close the
    // closing burst's.
    assign event_entry[carrier].ctx          = ctx;
    assign event_entry[carrier].cs           = record_scheme[ctx];
    assign event_entry[carrier].dropped      = record_open[carrier] || broken;
    assign event_entry[carrier].length_error = record_open[carrier] ? record_short[ctx] : short_burst;
    assign event_entry[carrier].carrier      = record_open[carrier] ? record_carrier[ctx] : 1'(carrier);
    assign event_entry[carrier].rlc          = record_open[carrier] ? 10'd0 : record_rlc[carrier];
  end

  // One record event a cycle. Carrier 0 goes first when both become ready
  // in one cycle, and carrier 1 then goes first in the next.
  logic         carrier1_first;
  logic         event_valid;
  logic         event_carrier;
  logic [3:0]   event_ctx;
  logic         push;
  logic         queued;
  queue_entry_t push_entry;

  assign record_grant[1] = event_ready[1] && (carrier1_first || !event_ready[0]);
  assign record_grant[0] = event_ready[0] && !record_grant[1];
  assign event_valid     = record_grant != 2'b00;
  assign event_carrier   = record_grant[1];
  assign event_ctx       = record_ctx[event_carrier];
  assign push            = event_valid && (drop_now[event_carrier] || closes_record[event_carrier]);
  assign queued          = event_valid && closes_clean[event_carrier];
  assign push_entry      = event_entry[event_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      carrier1_first <= 1'b0;
    else
      carrier1_first <= event_ready[1] && record_grant[0];
  end

  // Record file, written a cycle after the grant from the registered event.
  // An event on the same context in that cycle waits, so that it never
  // reads a record that is still being written.
  logic       update_open;
  logic       update_joins;
  logic       update_closes;
  logic       update_broken;
  logic [1:0] update_burst;
  logic [3:0] update_scheme;
  logic       update_carrier;
  logic       event_clk;
  logic       record_clk;

  cdec_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_valid),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  cdec_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= event_valid;
  end

  always_ff @(posedge event_clk) begin
    update_ctx     <= event_ctx;
    update_open    <= record_open[event_carrier];
    update_joins   <= follows[event_carrier];
    update_closes  <= closes_record[event_carrier];
    update_broken  <= record_length_error[event_carrier];
    update_burst   <= record_burst[event_carrier];
    update_scheme  <= record_cs[event_carrier];
    update_carrier <= event_carrier;
  end

  for (genvar ctx = 0; ctx < 16; ctx++) begin : g_record
    logic       hit;
    logic       active_q;
    logic [1:0] last_q;
    logic [3:0] scheme_q;
    logic       broken_q;
    logic       short_q;
    logic       carrier_q;
    logic       owned_q;

    assign hit = update_valid && (update_ctx == 4'(ctx));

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
      if (!rst_n)
        owned_q <= 1'b0;
      else if (queued && event_ctx == 4'(ctx))
        owned_q <= 1'b1;
      else if (release_valid && release_ctx == 4'(ctx))
        owned_q <= 1'b0;
    end

    assign record_active[ctx]  = active_q;
    assign record_last[ctx]    = last_q;
    assign record_scheme[ctx]  = scheme_q;
    assign record_broken[ctx]  = broken_q;
    assign record_short[ctx]   = short_q;
    assign record_carrier[ctx] = carrier_q;
    assign ring_owned[ctx]     = owned_q;
  end

  // Landing slots by bank and carrier
  for (genvar landing = 0; landing < 8; landing++) begin : g_landing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        landing_owned[landing] <= 1'b0;
      else if (queued && {event_ctx[1:0] + 2'd3, event_carrier} == 3'(landing))
        landing_owned[landing] <= 1'b1;
      else if (release_valid && {release_ctx[1:0] + 2'd3, release_carrier} == 3'(landing))
        landing_owned[landing] <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Block queue
  // ----------------------------------------------------------
  // A granted entry is written a cycle later, which keeps the record lookup
  // and the storage decode in separate cycles. The fill counts it at once.
  queue_entry_t [QUEUE_ENTRIES-1:0] queue_store;
  queue_entry_t pending_entry;
  logic         pending;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   stored_count;
  logic         pending_clk;
  logic         queue_clk;

  assign queue_valid = stored_count != 4'd0;
  assign queue_entry = queue_store[read_pointer];

  cdec_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  cdec_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (pending),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_entry <= push_entry;
  end

  always_ff @(posedge queue_clk) begin
    queue_store[write_pointer] <= pending_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      stored_count   <= '0;
      queue_count    <= '0;
      queue_reserved <= '0;
    end else begin
      pending        <= push;
      write_pointer  <= write_pointer + 3'(pending);
      read_pointer   <= read_pointer + 3'(queue_pop);
      stored_count   <= stored_count + 4'(pending) - 4'(queue_pop);
      queue_count    <= queue_count + 4'(push) - 4'(queue_pop);
      queue_reserved <= queue_reserved
                      + 4'(event_valid && record_open[event_carrier] && closing[event_carrier])
                      - 4'(event_valid && !record_open[event_carrier] && closing[event_carrier]);
    end
  end

endmodule
