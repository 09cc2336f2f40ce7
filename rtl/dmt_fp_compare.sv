// FP32 compare: less and equal of a against b, with subnormals read as zero
// and +0 equal to -0. A NaN operand makes the pair unordered, and then
// neither less nor equal holds.
module dmt_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less,
  output logic        equal,
  output logic        unordered
);

  // magnitudes and signs, zeros made positive
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        negative_a;
  logic        negative_b;

  assign magnitude_a = (a[30:23] == 8'h00) ? 31'd0 : a[30:0];
  assign magnitude_b = (b[30:23] == 8'h00) ? 31'd0 : b[30:0];
  assign negative_a  = a[31] & (magnitude_a != 31'd0);
  assign negative_b  = b[31] & (magnitude_b != 31'd0);
  assign unordered   = (magnitude_a > 31'h7F80_0000) | (magnitude_b > 31'h7F80_0000);

  // order of sign-magnitude values
  logic magnitude_less;
  logic magnitude_more;

  assign magnitude_less = (magnitude_a < magnitude_b);
  assign magnitude_more = (magnitude_a > magnitude_b);

  assign less  = !unordered & ((negative_a & !negative_b)
                             | (!negative_a & !negative_b & magnitude_less)
                             | (negative_a & negative_b & magnitude_more));
  assign equal = !unordered & (magnitude_a == magnitude_b) & (negative_a == negative_b);

endmodule
