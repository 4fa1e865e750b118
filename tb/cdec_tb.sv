// ============================================================
// cdec_tb.sv  Self-checking top-level testbench of the decoder
// ============================================================

`timescale 1ns / 1ps

module cdec_tb;

  import cdec_pkg::*;

  // ----------------------------------------------------------
  // Constants
  // ----------------------------------------------------------
  localparam int          STIM_WORDS      = 1 << 20;
  localparam int          EXPECT_WORDS    = 1 << 20;
  localparam real         REG_PERIOD_NS   = 25.0;
  localparam real         REG_PHASE_NS    = 4.7;
  localparam int          INITIAL_CYCLES  = 16;
  localparam int          INITIAL_REG     = 8;
  localparam int          DRAIN_CYCLES    = 1000;
  localparam int          INSIDE_WAIT_MAX = 4;
  localparam int          ORDER_SLACK     = 21;

  localparam logic [31:0] TAG_BURST0      = 32'h1000_0000;
  localparam logic [31:0] TAG_BURST1      = 32'h1000_0001;
  localparam logic [31:0] TAG_WRITE       = 32'h2000_0000;
  localparam logic [31:0] TAG_READ        = 32'h3000_0000;
  localparam logic [31:0] TAG_CORE_RESET  = 32'h4000_0000;
  localparam logic [31:0] TAG_REG_RESET   = 32'h4000_0001;
  localparam logic [31:0] TAG_HOLD        = 32'h5000_0000;
  localparam logic [31:0] TAG_STIM_END    = 32'hF000_0000;
  localparam logic [31:0] TAG_MARKER      = 32'hEEEE_EEEE;
  localparam logic [31:0] TAG_LIST_END    = 32'hFFFF_FFFF;
  localparam logic [31:0] UNFILLED        = 32'hBAD0_BAD0;
  localparam logic [31:0] NO_TIMESLOT     = 32'hFFFF_FFFF;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONFIG     = 8'h01;
  localparam logic [7:0]  ADDR_CTX        = 8'h10;
  localparam logic [31:0] ID_VALUE        = 32'h4344_4543;

  localparam logic [1:0]  DECIDED_FIRST   = 2'd0;
  localparam logic [1:0]  DECIDED_SHOWN   = 2'd1;
  localparam logic [1:0]  DECIDED_LAST    = 2'd2;

  localparam int          READY_ALWAYS    = 0;
  localparam int          READY_RANDOM    = 1;
  localparam int          READY_SWEEP     = 2;

  // ----------------------------------------------------------
  // Ports of the decoder
  // ----------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;

  logic        eq_valid [2];
  logic        eq_ready [2];
  logic [23:0] eq_soft  [2];
  logic        eq_first [2];
  logic        eq_last  [2];
  logic [3:0]  eq_ctx   [2];
  logic [1:0]  eq_burst [2];
  logic [3:0]  eq_cs    [2];
  logic [9:0]  eq_rlc   [2];

  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;

  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cdec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .eq0_valid  (eq_valid[0]),
    .eq0_ready  (eq_ready[0]),
    .eq0_soft   (eq_soft[0]),
    .eq0_first  (eq_first[0]),
    .eq0_last   (eq_last[0]),
    .eq0_ctx    (eq_ctx[0]),
    .eq0_burst  (eq_burst[0]),
    .eq0_cs     (eq_cs[0]),
    .eq0_rlc    (eq_rlc[0]),
    .eq1_valid  (eq_valid[1]),
    .eq1_ready  (eq_ready[1]),
    .eq1_soft   (eq_soft[1]),
    .eq1_first  (eq_first[1]),
    .eq1_last   (eq_last[1]),
    .eq1_ctx    (eq_ctx[1]),
    .eq1_burst  (eq_burst[1]),
    .eq1_cs     (eq_cs[1]),
    .eq1_rlc    (eq_rlc[1]),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------
  string       test_name;
  string       case_dir;
  real         period_ns;
  int          seed;
  longint      watchdog_cycles;
  bit          figures_enabled;
  bit          stalls_enabled;
  bit          per_carrier_order;
  bit          inject_after_reset;
  bit          sweep_enabled;

  // ----------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------
  int          failures;
  string       first_failure;

  // The simulator stops at the first $error unless its error limit is
  // raised, so the verdict line is printed ahead of it.
  function automatic void mismatch(input string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $error("%s", message);
  endfunction

  // The caller must not run on to a later verdict line before the
  // simulation stops, so it is held here.
  task automatic abort_run(input string message);
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $finish;
    wait (1'b0);
  endtask

  // ----------------------------------------------------------
  // Case files
  // ----------------------------------------------------------
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];

  int          burst_records [2][$];
  int          register_records [$];
  int          core_reset_records [$];
  int          reg_reset_records [$];
  int          hold_records [$];
  longint      hold_cycles;
  longint      last_start;
  longint      total_beats;

  int          block_start [$];
  int          block_length [$];
  int          block_number [$];
  bit          block_carrier [$];
  bit          block_matched [$];
  logic [13:0] block_decider [$];
  int          segment_first [$];
  int          marker_count;
  int          expected_words_total;

  task automatic load_stimulus(input string name);
    int handle;
    int position;
    int beats;
    logic [31:0] tag;

    handle = $fopen(name, "r");
    if (handle == 0)
      abort_run($sformatf("stimulus file %s cannot be read", name));
    $fclose(handle);
    for (int i = 0; i < STIM_WORDS; i++)
      stim[i] = UNFILLED;
    $readmemh(name, stim);

    position = 0;
    forever begin
      if (position >= STIM_WORDS - 8)
        abort_run($sformatf("stimulus %s has no end record", name));
      tag = stim[position];
      if (tag == TAG_STIM_END)
        break;
      if (tag != TAG_WRITE && tag != TAG_READ && tag != TAG_STIM_END
          && tag != TAG_BURST0 && tag != TAG_BURST1
          && tag != TAG_CORE_RESET && tag != TAG_REG_RESET && tag != TAG_HOLD)
        abort_run($sformatf("stimulus %s word %0d: unknown tag 0x%08h", name, position, tag));
      if (longint'(stim[position + 1]) > last_start)
        last_start = longint'(stim[position + 1]);
      case (tag)
        TAG_BURST0, TAG_BURST1: begin
          beats = int'(stim[position + 7]);
          if (beats < 1 || beats > 64)
            abort_run($sformatf("stimulus %s word %0d: burst of %0d beats", name, position, beats));
          burst_records[tag[0]].push_back(position);
          total_beats += longint'(beats);
          position += 8 + beats;
        end
        TAG_WRITE: begin
          register_records.push_back(position);
          position += 4;
        end
        TAG_READ: begin
          register_records.push_back(position);
          position += 5;
        end
        TAG_CORE_RESET: begin
          core_reset_records.push_back(position);
          position += 3;
        end
        TAG_HOLD: begin
          hold_records.push_back(position);
          hold_cycles += longint'(stim[position + 2]);
          position += 3;
        end
        default: begin
          reg_reset_records.push_back(position);
          position += 3;
        end
      endcase
    end
  endtask

  task automatic load_expected(input string name);
    int handle;
    int pair;
    int open_block;
    logic [31:0] tag;
    logic [31:0] word;

    handle = $fopen(name, "r");
    if (handle == 0)
      abort_run($sformatf("expected output file %s cannot be read", name));
    $fclose(handle);
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = UNFILLED;
    $readmemh(name, expect_words);

    segment_first.push_back(0);
    open_block = -1;
    pair = 0;
    forever begin
      if (2 * pair + 1 >= EXPECT_WORDS)
        abort_run($sformatf("expected output %s has no end tag", name));
      tag  = expect_words[2 * pair];
      word = expect_words[2 * pair + 1];
      if (tag == TAG_LIST_END)
        break;
      if (tag == TAG_MARKER) begin
        if (open_block >= 0)
          abort_run($sformatf("expected output %s pair %0d: reset marker inside a block", name, pair));
        marker_count++;
        segment_first.push_back(block_start.size());
      end else begin
        if ((tag[15:2] != 0 && !tag[0]) || tag[14:13] == 2'd3)
          abort_run($sformatf("expected output %s pair %0d: malformed tag 0x%08h", name, pair, tag));
        if (tag[0]) begin
          if (open_block >= 0)
            abort_run($sformatf("expected output %s pair %0d: block %0d has no last word", name, pair, block_number[open_block]));
          open_block = block_start.size();
          block_start.push_back(pair);
          block_length.push_back(0);
          block_number.push_back(int'(tag[31:16]));
          block_carrier.push_back(word[8]);
          block_matched.push_back(1'b0);
          block_decider.push_back(tag[15:2]);
        end else if (open_block < 0 || int'(tag[31:16]) != block_number[open_block]) begin
          abort_run($sformatf("expected output %s pair %0d: word outside a block", name, pair));
        end
        block_length[open_block]++;
        expected_words_total++;
        if (tag[1])
          open_block = -1;
      end
      pair++;
    end
    if (open_block >= 0)
      abort_run($sformatf("expected output %s ends inside a block", name));
    segment_first.push_back(block_start.size());
  endtask

  // ----------------------------------------------------------
  // Clocks and reset state
  // ----------------------------------------------------------
  bit          counting;
  bit          reg_counting;
  longint      cycle;
  logic [1:0]  raw_history;
  logic [1:0]  reg_raw_history;
  longint      core_active_cycles;
  int          core_resets;
  realtime     core_reset_rise_time;
  bit          core_reset_busy;

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(REG_PHASE_NS);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // ----------------------------------------------------------
  // Output monitor state
  // ----------------------------------------------------------
  int          segment;
  int          next_block;
  int          current_block;
  int          word_in_block;
  bit          compare_enabled;

  bit          frame_open;
  logic [31:0] frame_header;
  int          frame_data_words;
  int          frame_words_due;
  longint      words_accepted;
  longint      blocks_completed;
  logic [31:0] last_complete_header;

  bit          held_pending;
  logic [31:0] held_data;
  logic        held_first;
  logic        held_last;

  // ----------------------------------------------------------
  // Latency bookkeeping
  // ----------------------------------------------------------
  // One entry for each burst that completes RLC blocks: burst 1 of MCS-8
  // and MCS-9, which completes the first, and every burst 3
  typedef struct packed {
    longint      cycle;
    logic [31:0] timeslot;
    logic        carrier;
    logic [3:0]  ctx;
    logic [3:0]  cs;
    logic        first_rlc;
    logic [1:0]  blocks;
    longint      done_before;
  } completion_t;

  completion_t completions [$];
  completion_t radio_entry;
  bit          radio_entry_valid;
  completion_t latency_entry;
  bit          latency_valid;
  bit          latency_rlc;
  longint      latency_index;
  longint      headers_since_reset;
  longint      done_since_reset;

  longint      block_latency_max;
  int          uncontended_blocks;
  longint      timeslot_last_beat   [longint];
  longint      timeslot_last_status [longint];
  int          timeslot_pending     [longint];

  // Deciding beats: the cycle in which the first beat of each burst record
  // was first shown, the cycles in which its first and last beats were
  // accepted, and the latest decision of a block that left
  longint      first_shown [2][$];
  longint      first_taken [2][$];
  longint      last_taken  [2][$];
  int          driven_record [2];
  int          driven_beat   [2];
  int          driven_count  [2];
  longint      latest_decided;
  int          latest_block;

  // Burst tags as accepted, per carrier
  logic [1:0]  open_index    [2];
  logic [3:0]  open_ctx      [2];
  logic [3:0]  open_cs       [2];
  logic [31:0] open_timeslot [2];
  int          open_resets   [2];
  logic [31:0] driven_timeslot [2];

  // Open bursts as accepted, and the wait of the beat shown inside one
  bit          inside_burst  [2];
  int          inside_beats  [2];
  int          inside_wait   [2];
  int          inside_longest;

  // ----------------------------------------------------------
  // Expected stream comparison
  // ----------------------------------------------------------
  function automatic int select_block(input logic [31:0] header);
    int last;
    last = segment_first[segment + 1];
    if (per_carrier_order) begin
      for (int b = segment_first[segment]; b < last; b++)
        if (!block_matched[b] && block_carrier[b] == header[8])
          return b;
      return -1;
    end
    if (next_block >= last)
      return -1;
    next_block++;
    return next_block - 1;
  endfunction

  function automatic void compare_word(input logic [31:0] data, input logic first, input logic last);
    int          index;
    logic [31:0] expected_tag;
    logic [31:0] expected_data;

    if (!compare_enabled)
      return;
    if (first) begin
      current_block = select_block(data);
      word_in_block = 0;
      if (current_block < 0) begin
        mismatch($sformatf("unexpected block with header 0x%08h: every expected block of this part of the list has arrived", data));
        return;
      end
      block_matched[current_block] = 1'b1;
      check_decision(current_block);
    end
    if (current_block < 0)
      return;
    if (word_in_block >= block_length[current_block]) begin
      mismatch($sformatf("block %0d: word %0d 0x%08h beyond its %0d expected words",
                         block_number[current_block], word_in_block, data, block_length[current_block]));
      current_block = -1;
      return;
    end

    index         = block_start[current_block] + word_in_block;
    expected_tag  = expect_words[2 * index];
    expected_data = expect_words[2 * index + 1];
    if (data !== expected_data || first !== expected_tag[0] || last !== expected_tag[1])
      mismatch($sformatf("block %0d word %0d: expected 0x%08h first %0b last %0b, seen 0x%08h first %0b last %0b",
                         block_number[current_block], word_in_block, expected_data, expected_tag[0],
                         expected_tag[1], data, first, last));
    word_in_block++;
    if (last)
      current_block = -1;
  endfunction

  // Queue order follows the cycles of the deciding beats, within the
  // scheduler's slack
  function automatic void check_decision(input int block);
    logic [13:0] decider;
    int          carrier;
    int          number;
    longint      decided;
    string       side;
    string       moment;
    string       beat;

    decider = block_decider[block];
    carrier = int'(decider[13]);
    number  = int'(decider[10:0]);
    side    = decider[12:11] == DECIDED_LAST ? "last" : "first";
    moment  = decider[12:11] == DECIDED_SHOWN ? "shown" : "accepted";
    beat    = $sformatf("%s beat of burst record %0d of carrier %0d", side, number, carrier);
    if (number >= first_taken[carrier].size()) begin
      mismatch($sformatf("block %0d: deciding %s is not in the stimulus", block_number[block], beat));
      return;
    end
    case (decider[12:11])
      DECIDED_FIRST: decided = first_taken[carrier][number];
      DECIDED_SHOWN: decided = first_shown[carrier][number];
      default:       decided = last_taken[carrier][number];
    endcase
    if (decided < 0) begin
      mismatch($sformatf("block %0d leaves in cycle %0d, before its deciding %s is %s", block_number[block], cycle,
                         beat, moment));
      return;
    end
    if (decided + ORDER_SLACK < latest_decided)
      mismatch($sformatf("block %0d, decided by the %s %s in cycle %0d, leaves after block %0d, decided in cycle %0d",
                         block_number[block], beat, moment, decided, latest_block, latest_decided));
    if (decided > latest_decided) begin
      latest_decided = decided;
      latest_block   = block_number[block];
    end
  endfunction

  function automatic bit expected_complete();
    int last;
    last = segment_first[segment + 1];
    if (segment != marker_count || current_block >= 0)
      return 1'b0;
    for (int b = segment_first[segment]; b < last; b++)
      if (!block_matched[b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string expected_position();
    for (int b = segment_first[segment]; b < segment_first[segment + 1]; b++)
      if (!block_matched[b])
        return $sformatf("waiting for block %0d (segment %0d of %0d)", block_number[b], segment, marker_count);
    if (current_block >= 0)
      return $sformatf("inside block %0d at word %0d", block_number[current_block], word_in_block);
    return $sformatf("segment %0d of %0d complete", segment, marker_count);
  endfunction

  // ----------------------------------------------------------
  // Framing and field checks of the output stream
  // ----------------------------------------------------------
  function automatic void check_frame(input logic [31:0] data, input logic first, input logic last);
    logic [9:0] data_bits;
    int         tail_bits;

    if (first && last)
      mismatch($sformatf("output word 0x%08h has dec_first and dec_last together", data));

    if (first) begin
      if (frame_open)
        mismatch($sformatf("header 0x%08h arrives before the status word of block 0x%08h", data, frame_header));
      frame_open       = 1'b1;
      frame_header     = data;
      frame_data_words = 0;
      data_bits        = data[25:16];
      frame_words_due  = (int'(data_bits) + 31) / 32;
      if (data[31:26] != 0)
        mismatch($sformatf("header 0x%08h has bits 31:26 set", data));
      if (!scheme_valid(data[3:0]))
        mismatch($sformatf("header 0x%08h names coding scheme %0d", data, data[3:0]));
      else if (data_bits != 0 && data_bits != scheme_data_bits(data[3:0]))
        mismatch($sformatf("header 0x%08h gives %0d data bits for scheme %0d", data, data_bits, data[3:0]));
      else if (data_bits == 0 && data[15:9] != 0)
        mismatch($sformatf("header 0x%08h of a dropped radio block has fields set", data));
      return;
    end

    if (!frame_open) begin
      mismatch($sformatf("output word 0x%08h without dec_first after the previous block", data));
      return;
    end

    if (!last) begin
      frame_data_words++;
      if (frame_data_words > frame_words_due)
        mismatch($sformatf("block 0x%08h has more than %0d data words", frame_header, frame_words_due));
      tail_bits = int'(frame_header[25:16]) - 32 * (frame_data_words - 1);
      if (frame_data_words == frame_words_due && tail_bits < 32 && (data >> tail_bits) != 0)
        mismatch($sformatf("block 0x%08h: last data word 0x%08h has bits beyond K set", frame_header, data));
      return;
    end

    if (frame_data_words != frame_words_due)
      mismatch($sformatf("block 0x%08h ends after %0d of %0d data words", frame_header, frame_data_words, frame_words_due));
    if (data[31:4] != 0)
      mismatch($sformatf("status word 0x%08h has bits 31:4 set", data));
    if (data[1] != (frame_header[25:16] == 0))
      mismatch($sformatf("status word 0x%08h disagrees with header 0x%08h on the dropped flag", data, frame_header));
    if (data[0] && data[1])
      mismatch($sformatf("status word 0x%08h passes the CRC of a dropped radio block", data));
    if (data[2] && !data[1])
      mismatch($sformatf("status word 0x%08h has a length error without the dropped flag", data));
    frame_open           = 1'b0;
    last_complete_header = frame_header;
  endfunction

  // ----------------------------------------------------------
  // Latency measurement
  // ----------------------------------------------------------
  function automatic bit paired_scheme(input logic [3:0] cs);
    return cs == MCS8 || cs == MCS9;
  endfunction

  // The second RLC block of MCS-7 shares the entry of the first. Entries of
  // dropped radio blocks find no header and stay behind.
  function automatic void latency_header(input logic [31:0] header);
    latency_valid = 1'b0;
    latency_index = headers_since_reset;
    headers_since_reset++;
    if (header[25:16] == 0)
      return;
    if (!(radio_entry_valid && header[9] && radio_entry.blocks == 2'd2 && radio_entry.carrier == header[8]
          && radio_entry.ctx == header[7:4] && radio_entry.cs == header[3:0])) begin
      radio_entry_valid = 1'b0;
      for (int n = 0; n < completions.size() && !radio_entry_valid; n++) begin
        if (completions[n].carrier == header[8] && completions[n].ctx == header[7:4]
            && completions[n].cs == header[3:0] && completions[n].first_rlc == header[9]) begin
          radio_entry       = completions[n];
          radio_entry_valid = 1'b1;
          completions.delete(n);
        end
      end
    end
    if (radio_entry_valid) begin
      latency_valid = 1'b1;
      latency_entry = radio_entry;
      latency_rlc   = header[9];
    end
  endfunction

  function automatic void latency_status();
    longint latency;
    longint slot;
    done_since_reset++;
    if (!latency_valid)
      return;
    latency_valid = 1'b0;
    latency = cycle - latency_entry.cycle;
    if (latency_rlc == latency_entry.first_rlc && latency_entry.done_before == latency_index) begin
      if (figures_enabled)
        $display("latency: scheme %0d carrier %0d context %0d RLC block %0d, last beat in cycle %0d, %0d cycles",
                 latency_entry.cs, latency_entry.carrier, latency_entry.ctx, latency_rlc, latency_entry.cycle, latency);
      uncontended_blocks++;
      if (latency > block_latency_max)
        block_latency_max = latency;
    end
    if (latency_entry.timeslot != NO_TIMESLOT) begin
      slot = longint'(latency_entry.timeslot);
      if (!timeslot_last_status.exists(slot) || cycle > timeslot_last_status[slot])
        timeslot_last_status[slot] = cycle;
      timeslot_pending[slot]--;
    end
  endfunction

  function automatic void record_completion(input int carrier);
    completion_t entry;
    longint      slot;
    entry.cycle       = cycle;
    entry.timeslot    = open_timeslot[carrier];
    entry.carrier     = carrier[0];
    entry.ctx         = open_ctx[carrier];
    entry.cs          = open_cs[carrier];
    entry.first_rlc   = paired_scheme(entry.cs) && open_index[carrier] == 2'd3;
    entry.blocks      = paired_scheme(entry.cs) ? 2'd1 : scheme_blocks(entry.cs);
    entry.done_before = done_since_reset;
    completions.push_back(entry);
    if (entry.timeslot != NO_TIMESLOT && scheme_valid(entry.cs)) begin
      slot = longint'(entry.timeslot);
      timeslot_last_beat[slot] = cycle;
      if (!timeslot_pending.exists(slot))
        timeslot_pending[slot] = 0;
      timeslot_pending[slot] += int'(entry.blocks);
    end
  endfunction

  // ----------------------------------------------------------
  // Register master state
  // ----------------------------------------------------------
  bit          reg_busy;
  bit          inject_request;
  logic [7:0]  last_read_address;
  realtime     ack_time;

  // ----------------------------------------------------------
  // Core reset bookkeeping
  // ----------------------------------------------------------
  function automatic void core_reset_released();
    frame_open          = 1'b0;
    held_pending        = 1'b0;
    completions.delete();
    radio_entry_valid   = 1'b0;
    latency_valid       = 1'b0;
    headers_since_reset = 0;
    done_since_reset    = 0;
    latest_decided      = -1;
    if (compare_enabled) begin
      if (segment >= marker_count) begin
        mismatch("core reset with no reset marker left in the expected output");
      end else begin
        segment++;
        next_block    = segment_first[segment];
        current_block = -1;
      end
    end
    if (inject_after_reset && !reg_busy)
      inject_request = 1'b1;
  endfunction

  // Called at a clk falling edge, so that the rising edges sample a settled level
  task automatic apply_core_reset(input int length);
    core_reset_busy      = 1'b1;
    rst_n                = 1'b0;
    core_resets++;
    repeat (length) @(negedge clk);
    rst_n                = 1'b1;
    core_reset_rise_time = $realtime;
    core_reset_released();
    core_reset_busy      = 1'b0;
  endtask

  // Changes a quarter period after the rising edge, so that the register
  // master sees the new level at the falling edge. The trailing cycles let
  // the port's synchronized reset assert and release before the caller goes on.
  task automatic apply_reg_reset(input int length);
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    if (inject_after_reset && !reg_busy)
      inject_request = 1'b1;
    repeat (3)
      @(posedge reg_clk);
  endtask

  // ----------------------------------------------------------
  // Core clock checks and monitors
  // ----------------------------------------------------------
  always @(posedge clk) begin
    bit in_reset;
    if (counting) begin
      in_reset = !raw_history[1];
      if (!in_reset)
        core_active_cycles++;

      // Ports in reset
      if (in_reset) begin
        if (eq_ready[0] || eq_ready[1])
          mismatch($sformatf("cycle %0d: eqP_ready high (%0b %0b) while the core is in reset", cycle, eq_ready[0], eq_ready[1]));
        if (dec_valid)
          mismatch($sformatf("cycle %0d: dec_valid high while the core is in reset", cycle));
      end

      // Held output word
      if (held_pending && !in_reset)
        if (!dec_valid || dec_data !== held_data || dec_first !== held_first || dec_last !== held_last)
          mismatch($sformatf("cycle %0d: held output word 0x%08h (first %0b last %0b) changed to valid %0b 0x%08h (first %0b last %0b) while dec_ready was low",
                             cycle, held_data, held_first, held_last, dec_valid, dec_data, dec_first, dec_last));
      held_pending = dec_valid && !dec_ready;
      held_data    = dec_data;
      held_first   = dec_first;
      held_last    = dec_last;

      // Accepted output word
      if (dec_valid && dec_ready) begin
        words_accepted++;
        check_frame(dec_data, dec_first, dec_last);
        compare_word(dec_data, dec_first, dec_last);
        if (dec_first)
          latency_header(dec_data);
        if (dec_last) begin
          blocks_completed++;
          latency_status();
        end
      end

      // Beats inside a burst wait only while the writer's buffer is full,
      // which a ring write frees within a few cycles
      for (int p = 0; p < 2; p++) begin
        if (in_reset) begin
          inside_burst[p] = 1'b0;
          inside_wait[p]  = 0;
        end else if (eq_valid[p] && !eq_ready[p] && !eq_first[p] && inside_burst[p]) begin
          inside_wait[p]++;
          if (inside_wait[p] > inside_longest)
            inside_longest = inside_wait[p];
          if (inside_wait[p] == INSIDE_WAIT_MAX + 1)
            mismatch($sformatf("cycle %0d: eq%0d_ready low for more than %0d cycles at beat %0d of a burst of context %0d",
                               cycle, p, INSIDE_WAIT_MAX, inside_beats[p], open_ctx[p]));
        end else begin
          inside_wait[p] = 0;
        end
      end

      // First beats as first shown outside a reset
      for (int p = 0; p < 2; p++)
        if (eq_valid[p] && !in_reset && driven_record[p] >= 0 && driven_beat[p] == 0
            && first_shown[p][driven_record[p]] < 0)
          first_shown[p][driven_record[p]] = cycle;

      // Accepted input beats, carrier 0 first
      for (int p = 0; p < 2; p++) begin
        if (eq_valid[p] && eq_ready[p] && !in_reset) begin
          inside_beats[p]++;
          if (eq_first[p]) begin
            inside_burst[p] = !eq_last[p];
            inside_beats[p] = 1;
          end else if (eq_last[p]) begin
            inside_burst[p] = 1'b0;
          end
          if (driven_record[p] >= 0 && driven_beat[p] == 0)
            first_taken[p][driven_record[p]] = cycle;
          if (driven_record[p] >= 0 && driven_beat[p] == driven_count[p] - 1)
            last_taken[p][driven_record[p]] = cycle;
        end
        if (eq_valid[p] && eq_ready[p]) begin
          if (eq_first[p]) begin
            open_index[p]    = eq_burst[p];
            open_ctx[p]      = eq_ctx[p];
            open_cs[p]       = eq_cs[p];
            open_timeslot[p] = driven_timeslot[p];
            open_resets[p]   = core_resets;
          end
          if (eq_last[p] && open_resets[p] == core_resets
              && (open_index[p] == 2'd3 || (open_index[p] == 2'd1 && paired_scheme(open_cs[p]))))
            record_completion(p);
        end
      end

      cycle++;
    end else if (rst_n && reg_rst_n) begin
      counting = 1'b1;
      cycle    = 0;
    end
    raw_history = {raw_history[0], rst_n};
  end

  // ----------------------------------------------------------
  // Register clock checks
  // ----------------------------------------------------------
  bit          read_active;
  int          reg_reset_distance;
  logic        ack_previous;
  logic [31:0] rdata_previous;

  always @(posedge reg_clk) begin
    bit in_reg_reset;
    if (reg_counting) begin
      if (!reg_rst_n)
        reg_reset_distance = 0;
      else if (reg_reset_distance < 100)
        reg_reset_distance++;
      in_reg_reset = !reg_raw_history[1];
      if (in_reg_reset && reg_ack)
        mismatch("reg_ack high while the register port is in reset");
      // An abandoned access may still be acknowledged until the port's
      // reset and its four-cycle guard have passed
      if (reg_reset_distance > 6 && reg_ack && !ack_previous && !reg_req)
        mismatch("reg_ack rose without a request");
      if (reg_ack && ack_previous && read_active && reg_rdata !== rdata_previous)
        mismatch($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", rdata_previous, reg_rdata));
      ack_previous   = reg_ack;
      rdata_previous = reg_rdata;
    end else if (reg_rst_n) begin
      reg_counting = 1'b1;
    end
    reg_raw_history = {reg_raw_history[0], reg_rst_n};
  end

  // ----------------------------------------------------------
  // Register master
  // ----------------------------------------------------------
  // Starts and ends at a reg_clk falling edge. A register-port reset abandons
  // the access, as the register side does, and a new request waits for
  // reg_ack low.
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    bit     raised_in_reset;
    longint active_at_raise;

    while (reg_busy || !reg_rst_n || reg_ack || !reg_counting)
      @(negedge reg_clk);
    reg_busy       = 1'b1;
    inject_request = 1'b0;
    if (!write)
      last_read_address = address;

    reg_we          = write;
    reg_addr        = address;
    reg_wdata       = data;
    reg_req         = 1'b1;
    read_active     = !write;
    raised_in_reset = !raw_history[1];
    active_at_raise = core_active_cycles;
    completed       = 1'b0;
    read_data       = '0;

    // Acknowledge
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req     = 1'b0;
        read_active = 1'b0;
        reg_busy    = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    ack_time  = $realtime;
    completed = 1'b1;
    if (raised_in_reset && core_active_cycles == active_at_raise)
      mismatch($sformatf("reg_ack for address 0x%02h raised while the core was still in reset", address));

    // Release
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack)
        break;
      @(negedge reg_clk);
      if (!reg_rst_n)
        break;
    end
    read_active = 1'b0;
    if (reg_clk)
      @(negedge reg_clk);
    reg_busy = 1'b0;
  endtask

  logic [31:0] config_value;
  bit          config_known;

  function automatic void check_constant_register(input logic [7:0] address, input logic [31:0] data, input string context_text);
    if (address == ADDR_ID) begin
      if (data !== ID_VALUE)
        mismatch($sformatf("%s: ID read 0x%08h, expected 0x%08h", context_text, data, ID_VALUE));
      return;
    end
    if (data[31:24] != 0 || data[23:16] != 8'd24 || data[15:8] != 8'd96 || (data[7:0] != 8'd64 && data[7:0] != 8'd32))
      mismatch($sformatf("%s: CONFIG read 0x%08h, expected W 24, D 96, STATES_PER_CYCLE 32 or 64", context_text, data));
    else if (config_known && data !== config_value)
      mismatch($sformatf("%s: CONFIG read 0x%08h, earlier 0x%08h", context_text, data, config_value));
    config_value = data;
    config_known = 1'b1;
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    reg_access(1'b1, address, data, ignored, completed);
    if (!completed)
      mismatch($sformatf("register write of 0x%08h to 0x%02h abandoned", data, address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    if (!completed)
      mismatch($sformatf("register read of 0x%02h abandoned", address));
  endtask

  // Access in the first reg_clk cycle after a reset ends
  task automatic serve_injections();
    logic [7:0]  target;
    logic [31:0] data;
    bit          completed;
    forever begin
      @(negedge reg_clk);
      if (inject_request && !reg_busy && reg_rst_n && !reg_ack && reg_counting) begin
        target = (last_read_address == ADDR_CONFIG) ? ADDR_ID : ADDR_CONFIG;
        reg_access(1'b0, target, 32'h0, data, completed);
        if (completed)
          check_constant_register(target, data, "read in the first cycle after a reset");
      end
    end
  endtask

  // ----------------------------------------------------------
  // Equalizer drivers
  // ----------------------------------------------------------
  bit          carrier_done [2];
  int          reset_after_beats;
  int          reset_length;

  task automatic idle_carrier(input int carrier);
    eq_valid[carrier] = 1'b0;
    eq_soft[carrier]  = 24'($urandom);
    eq_first[carrier] = 1'($urandom);
    eq_last[carrier]  = 1'($urandom);
    eq_ctx[carrier]   = 4'($urandom);
    eq_burst[carrier] = 2'($urandom);
    eq_cs[carrier]    = 4'($urandom);
    eq_rlc[carrier]   = 10'($urandom);
  endtask

  // Starts and ends at a clk falling edge. Tags are driven on beats that
  // carry eqP_first and are random on the others, which the decoder ignores.
  task automatic send_burst(input int carrier, input logic [3:0] ctx, input logic [1:0] burst,
                            input logic [3:0] cs, input logic [9:0] rlc, input logic [31:0] timeslot,
                            input logic [31:0] beats [$]);
    int taken;
    taken = 0;
    driven_timeslot[carrier] = timeslot;
    driven_count[carrier] = beats.size();
    for (int b = 0; b < beats.size(); b++) begin
      if (stalls_enabled && $urandom_range(3) == 0) begin
        idle_carrier(carrier);
        repeat ($urandom_range(3, 1))
          @(negedge clk);
      end

      driven_beat[carrier] = b;
      eq_valid[carrier] = 1'b1;
      eq_soft[carrier]  = beats[b][23:0];
      eq_first[carrier] = beats[b][24];
      eq_last[carrier]  = beats[b][25];
      if (beats[b][24]) begin
        eq_ctx[carrier]   = ctx;
        eq_burst[carrier] = burst;
        eq_cs[carrier]    = cs;
        eq_rlc[carrier]   = rlc;
      end else begin
        eq_ctx[carrier]   = 4'($urandom);
        eq_burst[carrier] = 2'($urandom);
        eq_cs[carrier]    = 4'($urandom);
        eq_rlc[carrier]   = 10'($urandom);
      end
      if (taken == reset_after_beats) begin
        reset_after_beats = -1;
        fork
          apply_core_reset(reset_length);
        join_none
      end

      do
        @(posedge clk);
      while (!eq_ready[carrier]);
      @(negedge clk);
      taken++;
    end
    idle_carrier(carrier);
    if (taken == reset_after_beats) begin
      reset_after_beats = -1;
      fork
        apply_core_reset(reset_length);
      join_none
    end
  endtask

  task automatic wait_cycle(input longint start);
    while (!counting || cycle < start)
      @(negedge clk);
  endtask

  task automatic drive_carrier(input int carrier);
    int          position;
    logic [31:0] beats [$];
    foreach (burst_records[carrier][n]) begin
      position = burst_records[carrier][n];
      beats.delete();
      for (int b = 0; b < int'(stim[position + 7]); b++)
        beats.push_back(stim[position + 8 + b]);
      wait_cycle(longint'(stim[position + 1]));
      driven_record[carrier] = n;
      send_burst(carrier, stim[position + 2][3:0], stim[position + 3][1:0], stim[position + 4][3:0],
                 stim[position + 5][9:0], stim[position + 6], beats);
    end
    driven_record[carrier] = -1;
    carrier_done[carrier] = 1'b1;
  endtask

  // ----------------------------------------------------------
  // Register records
  // ----------------------------------------------------------
  bit          register_done;

  task automatic drive_registers();
    int          position;
    logic [31:0] data;
    logic [31:0] mask;
    bit          completed;
    foreach (register_records[n]) begin
      position = register_records[n];
      while (!counting || cycle < longint'(stim[position + 1]))
        @(negedge reg_clk);
      if (stim[position] == TAG_WRITE) begin
        reg_access(1'b1, stim[position + 2][7:0], stim[position + 3], data, completed);
      end else begin
        reg_access(1'b0, stim[position + 2][7:0], 32'h0, data, completed);
        mask = stim[position + 4];
        if (completed && (data & mask) !== (stim[position + 3] & mask))
          mismatch($sformatf("read of register 0x%02h (stimulus word %0d): expected 0x%08h under mask 0x%08h, seen 0x%08h",
                             stim[position + 2][7:0], position, stim[position + 3], mask, data));
      end
      if (!completed)
        $display("note: register record at stimulus word %0d abandoned by a register-port reset", position);
    end
    register_done = 1'b1;
  endtask

  // ----------------------------------------------------------
  // Reset records
  // ----------------------------------------------------------
  bit          resets_done [2];

  task automatic drive_core_resets();
    int position;
    foreach (core_reset_records[n]) begin
      position = core_reset_records[n];
      wait_cycle(longint'(stim[position + 1]));
      apply_core_reset(int'(stim[position + 2]));
    end
    resets_done[0] = 1'b1;
  endtask

  task automatic drive_reg_resets();
    int position;
    foreach (reg_reset_records[n]) begin
      position = reg_reset_records[n];
      while (!counting || cycle < longint'(stim[position + 1]))
        @(negedge clk);
      apply_reg_reset(int'(stim[position + 2]));
    end
    resets_done[1] = 1'b1;
  endtask

  // ----------------------------------------------------------
  // Output acceptance
  // ----------------------------------------------------------
  int          ready_mode;

  bit          output_held;
  bit          holds_done;

  task automatic drive_ready();
    bit ready_state;
    int run_left;
    ready_state = 1'b1;
    run_left    = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_RANDOM: begin
          if (run_left == 0) begin
            ready_state = !ready_state;
            run_left    = ready_state ? $urandom_range(12, 1) : $urandom_range(8, 1);
          end
          run_left--;
          dec_ready = ready_state && !output_held;
        end
        READY_SWEEP: ;
        default:
          dec_ready = !output_held;
      endcase
    end
  endtask

  task automatic drive_holds();
    int position;
    foreach (hold_records[n]) begin
      position = hold_records[n];
      wait_cycle(longint'(stim[position + 1]));
      output_held = 1'b1;
      repeat (int'(stim[position + 2]))
        @(negedge clk);
      output_held = 1'b0;
    end
    holds_done = 1'b1;
  endtask

  // ----------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------
  always @(posedge clk)
    if (counting && cycle > watchdog_cycles)
      abort_run($sformatf("watchdog: no end after %0d cycles; carriers done %0b %0b, registers done %0b, output %s, %0d words accepted",
                          watchdog_cycles, carrier_done[0], carrier_done[1], register_done, expected_position(), words_accepted));

  // ----------------------------------------------------------
  // Reset sweeps
  // ----------------------------------------------------------
  localparam logic [23:0] SOFT_ZERO = 24'h6D_B6DB;

  function automatic void make_cs1_burst(ref logic [31:0] beats [$]);
    beats.delete();
    for (int b = 0; b < 15; b++)
      beats.push_back({6'b0, b == 14, b == 0, SOFT_ZERO});
  endfunction

  task automatic send_radio_block(input logic [3:0] ctx);
    logic [31:0] beats [$];
    make_cs1_burst(beats);
    for (int burst = 0; burst < 4; burst++)
      send_burst(0, ctx, burst[1:0], CS1, 10'h0, NO_TIMESLOT, beats);
  endtask

  task automatic wait_block_out(input longint blocks_before, input string context_text);
    int waited;
    waited = 0;
    while (blocks_completed == blocks_before) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        abort_run($sformatf("%s: no block left the decoder within 4000 cycles", context_text));
    end
    if (last_complete_header[3:0] != CS1 || last_complete_header[8:4] != 0 || last_complete_header[25:16] != 10'd184)
      mismatch($sformatf("%s: block header 0x%08h, expected a CS-1 block of context 0 on carrier 0", context_text, last_complete_header));
  endtask

  task automatic wait_register_quiet();
    do
      @(negedge reg_clk);
    while (reg_busy || inject_request || !reg_rst_n);
  endtask

  task automatic sweep_core_reset();
    logic [31:0] beats [$];
    logic [31:0] data;
    logic [31:0] value;
    longint      blocks_before;
    longint      words_before;
    int          burst_phases  [5] = '{0, 1, 7, 14, 15};
    int          output_phases [4] = '{0, 1, 4, 7};
    bit          completed;

    $display("core reset sweep: bursts, output blocks, register accesses");
    make_cs1_burst(beats);

    // Phases of a burst
    foreach (burst_phases[n]) begin
      register_write(ADDR_CTX, 32'h1);
      @(negedge clk);
      reset_after_beats = burst_phases[n];
      reset_length      = 4;
      send_burst(0, 4'd0, 2'd0, CS1, 10'h0, NO_TIMESLOT, beats);
      wait (!core_reset_busy);
      repeat (8)
        @(negedge clk);
    end
    register_write(ADDR_CTX, 32'h1);
    @(negedge clk);
    blocks_before = blocks_completed;
    send_radio_block(4'd0);
    wait_block_out(blocks_before, "block after the burst resets");

    // Phases of an output block, with the word held
    foreach (output_phases[n]) begin
      register_write(ADDR_CTX, 32'h1);
      @(negedge clk);
      ready_mode = READY_SWEEP;
      dec_ready  = 1'b0;
      send_radio_block(4'd0);
      while (!dec_valid)
        @(negedge clk);
      words_before = words_accepted;
      while (words_accepted - words_before < longint'(output_phases[n])) begin
        dec_ready = 1'b1;
        @(posedge clk);
        @(negedge clk);
      end
      dec_ready = 1'b0;
      @(negedge clk);
      while (!dec_valid)
        @(negedge clk);

      // Ready rises once the internal reset has asserted, so that a word offered in reset would be taken
      fork
        apply_core_reset(6);
        begin
          repeat (3)
            @(negedge clk);
          dec_ready = 1'b1;
        end
      join
      ready_mode = READY_ALWAYS;
      register_write(ADDR_CTX, 32'h1);
      @(negedge clk);
      blocks_before = blocks_completed;
      send_radio_block(4'd0);
      wait_block_out(blocks_before, $sformatf("block after a reset at output word %0d", output_phases[n]));
    end

    // Phases of a register access
    for (int offset = -6; offset <= 3; offset++) begin
      for (int write = 0; write < 2; write++) begin
        wait_register_quiet();
        value = (offset % 2 == 0) ? 32'h3 : 32'h5;
        fork
          begin
            if (offset > 0)
              repeat (offset)
                @(negedge reg_clk);
            @(negedge clk);
            apply_core_reset(12);
          end
          begin
            if (offset < 0)
              repeat (-offset)
                @(negedge reg_clk);
            reg_access(write[0], write[0] ? ADDR_CTX + 8'd1 : ADDR_ID, value, data, completed);
          end
        join
        // An acknowledge seen before the release is the one from before the reset, whose write the reset cleared
        if (ack_time < core_reset_rise_time)
          value = 32'h0;
        if (!completed)
          mismatch($sformatf("access with a core reset at offset %0d abandoned", offset));
        else if (!write[0])
          check_constant_register(ADDR_ID, data, $sformatf("read with a core reset at offset %0d", offset));
        else begin
          wait_register_quiet();
          register_read(ADDR_CTX + 8'd1, data);
          if (data !== value)
            mismatch($sformatf("write with a core reset at offset %0d: CTX1 reads 0x%08h, expected 0x%08h", offset, data, value));
        end
      end
    end
  endtask

  task automatic sweep_reg_reset();
    logic [31:0] data;
    bit          completed;
    realtime     start_time;

    $display("register-port reset sweep: one-cycle pulses in each phase of a read and a write");
    register_write(ADDR_CTX + 8'd2, 32'h6);
    for (int offset = 0; offset < 12; offset++) begin
      for (int write = 0; write < 2; write++) begin
        wait_register_quiet();
        fork
          begin
            repeat (offset)
              @(posedge reg_clk);
            apply_reg_reset(1);
          end
          reg_access(write[0], write[0] ? ADDR_CTX + 8'd2 : ADDR_ID, 32'h5, data, completed);
        join
        if (completed && !write[0])
          check_constant_register(ADDR_ID, data, $sformatf("read with a register-port reset at offset %0d", offset));
        wait_register_quiet();
        if (write[0]) begin
          register_read(ADDR_CTX + 8'd2, data);
          if (data !== 32'h6 && data !== 32'h5)
            mismatch($sformatf("write with a register-port reset at offset %0d: CTX2 reads 0x%08h, expected 0x6 or 0x5", offset, data));
          register_write(ADDR_CTX + 8'd2, 32'h6);
        end
      end
    end
  endtask

  // ----------------------------------------------------------
  // Short core resets around the acknowledge
  // ----------------------------------------------------------
  realtime     clk_rise_time;
  realtime     reg_rise_time;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_rise_time = $realtime;

  // Called at a reg_clk falling edge, for a request raised there. The
  // register side takes it at the next rising edge, and the core
  // acknowledges at the third clk rising edge after that, behind its two
  // synchronizer stages. Returns the time from that acknowledge to the
  // next reg_clk rising edge, which lies between 11.5 and 24.4 ns.
  function automatic realtime acknowledge_phase(output realtime acknowledge);
    realtime taken;
    realtime captured;
    taken       = reg_rise_time + REG_PERIOD_NS;
    acknowledge = clk_rise_time + ($floor((taken - clk_rise_time) / period_ns) + 3.0) * period_ns;
    captured    = taken + ($floor((acknowledge - taken) / REG_PERIOD_NS) + 1.0) * REG_PERIOD_NS;
    return captured - acknowledge;
  endfunction

  task automatic sweep_ack_reset();
    realtime     phases [6] = '{20.0, 12.0, 14.5, 17.0, 22.0, 24.0};
    realtime     acknowledge;
    realtime     error;
    logic [7:0]  addresses [2];
    logic [31:0] data;
    bit          completed;
    string       where;

    $display("short core reset sweep: three-cycle resets around the acknowledge of a read, then a second read");
    foreach (phases[p]) begin
      for (int offset = -3; offset <= 6; offset++) begin
        for (int order = 0; order < 2; order++) begin
          addresses[0] = order ? ADDR_CONFIG : ADDR_ID;
          addresses[1] = order ? ADDR_ID : ADDR_CONFIG;
          where        = $sformatf("reset %0d clk cycles after the acknowledge, reg_clk edge %0.1f ns after it", offset, phases[p]);
          wait_register_quiet();
          repeat (8)
            @(negedge reg_clk);
          for (int waited = 0; ; waited++) begin
            error = acknowledge_phase(acknowledge) - phases[p];
            if (error < 0.35 && error > -0.35)
              break;
            if (waited == 100)
              abort_run($sformatf("clk and reg_clk never reach the phase of %0.1f ns", phases[p]));
            @(negedge reg_clk);
          end

          fork
            begin
              #(acknowledge + period_ns * (offset + 0.5) - 1.0 - $realtime);
              @(negedge clk);
              apply_core_reset(3);
            end
            for (int n = 0; n < 2; n++) begin
              reg_access(1'b0, addresses[n], 32'h0, data, completed);
              if (!completed)
                mismatch($sformatf("read %0d of 0x%02h abandoned, %s", n + 1, addresses[n], where));
              else
                check_constant_register(addresses[n], data, $sformatf("read %0d, %s", n + 1, where));
            end
          join
        end
      end
    end
  endtask

  // ----------------------------------------------------------
  // Run
  // ----------------------------------------------------------
  initial begin
    logic [31:0] data;
    longint      timeslot_latency_max;
    int          timeslots_measured;
    longint      block_bound;
    longint      timeslot_bound;

    // Initial values
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      eq_valid[p]        = 1'b0;
      eq_soft[p]         = '0;
      eq_first[p]        = 1'b0;
      eq_last[p]         = 1'b0;
      eq_ctx[p]          = '0;
      eq_burst[p]        = '0;
      eq_cs[p]           = '0;
      eq_rlc[p]          = '0;
      carrier_done[p]    = 1'b0;
      resets_done[p]     = 1'b0;
      open_index[p]      = '0;
      open_ctx[p]        = '0;
      open_cs[p]         = '0;
      open_timeslot[p]   = NO_TIMESLOT;
      open_resets[p]     = 0;
      driven_timeslot[p] = NO_TIMESLOT;
      inside_burst[p]    = 1'b0;
      inside_beats[p]    = 0;
      inside_wait[p]     = 0;
      driven_record[p]   = -1;
      driven_beat[p]     = 0;
      driven_count[p]    = 0;
    end
    dec_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    counting = 1'b0;
    reg_counting = 1'b0;
    cycle = 0;
    raw_history = 2'b00;
    reg_raw_history = 2'b00;
    reg_reset_distance = 0;
    core_active_cycles = 0;
    core_resets = 0;
    core_reset_busy = 1'b0;
    core_reset_rise_time = 0;
    failures = 0;
    first_failure = "";
    inside_longest = 0;
    latest_decided = -1;
    latest_block = 0;
    last_start = 0;
    total_beats = 0;
    marker_count = 0;
    expected_words_total = 0;
    segment = 0;
    next_block = 0;
    current_block = -1;
    word_in_block = 0;
    compare_enabled = 1'b1;
    frame_open = 1'b0;
    frame_header = '0;
    frame_data_words = 0;
    frame_words_due = 0;
    words_accepted = 0;
    blocks_completed = 0;
    last_complete_header = '0;
    held_pending = 1'b0;
    held_data = '0;
    held_first = 1'b0;
    held_last = 1'b0;
    radio_entry = '0;
    radio_entry_valid = 1'b0;
    latency_entry = '0;
    latency_valid = 1'b0;
    latency_rlc = 1'b0;
    latency_index = 0;
    headers_since_reset = 0;
    done_since_reset = 0;
    block_latency_max = 0;
    uncontended_blocks = 0;
    inject_request = 1'b0;
    read_active = 1'b0;
    ack_previous = 1'b0;
    rdata_previous = '0;
    reg_busy = 1'b0;
    last_read_address = ADDR_ID;
    ack_time = 0;
    config_value = '0;
    config_known = 1'b0;
    register_done = 1'b0;
    reset_after_beats = -1;
    reset_length = 4;
    ready_mode = READY_ALWAYS;
    output_held = 1'b0;
    holds_done = 1'b0;
    hold_cycles = 0;
    watchdog_cycles = 64'h7FFF_FFFF_FFFF_FFFF;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      abort_run("no +test=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.82;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    figures_enabled    = test_name == "workload";
    stalls_enabled     = test_name == "backpressure";
    per_carrier_order  = stalls_enabled;
    inject_after_reset = test_name == "core_reset" || test_name == "reg_reset";
    sweep_enabled      = inject_after_reset || test_name == "ack_reset";
    if (stalls_enabled)
      ready_mode = READY_RANDOM;

    // Case
    load_stimulus({case_dir, "/", test_name, ".stim.hex"});
    load_expected({case_dir, "/", test_name, ".expect.hex"});
    for (int p = 0; p < 2; p++)
      foreach (burst_records[p][n]) begin
        first_shown[p].push_back(-1);
        first_taken[p].push_back(-1);
        last_taken[p].push_back(-1);
      end
    if (core_reset_records.size() != marker_count)
      abort_run($sformatf("case %s: %0d core resets in the stimulus against %0d reset markers in the expected output",
                          test_name, core_reset_records.size(), marker_count));
    if (!$value$plusargs("max_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = last_start + 2 * total_beats + 4 * expected_words_total + 1500 * block_start.size() + hold_cycles + 20000;
      if (stalls_enabled)
        watchdog_cycles = 3 * watchdog_cycles;
      if (sweep_enabled)
        watchdog_cycles += 40000;
    end
    $display("case %s: %0d + %0d bursts, %0d register records, %0d + %0d resets, %0d expected blocks in %0d words, period %0.3f ns, seed %0d",
             test_name, burst_records[0].size(), burst_records[1].size(), register_records.size(),
             core_reset_records.size(), reg_reset_records.size(), block_start.size(), expected_words_total, period_ns, seed);

    // Clocks and initial reset
    run_clocks();
    fork
      begin
        repeat (INITIAL_CYCLES)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (INITIAL_REG)
          @(posedge reg_clk);
        #(REG_PERIOD_NS / 4.0);
        reg_rst_n = 1'b1;
      end
    join
    wait (counting && reg_counting);

    // Traffic
    fork
      drive_carrier(0);
      drive_carrier(1);
      drive_registers();
      drive_core_resets();
      drive_reg_resets();
      drive_holds();
      drive_ready();
      serve_injections();
    join_none
    wait (carrier_done[0] && carrier_done[1] && register_done && resets_done[0] && resets_done[1] && holds_done);
    // Polled, since Verilator cannot wait on a function call
    while (!expected_complete())
      @(negedge clk);
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    $display("case %s: %0d blocks and %0d words received by cycle %0d", test_name, blocks_completed, words_accepted, cycle);

    // Reset sweeps
    compare_enabled = 1'b0;
    ready_mode      = READY_ALWAYS;
    stalls_enabled  = 1'b0;
    if (test_name == "core_reset")
      sweep_core_reset();
    if (test_name == "reg_reset")
      sweep_reg_reset();
    if (test_name == "ack_reset")
      sweep_ack_reset();

    // Identity and configuration
    wait_register_quiet();
    register_read(ADDR_ID, data);
    check_constant_register(ADDR_ID, data, "final read");
    register_read(ADDR_CONFIG, data);
    check_constant_register(ADDR_CONFIG, data, "final read");

    // Latency figures
    if (figures_enabled) begin
      block_bound    = (config_value[7:0] == 8'd32) ? 800 : 600;
      timeslot_bound = (config_value[7:0] == 8'd32) ? 3000 : 1800;
      timeslot_latency_max = 0;
      timeslots_measured   = 0;
      foreach (timeslot_last_beat[slot]) begin
        if (timeslot_pending[slot] != 0 || !timeslot_last_status.exists(slot)) begin
          $display("note: timeslot %0d has %0d blocks without a status word and is not measured", slot, timeslot_pending[slot]);
        end else begin
          timeslots_measured++;
          if (timeslot_last_status[slot] - timeslot_last_beat[slot] > timeslot_latency_max)
            timeslot_latency_max = timeslot_last_status[slot] - timeslot_last_beat[slot];
        end
      end
      $display("latency: %0d uncontended blocks and %0d timeslots measured, STATES_PER_CYCLE %0d", uncontended_blocks, timeslots_measured, config_value[7:0]);
      if (uncontended_blocks == 0)
        abort_run("workload has no block without contention, so block_latency_cycles cannot be measured");
      if (timeslots_measured == 0)
        abort_run("workload has no complete timeslot, so timeslot_latency_cycles cannot be measured");
      $display("FIGURE block_latency_cycles %0d", block_latency_max);
      $display("FIGURE timeslot_latency_cycles %0d", timeslot_latency_max);
      if (block_latency_max > block_bound)
        abort_run($sformatf("block_latency_cycles %0d exceeds %0d", block_latency_max, block_bound));
      if (timeslot_latency_max > timeslot_bound)
        abort_run($sformatf("timeslot_latency_cycles %0d exceeds %0d", timeslot_latency_max, timeslot_bound));
    end

    // Verdict
    $display("case %s: longest wait of a beat inside a burst %0d cycles", test_name, inside_longest);
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0)
      abort_run($sformatf("%0d mismatches, the first: %s", failures, first_failure));
    $display("BENCH PASS");
    $finish;
  end

endmodule
