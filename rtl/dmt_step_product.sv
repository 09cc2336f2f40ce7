// Stage 8 of a step: each child's height crossings and the height side tests.
// The shell bound that gives a child's near or far crossing is picked by the sign of
// a_h, and each crossing is one product plus b_h: lo = k * a_h + b_h at the near
// bound, hi = k * a_h + b_h + k + 1 at the far bound. k * a_h lies within 2^24 and b_h
// within 2^25, so neither crossing overflows 28 bits.
module dmt_step_product
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage7_t                 decoded,

  // stage-8 register input
  output logic [3:0][T_W-1:0]     height_near,   // [child]
  output logic [3:0][T_W-1:0]     height_far,
  output logic [3:0]              side_pass      // [child], all axes
);

  // height crossings: a_h >= 0 makes lo and hi rise with k, so the near crossing is at
  // the shell's low bound and the far one at its high bound; a_h < 0 swaps them
  logic                          height_negative;
  logic [3:0][HEIGHT_W-1:0]      near_k;
  logic [3:0][HEIGHT_W-1:0]      far_k;

  assign height_negative = decoded.a_height[AH_W-1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      near_k[c] = height_negative ? decoded.shell_high[c] : decoded.shell_low[c];
      far_k[c] = height_negative ? decoded.shell_low[c] : decoded.shell_high[c];
      height_near[c] = T_W'($signed({1'b0, near_k[c]}) * $signed(decoded.a_height))
                     + T_W'($signed(decoded.b_height));
      height_far[c] = T_W'($signed({1'b0, far_k[c]}) * $signed(decoded.a_height))
                    + T_W'($signed(decoded.b_height))
                    + T_W'({1'b0, far_k[c]})
                    + T_W'(1);
    end
  end

  // height side tests: pos in [-8192, 8191] in the low 14 bits of b_h, exact in its top bit
  logic signed [AH_W:0] height_position;
  logic                 height_exact;

  assign height_position = $signed(decoded.b_height[AH_W:0]);
  assign height_exact = decoded.b_height[B_W-1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [AH_W:0] slab_low;
      logic signed [AH_W:0] slab_high;
      logic                 holds;
      slab_low = $signed({{(AH_W + 1 - HEIGHT_W){1'b0}}, decoded.shell_low[c]});
      slab_high = $signed({{(AH_W + 1 - HEIGHT_W){1'b0}}, decoded.shell_high[c]});
      holds = height_position >= slab_low && (height_position < slab_high || (height_position == slab_high && height_exact));
      side_pass[c] = decoded.side_pass[c] && (!decoded.zero[AXIS_H] || holds);
    end
  end

endmodule
