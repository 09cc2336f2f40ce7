// FP32 divide by radix-4 restoring digit recurrence, correctly rounded. The first
// stage classifies the operands, doubles the dividend's significand when it is
// the smaller, so that the quotient lies in [1, 2), and forms three times the
// divisor. Each recurrence stage then forms two radix-4 digits: twice the
// remainder is compared with d, 2d and 3d in parallel, so a digit costs one
// subtraction in depth. The last stage rounds to nearest even, with the last
// quotient bit and the final remainder as sticky. Subnormal operands read as
// zero and a subnormal result becomes zero (specification, section "Floating
// point").
module dmt_fp_div (
  input  logic        clk,

  // operands: quotient = a / b
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, STAGES + 2 = 9 cycles after the operands
  output logic [31:0] quotient
);

  // 24 significand bits, a round bit and one bit for the sticky, two a digit
  localparam int DIGITS           = 13;
  localparam int DIGITS_PER_STAGE = 2;
  localparam int STAGES           = (DIGITS + DIGITS_PER_STAGE - 1) / DIGITS_PER_STAGE;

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

  // pre-normalise the dividend so that the first quotient bit is one
  logic              dividend_smaller;
  logic signed [9:0] exponent_difference;
  logic [23:0]       significand_b;

  assign dividend_smaller    = (a[22:0] < b[22:0]);
  assign exponent_difference = $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127;
  assign significand_b       = {1'b1, b[22:0]};

  // stage 0 register
  logic              s0_sign;
  logic              s0_nan;
  logic              s0_inf;
  logic              s0_zero;
  logic signed [9:0] s0_exponent;
  logic [24:0]       s0_remainder;
  logic [23:0]       s0_divisor;
  logic [25:0]       s0_divisor3;

  always_ff @(posedge clk) begin
    s0_sign      <= a[31] ^ b[31];
    s0_nan       <= nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
    s0_inf       <= inf_a | zero_b;
    s0_zero      <= zero_a | inf_b;
    s0_exponent  <= exponent_difference - $signed({9'd0, dividend_smaller});
    s0_remainder <= dividend_smaller ? {1'b1, a[22:0], 1'b0} : {1'b0, 1'b1, a[22:0]};
    s0_divisor   <= significand_b;
    s0_divisor3  <= {2'b00, significand_b} + {1'b0, significand_b, 1'b0};
  end

  // recurrence stages; the remainder stays below twice the divisor
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * DIGITS_PER_STAGE;
    localparam int COUNT = ((DIGITS - FIRST) < DIGITS_PER_STAGE) ? (DIGITS - FIRST) : DIGITS_PER_STAGE;

    // quotient bits so far, without the leading one
    localparam int BITS = 2 * (FIRST + COUNT) - 1;

    logic              sign_in;
    logic              nan_in;
    logic              inf_in;
    logic              zero_in;
    logic signed [9:0] exponent_in;
    logic [24:0]       remainder_in;
    logic [23:0]       divisor_in;
    logic [25:0]       divisor3_in;
    logic [BITS-1:0]   bits_in;

    logic [24:0]       remainder_step [COUNT+1];
    logic [2*COUNT-1:0] bits_new;

    logic              sign;
    logic              nan;
    logic              inf;
    logic              zero;
    logic signed [9:0] exponent;
    logic [24:0]       remainder;
    logic [BITS-1:0]   bits;

    // stage inputs
    if (stage == 0) begin : g_from_unpack
      assign sign_in      = s0_sign;
      assign nan_in       = s0_nan;
      assign inf_in       = s0_inf;
      assign zero_in      = s0_zero;
      assign exponent_in  = s0_exponent;
      assign remainder_in = s0_remainder;
      assign divisor_in   = s0_divisor;
      assign divisor3_in  = s0_divisor3;
      assign bits_in      = bits_new[2*COUNT-2:0];
    end else begin : g_from_stage
      assign sign_in      = g_stage[stage-1].sign;
      assign nan_in       = g_stage[stage-1].nan;
      assign inf_in       = g_stage[stage-1].inf;
      assign zero_in      = g_stage[stage-1].zero;
      assign exponent_in  = g_stage[stage-1].exponent;
      assign remainder_in = g_stage[stage-1].remainder;
      assign divisor_in   = g_stage[stage-1].g_divisor.divisor;
      assign divisor3_in  = g_stage[stage-1].g_divisor.divisor3;
      assign bits_in      = {g_stage[stage-1].bits, bits_new};
    end

    // digits of this stage, most significant first
    assign remainder_step[0] = remainder_in;

    for (genvar step = 0; step < COUNT; step++) begin : g_digit
      logic [25:0] twice;
      logic [26:0] minus_one;
      logic [26:0] minus_two;
      logic [26:0] minus_three;
      logic        high;
      logic        low;
      logic [23:0] kept;

      // 2r against d, 2d and 3d
      assign twice       = {remainder_step[step], 1'b0};
      assign minus_one   = {1'b0, twice} - {3'b000, divisor_in};
      assign minus_two   = {1'b0, twice} - {2'b00, divisor_in, 1'b0};
      assign minus_three = {1'b0, twice} - {1'b0, divisor3_in};

      // digit {high, low} = 3, 2, 1 or 0; what is kept is below d. The first
      // digit of all is 2 or 3, as the dividend was made at least d.
      if (stage == 0 && step == 0) begin : g_leading
        assign high = 1'b1;
      end else begin : g_high
        assign high = !minus_two[26];
      end

      assign low = high ? !minus_three[26] : !minus_one[26];

      always_comb begin
        case ({high, low})
          2'b11:   kept = 24'(minus_three);
          2'b10:   kept = 24'(minus_two);
          2'b01:   kept = 24'(minus_one);
          default: kept = 24'(twice);
        endcase
      end

      assign bits_new[2*(COUNT-1-step) +: 2] = {high, low};
      assign remainder_step[step+1]          = {kept, 1'b0};
    end

    always_ff @(posedge clk) begin
      sign      <= sign_in;
      nan       <= nan_in;
      inf       <= inf_in;
      zero      <= zero_in;
      exponent  <= exponent_in;
      remainder <= remainder_step[COUNT];
      bits      <= bits_in;
    end

    // the last stage needs no divisor
    if (stage < STAGES - 1) begin : g_divisor
      logic [23:0] divisor;
      logic [25:0] divisor3;

      always_ff @(posedge clk) begin
        divisor  <= divisor_in;
        divisor3 <= divisor3_in;
      end
    end
  end

  // quotient bits q[25:0], q[25] the leading one, q[1] the round bit, and sticky
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;
  logic [25:0]       q_bits;
  logic              sticky;

  assign q_sign     = g_stage[STAGES-1].sign;
  assign q_nan      = g_stage[STAGES-1].nan;
  assign q_inf      = g_stage[STAGES-1].inf;
  assign q_zero     = g_stage[STAGES-1].zero;
  assign q_exponent = g_stage[STAGES-1].exponent;
  assign q_bits     = {1'b1, g_stage[STAGES-1].bits};
  assign sticky     = q_bits[0] | (g_stage[STAGES-1].remainder != 25'd0);

  // round to nearest even; a carry out of the fraction makes the significand 2
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;

  assign round_up          = q_bits[1] & (sticky | q_bits[2]);
  assign {carry, fraction} = {1'b0, q_bits[24:2]} + 24'(round_up);
  assign exponent_rounded  = q_exponent + $signed({9'd0, carry});

  // range: just below the normal range, IEEE rounding on the subnormal grid
  // reaches the smallest normal only when the 24 quotient bits are all ones
  logic overflow;
  logic underflow;
  logic smallest_normal;

  assign overflow        = (exponent_rounded >= 10'sd255);
  assign underflow       = (exponent_rounded <= 10'sd0);
  assign smallest_normal = (q_exponent == 10'sd0) & (&q_bits[25:2]);

  // pack
  always_ff @(posedge clk) begin
    if (q_nan) begin
      quotient <= 32'h7FC0_0000;
    end else if (q_inf) begin
      quotient <= {q_sign, 8'hFF, 23'd0};
    end else if (q_zero) begin
      quotient <= {q_sign, 31'd0};
    end else if (overflow) begin
      quotient <= {q_sign, 8'hFF, 23'd0};
    end else if (smallest_normal) begin
      quotient <= {q_sign, 8'h01, 23'd0};
    end else if (underflow) begin
      quotient <= {q_sign, 31'd0};
    end else begin
      quotient <= {q_sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
