// ============================================================
// cdec_depuncture_walk.sv  Puncturing walk, one radix-4 step a cycle
// ============================================================

module cdec_depuncture_walk
  import cdec_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            data_clk,

  // Block start
  input  logic            start,
  input  logic [3:0]      start_cs,
  input  logic [1:0]      start_puncturing,
  input  logic [1:0]      start_bank,
  input  logic            start_pair,
  output logic            busy,

  // Step plan
  output logic            plan_valid,
  input  logic            plan_take,
  output logic [5:0]      plan_transmit,
  output logic [5:0][2:0] plan_select,
  output logic [1:0]      plan_rotation,
  output logic [1:0]      plan_partner,
  output logic            plan_pair,
  output logic [3:0][1:0] plan_pops,
  output logic            plan_first,
  output logic            plan_last,
  output logic [1:0]      plan_phase
);

  // ----------------------------------------------------------
  // Scheme constants
  // ----------------------------------------------------------
  // Residue advance over one step, (values per step x T) mod M
  function automatic logic [10:0] step_advance(input logic [3:0] cs);
    case (cs)
      CS2:     return 11'd60;
      CS3:     return 11'd472;
      MCS1:    return 11'd468;
      MCS2:    return 11'd36;
      MCS3:    return 11'd336;
      MCS5:    return 11'd468;
      MCS6:    return 11'd144;
      MCS7:    return 11'd864;
      MCS8:    return 11'd288;
      default: return 11'd0;
    endcase
  endfunction

  // Offset of puncturing scheme P2, M / P
  function automatic logic [10:0] offset_unit(input logic [3:0] cs);
    case (cs)
      MCS1:    return 11'd294;
      MCS2:    return 11'd366;
      MCS3:    return 11'd316;
      MCS4:    return 11'd372;
      MCS5:    return 11'd702;
      MCS6:    return 11'd918;
      MCS7:    return 11'd468;
      MCS8:    return 11'd564;
      MCS9:    return 11'd612;
      default: return 11'd0;
    endcase
  endfunction

  // ----------------------------------------------------------
  // Block parameters
  // ----------------------------------------------------------
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_INIT,
    WALK_RUN
  } walk_state_t;

  walk_state_t state;
  logic [2:0]  init_count;
  logic        exhausted;

  logic [10:0] transmitted;
  logic [10:0] threshold;
  logic [10:0] advance;
  logic [10:0] advance_wrap;
  logic [8:0]  last_step;
  logic [2:0]  step_values;
  logic        extra_step;
  logic        pair;

  logic [10:0] mother;
  logic [10:0] unit;
  logic [10:0] offset;

  assign mother = scheme_mother(start_cs);
  assign unit   = offset_unit(start_cs);

  always_comb begin
    case (start_puncturing)
      2'd1:    offset = unit;
      2'd2:    offset = {unit[9:0], 1'b0};
      default: offset = 11'd0;
    endcase
  end

  always_ff @(posedge data_clk) begin
    if (start) begin
      transmitted  <= scheme_transmitted(start_cs);
      threshold    <= mother - scheme_transmitted(start_cs);
      advance      <= step_advance(start_cs);
      advance_wrap <= mother - step_advance(start_cs);
      last_step    <= scheme_steps(start_cs) - 9'd1;
      step_values  <= scheme_is_mcs(start_cs) ? 3'd6 : ((start_cs == CS4) ? 3'd2 : 3'd4);
      extra_step   <= scheme_code(start_cs) == CODE_CS;
      pair         <= start_pair;
    end
  end

  // ----------------------------------------------------------
  // Residues
  // ----------------------------------------------------------
  // Residue i holds (j x T + o) mod M for mother value j = 6s + i of the
  // next step s. Value j is transmitted when its residue is at least M - T.
  // The start loads o into the chain, and each of the five start cycles
  // that follow shifts it and adds T to the residue entering at the top.
  logic [10:0]      top_next;
  logic [5:0][10:0] residue;
  logic [8:0]       step;
  logic [1:0]       rotation;
  logic [1:0]       partner;
  logic [1:0]       rotation_next;
  logic [1:0]       partner_next;
  logic             plan_load;
  logic [5:0]       transmit;
  logic [5:0][2:0]  select;
  logic [2:0]       transmit_count;
  logic [3:0][1:0]  logical_pops;
  logic [3:0][1:0]  bank_pops;
  logic             extra;

  assign top_next = (residue[5] >= threshold) ? residue[5] - threshold : residue[5] + transmitted;

  always_ff @(posedge data_clk) begin
    if (start) begin
      residue[5] <= offset;
      step       <= 9'd0;
      rotation   <= start_bank;
      partner    <= start_bank + 2'd1;
    end else if (state == WALK_INIT) begin
      for (int i = 0; i < 5; i++)
        residue[i] <= residue[i+1];
      residue[5] <= top_next;
    end else if (plan_load) begin
      for (int i = 0; i < 6; i++)
        residue[i] <= (residue[i] >= advance_wrap) ? residue[i] - advance_wrap : residue[i] + advance;
      step     <= step + 9'd1;
      rotation <= rotation_next;
      partner  <= partner_next;
    end
  end

  // ----------------------------------------------------------
  // Step plan
  // ----------------------------------------------------------
  assign extra = extra_step && (step == last_step);

  always_comb begin
    for (int i = 0; i < 6; i++)
      transmit[i] = (3'(i) < step_values) && !extra && (residue[i] >= threshold);

    // Transmitted values ahead of each mother position
    for (int i = 0; i < 6; i++) begin
      select[i] = 3'd0;
      for (int k = 0; k < 5; k++)
        if (k < i)
          select[i] = select[i] + 3'(transmit[k]);
    end
    transmit_count = 3'(transmit[0]) + 3'(transmit[1]) + 3'(transmit[2]) +
                     3'(transmit[3]) + 3'(transmit[4]) + 3'(transmit[5]);

    // Transmitted value m of the step comes from bank rotation + m. For
    // MCS-8 and MCS-9 it comes from the rotation bank for even m and from
    // its partner for odd m, and the two swap after an odd count.
    if (pair) begin
      for (int m = 0; m < 2; m++)
        logical_pops[m] = 2'(transmit_count > 3'(m)) + 2'(transmit_count > 3'(m + 2));
      logical_pops[2] = 2'd0;
      logical_pops[3] = 2'd0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_pops[bank] = 2'd0;
        if (2'(bank) == rotation)
          bank_pops[bank] = logical_pops[0];
        if (2'(bank) == partner)
          bank_pops[bank] = logical_pops[1];
      end
      rotation_next = transmit_count[0] ? partner : rotation;
      partner_next  = transmit_count[0] ? rotation : partner;
    end else begin
      for (int m = 0; m < 4; m++)
        logical_pops[m] = 2'(transmit_count > 3'(m)) + 2'(transmit_count > 3'(m + 4));
      for (int bank = 0; bank < 4; bank++)
        bank_pops[bank] = logical_pops[2'(bank) - rotation];
      rotation_next = rotation + 2'(transmit_count);
      partner_next  = rotation + 2'(transmit_count) + 2'd1;
    end
  end

  assign plan_load = (state == WALK_RUN) && !exhausted && (!plan_valid || plan_take);

  always_ff @(posedge data_clk) begin
    if (plan_load) begin
      plan_transmit <= transmit;
      plan_select   <= select;
      plan_rotation <= rotation;
      plan_partner  <= partner;
      plan_pair     <= pair;
      plan_pops     <= bank_pops;
      plan_first    <= step == 9'd0;
      plan_last     <= step == last_step;
      plan_phase    <= step[1:0];
    end
  end

  // ----------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WALK_IDLE;
      init_count <= '0;
      exhausted  <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (start) begin
            state      <= WALK_INIT;
            init_count <= '0;
            exhausted  <= 1'b0;
          end
        end
        WALK_INIT: begin
          init_count <= init_count + 3'd1;
          if (init_count == 3'd4)
            state <= WALK_RUN;
        end
        default: begin
          if (plan_load) begin
            plan_valid <= 1'b1;
            exhausted  <= step == last_step;
          end else if (plan_take) begin
            plan_valid <= 1'b0;
            if (exhausted)
              state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != WALK_IDLE;

endmodule
