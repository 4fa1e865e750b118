// ============================================================
// cdec_pkg.sv  Decoder sizes, scheme tables and shared types
// ============================================================

package cdec_pkg;

  // ----------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------
  localparam int STATES_PER_CYCLE = 32;
  localparam int SEGMENT_WORDS    = 96;
  localparam int WARMUP_WORDS     = 24;
  localparam int QUEUE_ENTRIES    = 8;

  // ----------------------------------------------------------
  // Coding-scheme codes (eqP_cs)
  // ----------------------------------------------------------
  localparam logic [3:0] CS1  = 4'd0;
  localparam logic [3:0] CS2  = 4'd1;
  localparam logic [3:0] CS3  = 4'd2;
  localparam logic [3:0] CS4  = 4'd3;
  localparam logic [3:0] MCS1 = 4'd4;
  localparam logic [3:0] MCS2 = 4'd5;
  localparam logic [3:0] MCS3 = 4'd6;
  localparam logic [3:0] MCS4 = 4'd7;
  localparam logic [3:0] MCS5 = 4'd8;
  localparam logic [3:0] MCS6 = 4'd9;
  localparam logic [3:0] MCS7 = 4'd10;
  localparam logic [3:0] MCS8 = 4'd11;
  localparam logic [3:0] MCS9 = 4'd12;

  // Viterbi step codes
  localparam logic [1:0] CODE_MCS    = 2'd0;
  localparam logic [1:0] CODE_CS     = 2'd1;
  localparam logic [1:0] CODE_BYPASS = 2'd2;

  function automatic logic scheme_valid(input logic [3:0] cs);
    return cs <= MCS9;
  endfunction

  function automatic logic scheme_is_mcs(input logic [3:0] cs);
    return cs >= MCS1 && cs <= MCS9;
  endfunction

  function automatic logic [1:0] scheme_code(input logic [3:0] cs);
    if (cs == CS4)
      return CODE_BYPASS;
    if (cs < CS4)
      return CODE_CS;
    return CODE_MCS;
  endfunction

  // RLC blocks per radio block
  function automatic logic [1:0] scheme_blocks(input logic [3:0] cs);
    return (cs >= MCS7 && cs <= MCS9) ? 2'd2 : 2'd1;
  endfunction

  // MCS-8 and MCS-9 put RLC block r in bursts 2r and 2r+1
  function automatic logic scheme_paired(input logic [3:0] cs);
    return cs == MCS8 || cs == MCS9;
  endfunction

  // Bursts whose last beat completes RLC blocks
  function automatic logic burst_completes(input logic [3:0] cs, input logic [1:0] burst);
    return burst == 2'd3 || (burst == 2'd1 && scheme_paired(cs));
  endfunction

  // ----------------------------------------------------------
  // Per RLC block: data bits K, CRC bits L, steps N,
  // mother length M, transmitted values T
  // ----------------------------------------------------------
  function automatic logic [9:0] scheme_data_bits(input logic [3:0] cs);
    case (cs)
      CS1:     return 10'd184;
      CS2:     return 10'd274;
      CS3:     return 10'd318;
      CS4:     return 10'd440;
      MCS1:    return 10'd178;
      MCS2:    return 10'd226;
      MCS3:    return 10'd298;
      MCS4:    return 10'd354;
      MCS5:    return 10'd450;
      MCS6:    return 10'd594;
      MCS7:    return 10'd450;
      MCS8:    return 10'd546;
      MCS9:    return 10'd594;
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [5:0] scheme_crc_bits(input logic [3:0] cs);
    if (cs == CS1)
      return 6'd40;
    if (cs <= CS4)
      return 6'd16;
    return 6'd12;
  endfunction

  function automatic logic [8:0] scheme_steps(input logic [3:0] cs);
    case (cs)
      CS1:     return 9'd115;
      CS2:     return 9'd148;
      CS3:     return 9'd170;
      CS4:     return 9'd228;
      MCS1:    return 9'd98;
      MCS2:    return 9'd122;
      MCS3:    return 9'd158;
      MCS4:    return 9'd186;
      MCS5:    return 9'd234;
      MCS6:    return 9'd306;
      MCS7:    return 9'd234;
      MCS8:    return 9'd282;
      MCS9:    return 9'd306;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [10:0] scheme_mother(input logic [3:0] cs);
    case (cs)
      CS1:     return 11'd456;
      CS2:     return 11'd588;
      CS3:     return 11'd676;
      CS4:     return 11'd456;
      MCS1:    return 11'd588;
      MCS2:    return 11'd732;
      MCS3:    return 11'd948;
      MCS4:    return 11'd1116;
      MCS5:    return 11'd1404;
      MCS6:    return 11'd1836;
      MCS7:    return 11'd1404;
      MCS8:    return 11'd1692;
      MCS9:    return 11'd1836;
      default: return 11'd0;
    endcase
  endfunction

  function automatic logic [10:0] scheme_transmitted(input logic [3:0] cs);
    case (cs)
      CS1, CS2, CS3, CS4:       return 11'd456;
      MCS1, MCS2, MCS3, MCS4:   return 11'd372;
      MCS5, MCS6:               return 11'd1248;
      MCS7, MCS8, MCS9:         return 11'd612;
      default:                  return 11'd0;
    endcase
  endfunction

  // Values and beats per burst
  function automatic logic [8:0] scheme_burst_values(input logic [3:0] cs);
    case (cs)
      CS1, CS2, CS3, CS4:       return 9'd114;
      MCS1, MCS2, MCS3, MCS4:   return 9'd93;
      MCS5, MCS6:               return 9'd312;
      MCS7, MCS8, MCS9:         return 9'd306;
      default:                  return 9'd0;
    endcase
  endfunction

  function automatic logic [5:0] scheme_burst_beats(input logic [3:0] cs);
    case (cs)
      CS1, CS2, CS3, CS4:       return 6'd15;
      MCS1, MCS2, MCS3, MCS4:   return 6'd12;
      default:                  return 6'd39;
    endcase
  endfunction

  // ----------------------------------------------------------
  // Puncturing: schemes per MCS and residue offset
  // ----------------------------------------------------------
  function automatic logic [1:0] scheme_puncturings(input logic [3:0] cs);
    case (cs)
      MCS1, MCS2, MCS5, MCS6:   return 2'd2;
      MCS3, MCS4, MCS7, MCS8,
      MCS9:                     return 2'd3;
      default:                  return 2'd1;
    endcase
  endfunction

  // Puncturing scheme as applied: one the MCS lacks is taken as P1
  function automatic logic [1:0] applied_puncturing(input logic [3:0] cs, input logic [1:0] ps);
    if (!scheme_is_mcs(cs))
      return 2'd0;
    if (ps >= scheme_puncturings(cs))
      return 2'd0;
    return ps;
  endfunction

  function automatic logic [10:0] puncturing_offset(input logic [3:0] cs, input logic [1:0] ps);
    logic [12:0] scaled;
    logic [1:0]  applied;
    applied = applied_puncturing(cs, ps);
    scaled  = 13'(applied) * 13'(scheme_mother(cs));
    return 11'(scaled / 13'(scheme_puncturings(cs)));
  endfunction

  // ----------------------------------------------------------
  // Shared records
  // ----------------------------------------------------------

  // Block queue entry: a radio block, or one RLC block of MCS-8 and MCS-9
  typedef struct packed {
    logic       dropped;
    logic       length_error;
    logic [3:0] cs;
    logic [3:0] ctx;
    logic       carrier;
    logic       rlc_index;
    logic [9:0] rlc;
  } queue_entry_t;

  // Block descriptor, one RLC block, depuncture unit to check unit
  typedef struct packed {
    logic       dropped;
    logic       length_error;
    logic [3:0] cs;
    logic [3:0] ctx;
    logic       carrier;
    logic       rlc_index;
    logic [1:0] puncturing;
    logic       ir_used;
    logic [1:0] ir_slot;
    logic       combine;
    logic       empty_combine;
  } block_desc_t;

endpackage
