// FP32 to signed fixed point: floor or ceil of value * 2^(24 - exponent),
// saturated to the signed WIDTH range. Infinity saturates by sign, NaN gives the
// largest value, and a subnormal reads as zero.
module dmt_fixed_from_fp #(
  parameter int WIDTH = 28
) (
  input  logic [31:0]              value,
  input  logic signed [7:0]        exponent,
  input  logic                     round_up,
  output logic signed [WIDTH-1:0]  fixed
);

  localparam logic signed [WIDTH-1:0] FIXED_MAX = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] FIXED_MIN = {1'b1, {(WIDTH - 1){1'b0}}};

  logic              sign;
  logic [7:0]        biased;
  logic [22:0]       fraction;
  logic [23:0]       significand;
  logic              is_zero;
  logic              is_special;
  logic              is_nan;

  assign sign        = value[31];
  assign biased      = value[30:23];
  assign fraction    = value[22:0];
  assign significand = {1'b1, fraction};
  assign is_zero     = (biased == 8'd0);
  assign is_special  = (biased == 8'd255);
  assign is_nan      = is_special & (fraction != 23'd0);

  // value * 2^(24 - E) = significand * 2^(biased - 126 - E)
  logic signed [9:0] shift;

  assign shift = $signed({2'b00, biased}) - 10'sd126 - {{2{exponent[7]}}, exponent};

  // significand >= 2^23, so any shift from WIDTH - 24 up reaches 2^(WIDTH-1)
  localparam logic signed [9:0] LARGE_SHIFT = 10'(WIDTH - 24);

  logic too_large;

  assign too_large = (shift >= LARGE_SHIFT);

  // The significand is placed at the largest shift that fits, so that a single right
  // shift gives the whole part; it then always fits WIDTH - 1 bits.
  localparam int ROOM  = (WIDTH > 25) ? WIDTH - 25 : 0;
  localparam int EXT_W = 24 + ROOM;

  logic [EXT_W-1:0]  placed;
  logic signed [9:0] right;
  logic [EXT_W-1:0]  whole;
  logic              inexact;

  assign placed = EXT_W'(significand) << ROOM;
  assign right  = 10'sd0 + 10'(ROOM) - shift;

  always_comb begin
    if (right >= 10'(EXT_W)) begin
      whole = '0;
      inexact = 1'b1;
    end else begin
      whole = placed >> right[4:0];
      inexact = (placed & ((EXT_W'(1) << right[4:0]) - EXT_W'(1))) != '0;
    end
  end

  // The magnitude rounds up for ceil of a positive or floor of a negative value. One
  // adder gives both signs: -(whole + up) = ~whole + !up.
  logic             magnitude_up;
  logic [WIDTH-1:0] operand;
  logic             carry;
  logic [WIDTH-1:0] sum;

  assign magnitude_up = (round_up ^ sign) & inexact;
  assign operand      = sign ? ~WIDTH'(whole) : WIDTH'(whole);
  assign carry        = sign ? !magnitude_up : magnitude_up;
  assign sum          = operand + WIDTH'(carry);

  // result; only a positive value can round past the range
  always_comb begin
    if (is_nan) begin
      fixed = FIXED_MAX;
    end else if (is_zero) begin
      fixed = '0;
    end else if (is_special | too_large) begin
      fixed = sign ? FIXED_MIN : FIXED_MAX;
    end else if (!sign && sum[WIDTH-1]) begin
      fixed = FIXED_MAX;
    end else begin
      fixed = $signed(sum);
    end
  end

endmodule
