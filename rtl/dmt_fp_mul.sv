// FP32 multiply in two stages: partial products of a's significand with 8-bit
// slices of b's, then their sum, normalisation, rounding to nearest even and
// packing. The slices keep the first stage's multiplier arrays within the clock. Subnormal operands read as zero and a
// result that IEEE rounding makes subnormal becomes zero (specification, section
// "Floating point"). B_WIDTH narrows b's significand to its top bits where the
// caller knows the rest are zero, as for a small integer operand.
module dmt_fp_mul #(
  parameter int B_WIDTH = 24
) (
  input  logic        clk,

  // operands
  input  logic [31:0] a,
  input  logic [31:0] b,

  // result, two cycles after the operands
  output logic [31:0] product
);

  // b's significand splits into PARTS slices of 8 bits, the top one TOP_W wide
  localparam int P_W   = 24 + B_WIDTH;
  localparam int PARTS = (B_WIDTH + 7) / 8;
  localparam int TOP_W = B_WIDTH - 8 * (PARTS - 1);
  localparam int LOW_W = 32 * (PARTS - 1);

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

  // partial products of a's significand with each slice of b's
  logic [23:0]         significand_a;
  logic [B_WIDTH-1:0]  significand_b;
  logic [LOW_W-1:0]    partial_low;
  logic [24+TOP_W-1:0] partial_top;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22 -: B_WIDTH - 1]};
  assign partial_top   = significand_a * significand_b[B_WIDTH-1 -: TOP_W];

  for (genvar part = 0; part < PARTS - 1; part++) begin : g_partial
    assign partial_low[part*32 +: 32] = significand_a * significand_b[part*8 +: 8];
  end

  // biased exponent of the product before normalisation
  logic signed [9:0] exponent_sum;

  assign exponent_sum = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;

  // stage 1 register
  logic                 s1_sign;
  logic                 s1_nan;
  logic                 s1_inf;
  logic                 s1_zero;
  logic signed [9:0]    s1_exponent;
  logic [LOW_W-1:0]     s1_partial_low;
  logic [24+TOP_W-1:0]  s1_partial_top;

  always_ff @(posedge clk) begin
    s1_sign         <= a[31] ^ b[31];
    s1_nan          <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf          <= inf_a | inf_b;
    s1_zero         <= zero_a | zero_b;
    s1_exponent     <= exponent_sum;
    s1_partial_low  <= partial_low;
    s1_partial_top  <= partial_top;
  end

  // significand product: sum of the shifted partial products
  logic [P_W-1:0] full_product;

  always_comb begin
    full_product = P_W'(s1_partial_top) << (8 * (PARTS - 1));
    for (int part = 0; part < PARTS - 1; part++) begin
      full_product = full_product + (P_W'(s1_partial_low[part*32 +: 32]) << (part * 8));
    end
  end

  // normalise: the product lies in [1, 4)
  logic              above_two;
  logic [23:0]       significand;
  logic              round_bit;
  logic              sticky;
  logic signed [9:0] exponent_normal;

  assign above_two       = full_product[P_W-1];
  assign significand     = above_two ? full_product[P_W-1 -: 24] : full_product[P_W-2 -: 24];
  assign round_bit       = above_two ? full_product[P_W-25] : full_product[P_W-26];
  assign sticky          = above_two ? (|full_product[P_W-26:0]) : (|full_product[P_W-27:0]);
  assign exponent_normal = s1_exponent + $signed({9'd0, above_two});

  // round to nearest even; a carry out of the fraction makes the significand 2
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;

  assign round_up          = round_bit & (sticky | significand[0]);
  assign {carry, fraction} = {1'b0, significand[22:0]} + 24'(round_up);
  assign exponent_rounded  = exponent_normal + $signed({9'd0, carry});

  // range: just below the normal range, IEEE rounding on the subnormal grid
  // reaches the smallest normal only when the 24 kept bits are all ones
  logic overflow;
  logic underflow;
  logic smallest_normal;

  assign overflow        = (exponent_rounded >= 10'sd255);
  assign underflow       = (exponent_rounded <= 10'sd0);
  assign smallest_normal = (exponent_normal == 10'sd0) & (&significand);

  // pack
  always_ff @(posedge clk) begin
    if (s1_nan) begin
      product <= 32'h7FC0_0000;
    end else if (s1_inf) begin
      product <= {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero) begin
      product <= {s1_sign, 31'd0};
    end else if (overflow) begin
      product <= {s1_sign, 8'hFF, 23'd0};
    end else if (smallest_normal) begin
      product <= {s1_sign, 8'h01, 23'd0};
    end else if (underflow) begin
      product <= {s1_sign, 31'd0};
    end else begin
      product <= {s1_sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
