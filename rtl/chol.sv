// Inverse Cholesky factor

module chol
  import pucch_pkg::*;
#(
  parameter int TAG_W = $clog2(back_end_slots(NUM_MULT))
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [3:0][19:0] in_diag,
  input  logic [5:0][19:0] in_off_re,
  input  logic [5:0][19:0] in_off_im,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0][19:0] out_wdiag,
  output logic [5:0][19:0] out_woff_re,
  output logic [5:0][19:0] out_woff_im,
  output logic [4:0]       out_wexp,
  output logic [TAG_W-1:0] out_tag
);

  // operand codes: 0-11 factor entries, 12-15 diagonal slots, 16-27 inverse entries
  localparam logic [4:0] L10_RE = 5'd0;
  localparam logic [4:0] L10_IM = 5'd1;
  localparam logic [4:0] L20_RE = 5'd2;
  localparam logic [4:0] L20_IM = 5'd3;
  localparam logic [4:0] L21_RE = 5'd4;
  localparam logic [4:0] L21_IM = 5'd5;
  localparam logic [4:0] L30_RE = 5'd6;
  localparam logic [4:0] L30_IM = 5'd7;
  localparam logic [4:0] L31_RE = 5'd8;
  localparam logic [4:0] L31_IM = 5'd9;
  localparam logic [4:0] L32_RE = 5'd10;
  localparam logic [4:0] L32_IM = 5'd11;
  localparam logic [4:0] DIAG0 = 5'd12;
  localparam logic [4:0] DIAG1 = 5'd13;
  localparam logic [4:0] DIAG2 = 5'd14;
  localparam logic [4:0] DIAG3 = 5'd15;
  localparam logic [4:0] W10_RE = 5'd16;
  localparam logic [4:0] W10_IM = 5'd17;
  localparam logic [4:0] W20_RE = 5'd18;
  localparam logic [4:0] W20_IM = 5'd19;
  localparam logic [4:0] W21_RE = 5'd20;
  localparam logic [4:0] W21_IM = 5'd21;
  localparam logic [4:0] W30_RE = 5'd22;
  localparam logic [4:0] W30_IM = 5'd23;
  localparam logic [4:0] W31_RE = 5'd24;
  localparam logic [4:0] W31_IM = 5'd25;
  localparam logic [4:0] W32_RE = 5'd26;
  localparam logic [4:0] W32_IM = 5'd27;

  // scaler operations
  localparam logic [1:0] RECIPROCAL = 2'd1;
  localparam logic [1:0] FACTOR = 2'd2;
  localparam logic [1:0] INVERSE = 2'd3;

  // program counts and limits
  localparam logic [6:0] LAST_COUNT = 7'd65;
  localparam logic [19:0] PIVOT_MIN = 20'd4;
  localparam logic [7:0] EXP_ZERO = 8'h80;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [4:0] entry;
    logic [1:0] row;
    logic [1:0] column;
  } scaler_op_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] entry;
    logic [1:0] row;
    logic [1:0] column;
  } scaler_side_t;

  typedef struct packed {
    logic       valid;
    logic       sum;
    logic       first;
    logic       last;
    logic       neg;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] dest;
    logic [1:0] column;
  } mac_op_t;

  typedef struct packed {
    logic       sum;
    logic       first;
    logic       last;
    logic       neg;
    logic [4:0] dest;
  } mac_side_t;

  // program entries
  function automatic scaler_op_t reciprocal(input logic [1:0] pivot);
    reciprocal = '{valid: 1'b1, kind: RECIPROCAL, entry: 5'd0, row: pivot, column: 2'd0};
  endfunction

  function automatic scaler_op_t scale_factor(input logic [4:0] entry, input logic [1:0] column);
    scale_factor = '{valid: 1'b1, kind: FACTOR, entry: entry, row: column, column: column};
  endfunction

  function automatic scaler_op_t scale_inverse(input logic [4:0] entry, input logic [1:0] row, input logic [1:0] column);
    scale_inverse = '{valid: 1'b1, kind: INVERSE, entry: entry, row: row, column: column};
  endfunction

  function automatic mac_op_t update(input logic [4:0] a, input logic [4:0] b, input logic [4:0] dest,
                                     input logic first, input logic last, input logic neg);
    update = '{valid: 1'b1, sum: 1'b0, first: first, last: last, neg: neg, a: a, b: b, dest: dest, column: 2'd0};
  endfunction

  function automatic mac_op_t sum(input logic [4:0] a, input logic [4:0] b, input logic [4:0] dest,
                                  input logic [1:0] column, input logic first, input logic last, input logic neg);
    sum = '{valid: 1'b1, sum: 1'b1, first: first, last: last, neg: neg, a: a, b: b, dest: dest, column: column};
  endfunction

  // scaler program
  function automatic scaler_op_t scaler_program(input logic [6:0] count);
    scaler_op_t op;
    op = '0;
    case (count)
      7'd1: op = reciprocal(2'd0);
      7'd5: op = scale_factor(L10_RE, 2'd0);
      7'd6: op = scale_factor(L10_IM, 2'd0);
      7'd7: op = scale_factor(L20_RE, 2'd0);
      7'd8: op = scale_factor(L20_IM, 2'd0);
      7'd9: op = scale_factor(L30_RE, 2'd0);
      7'd10: op = scale_factor(L30_IM, 2'd0);
      7'd15: op = reciprocal(2'd1);
      7'd19: op = scale_factor(L21_RE, 2'd1);
      7'd20: op = scale_factor(L21_IM, 2'd1);
      7'd21: op = scale_inverse(W10_RE, 2'd1, 2'd0);
      7'd22: op = scale_inverse(W10_IM, 2'd1, 2'd0);
      7'd23: op = scale_factor(L31_RE, 2'd1);
      7'd24: op = scale_factor(L31_IM, 2'd1);
      7'd29: op = reciprocal(2'd2);
      7'd33: op = scale_inverse(W21_IM, 2'd2, 2'd1);
      7'd34: op = scale_factor(L32_RE, 2'd2);
      7'd35: op = scale_factor(L32_IM, 2'd2);
      7'd36: op = scale_inverse(W20_RE, 2'd2, 2'd0);
      7'd37: op = scale_inverse(W20_IM, 2'd2, 2'd0);
      7'd38: op = scale_inverse(W21_RE, 2'd2, 2'd1);
      7'd44: op = reciprocal(2'd3);
      7'd51: op = scale_inverse(W32_IM, 2'd3, 2'd2);
      7'd52: op = scale_inverse(W32_RE, 2'd3, 2'd2);
      7'd53: op = scale_inverse(W30_RE, 2'd3, 2'd0);
      7'd54: op = scale_inverse(W31_IM, 2'd3, 2'd1);
      7'd56: op = scale_inverse(W31_RE, 2'd3, 2'd1);
      7'd57: op = scale_inverse(W30_IM, 2'd3, 2'd0);
      default: op = '0;
    endcase
    scaler_program = op;
  endfunction

  // Each pivot is normalized one count before its reciprocal issues.
  function automatic logic [2:0] normalize_program(input logic [6:0] count);
    case (count)
      7'd0: normalize_program = {1'b1, 2'd0};
      7'd14: normalize_program = {1'b1, 2'd1};
      7'd28: normalize_program = {1'b1, 2'd2};
      7'd43: normalize_program = {1'b1, 2'd3};
      default: normalize_program = 3'd0;
    endcase
  endfunction

  // first multiply-accumulate program
  function automatic mac_op_t mac0_program(input logic [6:0] count);
    mac_op_t op;
    op = '0;
    case (count)
      7'd9: op = update(L10_RE, L10_RE, DIAG1, 1'b1, 1'b0, 1'b1);
      7'd10: op = update(L10_IM, L10_IM, DIAG1, 1'b0, 1'b1, 1'b1);
      7'd11: op = sum(L10_RE, DIAG0, W10_RE, 2'd0, 1'b1, 1'b1, 1'b0);
      7'd12: op = update(L20_RE, L10_RE, L21_RE, 1'b1, 1'b0, 1'b1);
      7'd13: op = update(L20_IM, L10_IM, L21_RE, 1'b0, 1'b1, 1'b1);
      7'd14: op = update(L30_RE, L10_RE, L31_RE, 1'b1, 1'b0, 1'b1);
      7'd15: op = update(L30_IM, L10_IM, L31_RE, 1'b0, 1'b1, 1'b1);
      7'd16: op = update(L20_RE, L20_RE, DIAG2, 1'b1, 1'b0, 1'b1);
      7'd17: op = update(L20_IM, L20_IM, DIAG2, 1'b0, 1'b1, 1'b1);
      7'd18: op = update(L30_RE, L20_RE, L32_RE, 1'b1, 1'b0, 1'b1);
      7'd19: op = update(L30_IM, L20_IM, L32_RE, 1'b0, 1'b1, 1'b1);
      7'd23: op = update(L21_RE, L21_RE, DIAG2, 1'b1, 1'b0, 1'b1);
      7'd24: op = update(L21_IM, L21_IM, DIAG2, 1'b0, 1'b1, 1'b1);
      7'd25: op = sum(L21_RE, DIAG1, W21_RE, 2'd1, 1'b1, 1'b1, 1'b0);
      7'd26: op = sum(L20_IM, DIAG0, W20_IM, 2'd0, 1'b1, 1'b0, 1'b0);
      7'd27: op = sum(L21_RE, W10_IM, W20_IM, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd28: op = sum(L21_IM, W10_RE, W20_IM, 2'd0, 1'b0, 1'b1, 1'b0);
      7'd29: op = update(L31_RE, L21_RE, L32_RE, 1'b1, 1'b0, 1'b1);
      7'd30: op = update(L31_IM, L21_IM, L32_RE, 1'b0, 1'b1, 1'b1);
      7'd31: op = update(L31_RE, L31_RE, DIAG3, 1'b1, 1'b0, 1'b1);
      7'd32: op = update(L31_IM, L31_IM, DIAG3, 1'b0, 1'b1, 1'b1);
      7'd38: op = update(L32_RE, L32_RE, DIAG3, 1'b1, 1'b0, 1'b1);
      7'd39: op = update(L32_IM, L32_IM, DIAG3, 1'b0, 1'b1, 1'b1);
      7'd40: op = sum(L32_RE, DIAG2, W32_RE, 2'd2, 1'b1, 1'b1, 1'b0);
      7'd41: op = sum(L30_RE, DIAG0, W30_RE, 2'd0, 1'b1, 1'b0, 1'b0);
      7'd42: op = sum(L31_RE, W10_RE, W30_RE, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd43: op = sum(L31_IM, W10_IM, W30_RE, 2'd0, 1'b0, 1'b0, 1'b1);
      7'd44: op = sum(L32_RE, W20_RE, W30_RE, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd45: op = sum(L32_IM, W20_IM, W30_RE, 2'd0, 1'b0, 1'b1, 1'b1);
      7'd46: op = sum(L31_IM, DIAG1, W31_IM, 2'd1, 1'b1, 1'b0, 1'b0);
      7'd47: op = sum(L32_RE, W21_IM, W31_IM, 2'd1, 1'b0, 1'b0, 1'b0);
      7'd48: op = sum(L32_IM, W21_RE, W31_IM, 2'd1, 1'b0, 1'b1, 1'b0);
      default: op = '0;
    endcase
    mac0_program = op;
  endfunction

  // second multiply-accumulate program
  function automatic mac_op_t mac1_program(input logic [6:0] count);
    mac_op_t op;
    op = '0;
    case (count)
      7'd10: op = sum(L10_IM, DIAG0, W10_IM, 2'd0, 1'b1, 1'b1, 1'b0);
      7'd12: op = update(L20_IM, L10_RE, L21_IM, 1'b1, 1'b0, 1'b1);
      7'd13: op = update(L20_RE, L10_IM, L21_IM, 1'b0, 1'b1, 1'b0);
      7'd14: op = update(L30_IM, L10_RE, L31_IM, 1'b1, 1'b0, 1'b1);
      7'd15: op = update(L30_RE, L10_IM, L31_IM, 1'b0, 1'b1, 1'b0);
      7'd16: op = update(L30_IM, L20_RE, L32_IM, 1'b1, 1'b0, 1'b1);
      7'd17: op = update(L30_RE, L20_IM, L32_IM, 1'b0, 1'b1, 1'b0);
      7'd18: op = update(L30_RE, L30_RE, DIAG3, 1'b1, 1'b0, 1'b1);
      7'd19: op = update(L30_IM, L30_IM, DIAG3, 1'b0, 1'b1, 1'b1);
      7'd24: op = sum(L21_IM, DIAG1, W21_IM, 2'd1, 1'b1, 1'b1, 1'b0);
      7'd26: op = sum(L20_RE, DIAG0, W20_RE, 2'd0, 1'b1, 1'b0, 1'b0);
      7'd27: op = sum(L21_RE, W10_RE, W20_RE, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd28: op = sum(L21_IM, W10_IM, W20_RE, 2'd0, 1'b0, 1'b1, 1'b1);
      7'd29: op = update(L31_IM, L21_RE, L32_IM, 1'b1, 1'b0, 1'b1);
      7'd30: op = update(L31_RE, L21_IM, L32_IM, 1'b0, 1'b1, 1'b0);
      7'd39: op = sum(L32_IM, DIAG2, W32_IM, 2'd2, 1'b1, 1'b1, 1'b0);
      7'd41: op = sum(L30_IM, DIAG0, W30_IM, 2'd0, 1'b1, 1'b0, 1'b0);
      7'd42: op = sum(L31_RE, W10_IM, W30_IM, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd43: op = sum(L31_IM, W10_RE, W30_IM, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd44: op = sum(L32_RE, W20_IM, W30_IM, 2'd0, 1'b0, 1'b0, 1'b0);
      7'd45: op = sum(L32_IM, W20_RE, W30_IM, 2'd0, 1'b0, 1'b1, 1'b0);
      7'd46: op = sum(L31_RE, DIAG1, W31_RE, 2'd1, 1'b1, 1'b0, 1'b0);
      7'd47: op = sum(L32_RE, W21_RE, W31_RE, 2'd1, 1'b0, 1'b0, 1'b0);
      7'd48: op = sum(L32_IM, W21_IM, W31_RE, 2'd1, 1'b0, 1'b1, 1'b1);
      default: op = '0;
    endcase
    mac1_program = op;
  endfunction

  // Four aligners take the 16 values in steps 0 to 3, the diagonal first.
  function automatic logic [2:0] align_program(input logic [6:0] count);
    case (count)
      7'd61: align_program = {1'b1, 2'd0};
      7'd62: align_program = {1'b1, 2'd1};
      7'd63: align_program = {1'b1, 2'd2};
      7'd64: align_program = {1'b1, 2'd3};
      default: align_program = 3'd0;
    endcase
  endfunction

  // A start lands two counts after the grant. Offsets of 40, 54 and 57 or more
  // from the running RB meet none of its operations.
  function automatic logic start_allowed(input logic [6:0] count);
    start_allowed = (count == 7'd38) || (count == 7'd52) || (count >= 7'd55);
  endfunction

  // seed table: B in units of 2^-21, C in units of 2^-19
  function automatic logic [40:0] seed(input logic [5:0] index);
    case (index)
      6'd0: seed = {22'd2144808, 19'd512281};
      6'd1: seed = {22'd2233059, 19'd489513};
      6'd2: seed = {22'd2312319, 19'd468382};
      6'd3: seed = {22'd2383579, 19'd448730};
      6'd4: seed = {22'd2447702, 19'd430414};
      6'd5: seed = {22'd2505439, 19'd413311};
      6'd6: seed = {22'd2557452, 19'd397312};
      6'd7: seed = {22'd2604318, 19'd382319};
      6'd8: seed = {22'd2646550, 19'd368245};
      6'd9: seed = {22'd2684598, 19'd355015};
      6'd10: seed = {22'd2718865, 19'd342558};
      6'd11: seed = {22'd2749704, 19'd330813};
      6'd12: seed = {22'd2777435, 19'd319724};
      6'd13: seed = {22'd2802340, 19'd309241};
      6'd14: seed = {22'd2824672, 19'd299319};
      6'd15: seed = {22'd2844660, 19'd289916};
      6'd16: seed = {22'd2862507, 19'd280996};
      6'd17: seed = {22'd2878399, 19'd272523};
      6'd18: seed = {22'd2892500, 19'd264468};
      6'd19: seed = {22'd2904962, 19'd256803};
      6'd20: seed = {22'd2915921, 19'd249500};
      6'd21: seed = {22'd2925499, 19'd242537};
      6'd22: seed = {22'd2933810, 19'd235892};
      6'd23: seed = {22'd2940954, 19'd229545};
      6'd24: seed = {22'd2947025, 19'd223478};
      6'd25: seed = {22'd2952107, 19'd217673};
      6'd26: seed = {22'd2956279, 19'd212116};
      6'd27: seed = {22'd2959610, 19'd206791};
      6'd28: seed = {22'd2962166, 19'd201685};
      6'd29: seed = {22'd2964006, 19'd196785};
      6'd30: seed = {22'd2965184, 19'd192081};
      6'd31: seed = {22'd2965752, 19'd187562};
      6'd32: seed = {22'd2965558, 19'd181119};
      6'd33: seed = {22'd2963562, 19'd173069};
      6'd34: seed = {22'd2959842, 19'd165598};
      6'd35: seed = {22'd2954644, 19'd158650};
      6'd36: seed = {22'd2948181, 19'd152174};
      6'd37: seed = {22'd2940633, 19'd146127};
      6'd38: seed = {22'd2932158, 19'd140471};
      6'd39: seed = {22'd2922891, 19'd135170};
      6'd40: seed = {22'd2912948, 19'd130194};
      6'd41: seed = {22'd2902431, 19'd125517};
      6'd42: seed = {22'd2891428, 19'd121113};
      6'd43: seed = {22'd2880015, 19'd116960};
      6'd44: seed = {22'd2868260, 19'd113040};
      6'd45: seed = {22'd2856220, 19'd109333};
      6'd46: seed = {22'd2843947, 19'd105825};
      6'd47: seed = {22'd2831485, 19'd102501};
      6'd48: seed = {22'd2818874, 19'd99347};
      6'd49: seed = {22'd2806148, 19'd96352};
      6'd50: seed = {22'd2793336, 19'd93504};
      6'd51: seed = {22'd2780466, 19'd90793};
      6'd52: seed = {22'd2767560, 19'd88212};
      6'd53: seed = {22'd2754639, 19'd85750};
      6'd54: seed = {22'd2741721, 19'd83401};
      6'd55: seed = {22'd2728821, 19'd81157};
      6'd56: seed = {22'd2715953, 19'd79011};
      6'd57: seed = {22'd2703129, 19'd76959};
      6'd58: seed = {22'd2690359, 19'd74994};
      6'd59: seed = {22'd2677653, 19'd73112};
      6'd60: seed = {22'd2665018, 19'd71306};
      6'd61: seed = {22'd2652462, 19'd69574};
      6'd62: seed = {22'd2639990, 19'd67911};
      6'd63: seed = {22'd2627608, 19'd66313};
      default: seed = 41'd0;
    endcase
  endfunction

  // read one of the 12 factor or inverse entries
  function automatic logic [19:0] entry_of(input logic [11:0][19:0] entries, input logic [3:0] index);
    case (index)
      4'd0: entry_of = entries[0];
      4'd1: entry_of = entries[1];
      4'd2: entry_of = entries[2];
      4'd3: entry_of = entries[3];
      4'd4: entry_of = entries[4];
      4'd5: entry_of = entries[5];
      4'd6: entry_of = entries[6];
      4'd7: entry_of = entries[7];
      4'd8: entry_of = entries[8];
      4'd9: entry_of = entries[9];
      4'd10: entry_of = entries[10];
      default: entry_of = entries[11];
    endcase
  endfunction

  function automatic logic [7:0] exp_of(input logic [11:0][7:0] exps, input logic [3:0] index);
    case (index)
      4'd0: exp_of = exps[0];
      4'd1: exp_of = exps[1];
      4'd2: exp_of = exps[2];
      4'd3: exp_of = exps[3];
      4'd4: exp_of = exps[4];
      4'd5: exp_of = exps[5];
      4'd6: exp_of = exps[6];
      4'd7: exp_of = exps[7];
      4'd8: exp_of = exps[8];
      4'd9: exp_of = exps[9];
      4'd10: exp_of = exps[10];
      default: exp_of = exps[11];
    endcase
  endfunction

  // arithmetic helpers
  function automatic logic [5:0] leading_zeros41(input logic [40:0] value);
    logic found;
    leading_zeros41 = 6'd41;
    found = 1'b0;
    for (int i = 40; i >= 0; i--) begin
      if (!found && value[i]) begin
        leading_zeros41 = 6'(40 - i);
        found = 1'b1;
      end
    end
  endfunction

  // Count leading zero pairs, the shift that brings a pivot into [2^18, 2^20).
  function automatic logic [3:0] pair_shift(input logic [19:0] value);
    logic found;
    pair_shift = 4'd0;
    found = 1'b0;
    for (int i = 19; i >= 0; i--) begin
      if (!found && value[i]) begin
        pair_shift = 4'((19 - i) / 2);
        found = 1'b1;
      end
    end
  endfunction

  // Round a value in [2^36, 2^38) to a 19-bit magnitude. Bit 19 of the result
  // is the extra shift.
  function automatic logic [19:0] round_two_way(input logic [37:0] value);
    logic [18:0] kept;
    logic guard;
    logic sticky;
    logic [19:0] rounded;
    if (value[37]) begin
      kept = value[37:19];
      guard = value[18];
      sticky = |value[17:0];
    end else begin
      kept = value[36:18];
      guard = value[17];
      sticky = |value[16:0];
    end
    rounded = {1'b0, kept} + {19'd0, guard & (sticky | kept[0])};
    if (rounded[19]) begin
      round_two_way = {1'b1, 19'h40000};
    end else begin
      round_two_way = {value[37], rounded[18:0]};
    end
  endfunction

  function automatic logic [19:0] round_factor(input logic [39:0] product, input logic [3:0] reciprocal_exp);
    logic [4:0] shift;
    logic signed [39:0] quotient;
    logic [39:0] remainder;
    logic [39:0] half;
    logic signed [40:0] rounded;
    shift = 5'd20 - 5'(reciprocal_exp);
    quotient = $signed(product) >>> shift;
    remainder = product & ((40'd1 << shift) - 40'd1);
    half = 40'd1 << (shift - 5'd1);
    rounded = 41'(quotient) + $signed({40'd0, (remainder > half) || (remainder == half && quotient[0])});
    if (rounded > 41'sd524287) begin
      round_factor = 20'h7ffff;
    end else if (rounded < -41'sd524288) begin
      round_factor = 20'h80000;
    end else begin
      round_factor = rounded[19:0];
    end
  endfunction

  // The accumulator already carries half an LSB, so a zero remainder marks a tie.
  function automatic logic [19:0] round_update(input logic [41:0] acc, input logic diagonal);
    logic signed [23:0] rounded;
    rounded = $signed(acc[41:18]);
    if (acc[17:0] == 18'd0) begin
      rounded[0] = 1'b0;
    end
    if (diagonal) begin
      round_update = (rounded < 0) ? 20'd0 : rounded[19:0];
    end else if (rounded > 24'sd524287) begin
      round_update = 20'h7ffff;
    end else if (rounded < -24'sd524288) begin
      round_update = 20'h80000;
    end else begin
      round_update = rounded[19:0];
    end
  endfunction

  // control
  logic       unit_enable;
  logic       unit_clk;
  logic [1:0] busy;
  logic [1:0] run;
  logic [6:0] count [2];
  logic       arm;
  logic       head;
  logic       tail;
  logic       capture;
  logic       taken;
  logic       tail_free;
  logic       start_ok;
  logic       arm_next;
  logic [1:0] live;
  logic [6:0] ahead [2];

  // The handshake holds in_valid until the transfer, so the capture follows
  // arm alone and in_valid stays out of the decode path.
  assign capture = arm;
  assign taken = out_valid & out_ready;
  assign tail_free = !busy[tail] | (taken & (head == tail));
  assign start_ok = !(run[0] | run[1]) | start_allowed(run[0] ? count[0] : count[1]);
  assign arm_next = !arm & in_valid & tail_free & start_ok;
  assign in_ready = arm;
  assign out_valid = busy[head] & !run[head];

  // Keep the unit clock running in reset, so that the gated registers see
  // the synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_enable <= 1'b1;
    end else begin
      unit_enable <= in_valid | arm | busy[0] | busy[1];
    end
  end

  clk_gate u_unit_gate (
    .clk      (clk),
    .en       (unit_enable),
    .test_en  (scan_en),
    .gclk     (unit_clk)
  );

  // Track the two contexts in start order. Live and ahead give the running
  // state and count of the next cycle, so that the decoders start from flops.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= 2'b00;
      run <= 2'b00;
      live <= 2'b00;
      count[0] <= 7'd0;
      count[1] <= 7'd0;
      ahead[0] <= 7'd0;
      ahead[1] <= 7'd0;
      arm <= 1'b0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      arm <= arm_next;
      run <= live;
      for (int c = 0; c < 2; c++) begin
        count[c] <= ahead[c];
        if (arm_next && tail == 1'(c)) begin
          live[c] <= 1'b1;
          ahead[c] <= 7'd0;
        end else if (live[c]) begin
          live[c] <= ahead[c] != LAST_COUNT;
          ahead[c] <= ahead[c] + 7'd1;
        end
      end
      if (capture) begin
        busy[tail] <= 1'b1;
        tail <= !tail;
      end
      if (taken) begin
        busy[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  // context storage, read by code
  logic [3:0][19:0]  diag_q [2];
  logic [3:0][3:0]   reciprocal_exp_q [2];
  logic [11:0][19:0] lower_q [2];
  logic [11:0][19:0] inverse_q [2];
  logic [11:0][7:0]  inverse_exp_q [2];
  logic [3:0][7:0]   column_exp_q [2];
  logic [7:0]        max_exp_q [2];
  logic [TAG_W-1:0]  tag_q [2];
  logic [4:0]        wexp_q [2];
  logic [31:0][19:0] space [2];
  logic [31:0][7:0]  space_exp [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      space[c] = '0;
      space_exp[c] = '0;
      for (int e = 0; e < 12; e++) begin
        space[c][e] = lower_q[c][e];
        space[c][16 + e] = inverse_q[c][e];
        space_exp[c][16 + e] = inverse_exp_q[c][e];
      end
      for (int i = 0; i < 4; i++) begin
        space[c][12 + i] = diag_q[c][i];
        space_exp[c][12 + i] = 8'(reciprocal_exp_q[c][i]) - 8'd29;
      end
    end
  end

  // decode one count ahead
  scaler_op_t scaler_decode [2];
  logic [2:0] normalize_decode [2];
  mac_op_t    mac0_decode [2];
  mac_op_t    mac1_decode [2];
  logic [2:0] align_decode [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaler_decode[c] = live[c] ? scaler_program(ahead[c]) : '0;
      normalize_decode[c] = live[c] ? normalize_program(ahead[c]) : 3'd0;
      mac0_decode[c] = live[c] ? mac0_program(ahead[c]) : '0;
      mac1_decode[c] = live[c] ? mac1_program(ahead[c]) : '0;
      align_decode[c] = live[c] ? align_program(ahead[c]) : 3'd0;
    end
  end

  scaler_op_t scaler_issue;
  logic       scaler_issue_ctx;
  logic       normalize_issue;
  logic       normalize_issue_ctx;
  logic [1:0] normalize_issue_pivot;
  mac_op_t    mac_issue [2];
  logic       mac_issue_ctx [2];
  logic       align_issue;
  logic       align_issue_ctx;
  logic [1:0] align_issue_step;

  // The schedule never gives a unit to both contexts in one count, so the
  // context with a valid operation owns the unit.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      scaler_issue <= '0;
      scaler_issue_ctx <= 1'b0;
      normalize_issue <= 1'b0;
      normalize_issue_ctx <= 1'b0;
      normalize_issue_pivot <= 2'd0;
      mac_issue[0] <= '0;
      mac_issue[1] <= '0;
      mac_issue_ctx[0] <= 1'b0;
      mac_issue_ctx[1] <= 1'b0;
      align_issue <= 1'b0;
      align_issue_ctx <= 1'b0;
      align_issue_step <= 2'd0;
    end else begin
      scaler_issue <= scaler_decode[0].valid ? scaler_decode[0] : scaler_decode[1];
      scaler_issue_ctx <= !scaler_decode[0].valid;
      normalize_issue <= normalize_decode[0][2] | normalize_decode[1][2];
      normalize_issue_ctx <= !normalize_decode[0][2];
      normalize_issue_pivot <= normalize_decode[0][2] ? normalize_decode[0][1:0] : normalize_decode[1][1:0];
      mac_issue[0] <= mac0_decode[0].valid ? mac0_decode[0] : mac0_decode[1];
      mac_issue_ctx[0] <= !mac0_decode[0].valid;
      mac_issue[1] <= mac1_decode[0].valid ? mac1_decode[0] : mac1_decode[1];
      mac_issue_ctx[1] <= !mac1_decode[0].valid;
      align_issue <= align_decode[0][2] | align_decode[1][2];
      align_issue_ctx <= !align_decode[0][2];
      align_issue_step <= align_decode[0][2] ? align_decode[0][1:0] : align_decode[1][1:0];
    end
  end

  // pivot normalization
  logic        normalize_clk;
  logic [19:0] pivot;
  logic [19:0] norm_scaled;
  logic [3:0]  norm_shift;

  clk_gate u_normalize_gate (
    .clk      (unit_clk),
    .en       (normalize_issue),
    .test_en  (scan_en),
    .gclk     (normalize_clk)
  );

  // raise a small pivot to the floor
  always_comb begin
    pivot = diag_q[normalize_issue_ctx][normalize_issue_pivot];
    if (pivot < PIVOT_MIN) begin
      pivot = PIVOT_MIN;
    end
  end

  always_ff @(posedge normalize_clk) begin
    norm_scaled <= pivot << {pair_shift(pivot), 1'b0};
    norm_shift <= pair_shift(pivot);
  end

  // multiplier lanes: 0 scaler, 1 and 2 multiply-accumulate
  logic [2:0]  lane_issue;
  logic [2:0]  lane_op_valid;
  logic [2:0]  lane_mul_valid;
  logic [2:0]  lane_prod_valid;
  logic        lane_op_clk [3];
  logic        lane_mul_clk [3];
  logic        lane_prod_clk [3];
  logic [19:0] operand_a [3];
  logic [19:0] operand_b [3];
  logic [39:0] product_q [3];
  logic [21:0] newton_b;
  logic        reciprocal_mul;

  assign lane_issue = {mac_issue[1].valid, mac_issue[0].valid, scaler_issue.valid};

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      lane_op_valid <= 3'b000;
      lane_mul_valid <= 3'b000;
      lane_prod_valid <= 3'b000;
    end else begin
      lane_op_valid <= lane_issue;
      lane_mul_valid <= lane_op_valid;
      lane_prod_valid <= lane_mul_valid;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [19:0] op_a;
    logic [19:0] op_b;
    logic [19:0] pp_low_low;
    logic [20:0] pp_high_low;
    logic [20:0] pp_low_high;
    logic [19:0] pp_high_high;
    logic [39:0] pp_sum;
    logic [39:0] product;

    clk_gate u_op_gate (
      .clk      (unit_clk),
      .en       (lane_issue[lane]),
      .test_en  (scan_en),
      .gclk     (lane_op_clk[lane])
    );

    clk_gate u_mul_gate (
      .clk      (unit_clk),
      .en       (lane_op_valid[lane]),
      .test_en  (scan_en),
      .gclk     (lane_mul_clk[lane])
    );

    clk_gate u_prod_gate (
      .clk      (unit_clk),
      .en       (lane_mul_valid[lane]),
      .test_en  (scan_en),
      .gclk     (lane_prod_clk[lane])
    );

    // Operands hold between issues, which keeps the multiplier quiet.
    always_ff @(posedge lane_op_clk[lane]) begin
      op_a <= operand_a[lane];
      op_b <= operand_b[lane];
    end

    // first stage: four products of signed upper and unsigned lower halves
    always_ff @(posedge lane_mul_clk[lane]) begin
      pp_low_low <= op_a[9:0] * op_b[9:0];
      pp_high_low <= 21'($signed(op_a[19:10]) * $signed({1'b0, op_b[9:0]}));
      pp_low_high <= 21'($signed({1'b0, op_a[9:0]}) * $signed(op_b[19:10]));
      pp_high_high <= 20'($signed(op_a[19:10]) * $signed(op_b[19:10]));
    end

    assign pp_sum = (40'($signed(pp_high_high)) <<< 20)
                  + (40'($signed(pp_high_low)) <<< 10)
                  + (40'($signed(pp_low_high)) <<< 10)
                  + {20'd0, pp_low_low};

    // second stage: sum the products, subtracting from B for a Newton step
    if (lane == 0) begin : g_newton
      always_ff @(posedge lane_prod_clk[lane]) begin
        product <= reciprocal_mul ? {2'b00, newton_b, 16'd0} - pp_sum : pp_sum;
      end
    end else begin : g_plain
      always_ff @(posedge lane_prod_clk[lane]) begin
        product <= pp_sum;
      end
    end

    assign product_q[lane] = product;
  end

  // scaler issue
  logic [5:0]  seed_index;
  logic [40:0] seed_entry;
  logic [19:0] scaled_inverse;
  logic [7:0]  inverse_exp_base;

  always_comb begin
    seed_index = norm_scaled[19] ? {1'b1, norm_scaled[18:14]} : {1'b0, norm_scaled[17:13]};
    seed_entry = seed(seed_index);
    scaled_inverse = entry_of(inverse_q[scaler_issue_ctx], scaler_issue.entry[3:0]);
    inverse_exp_base = exp_of(inverse_exp_q[scaler_issue_ctx], scaler_issue.entry[3:0]) + 8'(reciprocal_exp_q[scaler_issue_ctx][scaler_issue.row]) - 8'd1;
    case (scaler_issue.kind)
      RECIPROCAL: begin
        operand_a[0] = {!norm_scaled[19], norm_scaled[18:0]};
        operand_b[0] = {1'b0, seed_entry[18:0]};
      end
      FACTOR: begin
        operand_a[0] = entry_of(lower_q[scaler_issue_ctx], scaler_issue.entry[3:0]);
        operand_b[0] = diag_q[scaler_issue_ctx][scaler_issue.row];
      end
      default: begin
        operand_a[0] = scaled_inverse[19] ? 20'(-$signed(scaled_inverse)) : scaled_inverse;
        operand_b[0] = diag_q[scaler_issue_ctx][scaler_issue.row];
      end
    endcase
  end

  // scaler side information
  scaler_side_t scaler_op_q;
  scaler_side_t scaler_mul_q;
  logic [1:0]   scaler_prod_kind;
  logic [3:0]   scaler_prod_entry;
  logic [1:0]   scaler_prod_row;
  logic [1:0]   scaler_prod_column;
  logic         scaler_op_ctx;
  logic         scaler_mul_ctx;
  logic         scaler_prod_ctx;
  logic [7:0]   scaler_op_exp;
  logic [7:0]   scaler_mul_exp;
  logic [7:0]   scaler_prod_exp;
  logic         scaler_op_flip;
  logic         scaler_mul_flip;
  logic         scaler_prod_flip;
  logic         scaler_op_zero;
  logic         scaler_mul_zero;
  logic         scaler_prod_zero;
  logic [21:0]  scaler_op_b;

  assign reciprocal_mul = scaler_mul_q.kind == RECIPROCAL;

  // Carry the exponent that the result needs: the pivot shift, the factor's
  // reciprocal exponent or the inverse's base exponent.
  always_ff @(posedge lane_op_clk[0]) begin
    scaler_op_q <= '{kind: scaler_issue.kind, entry: scaler_issue.entry, row: scaler_issue.row, column: scaler_issue.column};
    scaler_op_ctx <= scaler_issue_ctx;
    scaler_op_flip <= scaled_inverse[19];
    scaler_op_zero <= scaled_inverse == 20'd0;
    scaler_op_b <= seed_entry[40:19];
    case (scaler_issue.kind)
      RECIPROCAL: scaler_op_exp <= 8'(norm_shift);
      FACTOR: scaler_op_exp <= 8'(reciprocal_exp_q[scaler_issue_ctx][scaler_issue.row]);
      default: scaler_op_exp <= inverse_exp_base;
    endcase
  end

  always_ff @(posedge lane_mul_clk[0]) begin
    scaler_mul_q <= scaler_op_q;
    scaler_mul_ctx <= scaler_op_ctx;
    scaler_mul_exp <= scaler_op_exp;
    scaler_mul_flip <= scaler_op_flip;
    scaler_mul_zero <= scaler_op_zero;
    newton_b <= scaler_op_b;
  end

  always_ff @(posedge lane_prod_clk[0]) begin
    scaler_prod_kind <= scaler_mul_q.kind;
    scaler_prod_entry <= scaler_mul_q.entry[3:0];
    scaler_prod_row <= scaler_mul_q.row;
    scaler_prod_column <= scaler_mul_q.column;
    scaler_prod_ctx <= scaler_mul_ctx;
    scaler_prod_exp <= scaler_mul_exp;
    scaler_prod_flip <= scaler_mul_flip;
    scaler_prod_zero <= scaler_mul_zero;
  end

  // scaler result
  logic [19:0] scaler_rounded;
  logic [19:0] scaler_value;
  logic [7:0]  scaler_exp;
  logic [3:0]  scaler_reciprocal_exp;

  always_comb begin
    scaler_rounded = round_two_way(product_q[0][37:0]);
    scaler_reciprocal_exp = scaler_prod_exp[3:0] + {3'd0, scaler_rounded[19]};
    case (scaler_prod_kind)
      RECIPROCAL: begin
        scaler_value = {1'b0, scaler_rounded[18:0]};
        scaler_exp = 8'(scaler_reciprocal_exp) - 8'd29;
      end
      FACTOR: begin
        scaler_value = round_factor(product_q[0], scaler_prod_exp[3:0]);
        scaler_exp = 8'd0;
      end
      default: begin
        if (scaler_prod_zero) begin
          scaler_value = 20'd0;
          scaler_exp = EXP_ZERO;
        end else begin
          scaler_value = scaler_prod_flip ? {1'b0, scaler_rounded[18:0]} : 20'(-$signed({1'b0, scaler_rounded[18:0]}));
          scaler_exp = scaler_prod_exp + {7'd0, scaler_rounded[19]};
        end
      end
    endcase
  end

  // multiply-accumulate lanes
  mac_side_t   mac_mul_side [2];
  logic        mac_mul_ctx [2];
  mac_side_t   mac_prod_side [2];
  logic        mac_prod_ctx [2];
  logic [19:0] update_value [2];
  logic [1:0]  final_valid;
  logic        final_ctx [2];
  logic [3:0]  final_entry [2];
  logic [1:0]  norm_valid;
  logic        norm_ctx [2];
  logic [3:0]  norm_entry [2];
  logic [19:0] sum_value [2];
  logic [7:0]  sum_exp [2];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      final_valid <= 2'b00;
      norm_valid <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        final_valid[m] <= lane_prod_valid[m + 1] & mac_prod_side[m].sum & mac_prod_side[m].last;
      end
      norm_valid <= final_valid;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_mac
    logic [7:0]  issue_exp;
    logic [8:0]  exp_gap;
    logic [5:0]  issue_shift;
    mac_side_t   op_side;
    logic        op_ctx;
    logic [5:0]  op_shift;
    logic [7:0]  op_exp;
    mac_side_t   mul_side;
    logic        mul_ctx;
    logic [5:0]  mul_shift;
    logic [7:0]  mul_exp;
    mac_side_t   prod_side;
    logic        prod_ctx;
    logic [5:0]  prod_shift;
    logic [7:0]  prod_exp;
    logic [19:0] dest_value;
    logic [41:0] base;
    logic [41:0] term;
    logic [41:0] acc_next;
    logic        acc_clk;
    logic [41:0] acc;
    logic        acc_ctx;
    logic [3:0]  acc_entry;
    logic [7:0]  acc_exp;
    logic        norm_clk;
    logic [40:0] magnitude;
    logic        negative;
    logic [5:0]  zeros;
    logic        zeros_ctx;
    logic [3:0]  zeros_entry;
    logic [7:0]  exp_base;
    logic [40:0] shifted;
    logic [19:0] rounded;

    // Align each term to the largest exponent of its column so far.
    always_comb begin
      operand_a[m + 1] = entry_of(lower_q[mac_issue_ctx[m]], mac_issue[m].a[3:0]);
      operand_b[m + 1] = space[mac_issue_ctx[m]][mac_issue[m].b];
      issue_exp = column_exp_q[mac_issue_ctx[m]][mac_issue[m].column];
      exp_gap = 9'($signed(issue_exp)) - 9'($signed(space_exp[mac_issue_ctx[m]][mac_issue[m].b]));
      if (!mac_issue[m].sum) begin
        issue_shift = 6'd0;
      end else if (exp_gap > 9'd63) begin
        issue_shift = 6'd63;
      end else begin
        issue_shift = exp_gap[5:0];
      end
    end

    always_ff @(posedge lane_op_clk[m + 1]) begin
      op_side <= '{sum: mac_issue[m].sum, first: mac_issue[m].first, last: mac_issue[m].last,
                   neg: mac_issue[m].neg, dest: mac_issue[m].dest};
      op_ctx <= mac_issue_ctx[m];
      op_shift <= issue_shift;
      op_exp <= issue_exp;
    end

    always_ff @(posedge lane_mul_clk[m + 1]) begin
      mul_side <= op_side;
      mul_ctx <= op_ctx;
      mul_shift <= op_shift;
      mul_exp <= op_exp;
    end

    always_ff @(posedge lane_prod_clk[m + 1]) begin
      prod_side <= mul_side;
      prod_ctx <= mul_ctx;
      prod_shift <= mul_shift;
      prod_exp <= mul_exp;
    end

    assign mac_mul_side[m] = mul_side;
    assign mac_mul_ctx[m] = mul_ctx;
    assign mac_prod_side[m] = prod_side;
    assign mac_prod_ctx[m] = prod_ctx;

    // An update starts from its destination plus half an LSB of the result.
    always_comb begin
      if (prod_side.dest[4:2] == 3'b011) begin
        dest_value = diag_q[prod_ctx][prod_side.dest[1:0]];
      end else begin
        dest_value = entry_of(lower_q[prod_ctx], prod_side.dest[3:0]);
      end
      if (!prod_side.first) begin
        base = acc;
      end else if (prod_side.sum) begin
        base = 42'd0;
      end else if (prod_side.dest[4:2] == 3'b011) begin
        base = {4'd0, dest_value, 18'h20000};
      end else begin
        base = {{4{dest_value[19]}}, dest_value, 18'h20000};
      end
      term = 42'($signed(product_q[m + 1]) >>> prod_shift);
      acc_next = prod_side.neg ? base - term : base + term;
    end

    assign update_value[m] = round_update(acc_next, prod_side.dest[4:2] == 3'b011);

    clk_gate u_acc_gate (
      .clk      (unit_clk),
      .en       (lane_prod_valid[m + 1]),
      .test_en  (scan_en),
      .gclk     (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc <= acc_next;
      acc_ctx <= prod_ctx;
      acc_entry <= prod_side.dest[3:0];
      acc_exp <= prod_exp;
    end

    assign final_ctx[m] = acc_ctx;
    assign final_entry[m] = acc_entry;

    clk_gate u_norm_gate (
      .clk      (unit_clk),
      .en       (final_valid[m]),
      .test_en  (scan_en),
      .gclk     (norm_clk)
    );

    // first normalize stage: magnitude and leading zeros
    always_ff @(posedge norm_clk) begin
      magnitude <= acc[41] ? 41'(-$signed(acc)) : acc[40:0];
      negative <= acc[41];
      zeros <= leading_zeros41(acc[41] ? 41'(-$signed(acc)) : acc[40:0]);
      zeros_ctx <= acc_ctx;
      zeros_entry <= acc_entry;
      exp_base <= acc_exp;
    end

    assign norm_ctx[m] = zeros_ctx;
    assign norm_entry[m] = zeros_entry;

    // second normalize stage: shift, round and sign
    always_comb begin
      shifted = magnitude << zeros;
      rounded = {1'b0, shifted[40:22]} + {19'd0, shifted[21] & ((|shifted[20:0]) | shifted[22])};
      sum_exp[m] = exp_base + 8'd3 - 8'(zeros);
      if (rounded[19]) begin
        rounded = 20'h40000;
        sum_exp[m] = sum_exp[m] + 8'd1;
      end
      sum_value[m] = negative ? 20'(-$signed(rounded)) : rounded;
      if (zeros == 6'd41) begin
        sum_value[m] = 20'd0;
        sum_exp[m] = EXP_ZERO;
      end
    end
  end

  // aligners
  logic        align_clk;
  logic        align_valid;
  logic        align_ctx;
  logic [1:0]  align_step;
  logic [7:0]  align_reference;
  logic [4:0]  align_wexp;
  logic [19:0] align_value [4];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= align_issue;
    end
  end

  clk_gate u_align_gate (
    .clk      (unit_clk),
    .en       (align_issue),
    .test_en  (scan_en),
    .gclk     (align_clk)
  );

  assign align_reference = $signed(max_exp_q[align_issue_ctx]) > 0 ? 8'd0 : max_exp_q[align_issue_ctx];

  always_ff @(posedge align_clk) begin
    align_ctx <= align_issue_ctx;
    align_step <= align_issue_step;
    align_wexp <= 5'(-$signed(align_reference));
  end

  for (genvar a = 0; a < 4; a++) begin : g_align
    logic [19:0]       source;
    logic [7:0]        source_exp;
    logic signed [8:0] gap;
    logic [19:0]       mantissa;
    logic              saturate;
    logic [4:0]        shift;
    logic [20:0]       magnitude;
    logic [19:0]       kept;
    logic [20:0]       remainder;
    logic [20:0]       half;
    logic [19:0]       rounded;

    always_comb begin
      case (align_issue_step)
        2'd0: begin
          source = diag_q[align_issue_ctx][a];
          source_exp = 8'(reciprocal_exp_q[align_issue_ctx][a]) - 8'd29;
        end
        2'd1: begin
          source = inverse_q[align_issue_ctx][a];
          source_exp = inverse_exp_q[align_issue_ctx][a];
        end
        2'd2: begin
          source = inverse_q[align_issue_ctx][4 + a];
          source_exp = inverse_exp_q[align_issue_ctx][4 + a];
        end
        default: begin
          source = inverse_q[align_issue_ctx][8 + a];
          source_exp = inverse_exp_q[align_issue_ctx][8 + a];
        end
      endcase
      gap = $signed({align_reference[7], align_reference}) - $signed({source_exp[7], source_exp});
    end

    always_ff @(posedge align_clk) begin
      mantissa <= source;
      saturate <= gap < 0;
      shift <= (gap > 9'sd20) ? 5'd20 : gap[4:0];
    end

    // round the magnitude to the matrix exponent
    always_comb begin
      magnitude = {2'b00, mantissa[19] ? 19'(-$signed(mantissa)) : mantissa[18:0]};
      kept = 20'(magnitude >> shift);
      remainder = magnitude & ((21'd1 << shift) - 21'd1);
      half = (shift == 5'd0) ? 21'd0 : 21'd1 << (shift - 5'd1);
      rounded = kept + {19'd0, (shift != 5'd0) && ((remainder > half) || (remainder == half && kept[0]))};
      if (saturate) begin
        rounded = 20'h7ffff;
      end
    end

    assign align_value[a] = mantissa[19] ? 20'(-$signed(rounded)) : rounded;
  end

  // Each register of a context has its own gate, opened one cycle ahead by
  // the write that the pipeline stage before the write announces.
  logic        scaler_next [2];
  logic [1:0]  update_next [2];
  logic [1:0]  final_next [2];
  logic        align_next [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaler_next[c] = lane_mul_valid[0] && scaler_mul_ctx == 1'(c);
      align_next[c] = align_issue && align_issue_ctx == 1'(c);
      for (int m = 0; m < 2; m++) begin
        update_next[c][m] = lane_mul_valid[m + 1] && mac_mul_ctx[m] == 1'(c) && !mac_mul_side[m].sum && mac_mul_side[m].last;
        final_next[c][m] = final_valid[m] && final_ctx[m] == 1'(c);
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic              capture_here;
    logic              scaler_here;
    logic [1:0]        update_here;
    logic              align_here;
    logic [3:0]        diag_en;
    logic [11:0]       lower_en;
    logic [11:0]       inverse_en;
    logic [11:0]       inverse_exp_en;
    logic              state_en;
    logic              state_clk;
    logic [19:0]       diag [4];
    logic [19:0]       lower [12];
    logic [19:0]       inverse [12];
    logic [7:0]        inverse_exp [12];
    logic [3:0][3:0]   reciprocal_exp;
    logic [TAG_W-1:0]  tag;
    logic [4:0]        wexp;
    logic [3:0][7:0]   column_exp;
    logic [7:0]        max_exp;

    // register enables, one cycle ahead
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        diag_en <= 4'd0;
        lower_en <= 12'd0;
        inverse_en <= 12'd0;
        inverse_exp_en <= 12'd0;
        state_en <= 1'b0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          diag_en[i] <= (arm_next && tail == 1'(c))
                     || (scaler_next[c] && scaler_mul_q.kind == RECIPROCAL && scaler_mul_q.row == 2'(i))
                     || (update_next[c][0] && mac_mul_side[0].dest == DIAG0 + 5'(i))
                     || (update_next[c][1] && mac_mul_side[1].dest == DIAG0 + 5'(i))
                     || (align_next[c] && align_issue_step == 2'd0);
        end
        for (int e = 0; e < 12; e++) begin
          lower_en[e] <= (arm_next && tail == 1'(c))
                      || (scaler_next[c] && scaler_mul_q.kind == FACTOR && scaler_mul_q.entry == 5'(e))
                      || (update_next[c][0] && mac_mul_side[0].dest == 5'(e))
                      || (update_next[c][1] && mac_mul_side[1].dest == 5'(e));
          inverse_exp_en[e] <= (scaler_next[c] && scaler_mul_q.kind == INVERSE && scaler_mul_q.entry[3:0] == 4'(e))
                            || (final_next[c][0] && final_entry[0] == 4'(e))
                            || (final_next[c][1] && final_entry[1] == 4'(e));
          inverse_en[e] <= (scaler_next[c] && scaler_mul_q.kind == INVERSE && scaler_mul_q.entry[3:0] == 4'(e))
                        || (final_next[c][0] && final_entry[0] == 4'(e))
                        || (final_next[c][1] && final_entry[1] == 4'(e))
                        || (align_next[c] && align_issue_step == 2'(e / 4 + 1));
        end
        state_en <= (arm_next && tail == 1'(c))
                 || (scaler_next[c] && scaler_mul_q.kind != FACTOR)
                 || (align_next[c] && align_issue_step == 2'd0);
      end
    end

    // writers of this cycle
    assign capture_here = capture && tail == 1'(c);
    assign scaler_here = lane_prod_valid[0] && scaler_prod_ctx == 1'(c);
    assign update_here[0] = lane_prod_valid[1] && mac_prod_ctx[0] == 1'(c);
    assign update_here[1] = lane_prod_valid[2] && mac_prod_ctx[1] == 1'(c);
    assign align_here = align_valid && align_ctx == 1'(c);

    // Each register loads from the one writer that opened its gate.
    for (genvar i = 0; i < 4; i++) begin : g_diag
      logic        diag_clk;
      logic [19:0] value;

      clk_gate u_diag_gate (
        .clk      (unit_clk),
        .en       (diag_en[i]),
        .test_en  (scan_en),
        .gclk     (diag_clk)
      );

      always_ff @(posedge diag_clk) begin
        if (capture_here) begin
          value <= in_diag[i];
        end else if (scaler_here && scaler_prod_kind == RECIPROCAL && scaler_prod_row == 2'(i)) begin
          value <= scaler_value;
        end else if (update_here[0] && mac_prod_side[0].dest == DIAG0 + 5'(i)) begin
          value <= update_value[0];
        end else if (update_here[1] && mac_prod_side[1].dest == DIAG0 + 5'(i)) begin
          value <= update_value[1];
        end else begin
          value <= align_value[i];
        end
      end

      assign diag[i] = value;
    end

    for (genvar e = 0; e < 12; e++) begin : g_entry
      logic        lower_clk;
      logic        inverse_clk;
      logic        inverse_exp_clk;
      logic [19:0] lower_value;
      logic [19:0] inverse_value;
      logic [7:0]  inverse_exp_value;

      clk_gate u_lower_gate (
        .clk      (unit_clk),
        .en       (lower_en[e]),
        .test_en  (scan_en),
        .gclk     (lower_clk)
      );

      clk_gate u_inverse_gate (
        .clk      (unit_clk),
        .en       (inverse_en[e]),
        .test_en  (scan_en),
        .gclk     (inverse_clk)
      );

      clk_gate u_inverse_exp_gate (
        .clk      (unit_clk),
        .en       (inverse_exp_en[e]),
        .test_en  (scan_en),
        .gclk     (inverse_exp_clk)
      );

      always_ff @(posedge lower_clk) begin
        if (capture_here) begin
          lower_value <= (e % 2 == 0) ? in_off_re[e / 2] : in_off_im[e / 2];
        end else if (scaler_here && scaler_prod_kind == FACTOR && scaler_prod_entry == 4'(e)) begin
          lower_value <= scaler_value;
        end else if (update_here[0] && mac_prod_side[0].dest == 5'(e)) begin
          lower_value <= update_value[0];
        end else begin
          lower_value <= update_value[1];
        end
      end

      always_ff @(posedge inverse_clk) begin
        if (scaler_here && scaler_prod_kind == INVERSE && scaler_prod_entry == 4'(e)) begin
          inverse_value <= scaler_value;
        end else if (norm_valid[0] && norm_ctx[0] == 1'(c) && norm_entry[0] == 4'(e)) begin
          inverse_value <= sum_value[0];
        end else if (norm_valid[1] && norm_ctx[1] == 1'(c) && norm_entry[1] == 4'(e)) begin
          inverse_value <= sum_value[1];
        end else begin
          inverse_value <= align_value[e % 4];
        end
      end

      always_ff @(posedge inverse_exp_clk) begin
        if (scaler_here && scaler_prod_kind == INVERSE && scaler_prod_entry == 4'(e)) begin
          inverse_exp_value <= scaler_exp;
        end else if (norm_valid[0] && norm_ctx[0] == 1'(c) && norm_entry[0] == 4'(e)) begin
          inverse_exp_value <= sum_exp[0];
        end else begin
          inverse_exp_value <= sum_exp[1];
        end
      end

      assign lower[e] = lower_value;
      assign inverse[e] = inverse_value;
      assign inverse_exp[e] = inverse_exp_value;
    end

    // tag, exponents and the running maxima
    clk_gate u_state_gate (
      .clk      (unit_clk),
      .en       (state_en),
      .test_en  (scan_en),
      .gclk     (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (capture_here) begin
        tag <= in_tag;
        max_exp <= EXP_ZERO;
      end
      if (scaler_here && scaler_prod_kind == RECIPROCAL) begin
        reciprocal_exp[scaler_prod_row] <= scaler_reciprocal_exp;
        column_exp[scaler_prod_row] <= scaler_exp;
        if ($signed(scaler_exp) > $signed(max_exp)) begin
          max_exp <= scaler_exp;
        end
      end
      if (scaler_here && scaler_prod_kind == INVERSE) begin
        if ($signed(scaler_exp) > $signed(column_exp[scaler_prod_column])) begin
          column_exp[scaler_prod_column] <= scaler_exp;
        end
        if ($signed(scaler_exp) > $signed(max_exp)) begin
          max_exp <= scaler_exp;
        end
      end
      if (align_here && align_step == 2'd0) begin
        wexp <= align_wexp;
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        diag_q[c][i] = diag[i];
      end
      for (int e = 0; e < 12; e++) begin
        lower_q[c][e] = lower[e];
        inverse_q[c][e] = inverse[e];
        inverse_exp_q[c][e] = inverse_exp[e];
      end
    end

    assign reciprocal_exp_q[c] = reciprocal_exp;
    assign tag_q[c] = tag;
    assign wexp_q[c] = wexp;
    assign column_exp_q[c] = column_exp;
    assign max_exp_q[c] = max_exp;
  end

  // results of the oldest context
  always_comb begin
    out_wdiag = diag_q[head];
    for (int k = 0; k < 6; k++) begin
      out_woff_re[k] = inverse_q[head][2 * k];
      out_woff_im[k] = inverse_q[head][2 * k + 1];
    end
    out_wexp = wexp_q[head];
    out_tag = tag_q[head];
  end

endmodule
