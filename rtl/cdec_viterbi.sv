// ============================================================
// cdec_viterbi.sv  Viterbi unit for the MCS and CS codes
// ============================================================

module cdec_viterbi
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Step stream from the depuncture unit
  input  logic             step_valid,
  output logic             step_ready,
  input  logic [23:0]      step_values,
  input  logic [1:0]       step_code,
  input  logic             step_first,
  input  logic             step_last,

  // Bits stream to the check unit
  output logic             bits_valid,
  input  logic             bits_ready,
  output logic [31:0]      bits_data,
  output logic             bits_last,

  // Decision banks u_dec0 to u_dec3, port 0
  output logic [3:0]       decision_enable,
  output logic [3:0]       decision_write,
  output logic [3:0][7:0]  decision_address,
  output logic [3:0][31:0] decision_write_data,

  // Decision banks u_dec0 to u_dec3, port 1
  output logic [3:0]       decision_enable1,
  output logic [3:0][7:0]  decision_address1,
  input  logic [3:0][31:0] decision_read_data1,
  input  logic [3:0]       decision_read_valid1
);

  localparam bit HALVES = STATES_PER_CYCLE == 32;

  // ----------------------------------------------------------
  // Step register
  // ----------------------------------------------------------
  // At 32 states per cycle a trellis step leaves this register as two
  // items, the states with b(2s+1) = 0 first. A CS-4 step is one item.
  logic        step_held;
  logic [23:0] held_values;
  logic [1:0]  held_code;
  logic        held_first;
  logic        held_last;
  logic        held_half;
  logic        held_bypass;
  logic        item_word_end;
  logic        pair_load;
  logic        step_release;

  assign held_bypass   = held_code == CODE_BYPASS;
  assign item_word_end = !HALVES || held_bypass || held_half;
  assign step_release  = pair_load && item_word_end;
  assign step_ready    = !step_held || step_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_held <= 1'b0;
      held_half <= 1'b0;
    end else begin
      if (step_valid && step_ready)
        step_held <= 1'b1;
      else if (step_release)
        step_held <= 1'b0;

      if (step_release)
        held_half <= 1'b0;
      else if (pair_load)
        held_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_ready) begin
      held_values <= step_values;
      held_code   <= step_code;
      held_first  <= step_first;
      held_last   <= step_last;
    end
  end

  // ----------------------------------------------------------
  // Item flags beside the branch-metric stages
  // ----------------------------------------------------------
  typedef struct packed {
    logic       first;
    logic       last;
    logic       bypass;
    logic       half;
    logic       word_end;
    logic [1:0] hard;
  } item_t;

  item_t      held_item;
  logic       pair_valid;
  item_t      pair_item;
  logic       metric_valid;
  item_t      metric_item;
  logic       metric_warm;
  logic       metric_load;
  logic       fire;
  logic       room;
  logic       queue_full;
  logic       pair_opens;
  logic       hold_first;

  assign held_item.first    = held_first;
  assign held_item.last     = held_last;
  assign held_item.bypass   = held_bypass;
  assign held_item.half     = held_half;
  assign held_item.word_end = item_word_end;
  assign held_item.hard     = {held_values[7], held_values[3]};

  // A block opens its queue entry as its first item enters the metric
  // stage, so that item waits while the queue is full. It also waits
  // behind a last step that starts a warm-up, whose path metrics the
  // start values would replace before the best-state search reads them.
  assign pair_opens  = pair_item.first && !pair_item.half;
  assign hold_first  = pair_opens && (queue_full || (metric_valid && metric_warm));
  assign pair_load   = step_held && (!pair_valid || metric_load);
  assign metric_load = pair_valid && (!metric_valid || fire) && !hold_first;
  assign fire        = metric_valid && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      if (pair_load)
        pair_valid <= 1'b1;
      else if (metric_load)
        pair_valid <= 1'b0;

      if (metric_load)
        metric_valid <= 1'b1;
      else if (fire)
        metric_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------
  // Words entering the metric stage
  // ----------------------------------------------------------
  // Words are counted as they enter the metric stage, so a block closes
  // its queue entry a cycle or more before its last word is written.
  logic [8:0] load_index;
  logic [8:0] load_count;
  logic [8:0] block_word;
  logic       warm_word;
  logic       block_open;
  logic       block_close;

  assign block_word  = pair_item.first ? 9'd0 : load_count;
  assign block_open  = metric_load && pair_opens;
  assign block_close = metric_load && pair_item.last && pair_item.word_end;

  always_comb begin
    warm_word = 1'b0;
    for (int top = SEGMENT_WORDS + WARMUP_WORDS - 1; top < 512; top += SEGMENT_WORDS)
      if (block_word == 9'(top))
        warm_word = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index  <= 9'd0;
      load_count  <= 9'd0;
      metric_warm <= 1'b0;
    end else if (metric_load) begin
      if (pair_item.word_end) begin
        load_index <= load_index + 9'd1;
        load_count <= block_word + 9'd1;
      end
      metric_warm <= pair_item.word_end && !pair_item.bypass && warm_word;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load)
      pair_item <= held_item;
    if (metric_load)
      metric_item <= pair_item;
  end

  // ----------------------------------------------------------
  // Branch metrics
  // ----------------------------------------------------------
  logic [63:0][5:0] branch_metric_mcs;
  logic [15:0][5:0] branch_metric_cs;

  cdec_branch_metric u_branch_metric (
    .clk               (clk),
    .scan_en           (scan_en),
    .values            (held_values),
    .code              (held_code),
    .second_half       (held_half),
    .pair_load         (pair_load && !held_bypass),
    .metric_load       (metric_load && !pair_item.bypass),
    .branch_metric_mcs (branch_metric_mcs),
    .branch_metric_cs  (branch_metric_cs)
  );

  // ----------------------------------------------------------
  // ACS array
  // ----------------------------------------------------------
  logic [2*STATES_PER_CYCLE-1:0] decisions;
  logic                          best_valid;
  logic [5:0]                    best_state;

  cdec_acs_array u_acs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .branch_metric_mcs (branch_metric_mcs),
    .branch_metric_cs  (branch_metric_cs),
    .step_enable       (fire && !metric_item.bypass),
    .second_half       (metric_item.half),
    .block_start       (block_open),
    .best_search       (fire && metric_warm),
    .decisions         (decisions),
    .best_valid        (best_valid),
    .best_state        (best_state)
  );

  // ----------------------------------------------------------
  // Word index and buffer room
  // ----------------------------------------------------------
  // Room is registered from the oldest untraced segment and is one word
  // short when the index does not move, which keeps the write behind that
  // segment by at least two cycles.
  logic [8:0] word_index;
  logic [8:0] oldest;
  logic [8:0] lead;
  logic       word_fire;

  assign word_fire = fire && metric_item.word_end;
  assign lead      = word_index - oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 9'd0;
      room       <= 1'b0;
    end else begin
      if (word_fire)
        word_index <= word_index + 9'd1;
      room <= lead < 9'd255;
    end
  end

  // ----------------------------------------------------------
  // Decision writes, port 0
  // ----------------------------------------------------------
  // Bank j takes states 16j to 16j+15. A CS-4 word carries its two hard
  // decisions in bits 1 and 0 of bank 0.
  logic       write_pending;
  logic [3:0] write_banks;
  logic [7:0] write_address;
  logic       write_bypass;
  logic [1:0] write_hard;
  logic [3:0] fire_banks;

  always_comb begin
    if (metric_item.bypass)
      fire_banks = 4'b0001;
    else if (!HALVES)
      fire_banks = 4'b1111;
    else if (metric_item.half)
      fire_banks = 4'b1100;
    else
      fire_banks = 4'b0011;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= fire;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      write_banks   <= fire_banks;
      write_address <= word_index[7:0];
      write_bypass  <= metric_item.bypass;
      write_hard    <= metric_item.hard;
    end
  end

  logic [127:0] write_word;

  if (HALVES) begin : g_half_word
    assign write_word = {decisions, decisions};
  end else begin : g_full_word
    assign write_word = decisions;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      decision_enable[j]     = write_pending && write_banks[j];
      decision_write[j]      = write_pending && write_banks[j];
      decision_address[j]    = write_address;
      decision_write_data[j] = write_word[32*j +: 32];
    end
    if (write_bypass)
      decision_write_data[0][1:0] = write_hard;
  end

  // ----------------------------------------------------------
  // Traceback and reversal
  // ----------------------------------------------------------
  logic       allocate;
  logic [6:0] allocate_top;
  logic       allocate_last;
  logic       allocate_ready;
  logic       bits_write;
  logic [6:0] bits_position;
  logic [1:0] bits_value;
  logic       segment_done;

  cdec_traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_open      (block_open),
    .block_bypass    (pair_item.bypass),
    .block_close     (block_close),
    .block_end       (load_index),
    .queue_full      (queue_full),
    .write_index     (word_index),
    .oldest          (oldest),
    .best_valid      (best_valid),
    .best_state      (best_state),
    .read_enable     (decision_enable1),
    .read_address    (decision_address1),
    .read_data       (decision_read_data1),
    .read_valid      (decision_read_valid1),
    .allocate        (allocate),
    .allocate_top    (allocate_top),
    .allocate_last   (allocate_last),
    .allocate_ready  (allocate_ready),
    .bits_write      (bits_write),
    .bits_position   (bits_position),
    .bits_value      (bits_value),
    .segment_done    (segment_done)
  );

  cdec_reversal u_reversal (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (allocate),
    .allocate_top    (allocate_top),
    .allocate_last   (allocate_last),
    .allocate_ready  (allocate_ready),
    .bits_write      (bits_write),
    .bits_position   (bits_position),
    .bits_value      (bits_value),
    .segment_done    (segment_done),
    .bits_valid      (bits_valid),
    .bits_ready      (bits_ready),
    .bits_data       (bits_data),
    .bits_last       (bits_last)
  );

endmodule
