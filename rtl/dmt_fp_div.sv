// FP32 divide by restoring digit recurrence, correctly rounded. The first stage
// classifies the operands and doubles the dividend's significand when it is the
// smaller, so that the quotient lies in [1, 2); each recurrence stage then forms
// BITS_PER_STAGE quotient bits, and the last stage rounds to nearest even with the
// final remainder as sticky bit. Subnormal operands read as zero and a subnormal
// result becomes zero (specification, section "Floating point").
module dmt_fp_div (
  input  logic        clk,

  // operands: quotient = a / b
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, STAGES + 2 = 11 cycles after the operands
  output logic [31:0] quotient
);

  // 24 significand bits and one round bit
  localparam int QUOTIENT_BITS  = 25;
  localparam int BITS_PER_STAGE = 3;
  localparam int STAGES         = (QUOTIENT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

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

  assign dividend_smaller    = (a[22:0] < b[22:0]);
  assign exponent_difference = $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127;

  // stage 0 register
  logic              s0_sign;
  logic              s0_nan;
  logic              s0_inf;
  logic              s0_zero;
  logic signed [9:0] s0_exponent;
  logic [24:0]       s0_remainder;
  logic [23:0]       s0_divisor;

  always_ff @(posedge clk) begin
    s0_sign      <= a[31] ^ b[31];
    s0_nan       <= nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
    s0_inf       <= inf_a | zero_b;
    s0_zero      <= zero_a | inf_b;
    s0_exponent  <= exponent_difference - $signed({9'd0, dividend_smaller});
    s0_remainder <= dividend_smaller ? {1'b1, a[22:0], 1'b0} : {1'b0, 1'b1, a[22:0]};
    s0_divisor   <= {1'b1, b[22:0]};
  end

  // recurrence stages: each bit compares the remainder with the divisor,
  // subtracts when it fits and doubles the remainder
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * BITS_PER_STAGE;
    localparam int COUNT = ((QUOTIENT_BITS - FIRST) < BITS_PER_STAGE) ? (QUOTIENT_BITS - FIRST) : BITS_PER_STAGE;
    localparam int DONE  = FIRST + COUNT;

    logic              sign_in;
    logic              nan_in;
    logic              inf_in;
    logic              zero_in;
    logic signed [9:0] exponent_in;
    logic [24:0]       remainder_in;
    logic [23:0]       divisor_in;
    logic [DONE-1:0]   bits_in;

    logic [24:0]       remainder_step [COUNT+1];
    logic [COUNT-1:0]  bits_new;

    logic              sign;
    logic              nan;
    logic              inf;
    logic              zero;
    logic signed [9:0] exponent;
    logic [24:0]       remainder;
    logic [DONE-1:0]   bits;

    // stage inputs
    if (stage == 0) begin : g_from_unpack
      assign sign_in      = s0_sign;
      assign nan_in       = s0_nan;
      assign inf_in       = s0_inf;
      assign zero_in      = s0_zero;
      assign exponent_in  = s0_exponent;
      assign remainder_in = s0_remainder;
      assign divisor_in   = s0_divisor;
      assign bits_in      = bits_new;
    end else begin : g_from_stage
      assign sign_in      = g_stage[stage-1].sign;
      assign nan_in       = g_stage[stage-1].nan;
      assign inf_in       = g_stage[stage-1].inf;
      assign zero_in      = g_stage[stage-1].zero;
      assign exponent_in  = g_stage[stage-1].exponent;
      assign remainder_in = g_stage[stage-1].remainder;
      assign divisor_in   = g_stage[stage-1].g_divisor.divisor;
      assign bits_in      = {g_stage[stage-1].bits, bits_new};
    end

    // quotient bits of this stage, most significant first
    assign remainder_step[0] = remainder_in;

    for (genvar step = 0; step < COUNT; step++) begin : g_step
      logic [25:0] trial;

      // both candidates are below the divisor, so doubling keeps 25 bits
      assign trial = {1'b0, remainder_step[step]} - {2'b00, divisor_in};
      assign bits_new[COUNT-1-step] = !trial[25];
      assign remainder_step[step+1] = (trial[25] ? remainder_step[step] : trial[24:0]) << 1;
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

      always_ff @(posedge clk) begin
        divisor <= divisor_in;
      end
    end
  end

  // quotient bits and sticky
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;
  logic [24:0]       q_bits;
  logic              sticky;

  assign q_sign     = g_stage[STAGES-1].sign;
  assign q_nan      = g_stage[STAGES-1].nan;
  assign q_inf      = g_stage[STAGES-1].inf;
  assign q_zero     = g_stage[STAGES-1].zero;
  assign q_exponent = g_stage[STAGES-1].exponent;
  assign q_bits     = g_stage[STAGES-1].bits;
  assign sticky     = (g_stage[STAGES-1].remainder != 25'd0);

  // round to nearest even; a carry out of the fraction makes the significand 2
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;

  assign round_up          = q_bits[0] & (sticky | q_bits[1]);
  assign {carry, fraction} = {1'b0, q_bits[23:1]} + 24'(round_up);
  assign exponent_rounded  = q_exponent + $signed({9'd0, carry});

  // range: just below the normal range, IEEE rounding on the subnormal grid
  // reaches the smallest normal only when the 24 quotient bits are all ones
  logic overflow;
  logic underflow;
  logic smallest_normal;

  assign overflow        = (exponent_rounded >= 10'sd255);
  assign underflow       = (exponent_rounded <= 10'sd0);
  assign smallest_normal = (q_exponent == 10'sd0) & (&q_bits[24:1]);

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
