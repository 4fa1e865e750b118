// ============================================================
// cdec_depuncture_stream.sv  Ring word prefetch and value window
// ============================================================

module cdec_depuncture_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        data_clk,

  // Radio-block start
  input  logic        start,
  input  logic [3:0]  start_slot,
  input  logic [4:0]  start_last_word,
  output logic        done,

  // Ring reads
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [29:0] read_data,

  // Values in burst order
  input  logic [1:0]  pop,
  output logic        have_one,
  output logic        have_two,
  output logic [2:0]  head0,
  output logic [2:0]  head1
);

  // ----------------------------------------------------------
  // Word requests
  // ----------------------------------------------------------
  // The burst's words are read in order. At most two words are held or in
  // flight, which covers the read latency at two values a cycle. The grant
  // does not depend on the request, so a read is taken when both are high.
  logic        read_take;
  logic [3:0]  slot;
  logic [4:0]  word;
  logic [4:0]  last_word;
  logic [1:0]  in_flight;
  logic        word0_valid;
  logic        word1_valid;
  logic [1:0]  words_held;

  assign words_held   = 2'(word0_valid) + 2'(word1_valid) + in_flight;
  assign read_request = !done && (words_held < 2'd2);
  assign read_address = {slot, word};
  assign read_take    = read_request && read_grant;

  always_ff @(posedge data_clk) begin
    if (start) begin
      slot      <= start_slot;
      last_word <= start_last_word;
      word      <= 5'd0;
    end else if (read_take) begin
      word <= word + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b1;
      in_flight <= '0;
    end else begin
      if (start)
        done <= 1'b0;
      else if (read_take && word == last_word)
        done <= 1'b1;
      in_flight <= in_flight + 2'(read_take) - 2'(read_valid);
    end
  end

  // ----------------------------------------------------------
  // Window of two words
  // ----------------------------------------------------------
  logic [29:0] word0;
  logic [29:0] word1;
  logic [3:0]  field;
  logic [4:0]  field_sum;
  logic        shift;
  logic        word0_after;
  logic [10:0][2:0] window;

  assign field_sum   = {1'b0, field} + 5'(pop);
  assign shift       = field_sum >= 5'd10;
  assign word0_after = shift ? word1_valid : word0_valid;

  assign have_one = word0_valid;
  assign have_two = word0_valid && (field != 4'd9 || word1_valid);
  assign window   = {word1[2:0], word0};
  assign head0    = window[field];
  assign head1    = window[field + 4'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      field       <= '0;
    end else if (start) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      field       <= '0;
    end else begin
      field       <= shift ? 4'(field_sum - 5'd10) : field_sum[3:0];
      word0_valid <= word0_after || read_valid;
      word1_valid <= (!shift && word1_valid) || (read_valid && word0_after);
    end
  end

  always_ff @(posedge data_clk) begin
    if (read_valid && !word0_after)
      word0 <= read_data;
    else if (shift)
      word0 <= word1;
    if (read_valid && word0_after)
      word1 <= read_data;
  end

endmodule
