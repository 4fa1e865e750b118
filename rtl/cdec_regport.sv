// ============================================================
// cdec_regport.sv  Register port, clock crossing and register map
// ============================================================

module cdec_regport
  import cdec_pkg::*;
(
  // Register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Context table and IR flags
  output logic [15:0] ctx_enable,
  output logic [15:0] ctx_carrier,
  output logic [15:0] ctx_ir_enable,
  output logic [3:0]  ir_holding,
  input  logic        ir_set,
  input  logic [1:0]  ir_set_slot,
  input  logic        ir_result,
  input  logic [1:0]  ir_result_slot,
  input  logic        ir_result_pass,

  // Counter events
  input  logic        count_block,
  input  logic        count_crc_fail,
  input  logic        count_radio_drop,
  input  logic        burst_drop0,
  input  logic        burst_drop1
);

  // ----------------------------------------------------------
  // Register map
  // ----------------------------------------------------------
  localparam logic [7:0]  ADDRESS_ID          = 8'h00;
  localparam logic [7:0]  ADDRESS_CONFIG      = 8'h01;
  localparam logic [3:0]  ADDRESS_CTX_PAGE    = 4'h1;
  localparam logic [7:0]  ADDRESS_IR_FLAGS    = 8'h20;
  localparam logic [7:0]  ADDRESS_BLOCKS      = 8'h30;
  localparam logic [7:0]  ADDRESS_CRC_FAILS   = 8'h31;
  localparam logic [7:0]  ADDRESS_RADIO_DROPS = 8'h32;
  localparam logic [7:0]  ADDRESS_BURST_DROPS = 8'h33;

  localparam logic [31:0] IDENTIFIER          = 32'h4344_4543;
  localparam logic [31:0] CONFIGURATION       = {8'd0,
                                                 8'(WARMUP_WORDS),
                                                 8'(SEGMENT_WORDS),
                                                 8'(STATES_PER_CYCLE)};

  // The acknowledge must be seen low for this many cycles before a request
  // is taken. After a register-port reset this keeps an acknowledge still in
  // flight from the abandoned access from completing a new one, and between
  // accesses it covers a core that repeats an access after its own reset.
  localparam logic [2:0]  QUIET_CYCLES = 3'd4;

  // ==========================================================
  // Register side (reg_clk)
  // ==========================================================
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [2:0]  quiet_count;
  logic        settled;
  logic        accept;
  logic        complete;

  assign settled  = quiet_count == QUIET_CYCLES;
  assign accept   = reg_req && !request && !reg_ack && !acknowledge_sync && settled;
  assign complete = request && acknowledge_sync;

  cdec_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request     <= 1'b0;
      reg_ack     <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (accept)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;

      if (complete)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;

      if (acknowledge_sync)
        quiet_count <= '0;
      else if (!settled)
        quiet_count <= quiet_count + 3'd1;
    end
  end

  // Request fields, held without reset
  logic        hold_clk;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [3:0]  hold_data;

  cdec_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write   <= reg_we;
    hold_address <= reg_addr;
    hold_data    <= reg_wdata[3:0];
  end

  // Read data capture
  logic        capture_clk;
  logic [31:0] read_data;

  cdec_clock_gate u_capture_gate (
    .clk       (reg_clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      reg_rdata <= '0;
    else
      reg_rdata <= read_data;
  end

  // ==========================================================
  // Core side (clk)
  // ==========================================================
  logic request_sync;
  logic perform;

  cdec_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The request fields are stable while the request is high, so the core
  // decodes them directly in the cycle in which it performs the access.
  assign perform = request_sync && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (perform)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // Write decode
  logic       write_strobe;
  logic       context_write;
  logic       flags_write;
  logic [3:0] counter_clear;

  assign write_strobe  = perform && hold_write;
  assign context_write = write_strobe && hold_address[7:4] == ADDRESS_CTX_PAGE;
  assign flags_write   = write_strobe && hold_address == ADDRESS_IR_FLAGS;

  always_comb begin
    for (int counter = 0; counter < 4; counter++)
      counter_clear[counter] = write_strobe && hold_address == ADDRESS_BLOCKS + 8'(counter);
  end

  // Context table
  cdec_context_table u_context_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (context_write),
    .index         (hold_address[3:0]),
    .write_data    (hold_data[2:0]),
    .ctx_enable    (ctx_enable),
    .ctx_carrier   (ctx_carrier),
    .ctx_ir_enable (ctx_ir_enable)
  );

  // ----------------------------------------------------------
  // IR flags
  // ----------------------------------------------------------
  // A set from the depuncture unit wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_holding <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (ir_set && ir_set_slot == 2'(slot))
          ir_holding[slot] <= 1'b1;
        else if (ir_result && ir_result_pass && ir_result_slot == 2'(slot))
          ir_holding[slot] <= 1'b0;
        else if (flags_write && hold_data[slot])
          ir_holding[slot] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------
  // Counters
  // ----------------------------------------------------------
  // The event pulses arrive late from across the core (count pulses follow
  // dec_ready), so they are registered here and each count lands one cycle
  // after its event.
  logic event_block;
  logic event_crc_fail;
  logic event_radio_drop;
  logic event_burst_drop0;
  logic event_burst_drop1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_block       <= 1'b0;
      event_crc_fail    <= 1'b0;
      event_radio_drop  <= 1'b0;
      event_burst_drop0 <= 1'b0;
      event_burst_drop1 <= 1'b0;
    end else begin
      event_block       <= count_block;
      event_crc_fail    <= count_crc_fail;
      event_radio_drop  <= count_radio_drop;
      event_burst_drop0 <= burst_drop0;
      event_burst_drop1 <= burst_drop1;
    end
  end

  logic        counter_clk;
  logic [15:0] blocks;
  logic [15:0] crc_fails;
  logic [15:0] radio_drops;
  logic [15:0] burst_drops;

  cdec_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (event_block || event_crc_fail || event_radio_drop
                || event_burst_drop0 || event_burst_drop1 || counter_clear != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  cdec_regport_counter u_blocks (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[0]),
    .increment ({1'b0, event_block}),
    .count     (blocks)
  );

  cdec_regport_counter u_crc_fails (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[1]),
    .increment ({1'b0, event_crc_fail}),
    .count     (crc_fails)
  );

  cdec_regport_counter u_radio_drops (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[2]),
    .increment ({1'b0, event_radio_drop}),
    .count     (radio_drops)
  );

  cdec_regport_counter u_burst_drops (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[3]),
    .increment (2'(event_burst_drop0) + 2'(event_burst_drop1)),
    .count     (burst_drops)
  );

  // ----------------------------------------------------------
  // Read data, held without reset
  // ----------------------------------------------------------
  logic [31:0] read_select;
  logic [3:0]  context_index;
  logic        read_clk;

  assign context_index = hold_address[3:0];

  always_comb begin
    read_select = '0;
    if (hold_address[7:4] == ADDRESS_CTX_PAGE) begin
      read_select[0] = ctx_enable[context_index];
      read_select[1] = ctx_carrier[context_index];
      read_select[2] = ctx_ir_enable[context_index];
    end else begin
      case (hold_address)
        ADDRESS_ID:          read_select = IDENTIFIER;
        ADDRESS_CONFIG:      read_select = CONFIGURATION;
        ADDRESS_IR_FLAGS:    read_select[3:0] = ir_holding;
        ADDRESS_BLOCKS:      read_select[15:0] = blocks;
        ADDRESS_CRC_FAILS:   read_select[15:0] = crc_fails;
        ADDRESS_RADIO_DROPS: read_select[15:0] = radio_drops;
        ADDRESS_BURST_DROPS: read_select[15:0] = burst_drops;
        default:             read_select = '0;
      endcase
    end
  end

  cdec_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Kept through a core reset, so that an access acknowledged just before
  // the reset still completes with its data.
  always_ff @(posedge read_clk) begin
    read_data <= read_select;
  end

endmodule
