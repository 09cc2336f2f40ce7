// FP32 add and subtract in two stages. The first orders the operands by
// exponent, aligns the one with the smaller exponent with guard, round and
// sticky bits and adds; for an effective subtraction it also forms the reverse
// difference, which is the result when equal exponents leave the first one
// negative (then nothing was shifted out, so it is exact). The second
// normalises, rounds to nearest even and packs. Subnormal operands read as zero
// and a subnormal result becomes zero (specification, section "Floating
// point"); such a result is always exact, so no rounding crosses it.
module dmt_fp_add (
  input  logic        clk,

  // operands: sum = a + b, or a - b when subtract is high
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,

  // result, two cycles after the operands
  output logic [31:0] sum
);

  // operand classes; b takes the operation's sign
  logic       sign_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;

  assign sign_b = b[31] ^ subtract;
  assign zero_a = (a[30:23] == 8'h00);
  assign zero_b = (b[30:23] == 8'h00);
  assign inf_a  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // exponents and significands with subnormals read as zero
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        a_first;

  assign exponent_a    = zero_a ? 8'd0 : a[30:23];
  assign exponent_b    = zero_b ? 8'd0 : b[30:23];
  assign significand_a = {!zero_a, zero_a ? 23'd0 : a[22:0]};
  assign significand_b = {!zero_b, zero_b ? 23'd0 : b[22:0]};
  assign a_first       = (exponent_a >= exponent_b);

  // operand with the larger exponent, and the other
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic [23:0] significand_small;
  logic        sign_large;
  logic        sign_small;
  logic [7:0]  distance;

  assign exponent_large    = a_first ? exponent_a : exponent_b;
  assign significand_large = a_first ? significand_a : significand_b;
  assign significand_small = a_first ? significand_b : significand_a;
  assign sign_large        = a_first ? a[31] : sign_b;
  assign sign_small        = a_first ? sign_b : a[31];
  assign distance          = a_first ? (exponent_a - exponent_b) : (exponent_b - exponent_a);

  // align the other significand: 24 bits, guard, round, sticky
  logic [4:0]  shift;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign shift   = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted = {significand_small, 27'd0} >> shift;
  assign aligned = {shifted[50:25], shifted[24] | (|shifted[23:0])};

  // sum or difference; a negative difference takes the reverse one
  logic        difference;
  logic [27:0] forward;
  logic [27:0] reverse;
  logic        negative;

  assign difference = sign_large ^ sign_small;
  assign forward    = difference ? ({1'b0, significand_large, 3'b000} - {1'b0, aligned})
                                 : ({1'b0, significand_large, 3'b000} + {1'b0, aligned});
  assign reverse    = {1'b0, aligned} - {1'b0, significand_large, 3'b000};
  assign negative   = difference & forward[27];

  // stage 1 register
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [27:0] total;

  always_ff @(posedge clk) begin
    s1_nan       <= nan_a | nan_b | (inf_a & inf_b & (a[31] != sign_b));
    s1_inf       <= inf_a | inf_b;
    s1_inf_sign  <= inf_a ? a[31] : sign_b;
    s1_zero_sign <= zero_a & zero_b & a[31] & sign_b;
    s1_sign      <= negative ? sign_small : sign_large;
    s1_exponent  <= exponent_large;
    total        <= negative ? reverse : forward;
  end

  // leading zeros of the 27 bits below the carry
  logic [4:0] leading;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (total[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  // normalise to 24 bits with guard and sticky
  logic [26:0]       normal;
  logic signed [9:0] exponent_normal;

  always_comb begin
    if (total[27]) begin
      normal          = {total[27:2], total[1] | total[0]};
      exponent_normal = $signed({2'b00, s1_exponent}) + 10'sd1;
    end else begin
      normal          = total[26:0] << leading;
      exponent_normal = $signed({2'b00, s1_exponent}) - $signed({5'd0, leading});
    end
  end

  // round to nearest even; a carry out of the fraction makes the significand 2
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;

  assign round_up          = normal[2] & ((|normal[1:0]) | normal[3]);
  assign {carry, fraction} = {1'b0, normal[25:3]} + 24'(round_up);
  assign exponent_rounded  = exponent_normal + $signed({9'd0, carry});

  // range; a normalised sum without its leading one is zero, and a result
  // below the normal range is exact and becomes zero
  logic exact_zero;
  logic overflow;
  logic underflow;

  assign exact_zero = !normal[26];
  assign overflow   = (exponent_rounded >= 10'sd255);
  assign underflow  = (exponent_rounded <= 10'sd0);

  // pack
  always_ff @(posedge clk) begin
    if (s1_nan) begin
      sum <= 32'h7FC0_0000;
    end else if (s1_inf) begin
      sum <= {s1_inf_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      sum <= {s1_zero_sign, 31'd0};
    end else if (overflow) begin
      sum <= {s1_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum <= {s1_sign, 31'd0};
    end else begin
      sum <= {s1_sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
