// ============================================================
// cdec_traceback.sv  Segmented traceback over the decision banks
// ============================================================

module cdec_traceback
  import cdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Blocks from the ACS side
  input  logic             block_open,
  input  logic             block_bypass,
  input  logic             block_close,
  input  logic [8:0]       block_end,
  output logic             queue_full,
  input  logic [8:0]       write_index,
  output logic [8:0]       oldest,

  // Best states of the warm-up words, in order
  input  logic             best_valid,
  input  logic [5:0]       best_state,

  // Decision banks, port 1
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][31:0] read_data,
  input  logic [3:0]       read_valid,

  // Reversal buffer
  output logic             allocate,
  output logic [6:0]       allocate_top,
  output logic             allocate_last,
  input  logic             allocate_ready,
  output logic             bits_write,
  output logic [6:0]       bits_position,
  output logic [1:0]       bits_value,
  output logic             segment_done
);

  localparam logic [8:0] SEGMENT     = 9'(SEGMENT_WORDS);
  localparam logic [8:0] WARMUP      = 9'(WARMUP_WORDS);
  localparam logic [8:0] SEGMENT_TOP = 9'(SEGMENT_WORDS - 1);
  localparam logic [8:0] WARMUP_TOP  = 9'(SEGMENT_WORDS + WARMUP_WORDS - 1);

  // ----------------------------------------------------------
  // Block queue
  // ----------------------------------------------------------
  // An entry opens with a block's first step and closes with the running
  // index of its last word. It leaves when the last segment starts.
  logic [3:0]      entry_bypass;
  logic [3:0]      entry_complete;
  logic [3:0][8:0] entry_end;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [1:0]      open_entry;
  logic [1:0]      close_entry;
  logic [2:0]      queue_count;
  logic            queue_pop;

  assign close_entry = block_open ? queue_tail : open_entry;
  assign queue_full  = queue_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bypass   <= 4'd0;
      entry_complete <= 4'd0;
      entry_end      <= '0;
      queue_head     <= 2'd0;
      queue_tail     <= 2'd0;
      open_entry     <= 2'd0;
      queue_count    <= 3'd0;
    end else begin
      if (block_open) begin
        entry_bypass[queue_tail]   <= block_bypass;
        entry_complete[queue_tail] <= 1'b0;
        open_entry                 <= queue_tail;
        queue_tail                 <= queue_tail + 2'd1;
      end

      if (block_close) begin
        entry_complete[close_entry] <= 1'b1;
        entry_end[close_entry]      <= block_end;
      end

      if (queue_pop)
        queue_head <= queue_head + 2'd1;

      queue_count <= queue_count + 3'(block_open) - 3'(queue_pop);
    end
  end

  // ----------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------
  logic       reading;
  logic [2:0] tag_valid;
  logic       active;
  logic       gated_clk;

  assign active = (queue_count != 3'd0) || reading || (tag_valid != 3'd0) || best_valid;

  cdec_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------
  // Segment plan
  // ----------------------------------------------------------
  // The plan describes the next segment and lags the queue and the read
  // pointers by one cycle. It is stale in the cycle after a start, so a
  // start waits for a fresh plan. A block closes at least a cycle
  // before its last word is counted in the write index, so a stale plan
  // of an open block never sees words of the following block.
  logic [8:0] next_start;
  logic [8:0] head_end;
  logic [8:0] span;
  logic       head_complete;
  logic       head_bypass;
  logic       last_segment;

  assign head_end      = entry_end[queue_head];
  assign head_complete = entry_complete[queue_head];
  assign head_bypass   = entry_bypass[queue_head];
  assign span          = head_end - next_start;
  assign last_segment  = head_complete && span < WARMUP_TOP;

  logic       plan_valid;
  logic       plan_fresh;
  logic       plan_last;
  logic       plan_bypass;
  logic       plan_warm;
  logic [8:0] plan_read_top;
  logic [8:0] plan_needed_top;
  logic [8:0] plan_next;
  logic [6:0] plan_span;
  logic [6:0] plan_position;
  logic       start;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_fresh <= 1'b0;
    end else begin
      plan_valid <= queue_count != 3'd0;
      plan_fresh <= !start;
    end
  end

  always_ff @(posedge gated_clk) begin
    plan_last   <= last_segment;
    plan_bypass <= head_bypass;
    plan_warm   <= !last_segment && !head_bypass;
    if (last_segment) begin
      plan_read_top   <= head_end;
      plan_needed_top <= head_end;
      plan_next       <= head_end + 9'd1;
      plan_span       <= span[6:0];
      plan_position   <= span[6:0];
    end else begin
      plan_read_top   <= next_start + (head_bypass ? SEGMENT_TOP : WARMUP_TOP);
      plan_needed_top <= next_start + ((head_bypass && head_complete) ? SEGMENT_TOP : WARMUP_TOP);
      plan_next       <= next_start + SEGMENT;
      plan_span       <= head_bypass ? SEGMENT_TOP[6:0] : WARMUP_TOP[6:0];
      plan_position   <= SEGMENT_TOP[6:0];
    end
  end

  // ----------------------------------------------------------
  // Start
  // ----------------------------------------------------------
  // A segment starts once its top word is counted in the write index,
  // and its first read then reaches the bank a cycle after that word's
  // write. The write index lies between 119 words below and 256 words
  // above the top, so the sign of the 9-bit difference decides.
  logic [8:0] top_distance;
  logic       top_written;
  logic [6:0] read_left;

  assign top_distance = write_index + ~plan_needed_top;
  assign top_written  = !top_distance[8];

  assign start           = plan_valid && plan_fresh && top_written && allocate_ready
                        && (!reading || read_left == 7'd0);
  assign queue_pop       = start && plan_last;
  assign allocate        = start;
  assign allocate_top    = plan_position;
  assign allocate_last   = plan_last;

  // ----------------------------------------------------------
  // Read sequence
  // ----------------------------------------------------------
  // Reads run from the top of the segment down to its first word, one a
  // cycle, warm-up words first. The oldest untraced segment moves on
  // once the first word of the segment has been read.
  logic [8:0] read_pointer;
  logic [4:0] warm_count;
  logic [6:0] position;
  logic       read_bypass;
  logic       read_first;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_pointer <= 9'd0;
      read_left    <= 7'd0;
      warm_count   <= 5'd0;
      position     <= 7'd0;
      read_bypass  <= 1'b0;
      read_first   <= 1'b0;
      next_start   <= 9'd0;
      oldest       <= 9'd0;
    end else begin
      if (reading && read_left == 7'd0)
        oldest <= next_start;

      if (start) begin
        reading      <= 1'b1;
        read_pointer <= plan_read_top;
        read_left    <= plan_span;
        warm_count   <= plan_warm ? WARMUP[4:0] : 5'd0;
        position     <= plan_position;
        read_bypass  <= plan_bypass;
        read_first   <= 1'b1;
        next_start   <= plan_next;
      end else if (reading) begin
        read_pointer <= read_pointer - 9'd1;
        read_left    <= read_left - 7'd1;
        read_first   <= 1'b0;
        if (warm_count != 5'd0)
          warm_count <= warm_count - 5'd1;
        else
          position <= position - 7'd1;
        if (read_left == 7'd0)
          reading <= 1'b0;
      end
    end
  end

  assign read_enable  = {4{reading}};
  assign read_address = {4{read_pointer[7:0]}};

  // ----------------------------------------------------------
  // Tags beside the three-cycle read
  // ----------------------------------------------------------
  logic [2:0]      tag_warm;
  logic [2:0]      tag_end;
  logic [2:0]      tag_first;
  logic [2:0]      tag_bypass;
  logic [2:0][6:0] tag_position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      tag_valid <= 3'd0;
    else
      tag_valid <= {tag_valid[1:0], reading};
  end

  always_ff @(posedge gated_clk) begin
    tag_warm     <= {tag_warm[1:0], warm_count != 5'd0};
    tag_end      <= {tag_end[1:0], read_left == 7'd0};
    tag_first    <= {tag_first[1:0], read_first};
    tag_bypass   <= {tag_bypass[1:0], read_bypass};
    tag_position <= {tag_position[1:0], position};
  end

  // ----------------------------------------------------------
  // Best states
  // ----------------------------------------------------------
  // One entry for each warm-up top written and not yet traced. The ACS
  // array leads the oldest untraced segment by less than 256 words, and
  // warm-up tops lie at least 96 words apart, so two entries suffice.
  logic [1:0][5:0] best_entry;
  logic            best_write;
  logic            best_read;
  logic            best_take;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_write <= 1'b0;
      best_read  <= 1'b0;
    end else begin
      if (best_valid)
        best_write <= !best_write;
      if (best_take)
        best_read <= !best_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (best_valid)
      best_entry[best_write] <= best_state;
  end

  // ----------------------------------------------------------
  // Trace
  // ----------------------------------------------------------
  // The first word of a segment takes its start state in place of the
  // traced one: the best state ahead of a warm-up, state 0 otherwise.
  logic         data_valid;
  logic [127:0] read_word;
  logic [5:0]   state;
  logic [5:0]   trace_state;
  logic [1:0]   decision;

  assign data_valid  = &read_valid;
  assign read_word   = read_data;
  assign best_take   = data_valid && tag_first[2] && tag_warm[2];
  assign trace_state = !tag_first[2] ? state : (tag_warm[2] ? best_entry[best_read] : 6'd0);
  assign decision    = read_word[2*trace_state +: 2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      state <= 6'd0;
    else if (data_valid)
      state <= {trace_state[3:0], decision};
  end

  assign bits_write    = data_valid && !tag_warm[2];
  assign bits_position = tag_position[2];
  assign bits_value    = tag_bypass[2] ? read_data[0][1:0] : trace_state[5:4];
  assign segment_done  = data_valid && tag_end[2];

endmodule
