// ============================================================
// cdec_depuncture_combine.sv  IR combining and IR word write-back
// ============================================================

module cdec_depuncture_combine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             data_clk,

  // Step from the read pipeline
  input  logic             step_valid,
  input  logic [5:0][2:0]  step_raw,
  input  logic             step_last,
  input  logic             step_first,
  input  logic [1:0]       step_phase,
  input  logic             step_store,
  input  logic             step_combine,
  input  logic             step_fetched,
  input  logic             step_fetch_bank,
  input  logic [1:0]       step_slot,
  input  logic [1:0][31:0] fetch_data,
  output logic [5:0][3:0]  step_out,

  // IR write-back
  output logic             store_request,
  output logic             store_bank,
  output logic [8:0]       store_address,
  output logic [31:0]      store_data,
  output logic             busy
);

  // ----------------------------------------------------------
  // IR values of the step
  // ----------------------------------------------------------
  // Step s takes mother values 6s to 6s+5. With s mod 4 as the phase, they
  // start at value 0 of the word fetched for this step (phase 0), or at
  // value 6, 4 or 2 of the word fetched before it.
  logic [31:0]      carry;
  logic [31:0]      fetched;
  logic [15:0][3:0] window;
  logic [3:0]       offset;
  logic [5:0][3:0]  held;

  assign fetched = fetch_data[step_fetch_bank];
  assign window  = {fetched, carry};

  always_comb begin
    case (step_phase)
      2'd0:    offset = 4'd8;
      2'd1:    offset = 4'd6;
      2'd2:    offset = 4'd4;
      default: offset = 4'd2;
    endcase
    for (int i = 0; i < 6; i++)
      held[i] = window[offset + 4'(i)];
  end

  // ----------------------------------------------------------
  // Combine with saturation
  // ----------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic signed [4:0] sum;
      sum = 5'(signed'(step_raw[i])) + (step_combine ? 5'(signed'(held[i])) : 5'sd0);
      if (sum > 5'sd7)
        step_out[i] = 4'd7;
      else if (sum < -5'sd8)
        step_out[i] = 4'd8;
      else
        step_out[i] = sum[3:0];
    end
  end

  // ----------------------------------------------------------
  // Word assembly
  // ----------------------------------------------------------
  logic [23:0] assembly;
  logic [1:0]  slot;
  logic [7:0]  store_word;
  logic        flush;
  logic        store_load;
  logic [31:0] store_value;
  logic [1:0]  store_slot;
  logic [8:0]  slot_base;

  assign store_load = flush || (step_valid && step_store && step_phase != 2'd0);
  assign store_slot = flush ? slot : step_slot;

  always_comb begin
    case (store_slot)
      2'd0:    slot_base = 9'd0;
      2'd1:    slot_base = 9'd115;
      2'd2:    slot_base = 9'd230;
      default: slot_base = 9'd345;
    endcase
    if (flush) begin
      store_value = {carry[31:16], assembly[15:0]};
    end else begin
      case (step_phase)
        2'd1:    store_value = {step_out[1], step_out[0], assembly[23:0]};
        2'd2:    store_value = {step_out[3], step_out[2], step_out[1], step_out[0], assembly[15:0]};
        default: store_value = {step_out[5], step_out[4], step_out[3], step_out[2], step_out[1], step_out[0], assembly[7:0]};
      endcase
    end
  end

  always_ff @(posedge data_clk) begin
    if (step_valid) begin
      slot <= step_slot;
      if (step_fetched)
        carry <= fetched;
      case (step_phase)
        2'd0:    assembly <= step_out;
        2'd1:    assembly <= {8'd0, step_out[5], step_out[4], step_out[3], step_out[2]};
        2'd2:    assembly <= {16'd0, step_out[5], step_out[4]};
        default: assembly <= '0;
      endcase
    end

    if (step_valid && step_first)
      store_word <= 8'd0;
    else if (store_load)
      store_word <= store_word + 8'd1;

    if (store_load) begin
      store_bank    <= store_word[0];
      store_address <= slot_base + 9'(store_word[7:1]);
      store_data    <= store_value;
    end
  end

  // The last step leaves four values of a partial word, written a cycle
  // later with the upper four values as fetched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush         <= 1'b0;
      store_request <= 1'b0;
    end else begin
      flush         <= step_valid && step_store && step_last;
      store_request <= store_load;
    end
  end

  assign busy = flush || store_request;

endmodule
