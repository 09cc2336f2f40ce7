// Negated FP32 quotient t = -(a / b) of the secant unit, correctly rounded,
// with a zero result as +0 (specification, section "Leaf intersection").
// Restoring digit recurrence on the significands without pre-normalisation:
// 26 quotient bits, three a stage, cover a quotient in [0.5, 2) with its round
// bit; the last stage normalises by one bit, rounds to nearest even with the
// remainder as sticky bit and packs. Subnormal operands read as zero and a
// subnormal result becomes zero (specification, section "Floating point").
module dmt_secant_divide (
  input  logic        clk,

  // operands
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, STAGES + 1 = 10 cycles after the operands
  output logic [31:0] t
);

  localparam int QUOTIENT_BITS  = 26;
  localparam int BITS_PER_STAGE = 3;
  localparam int STAGES         = (QUOTIENT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  // what rides beside the remainder: {sign, nan, inf, zero, exponent}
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

  // recurrence stages. Each bit compares the remainder with the divisor,
  // subtracts when it fits and doubles the remainder, which stays below twice
  // the divisor. The divisor, tag and quotient bits only ride along, so their
  // registers alternate polarity and chain without inverters: odd stages hold
  // the complement.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST  = stage * BITS_PER_STAGE;
    localparam int COUNT  = ((QUOTIENT_BITS - FIRST) < BITS_PER_STAGE) ? (QUOTIENT_BITS - FIRST) : BITS_PER_STAGE;
    localparam int DONE   = FIRST + COUNT;
    localparam bit INVERT = (stage % 2 == 1);

    logic [24:0]      remainder_in;
    logic [23:0]      divisor_in;
    logic [TAG_W-1:0] tag_in;
    logic [DONE-1:0]  bits_in;

    logic [24:0]      remainder_step [COUNT+1];
    logic [COUNT-1:0] bits_new;

    logic [24:0]      remainder;
    logic [23:0]      divisor_stored;
    logic [TAG_W-1:0] tag_stored;
    logic [DONE-1:0]  bits_stored;
    logic [23:0]      divisor;
    logic [TAG_W-1:0] tag_out;
    logic [DONE-1:0]  bits;

    // stage inputs: the significands, or the stage before
    if (stage == 0) begin : g_from_operands
      assign remainder_in = {1'b0, 1'b1, a[22:0]};
      assign divisor_in   = {1'b1, b[22:0]};
      assign tag_in       = tag;
      assign bits_in      = bits_new;
    end else begin : g_from_stage
      assign remainder_in = g_stage[stage-1].remainder;
      assign divisor_in   = g_stage[stage-1].divisor;
      assign tag_in       = g_stage[stage-1].tag_out;
      assign bits_in      = {g_stage[stage-1].bits, bits_new};
    end

    // quotient bits of this stage, most significant first
    assign remainder_step[0] = remainder_in;

    for (genvar step = 0; step < COUNT; step++) begin : g_step
      logic [25:0] trial;

      assign trial = {1'b0, remainder_step[step]} - {2'b00, divisor_in};
      assign bits_new[COUNT-1-step] = !trial[25];
      assign remainder_step[step+1] = (trial[25] ? remainder_step[step] : trial[24:0]) << 1;
    end

    always_ff @(posedge clk) begin
      remainder      <= remainder_step[COUNT];
      divisor_stored <= divisor_in ^ {24{INVERT}};
      tag_stored     <= tag_in ^ {TAG_W{INVERT}};
      bits_stored    <= bits_in ^ {DONE{INVERT}};
    end

    assign divisor = divisor_stored ^ {24{INVERT}};
    assign tag_out = tag_stored ^ {TAG_W{INVERT}};
    assign bits    = bits_stored ^ {DONE{INVERT}};
  end

  // quotient bits, remainder and tag after the last stage
  logic              q_sign;
  logic              q_nan;
  logic              q_inf;
  logic              q_zero;
  logic signed [9:0] q_exponent;
  logic [25:0]       q_bits;
  logic              remainder_left;

  assign {q_sign, q_nan, q_inf, q_zero, q_exponent} = g_stage[STAGES-1].tag_out;
  assign q_bits         = g_stage[STAGES-1].bits;
  assign remainder_left = (g_stage[STAGES-1].remainder != 25'd0);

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
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;

  assign round_up          = round_bit & (sticky | significand[0]);
  assign {carry, fraction} = {1'b0, significand[22:0]} + 24'(round_up);
  assign exponent_rounded  = exponent_normal + $signed({9'd0, carry});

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
      t <= {q_sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
