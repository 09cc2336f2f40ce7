// Negated FP32 quotient t = -(a / b) of the secant unit, correctly rounded,
// with a zero result as +0 (specification, section "Leaf intersection"), for
// one quotient every two cycles. Radix-2 SRT recurrence with a carry-save
// residual: each step picks a digit in {-1, 0, 1} from the top bits of the two
// residual words and adds -d, 0 or +d with one row of full adders. Three
// stages of four steps each run twice for a quotient, once in each cycle of a
// slot, and a fourth stage takes the last two steps and resolves the residual
// into its sign and whether any remainder is left. The closing stage forms
// the 26 quotient bits from the digits, then normalises, rounds to nearest
// even and packs. Subnormal operands read as zero and a subnormal result
// becomes zero (specification, section "Floating point").
module dmt_secant_divide (
  input  logic        clk,

  // slot clocks: ticks at the end of each slot's first and second cycle
  input  logic        first_clk,
  input  logic        second_clk,
  input  logic        second,

  // operands, in a slot's first cycle
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, from the first cycle four slots later, held for that slot
  output logic [31:0] t
);

  // 26 quotient bits: a quotient in [0.5, 2) with 24 significand bits and a round bit
  localparam int QUOTIENT_BITS = 26;
  localparam int STEPS         = 4;    // steps a cycle in the stages that run twice
  localparam int TWICE_STAGES  = 3;
  localparam int LAST_STEPS    = QUOTIENT_BITS - 2 * STEPS * TWICE_STAGES;

  // residual words: 4 integer bits (two's complement) and 24 fraction bits
  localparam int W = 28;

  // what rides beside the residual: {sign, nan, inf, zero, exponent}
  localparam int TAG_W = 14;

  // one recurrence step. With d in [1, 2) and the residual w in [-d, d], the
  // digit of y = 2w is 1 when the truncated estimate of y is at least 0, 0
  // when it is -1 and -1 below; the estimate lies within 2 under y, so the
  // next residual y - digit * d stays in [-d, d]. Returns {sum, carry, plus,
  // minus}.
  function automatic logic [2*W+1:0] srt_step(input logic [W-1:0] sum,
                                             input logic [W-1:0] carry,
                                             input logic [W-1:0] divisor);
    logic [W-1:0] y_sum;
    logic [W-1:0] y_carry;
    logic [3:0]   estimate;
    logic         digit_plus;
    logic         digit_minus;
    logic [W-1:0] addend;
    logic [W-1:0] majority;

    // y = 2w and its estimate from the integer bits of both words
    y_sum    = sum << 1;
    y_carry  = carry << 1;
    estimate = y_sum[W-1 -: 4] + y_carry[W-1 -: 4];

    digit_plus  = !estimate[3];
    digit_minus = estimate[3] & (estimate != 4'b1111);

    // digit 1 adds -d as its complement plus one in the free carry bit
    addend   = ({W{digit_plus}} & ~divisor) | ({W{digit_minus}} & divisor);
    majority = (y_sum & y_carry) | (y_sum & addend) | (y_carry & addend);

    return {y_sum ^ y_carry ^ addend, majority[W-2:0], digit_plus, digit_plus, digit_minus};
  endfunction

  // operand classes
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;

  assign zero_a = (a[30:23] == 8'h00);
  assign zero_b = (b[30:23] == 8'h00);
  assign inf_a  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // sign of -(a / b), exponent of a quotient in [1, 2)
  logic              sign;
  logic signed [9:0] exponent;
  logic [TAG_W-1:0]  tag;

  assign sign     = !(a[31] ^ b[31]);
  assign exponent = $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127;
  assign tag      = {sign,
                     nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b),
                     inf_a | zero_b,
                     zero_a | inf_b,
                     exponent};

  // stages that run twice. In the first cycle a stage takes the stage before
  // (the operands for stage 0), in the second its own residual. The divisor,
  // tag and first digits are held from the first cycle through the next
  // first cycle, when the following stage reads them; the second digits are
  // written in the second cycle. Held values only ride along, so their
  // registers alternate polarity and chain without inverters: odd stages
  // hold the complement.
  for (genvar stage = 0; stage < TWICE_STAGES; stage++) begin : g_twice
    localparam int BEFORE = 2 * STEPS * stage;    // digits of the stages before
    localparam bit INVERT = (stage % 2 == 1);

    logic [W-1:0]                sum_before;
    logic [W-1:0]                carry_before;
    logic [22:0]                 fraction_before;
    logic [TAG_W-1:0]            tag_before;
    logic [BEFORE+STEPS-1:0]     plus_first_in;
    logic [BEFORE+STEPS-1:0]     minus_first_in;

    logic [W-1:0]                sum_in;
    logic [W-1:0]                carry_in;
    logic [W-1:0]                divisor;
    logic [W-1:0]                sum_step [STEPS+1];
    logic [W-1:0]                carry_step [STEPS+1];
    logic [STEPS-1:0]            plus_new;
    logic [STEPS-1:0]            minus_new;

    logic [W-1:0]                sum_stored;
    logic [W-1:0]                carry_stored;
    logic [W-1:0]                sum;
    logic [W-1:0]                carry;
    logic [22:0]                 fraction_stored;
    logic [TAG_W-1:0]            tag_stored;
    logic [BEFORE+STEPS-1:0]     plus_first_stored;
    logic [BEFORE+STEPS-1:0]     minus_first_stored;
    logic [STEPS-1:0]            plus_second_stored;
    logic [STEPS-1:0]            minus_second_stored;
    logic [22:0]                 fraction;
    logic [TAG_W-1:0]            tag_out;
    logic [BEFORE+2*STEPS-1:0]   plus;
    logic [BEFORE+2*STEPS-1:0]   minus;

    // stage before: w = a's significand / 2 and b's fraction for stage 0
    if (stage == 0) begin : g_from_operands
      assign sum_before      = {4'b0000, 1'b1, a[22:0]};
      assign carry_before    = '0;
      assign fraction_before = b[22:0];
      assign tag_before      = tag;
      assign plus_first_in   = plus_new;
      assign minus_first_in  = minus_new;
    end else begin : g_from_stage
      assign sum_before      = g_twice[stage-1].sum;
      assign carry_before    = g_twice[stage-1].carry;
      assign fraction_before = g_twice[stage-1].fraction;
      assign tag_before      = g_twice[stage-1].tag_out;
      assign plus_first_in   = {g_twice[stage-1].plus, plus_new};
      assign minus_first_in  = {g_twice[stage-1].minus, minus_new};
    end

    // residual and divisor of this cycle's steps
    assign sum_in        = second ? sum : sum_before;
    assign carry_in      = second ? carry : carry_before;
    assign divisor       = {4'b0001, second ? fraction : fraction_before, 1'b0};
    assign sum_step[0]   = sum_in;
    assign carry_step[0] = carry_in;

    // digits of this cycle, most significant first
    for (genvar step = 0; step < STEPS; step++) begin : g_step
      assign {sum_step[step+1], carry_step[step+1], plus_new[STEPS-1-step], minus_new[STEPS-1-step]} =
        srt_step(sum_step[step], carry_step[step], divisor);
    end

    always_ff @(posedge clk) begin
      sum_stored   <= ~sum_step[STEPS];
      carry_stored <= ~carry_step[STEPS];
    end

    assign sum   = ~sum_stored;
    assign carry = ~carry_stored;

    always_ff @(posedge first_clk) begin
      fraction_stored    <= fraction_before ^ {23{INVERT}};
      tag_stored         <= tag_before ^ {TAG_W{INVERT}};
      plus_first_stored  <= plus_first_in ^ {(BEFORE+STEPS){INVERT}};
      minus_first_stored <= minus_first_in ^ {(BEFORE+STEPS){INVERT}};
    end

    always_ff @(posedge second_clk) begin
      plus_second_stored  <= plus_new;
      minus_second_stored <= minus_new;
    end

    assign fraction = fraction_stored ^ {23{INVERT}};
    assign tag_out  = tag_stored ^ {TAG_W{INVERT}};
    assign plus     = {plus_first_stored ^ {(BEFORE+STEPS){INVERT}}, plus_second_stored};
    assign minus    = {minus_first_stored ^ {(BEFORE+STEPS){INVERT}}, minus_second_stored};
  end

  // last steps, in the first cycle after the stages that run twice
  localparam int LAST = TWICE_STAGES - 1;

  logic [W-1:0]         last_sum_step [LAST_STEPS+1];
  logic [W-1:0]         last_carry_step [LAST_STEPS+1];
  logic [W-1:0]         last_divisor;
  logic [LAST_STEPS-1:0] last_plus_new;
  logic [LAST_STEPS-1:0] last_minus_new;

  assign last_divisor       = {4'b0001, g_twice[LAST].fraction, 1'b0};
  assign last_sum_step[0]   = g_twice[LAST].sum;
  assign last_carry_step[0] = g_twice[LAST].carry;

  for (genvar step = 0; step < LAST_STEPS; step++) begin : g_last_step
    assign {last_sum_step[step+1], last_carry_step[step+1], last_plus_new[LAST_STEPS-1-step], last_minus_new[LAST_STEPS-1-step]} =
      srt_step(last_sum_step[step], last_carry_step[step], last_divisor);
  end

  // the residual in one word, in the same cycle: a negative residual takes
  // one from the quotient and leaves w + d, which is zero when w = -d
  logic [W-1:0] residual;
  logic [W-1:0] divisor_negated;

  assign residual        = last_sum_step[LAST_STEPS] + last_carry_step[LAST_STEPS];
  assign divisor_negated = ~last_divisor + W'(1);

  logic             q_negative;
  logic             q_remainder;
  logic [TAG_W-1:0] q_tag;
  logic [25:0]      q_plus;
  logic [25:0]      q_minus;

  always_ff @(posedge first_clk) begin
    q_negative  <= residual[W-1];
    q_remainder <= (residual != '0) & (residual != divisor_negated);
    q_tag       <= g_twice[LAST].tag_out;
    q_plus      <= {g_twice[LAST].plus, last_plus_new};
    q_minus     <= {g_twice[LAST].minus, last_minus_new};
  end

  // closing stage: both quotients are formed at once, so the residual's sign
  // only selects
  logic [25:0]       quotient_kept;
  logic [25:0]       quotient_less;
  logic [25:0]       q_bits;
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;

  assign quotient_kept  = q_plus - q_minus;
  assign quotient_less  = q_plus + ~q_minus;
  assign q_bits         = q_negative ? quotient_less : quotient_kept;

  assign {q_sign, q_nan, q_inf, q_zero, q_exponent} = q_tag;

  // normalise: a first bit of zero means a quotient below one
  logic              above_one;
  logic [23:0]       significand;
  logic              round_bit;
  logic              sticky;
  logic signed [9:0] exponent_normal;

  assign above_one       = q_bits[25];
  assign significand     = above_one ? q_bits[25:2] : q_bits[24:1];
  assign round_bit       = above_one ? q_bits[1] : q_bits[0];
  assign sticky          = above_one ? (q_bits[0] | q_remainder) : q_remainder;
  assign exponent_normal = q_exponent - $signed({9'd0, !above_one});

  // round to nearest even; a carry out of the fraction makes the significand 2
  logic              round_up;
  logic              carry_out;
  logic [22:0]       fraction_rounded;
  logic signed [9:0] exponent_rounded;

  assign round_up                      = round_bit & (sticky | significand[0]);
  assign {carry_out, fraction_rounded} = {1'b0, significand[22:0]} + 24'(round_up);
  assign exponent_rounded              = exponent_normal + $signed({9'd0, carry_out});

  // range: just below the normal range, IEEE rounding on the subnormal grid
  // reaches the smallest normal only when the 24 significand bits are all ones
  logic overflow;
  logic underflow;
  logic smallest_normal;

  assign overflow        = (exponent_rounded >= 10'sd255);
  assign underflow       = (exponent_rounded <= 10'sd0);
  assign smallest_normal = (exponent_normal == 10'sd0) & (&significand);

  // pack; every zero result is +0
  always_ff @(posedge second_clk) begin
    if (q_nan) begin
      t <= 32'h7FC0_0000;
    end else if (q_inf) begin
      t <= {q_sign, 8'hFF, 23'd0};
    end else if (q_zero) begin
      t <= 32'd0;
    end else if (overflow) begin
      t <= {q_sign, 8'hFF, 23'd0};
    end else if (smallest_normal) begin
      t <= {q_sign, 8'h01, 23'd0};
    end else if (underflow) begin
      t <= 32'd0;
    end else begin
      t <= {q_sign, exponent_rounded[7:0], fraction_rounded};
    end
  end

endmodule
