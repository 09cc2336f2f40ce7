// FP32 reciprocal 1 / b of the setup unit, one a cycle, correctly rounded and
// equal to the FP divider's quotient 1.0 / b bit for bit. Radix-4 SRT
// recurrence with a carry-save residual: each step picks a digit in {-2, ..., 2}
// from a 7-bit estimate of the shifted residual and three fraction bits of the
// divisor, and adds -digit * d with one row of full adders, two steps a stage,
// seven stages. An eighth stage resolves the residual into its sign and
// whether any remainder is left and forms both candidate quotients; the last
// normalises, rounds to nearest even and packs. Subnormal operands read as
// zero and a subnormal result becomes zero (specification, section "Floating
// point").
module dmt_setup_reciprocal (
  input  logic        clk,

  // operand
  input  logic [31:0] b,

  // result, nine cycles after the operand
  output logic [31:0] reciprocal
);

  // 14 digits, 28 quotient bits of 1 / (4b) from weight 1/2 down
  localparam int DIGITS = 14;
  localparam int STEPS  = 2;
  localparam int STAGES = DIGITS / STEPS;
  localparam int Q_W    = 2 * DIGITS;

  // residual words: 4 integer bits (two's complement) and 23 fraction bits,
  // since the dividend 1.0 adds none to those of the divisor
  localparam int W = 27;

  // what rides beside the residual: the operand's sign and biased exponent
  localparam int TAG_W = 9;

  // digit selection. With w in [-2d/3, 2d/3] and y = 4w, the estimate lies at
  // most 2/8 under y, and digit k keeps y - k*d in [-2d/3, 2d/3] when the
  // estimate reaches the thresholds below, in eighths, for each eighth of d
  // in [1, 2). Returns {+2, +1, -1, -2}, none for 0.
  function automatic logic [3:0] select(input logic signed [6:0] estimate,
                                        input logic [2:0]        divisor_eighth);
    logic signed [6:0] plus_two;
    logic signed [6:0] plus_one;
    logic signed [6:0] zero;
    logic signed [6:0] minus_one;

    case (divisor_eighth)
      3'd0:    {plus_two, plus_one, zero, minus_one} = {7'sd12, 7'sd3, -7'sd5, -7'sd13};
      3'd1:    {plus_two, plus_one, zero, minus_one} = {7'sd14, 7'sd4, -7'sd6, -7'sd15};
      3'd2:    {plus_two, plus_one, zero, minus_one} = {7'sd15, 7'sd4, -7'sd6, -7'sd16};
      3'd3:    {plus_two, plus_one, zero, minus_one} = {7'sd16, 7'sd4, -7'sd7, -7'sd18};
      3'd4:    {plus_two, plus_one, zero, minus_one} = {7'sd18, 7'sd5, -7'sd8, -7'sd20};
      3'd5:    {plus_two, plus_one, zero, minus_one} = {7'sd19, 7'sd5, -7'sd8, -7'sd21};
      3'd6:    {plus_two, plus_one, zero, minus_one} = {7'sd20, 7'sd5, -7'sd9, -7'sd23};
      default: {plus_two, plus_one, zero, minus_one} = {7'sd22, 7'sd6, -7'sd10, -7'sd25};
    endcase

    return {estimate >= plus_two,
            (estimate >= plus_one) & (estimate < plus_two),
            (estimate < zero) & (estimate >= minus_one),
            estimate < minus_one};
  endfunction

  // one step on y = 4w: digit, then y - digit * d in carry-save form; a
  // positive digit adds the complement of its multiple and one in the free
  // carry bit. Returns {sum, carry, plus digit bits, minus digit bits}.
  function automatic logic [2*W+3:0] srt_step(input logic [W-1:0] sum,
                                             input logic [W-1:0] carry,
                                             input logic [22:0]  fraction);
    logic [W-1:0] y_sum;
    logic [W-1:0] y_carry;
    logic [6:0]   estimate;
    logic [3:0]   digit;
    logic [W-1:0] divisor;
    logic [W-1:0] divisor_twice;
    logic [W-1:0] addend;
    logic [W-1:0] majority;
    logic         positive;

    y_sum         = sum << 2;
    y_carry       = carry << 2;
    estimate      = y_sum[W-1 -: 7] + y_carry[W-1 -: 7];
    digit         = select(estimate, fraction[22:20]);
    divisor       = {4'b0001, fraction};
    divisor_twice = divisor << 1;
    positive      = digit[3] | digit[2];

    addend = ({W{digit[3]}} & ~divisor_twice)
           | ({W{digit[2]}} & ~divisor)
           | ({W{digit[1]}} & divisor)
           | ({W{digit[0]}} & divisor_twice);
    majority = (y_sum & y_carry) | (y_sum & addend) | (y_carry & addend);

    return {y_sum ^ y_carry ^ addend, majority[W-2:0], positive,
            digit[3], digit[2], digit[0], digit[1]};
  endfunction

  logic [TAG_W-1:0] tag;

  assign tag = b[31:23];

  // stages of two steps; w starts at 1 / 4
  logic [W-1:0]       stage_sum [STAGES+1];
  logic [W-1:0]       stage_carry [STAGES+1];
  logic [22:0]        stage_fraction [STAGES+1];
  logic [TAG_W-1:0]   stage_tag [STAGES+1];
  logic [Q_W-1:0]     stage_plus [STAGES+1];
  logic [Q_W-1:0]     stage_minus [STAGES+1];

  assign stage_sum[0]      = {4'b0000, 2'b01, 21'd0};
  assign stage_carry[0]    = '0;
  assign stage_fraction[0] = b[22:0];
  assign stage_tag[0]      = tag;
  assign stage_plus[0]     = '0;
  assign stage_minus[0]    = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [W-1:0]     sum_step [STEPS+1];
    logic [W-1:0]     carry_step [STEPS+1];
    logic [2*STEPS-1:0] plus_new;
    logic [2*STEPS-1:0] minus_new;

    assign sum_step[0]   = stage_sum[stage];
    assign carry_step[0] = stage_carry[stage];

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      assign {sum_step[step+1], carry_step[step+1],
              plus_new[2*STEPS-1-2*step -: 2], minus_new[2*STEPS-1-2*step -: 2]} =
        srt_step(sum_step[step], carry_step[step], stage_fraction[stage]);
    end

    always_ff @(posedge clk) begin
      stage_sum[stage+1]      <= sum_step[STEPS];
      stage_carry[stage+1]    <= carry_step[STEPS];
      stage_fraction[stage+1] <= stage_fraction[stage];
      stage_tag[stage+1]      <= stage_tag[stage];
      stage_plus[stage+1]     <= {stage_plus[stage][Q_W-2*STEPS-1:0], plus_new};
      stage_minus[stage+1]    <= {stage_minus[stage][Q_W-2*STEPS-1:0], minus_new};
    end
  end

  // residual resolved: a negative residual takes one from the quotient and
  // leaves w + d, which is never zero; both quotients are formed here, and
  // the operand's class: 1 / 0 is infinite, 1 / inf is zero
  logic [W-1:0]      residual;
  logic [7:0]        biased;
  logic              q_negative;
  logic              q_remainder;
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;
  logic [Q_W-1:0]    quotient_kept;
  logic [Q_W-1:0]    quotient_less;

  assign residual = stage_sum[STAGES] + stage_carry[STAGES];
  assign biased   = stage_tag[STAGES][7:0];

  always_ff @(posedge clk) begin
    q_negative    <= residual[W-1];
    q_remainder   <= (residual != '0);
    q_sign        <= stage_tag[STAGES][8];
    q_nan         <= (biased == 8'hFF) & (stage_fraction[STAGES] != 23'd0);
    q_inf         <= (biased == 8'h00);
    q_zero        <= (biased == 8'hFF) & (stage_fraction[STAGES] == 23'd0);
    q_exponent    <= 10'sd254 - $signed({2'b00, biased});
    quotient_kept <= stage_plus[STAGES] - stage_minus[STAGES];
    quotient_less <= stage_plus[STAGES] + ~stage_minus[STAGES];
  end

  logic [Q_W-1:0] q_bits;

  assign q_bits = q_negative ? quotient_less : quotient_kept;

  // normalise: weight 1/4 set means a quotient of one
  logic              above_one;
  logic [23:0]       significand;
  logic              round_bit;
  logic              sticky;
  logic signed [9:0] exponent_normal;

  assign above_one       = q_bits[Q_W-2];
  assign significand     = above_one ? q_bits[Q_W-2 -: 24] : q_bits[Q_W-3 -: 24];
  assign round_bit       = above_one ? q_bits[2] : q_bits[1];
  assign sticky          = above_one ? (q_bits[1] | q_bits[0] | q_remainder) : (q_bits[0] | q_remainder);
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

  // pack
  always_ff @(posedge clk) begin
    if (q_nan) begin
      reciprocal <= 32'h7FC0_0000;
    end else if (q_inf) begin
      reciprocal <= {q_sign, 8'hFF, 23'd0};
    end else if (q_zero) begin
      reciprocal <= {q_sign, 31'd0};
    end else if (overflow) begin
      reciprocal <= {q_sign, 8'hFF, 23'd0};
    end else if (smallest_normal) begin
      reciprocal <= {q_sign, 8'h01, 23'd0};
    end else if (underflow) begin
      reciprocal <= {q_sign, 31'd0};
    end else begin
      reciprocal <= {q_sign, exponent_rounded[7:0], fraction_rounded};
    end
  end

endmodule
