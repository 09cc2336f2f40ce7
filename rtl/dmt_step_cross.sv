// Stage 9 of a step: crossings lo = k*a + b and hi = k*a + b + k + 1, and each child's
// near and far crossing on each axis.
// k is never negative here (grid indices and shell bounds), so min(k, 0) is 0. lo and
// hi are monotonic in k (lo by the sign of a, hi by the sign of a + 1), so a slab's near
// and far ends are picked by the sign of a and the node kind instead of compared.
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
  logic [2:0][2:0][T_W-1:0] edge_low;     // [axis][line]
  logic [2:0][2:0][T_W-1:0] edge_high;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int n = 0; n < 3; n++) begin
        logic signed [T_W-1:0] base;
        base = T_W'($signed(product.edge_product[axis][n])) + T_W'($signed(product.b[axis]));
        edge_low[axis][n] = base;
        edge_high[axis][n] = base + T_W'({1'b0, product.grid_line[axis][n]}) + T_W'(1);
      end
    end
  end

  // height crossings: the near one's lo and the far one's hi for each child
  logic [3:0][T_W-1:0] height_near;       // [child]
  logic [3:0][T_W-1:0] height_far;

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
      height_near[c] = near_base;
      height_far[c] = far_base + T_W'({1'b0, product.height_far_k[c]}) + T_W'(1);
    end
  end

  // slab ends of each child: k rises with the line number on an up node and falls on a
  // down node, so the slab's first line is near when a >= 0 on an up node or a < 0 on a
  // down node; a zero-slope axis gives no crossing, so t_near and t_best stand in
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int axis = 0; axis < 3; axis++) begin
        int   first;
        logic first_near;
        first = child_slab(c, axis);
        first_near = product.edge_negative[axis] != product.up;
        crossing.near_crossing[c][axis] = first_near ? edge_low[axis][first] : edge_low[axis][first + 1];
        crossing.far_crossing[c][axis] = first_near ? edge_high[axis][first + 1] : edge_high[axis][first];
      end
      crossing.near_crossing[c][AXIS_H] = height_near[c];
      crossing.far_crossing[c][AXIS_H] = height_far[c];
      for (int axis = 0; axis < 4; axis++) begin
        if (product.zero[axis]) begin
          crossing.near_crossing[c][axis] = product.t_near;
          crossing.far_crossing[c][axis] = product.t_best;
        end
      end
    end
  end

  // stage-9 register input
  always_comb begin
    crossing.level = product.level;
    crossing.path = product.path;
    crossing.height = product.height;
    crossing.side_pass = product.side_pass;
    crossing.t_near = product.t_near;
    crossing.t_best = product.t_best;
  end

endmodule
