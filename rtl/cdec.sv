// ============================================================
// cdec.sv  Nisqually-CDEC channel decoder top level
// ============================================================

module cdec
  import cdec_pkg::*;
(
  // Equalizer stream, carrier 0
  input  logic        eq0_valid,
  output logic        eq0_ready,
  input  logic [23:0] eq0_soft,
  input  logic        eq0_first,
  input  logic        eq0_last,
  input  logic [3:0]  eq0_ctx,
  input  logic [1:0]  eq0_burst,
  input  logic [3:0]  eq0_cs,
  input  logic [9:0]  eq0_rlc,

  // Equalizer stream, carrier 1
  input  logic        eq1_valid,
  output logic        eq1_ready,
  input  logic [23:0] eq1_soft,
  input  logic        eq1_first,
  input  logic        eq1_last,
  input  logic [3:0]  eq1_ctx,
  input  logic [1:0]  eq1_burst,
  input  logic [3:0]  eq1_cs,
  input  logic [9:0]  eq1_rlc,

  // Output stream
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ============================================================
  // Reset synchronizers
  // ============================================================
  logic core_reset_n;
  logic register_reset_n;

  cdec_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  cdec_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (register_reset_n)
  );

  // Chains are stitched at scan insertion
  assign scan_out = '0;

  // ============================================================
  // Signals between units
  // ============================================================
  // Context table and IR flags
  logic [15:0]       ctx_enable;
  logic [15:0]       ctx_carrier;
  logic [15:0]       ctx_ir_enable;
  logic [3:0]        ir_holding;
  logic              ir_set;
  logic [1:0]        ir_set_slot;
  logic              ir_result;
  logic [1:0]        ir_result_slot;
  logic              ir_result_pass;

  // Counter events
  logic [1:0]        burst_drop;
  logic              count_block;
  logic              count_crc_fail;
  logic              count_radio_drop;

  // Writers to the scheduler
  logic [1:0]        record_request;
  logic [1:0]        record_open;
  logic [1:0][3:0]   record_ctx;
  logic [1:0][1:0]   record_burst;
  logic [1:0][3:0]   record_cs;
  logic [1:0]        record_completes;
  logic [1:0]        record_length_error;
  logic [1:0][9:0]   record_rlc;
  logic [1:0]        record_grant;
  logic [1:0]        write_request;
  logic [1:0][1:0]   write_bank;
  logic [1:0][8:0]   write_address;
  logic [1:0][29:0]  write_data;
  logic [1:0]        write_grant;

  // Scheduler and depuncture unit
  logic              queue_valid;
  queue_entry_t      queue_entry;
  logic              queue_pop;
  logic              release_valid;
  logic              release_first;
  logic              release_second;
  logic [3:0]        release_ctx;
  logic              release_carrier;
  logic [3:0]        decode_read_request;
  logic [3:0][8:0]   decode_read_address;
  logic [3:0]        decode_read_grant;
  logic [3:0][31:0]  decode_read_data;
  logic [3:0]        decode_read_valid;
  logic              ir_fetch_request;
  logic              ir_fetch_bank;
  logic [8:0]        ir_fetch_address;
  logic [1:0][31:0]  ir_fetch_data;
  logic              ir_store_request;
  logic              ir_store_bank;
  logic [8:0]        ir_store_address;
  logic [31:0]       ir_store_data;

  // Step, descriptor and bits streams
  logic              step_valid;
  logic              step_ready;
  logic [23:0]       step_values;
  logic [1:0]        step_code;
  logic              step_first;
  logic              step_last;
  logic              desc_valid;
  logic              desc_ready;
  block_desc_t       desc;
  logic              bits_valid;
  logic              bits_ready;
  logic [31:0]       bits_data;
  logic              bits_last;

  // Ring and IR banks, port 0
  logic [3:0]        ring_enable;
  logic [3:0]        ring_write;
  logic [3:0][8:0]   ring_address;
  logic [3:0][31:0]  ring_write_data;
  logic [3:0][31:0]  ring_read_data;
  logic [3:0]        ring_read_valid;
  logic [1:0]        ir_enable;
  logic [1:0]        ir_write;
  logic [1:0][8:0]   ir_address;
  logic [1:0][31:0]  ir_write_data;
  logic [1:0][31:0]  ir_read_data;

  // Decision banks, both ports
  logic [3:0]        decision_enable;
  logic [3:0]        decision_write;
  logic [3:0][7:0]   decision_address;
  logic [3:0][31:0]  decision_write_data;
  logic [3:0]        decision_enable1;
  logic [3:0][7:0]   decision_address1;
  logic [3:0][31:0]  decision_read_data1;
  logic [3:0]        decision_read_valid1;

  // ============================================================
  // Burst writers
  // ============================================================
  cdec_burst_writer #(
    .CARRIER (1'b0)
  ) u_writer0 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .eq_valid            (eq0_valid),
    .eq_ready            (eq0_ready),
    .eq_soft             (eq0_soft),
    .eq_first            (eq0_first),
    .eq_last             (eq0_last),
    .eq_ctx              (eq0_ctx),
    .eq_burst            (eq0_burst),
    .eq_cs               (eq0_cs),
    .eq_rlc              (eq0_rlc),
    .ctx_enable          (ctx_enable),
    .ctx_carrier         (ctx_carrier),
    .burst_drop          (burst_drop[0]),
    .record_request      (record_request[0]),
    .record_open         (record_open[0]),
    .record_ctx          (record_ctx[0]),
    .record_burst        (record_burst[0]),
    .record_cs           (record_cs[0]),
    .record_completes    (record_completes[0]),
    .record_length_error (record_length_error[0]),
    .record_rlc          (record_rlc[0]),
    .record_grant        (record_grant[0]),
    .write_request       (write_request[0]),
    .write_bank          (write_bank[0]),
    .write_address       (write_address[0]),
    .write_data          (write_data[0]),
    .write_grant         (write_grant[0])
  );

  cdec_burst_writer #(
    .CARRIER (1'b1)
  ) u_writer1 (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .eq_valid            (eq1_valid),
    .eq_ready            (eq1_ready),
    .eq_soft             (eq1_soft),
    .eq_first            (eq1_first),
    .eq_last             (eq1_last),
    .eq_ctx              (eq1_ctx),
    .eq_burst            (eq1_burst),
    .eq_cs               (eq1_cs),
    .eq_rlc              (eq1_rlc),
    .ctx_enable          (ctx_enable),
    .ctx_carrier         (ctx_carrier),
    .burst_drop          (burst_drop[1]),
    .record_request      (record_request[1]),
    .record_open         (record_open[1]),
    .record_ctx          (record_ctx[1]),
    .record_burst        (record_burst[1]),
    .record_cs           (record_cs[1]),
    .record_completes    (record_completes[1]),
    .record_length_error (record_length_error[1]),
    .record_rlc          (record_rlc[1]),
    .record_grant        (record_grant[1]),
    .write_request       (write_request[1]),
    .write_bank          (write_bank[1]),
    .write_address       (write_address[1]),
    .write_data          (write_data[1]),
    .write_grant         (write_grant[1])
  );

  // ============================================================
  // Bank scheduler
  // ============================================================
  cdec_bank_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .record_request      (record_request),
    .record_open         (record_open),
    .record_ctx          (record_ctx),
    .record_burst        (record_burst),
    .record_cs           (record_cs),
    .record_completes    (record_completes),
    .record_length_error (record_length_error),
    .record_rlc          (record_rlc),
    .record_grant        (record_grant),
    .write_request       (write_request),
    .write_bank          (write_bank),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_grant         (write_grant),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .queue_pop           (queue_pop),
    .release_valid       (release_valid),
    .release_first       (release_first),
    .release_second      (release_second),
    .release_ctx         (release_ctx),
    .release_carrier     (release_carrier),
    .decode_read_request (decode_read_request),
    .decode_read_address (decode_read_address),
    .decode_read_grant   (decode_read_grant),
    .decode_read_data    (decode_read_data),
    .decode_read_valid   (decode_read_valid),
    .ir_fetch_request    (ir_fetch_request),
    .ir_fetch_bank       (ir_fetch_bank),
    .ir_fetch_address    (ir_fetch_address),
    .ir_store_request    (ir_store_request),
    .ir_store_bank       (ir_store_bank),
    .ir_store_address    (ir_store_address),
    .ir_store_data       (ir_store_data),
    .ir_fetch_data       (ir_fetch_data),
    .ring_enable         (ring_enable),
    .ring_write          (ring_write),
    .ring_address        (ring_address),
    .ring_write_data     (ring_write_data),
    .ring_read_data      (ring_read_data),
    .ring_read_valid     (ring_read_valid),
    .ir_enable           (ir_enable),
    .ir_write            (ir_write),
    .ir_address          (ir_address),
    .ir_write_data       (ir_write_data),
    .ir_read_data        (ir_read_data)
  );

  // ============================================================
  // Depuncture unit
  // ============================================================
  cdec_depuncture u_depuncture (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .queue_pop           (queue_pop),
    .release_valid       (release_valid),
    .release_first       (release_first),
    .release_second      (release_second),
    .release_ctx         (release_ctx),
    .release_carrier     (release_carrier),
    .decode_read_request (decode_read_request),
    .decode_read_address (decode_read_address),
    .decode_read_grant   (decode_read_grant),
    .decode_read_data    (decode_read_data),
    .decode_read_valid   (decode_read_valid),
    .ir_fetch_request    (ir_fetch_request),
    .ir_fetch_bank       (ir_fetch_bank),
    .ir_fetch_address    (ir_fetch_address),
    .ir_fetch_data       (ir_fetch_data),
    .ir_store_request    (ir_store_request),
    .ir_store_bank       (ir_store_bank),
    .ir_store_address    (ir_store_address),
    .ir_store_data       (ir_store_data),
    .ctx_ir_enable       (ctx_ir_enable),
    .ir_holding          (ir_holding),
    .ir_set              (ir_set),
    .ir_set_slot         (ir_set_slot),
    .ir_result           (ir_result),
    .ir_result_slot      (ir_result_slot),
    .step_valid          (step_valid),
    .step_ready          (step_ready),
    .step_values         (step_values),
    .step_code           (step_code),
    .step_first          (step_first),
    .step_last           (step_last),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc                (desc)
  );

  // ============================================================
  // Viterbi unit
  // ============================================================
  cdec_viterbi u_viterbi (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .step_valid           (step_valid),
    .step_ready           (step_ready),
    .step_values          (step_values),
    .step_code            (step_code),
    .step_first           (step_first),
    .step_last            (step_last),
    .bits_valid           (bits_valid),
    .bits_ready           (bits_ready),
    .bits_data            (bits_data),
    .bits_last            (bits_last),
    .decision_enable      (decision_enable),
    .decision_write       (decision_write),
    .decision_address     (decision_address),
    .decision_write_data  (decision_write_data),
    .decision_enable1     (decision_enable1),
    .decision_address1    (decision_address1),
    .decision_read_data1  (decision_read_data1),
    .decision_read_valid1 (decision_read_valid1)
  );

  // ============================================================
  // Check unit
  // ============================================================
  cdec_check u_check (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .bits_valid       (bits_valid),
    .bits_ready       (bits_ready),
    .bits_data        (bits_data),
    .bits_last        (bits_last),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .ir_result        (ir_result),
    .ir_result_slot   (ir_result_slot),
    .ir_result_pass   (ir_result_pass),
    .count_block      (count_block),
    .count_crc_fail   (count_crc_fail),
    .count_radio_drop (count_radio_drop)
  );

  // ============================================================
  // Register port
  // ============================================================
  cdec_regport u_regport (
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_reset_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ctx_enable       (ctx_enable),
    .ctx_carrier      (ctx_carrier),
    .ctx_ir_enable    (ctx_ir_enable),
    .ir_holding       (ir_holding),
    .ir_set           (ir_set),
    .ir_set_slot      (ir_set_slot),
    .ir_result        (ir_result),
    .ir_result_slot   (ir_result_slot),
    .ir_result_pass   (ir_result_pass),
    .count_block      (count_block),
    .count_crc_fail   (count_crc_fail),
    .count_radio_drop (count_radio_drop),
    .burst_drop0      (burst_drop[0]),
    .burst_drop1      (burst_drop[1])
  );

  // ============================================================
  // Ring banks
  // ============================================================
  // Port 1 unused on ring and IR banks
  cdec_sram_512 u_ring0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ring_enable[0]),
    .write       (ring_write[0]),
    .address     (ring_address[0]),
    .write_data  (ring_write_data[0]),
    .read_data   (ring_read_data[0]),
    .read_valid  (ring_read_valid[0])
  );

  cdec_sram_512 u_ring1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ring_enable[1]),
    .write       (ring_write[1]),
    .address     (ring_address[1]),
    .write_data  (ring_write_data[1]),
    .read_data   (ring_read_data[1]),
    .read_valid  (ring_read_valid[1])
  );

  cdec_sram_512 u_ring2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ring_enable[2]),
    .write       (ring_write[2]),
    .address     (ring_address[2]),
    .write_data  (ring_write_data[2]),
    .read_data   (ring_read_data[2]),
    .read_valid  (ring_read_valid[2])
  );

  cdec_sram_512 u_ring3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ring_enable[3]),
    .write       (ring_write[3]),
    .address     (ring_address[3]),
    .write_data  (ring_write_data[3]),
    .read_data   (ring_read_data[3]),
    .read_valid  (ring_read_valid[3])
  );

  // ============================================================
  // IR banks
  // ============================================================
  cdec_sram_512 u_ir0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ir_enable[0]),
    .write       (ir_write[0]),
    .address     (ir_address[0]),
    .write_data  (ir_write_data[0]),
    .read_data   (ir_read_data[0]),
    .read_valid  ()
  );

  cdec_sram_512 u_ir1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (ir_enable[1]),
    .write       (ir_write[1]),
    .address     (ir_address[1]),
    .write_data  (ir_write_data[1]),
    .read_data   (ir_read_data[1]),
    .read_valid  ()
  );

  // ============================================================
  // Decision banks
  // ============================================================
  cdec_sram_256 u_dec0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (decision_enable[0]),
    .write       (decision_write[0]),
    .address     (decision_address[0]),
    .write_data  (decision_write_data[0]),
    .read_data   (),
    .read_valid  (),
    .enable1     (decision_enable1[0]),
    .address1    (decision_address1[0]),
    .read_data1  (decision_read_data1[0]),
    .read_valid1 (decision_read_valid1[0])
  );

  cdec_sram_256 u_dec1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (decision_enable[1]),
    .write       (decision_write[1]),
    .address     (decision_address[1]),
    .write_data  (decision_write_data[1]),
    .read_data   (),
    .read_valid  (),
    .enable1     (decision_enable1[1]),
    .address1    (decision_address1[1]),
    .read_data1  (decision_read_data1[1]),
    .read_valid1 (decision_read_valid1[1])
  );

  cdec_sram_256 u_dec2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (decision_enable[2]),
    .write       (decision_write[2]),
    .address     (decision_address[2]),
    .write_data  (decision_write_data[2]),
    .read_data   (),
    .read_valid  (),
    .enable1     (decision_enable1[2]),
    .address1    (decision_address1[2]),
    .read_data1  (decision_read_data1[2]),
    .read_valid1 (decision_read_valid1[2])
  );

  cdec_sram_256 u_dec3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .enable      (decision_enable[3]),
    .write       (decision_write[3]),
    .address     (decision_address[3]),
    .write_data  (decision_write_data[3]),
    .read_data   (),
    .read_valid  (),
    .enable1     (decision_enable1[3]),
    .address1    (decision_address1[3]),
    .read_data1  (decision_read_data1[3]),
    .read_valid1 (decision_read_valid1[3])
  );

endmodule
