// Self-check of the FP32 to fixed-point converter at the widths the block uses.
// Case: edge values (zeros, subnormals, infinities, NaN, saturation bounds, exact
// and inexact products), 10,000 random values and exponents, and 10,000 random
// values whose product lies near the converted range; floor and ceil.
// Check: each width's output equals a reference built on real arithmetic, which
// is exact here since the scale is a power of two.
module fixed_from_fp_tb;

  logic [31:0]        value;
  logic signed [7:0]  exponent;
  logic               round_up;
  logic signed [27:0] fixed_28;
  logic signed [25:0] fixed_26;
  logic signed [22:0] fixed_23;
  logic signed [13:0] fixed_14;
  int                 errors;
  int                 checks;

  dmt_fixed_from_fp #(.WIDTH(28)) u_fixed_28 (
    .value    (value),
    .exponent (exponent),
    .round_up (round_up),
    .fixed    (fixed_28)
  );

  dmt_fixed_from_fp #(.WIDTH(26)) u_fixed_26 (
    .value    (value),
    .exponent (exponent),
    .round_up (round_up),
    .fixed    (fixed_26)
  );

  dmt_fixed_from_fp #(.WIDTH(23)) u_fixed_23 (
    .value    (value),
    .exponent (exponent),
    .round_up (round_up),
    .fixed    (fixed_23)
  );

  dmt_fixed_from_fp #(.WIDTH(14)) u_fixed_14 (
    .value    (value),
    .exponent (exponent),
    .round_up (round_up),
    .fixed    (fixed_14)
  );

  // reference: exact real product, floor or ceil, then saturation
  function automatic longint reference(input logic [31:0] bits, input int e, input bit up,
                                       input int width);
    longint top;
    longint bottom;
    int     power;
    real    scaled;
    real    rounded;
    top = (longint'(1) <<< (width - 1)) - 1;
    bottom = -(longint'(1) <<< (width - 1));
    if (bits[30:23] == 8'hFF && bits[22:0] != 0) return top;
    if (bits[30:23] == 8'hFF) return bits[31] ? bottom : top;
    if (bits[30:23] == 8'h00) return 0;
    power = int'(bits[30:23]) - 150 + 24 - e;
    scaled = real'({1'b1, bits[22:0]}) * (2.0 ** power);
    if (bits[31]) scaled = -scaled;
    rounded = up ? $ceil(scaled) : $floor(scaled);
    if (rounded > real'(top)) return top;
    if (rounded < real'(bottom)) return bottom;
    return longint'(rounded);
  endfunction

  task automatic check_one(input logic [31:0] bits, input int e, input bit up);
    value = bits;
    exponent = 8'(e);
    round_up = up;
    #1;
    checks++;
    if (longint'(fixed_28) != reference(bits, e, up, 28) ||
        longint'(fixed_26) != reference(bits, e, up, 26) ||
        longint'(fixed_23) != reference(bits, e, up, 23) ||
        longint'(fixed_14) != reference(bits, e, up, 14)) begin
      errors++;
      $display("MISMATCH value %08h E %0d up %0d: got %0d %0d %0d %0d, want %0d %0d %0d %0d",
               bits, e, up, fixed_28, fixed_26, fixed_23, fixed_14,
               reference(bits, e, up, 28), reference(bits, e, up, 26),
               reference(bits, e, up, 23), reference(bits, e, up, 14));
    end
  endtask

  // edge values
  logic [31:0] edges [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001,
    32'h3F80_0000, 32'hBF80_0000, 32'h3FC0_0000, 32'hBFC0_0000,
    32'h4B00_0000, 32'h4AFF_FFFF, 32'h3F7F_FFFF, 32'h0080_0000
  };

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    foreach (edges[i]) begin
      for (int e = -128; e < 128; e += 5) begin
        check_one(edges[i], e, 1'b0);
        check_one(edges[i], e, 1'b1);
      end
    end

    // values near the rounding and saturation bounds of each width
    for (int e = -4; e < 30; e++) begin
      for (int k = 0; k < 40; k++) begin
        check_one({1'b0, 8'(127 + 24 + k - 20), 23'($urandom)}, e, 1'(k));
        check_one({1'b1, 8'(127 + 24 + k - 20), 23'(k)}, e, 1'(k >> 1));
      end
    end

    // random values and exponents
    for (int n = 0; n < 10000; n++) begin
      check_one($urandom, int'($urandom_range(0, 255)) - 128, 1'($urandom));
    end

    // random values whose product lies within the converted range
    for (int n = 0; n < 10000; n++) begin
      int e;
      int biased;
      e = int'($urandom_range(0, 255)) - 128;
      biased = e + 126 + int'($urandom_range(0, 60)) - 30;
      if (biased < 1) biased = 1;
      if (biased > 254) biased = 254;
      check_one({1'($urandom), 8'(biased), 23'($urandom)}, e, 1'($urandom));
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
