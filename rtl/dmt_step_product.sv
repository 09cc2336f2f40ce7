// Stage 8 of a step: products k * a of the crossings and the height side tests.
// Edge products use the grid index k in 0..8; height products use the shell bound
// that gives each child's near or far crossing, split at bit 6 so that stage 9 adds
// the two halves with b.
module dmt_step_product
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage7_t decoded,
  output stage8_t product
);

  // edge products: 4-bit unsigned k times 23-bit signed a, 27 bits signed
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int n = 0; n < 3; n++) begin
        product.edge_product[axis][n] = EDGE_PRODUCT_W'($signed({1'b0, decoded.grid_line[axis][n]}) * $signed(decoded.a_edge[axis]));
      end
    end
  end

  // height products: a_h >= 0 makes lo and hi rise with k, so the near crossing
  // is at the shell's low bound and the far one at its high bound; a_h < 0 swaps them
  logic                     height_negative;
  logic [3:0][1:0][HEIGHT_W-1:0] height_k;

  assign height_negative = decoded.a_height[AH_W-1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      height_k[c][0] = height_negative ? decoded.shell_high[c] : decoded.shell_low[c];
      height_k[c][1] = height_negative ? decoded.shell_low[c] : decoded.shell_high[c];
      for (int end_index = 0; end_index < 2; end_index++) begin
        product.height_product_high[c][end_index] = PRODUCT_HIGH_W'($signed({1'b0, height_k[c][end_index][HEIGHT_W-1:HEIGHT_SPLIT]}) * $signed(decoded.a_height));
        product.height_product_low[c][end_index] = PRODUCT_LOW_W'($signed({1'b0, height_k[c][end_index][HEIGHT_SPLIT-1:0]}) * $signed(decoded.a_height));
      end
      product.height_far_k[c] = height_k[c][1];
    end
  end

  // height side tests: pos in [-8192, 8191] in the low 14 bits of b_h, exact in its top bit
  logic signed [AH_W:0] height_position;
  logic                 height_exact;
  logic [3:0]           side_pass;

  assign height_position = $signed(decoded.b[AXIS_H][AH_W:0]);
  assign height_exact = decoded.b[AXIS_H][B_W-1];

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

  // stage-8 register input
  always_comb begin
    product.level = decoded.level;
    product.path = decoded.path;
    product.up = decoded.up;
    product.height = decoded.height;
    product.side_pass = side_pass;
    product.t_near = decoded.t_near;
    product.t_best = decoded.t_best;
    product.zero = decoded.zero;
    for (int axis = 0; axis < 3; axis++) begin
      product.edge_negative[axis] = decoded.a_edge[axis][AE_W-1];
    end
    product.grid_line = decoded.grid_line;
    product.b = decoded.b;
  end

endmodule
