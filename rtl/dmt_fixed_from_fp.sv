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

  // magnitude holds the 24-bit significand plus one carry, or WIDTH bits
  localparam int MAG_W = ((WIDTH > 24) ? WIDTH : 24) + 1;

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

  // the magnitude rounds up for ceil of a positive or floor of a negative value
  logic magnitude_up;

  assign magnitude_up = round_up ^ sign;

  // whole part and lost fraction
  logic [4:0]        right;
  logic [MAG_W-1:0]  whole;
  logic              inexact;

  always_comb begin
    right = 5'd0;
    whole = '0;
    inexact = 1'b0;
    if (shift >= 10'sd0) begin
      whole = MAG_W'(significand) << shift[4:0];
    end else if (shift > -10'sd25) begin
      right = 5'(-shift);
      whole = MAG_W'(significand >> right);
      inexact = ((significand & ((24'd1 << right) - 24'd1)) != 24'd0);
    end else begin
      inexact = 1'b1;
    end
  end

  // rounded magnitude
  logic [MAG_W-1:0] magnitude;

  assign magnitude = whole + MAG_W'(magnitude_up & inexact);

  // range of the magnitude for each sign
  logic over_positive;
  logic over_negative;

  assign over_positive = (magnitude > MAG_W'(FIXED_MAX));
  assign over_negative = (magnitude > MAG_W'(FIXED_MAX) + MAG_W'(1));

  // result
  always_comb begin
    if (is_nan) begin
      fixed = FIXED_MAX;
    end else if (is_zero) begin
      fixed = '0;
    end else if (is_special | too_large) begin
      fixed = sign ? FIXED_MIN : FIXED_MAX;
    end else if (!sign) begin
      fixed = over_positive ? FIXED_MAX : WIDTH'(magnitude);
    end else begin
      fixed = over_negative ? FIXED_MIN : -$signed(WIDTH'(magnitude));
    end
  end

endmodule
