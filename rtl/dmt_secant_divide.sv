// Negated FP32 quotient t = -(a / b) of the secant unit, correctly rounded,
// with a zero result as +0 (specification, section "Leaf intersection").
// Radix-2 SRT recurrence with a carry-save residual: each step picks a digit
// in {-1, 0, 1} from the top bits of the two residual words and adds -d, 0 or
// +d with one row of full adders, BITS_PER_STAGE steps a stage. The closing
// stage resolves the residual and the digits into 26 quotient bits, then
// normalises, rounds to nearest even and packs. Subnormal operands read as zero
// and a subnormal result becomes zero (specification, section "Floating point").
module dmt_secant_divide #(
  parameter int BITS_PER_STAGE = 4
) (
  input  logic        clk,

  // operands
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, LATENCY cycles after the operands
  output logic [31:0] t
);

  // 26 quotient bits: a quotient in [0.5, 2) with 24 significand bits and a round bit
  localparam int QUOTIENT_BITS = 26;
  localparam int STAGES        = (QUOTIENT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int LATENCY       = STAGES + 1;

  // residual words: 4 integer bits (two's complement) and 24 fraction bits
  localparam int W = 28;

  // what rides beside the residual: {sign, nan, inf, zero, exponent}
  localparam int TAG_W = 14;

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

  // recurrence stages. With d in [1, 2) and the residual w in [-d, d], the
  // digit of y = 2w is 1 when the truncated estimate of y is at least 0, 0
  // when it is -1 and -1 below; the estimate lies within 2 under y, so the
  // next residual y - digit * d stays in [-d, d]. The divisor, tag and digits
  // only ride along, so their registers alternate polarity and chain without
  // inverters: odd stages hold the complement.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST  = stage * BITS_PER_STAGE;
    localparam int COUNT  = ((QUOTIENT_BITS - FIRST) < BITS_PER_STAGE) ? (QUOTIENT_BITS - FIRST) : BITS_PER_STAGE;
    localparam int DONE   = FIRST + COUNT;
    localparam bit INVERT = (stage % 2 == 1);

    logic [W-1:0]     sum_in;
    logic [W-1:0]     carry_in;
    logic [22:0]      fraction_in;
    logic [TAG_W-1:0] tag_in;
    logic [DONE-1:0]  plus_in;
    logic [DONE-1:0]  minus_in;

    logic [W-1:0]     divisor;
    logic [W-1:0]     sum_step [COUNT+1];
    logic [W-1:0]     carry_step [COUNT+1];
    logic [COUNT-1:0] plus_new;
    logic [COUNT-1:0] minus_new;

    logic [W-1:0]     sum;
    logic [W-1:0]     carry;
    logic [22:0]      fraction_stored;
    logic [TAG_W-1:0] tag_stored;
    logic [DONE-1:0]  plus_stored;
    logic [DONE-1:0]  minus_stored;
    logic [22:0]      fraction;
    logic [TAG_W-1:0] tag_out;
    logic [DONE-1:0]  plus;
    logic [DONE-1:0]  minus;

    // stage inputs: w = a's significand / 2 and b's fraction, or the stage before
    if (stage == 0) begin : g_from_operands
      assign sum_in      = {4'b0000, 1'b1, a[22:0]};
      assign carry_in    = '0;
      assign fraction_in = b[22:0];
      assign tag_in      = tag;
      assign plus_in     = plus_new;
      assign minus_in    = minus_new;
    end else begin : g_from_stage
      assign sum_in      = g_stage[stage-1].sum;
      assign carry_in    = g_stage[stage-1].carry;
      assign fraction_in = g_stage[stage-1].fraction;
      assign tag_in      = g_stage[stage-1].tag_out;
      assign plus_in     = {g_stage[stage-1].plus, plus_new};
      assign minus_in    = {g_stage[stage-1].minus, minus_new};
    end

    assign divisor       = {4'b0001, fraction_in, 1'b0};
    assign sum_step[0]   = sum_in;
    assign carry_step[0] = carry_in;

    // digits of this stage, most significant first
    for (genvar step = 0; step < COUNT; step++) begin : g_step
      logic [W-1:0] y_sum;
      logic [W-1:0] y_carry;
      logic [3:0]   estimate;
      logic         digit_plus;
      logic         digit_minus;
      logic [W-1:0] addend;
      logic [W-1:0] majority;

      // y = 2w and its estimate from the integer bits of both words
      assign y_sum    = sum_step[step] << 1;
      assign y_carry  = carry_step[step] << 1;
      assign estimate = y_sum[W-1 -: 4] + y_carry[W-1 -: 4];

      assign digit_plus  = !estimate[3];
      assign digit_minus = estimate[3] & (estimate != 4'b1111);

      // digit 1 adds -d as its complement plus one in the free carry bit
      assign addend   = ({W{digit_plus}} & ~divisor) | ({W{digit_minus}} & divisor);
      assign majority = (y_sum & y_carry) | (y_sum & addend) | (y_carry & addend);

      assign sum_step[step+1]       = y_sum ^ y_carry ^ addend;
      assign carry_step[step+1]     = {majority[W-2:0], digit_plus};
      assign plus_new[COUNT-1-step]  = digit_plus;
      assign minus_new[COUNT-1-step] = digit_minus;
    end

    always_ff @(posedge clk) begin
      sum             <= sum_step[COUNT];
      carry           <= carry_step[COUNT];
      fraction_stored <= fraction_in ^ {23{INVERT}};
      tag_stored      <= tag_in ^ {TAG_W{INVERT}};
      plus_stored     <= plus_in ^ {DONE{INVERT}};
      minus_stored    <= minus_in ^ {DONE{INVERT}};
    end

    assign fraction = fraction_stored ^ {23{INVERT}};
    assign tag_out  = tag_stored ^ {TAG_W{INVERT}};
    assign plus     = plus_stored ^ {DONE{INVERT}};
    assign minus    = minus_stored ^ {DONE{INVERT}};
  end

  // closing stage: the residual in one word; a negative residual takes one
  // from the quotient and leaves w + d, which is zero when w = -d. Both
  // quotients are formed at once, so the residual's sign only selects.
  logic [W-1:0]      residual;
  logic [W-1:0]      divisor_last;
  logic [W-1:0]      divisor_negated;
  logic              residual_negative;
  logic              remainder_left;
  logic [25:0]       quotient_kept;
  logic [25:0]       quotient_less;
  logic [25:0]       q_bits;
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;

  assign residual          = g_stage[STAGES-1].sum + g_stage[STAGES-1].carry;
  assign divisor_last      = {4'b0001, g_stage[STAGES-1].fraction, 1'b0};
  assign divisor_negated   = ~divisor_last + W'(1);
  assign residual_negative = residual[W-1];
  assign remainder_left    = (residual != '0) & (residual != divisor_negated);
  assign quotient_kept     = g_stage[STAGES-1].plus - g_stage[STAGES-1].minus;
  assign quotient_less     = g_stage[STAGES-1].plus + ~g_stage[STAGES-1].minus;
  assign q_bits            = residual_negative ? quotient_less : quotient_kept;

  assign {q_sign, q_nan, q_inf, q_zero, q_exponent} = g_stage[STAGES-1].tag_out;

  // normalise: a first bit of zero means a quotient below one
  logic              above_one;
  logic [23:0]       significand;
  logic              round_bit;
  logic              sticky;
  logic signed [9:0] exponent_normal;

  assign above_one       = q_bits[25];
  assign significand     = above_one ? q_bits[25:2] : q_bits[24:1];
  assign round_bit       = above_one ? q_bits[1] : q_bits[0];
  assign sticky          = above_one ? (q_bits[0] | remainder_left) : remainder_left;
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
  always_ff @(posedge clk) begin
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
