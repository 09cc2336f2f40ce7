// Stage 9 of a step: crossings lo = k*a + b and hi = k*a + b + k + 1.
// k is never negative here (grid indices and shell bounds), so min(k, 0) is 0.
// Ranges in 28-bit signed: edge k*a lies within 2^25 and b within 2^25, so lo lies
// within 2^26 and hi adds at most 9; height k*a_h lies within 2047 * 2^13 < 2^24, so
// its lo and hi lie within 2^25 + 2^24 + 2048. Neither can overflow.
module dmt_step_cross
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage8_t product,
  output stage9_t crossing
);

  // edge crossings at the node's three grid lines
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int n = 0; n < 3; n++) begin
        logic signed [T_W-1:0] base;
        base = T_W'($signed(product.edge_product[axis][n])) + T_W'($signed(product.b[axis]));
        crossing.edge_low[axis][n] = base;
        crossing.edge_high[axis][n] = base + T_W'({1'b0, product.grid_line[axis][n]}) + T_W'(1);
      end
    end
  end

  // height crossings: the near one's lo and the far one's hi for each child
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [T_W-1:0] near_base;
      logic signed [T_W-1:0] far_base;
      near_base = (T_W'($signed(product.height_product_high[c][0])) <<< HEIGHT_SPLIT)
                + T_W'($signed(product.height_product_low[c][0]))
                + T_W'($signed(product.b[AXIS_H]));
      far_base = (T_W'($signed(product.height_product_high[c][1])) <<< HEIGHT_SPLIT)
               + T_W'($signed(product.height_product_low[c][1]))
               + T_W'($signed(product.b[AXIS_H]));
      crossing.height_near[c] = near_base;
      crossing.height_far[c] = far_base + T_W'({1'b0, product.height_far_k[c]}) + T_W'(1);
    end
  end

  // stage-9 register input
  always_comb begin
    crossing.level = product.level;
    crossing.path = product.path;
    crossing.up = product.up;
    crossing.height = product.height;
    crossing.side_pass = product.side_pass;
    crossing.t_near = product.t_near;
    crossing.t_best = product.t_best;
    crossing.zero = product.zero;
    crossing.edge_negative = product.edge_negative;
  end

endmodule
