// Stage 7 of a step: node geometry, midpoint heights, child shells and edge side tests.
// The node's anchor, kind and size follow from its level and path, and give the grid
// lines and the correction slots of its three midpoints. Each midpoint height is the
// mean of its edge's ends plus the block's correction; each child's shell is the range
// of its corners widened by the block's error bound.
module dmt_step_decode
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  // node, from the lane's stage-6 register
  input  logic                        root,
  input  logic [1:0]                  level,
  input  logic [5:0]                  path,
  input  logic [2:0][HEIGHT_W-1:0]    corner_height,
  input  logic signed [T_W-1:0]       t_near,
  input  logic signed [T_W-1:0]       t_best,
  input  logic [LINE_BITS-1:0]        line,
  input  logic [255:0]                state_a,

  // stage-7 register input
  output stage7_t                     decoded
);

  localparam int VERTEX_SLOTS = 45;
  localparam int HEIGHT_MAX = (1 << HEIGHT_W) - 1;

  // node geometry
  logic [3:0] anchor_x;
  logic [3:0] anchor_y;
  logic       up;
  logic [3:0] size;
  logic [3:0] half;

  always_comb begin
    logic [1:0] child;
    anchor_x = 4'd0;
    anchor_y = 4'd0;
    up = 1'b1;
    size = 4'd8;
    for (int depth = 0; depth < 2; depth++) begin
      child = path[5 - 2 * depth -: 2];
      if (depth < int'(level)) begin
        size = size >> 1;
        if (child == 2'd1 || child == 2'd3) begin
          anchor_x = up ? anchor_x + size : anchor_x - size;
        end
        if (child == 2'd2 || child == 2'd3) begin
          anchor_y = up ? anchor_y + size : anchor_y - size;
        end
        if (child == 2'd3) begin
          up = !up;
        end
      end
    end
    half = size >> 1;
  end

  // grid lines: anchor, middle, far on x, y and s = x + y
  logic [2:0][2:0][3:0] grid_line;

  always_comb begin
    grid_line[AXIS_U][0] = anchor_x;
    grid_line[AXIS_V][0] = anchor_y;
    grid_line[AXIS_S][0] = anchor_x + anchor_y;
    for (int axis = 0; axis < 3; axis++) begin
      grid_line[axis][1] = up ? grid_line[axis][0] + half : grid_line[axis][0] - half;
      grid_line[axis][2] = up ? grid_line[axis][0] + size : grid_line[axis][0] - size;
    end
  end

  // midpoint vertices and their correction slots
  logic [2:0][3:0] midpoint_x;
  logic [2:0][3:0] midpoint_y;
  logic [2:0][5:0] midpoint_slot;

  always_comb begin
    midpoint_x[0] = grid_line[AXIS_U][1];
    midpoint_y[0] = anchor_y;
    midpoint_x[1] = grid_line[AXIS_U][1];
    midpoint_y[1] = grid_line[AXIS_V][1];
    midpoint_x[2] = anchor_x;
    midpoint_y[2] = grid_line[AXIS_V][1];
    for (int m = 0; m < 3; m++) begin
      midpoint_slot[m] = 6'(vertex_slot(int'(midpoint_x[m]), int'(midpoint_y[m])));
    end
  end

  // corrections: one-hot AND-OR select of the 45 slots
  logic [2:0][HEIGHT_W-1:0] correction;

  always_comb begin
    correction = '0;
    for (int m = 0; m < 3; m++) begin
      for (int n = 0; n < VERTEX_SLOTS; n++) begin
        correction[m] |= {HEIGHT_W{midpoint_slot[m] == 6'(n)}} & line[HEIGHT_W * n +: HEIGHT_W];
      end
    end
  end

  // corner heights: the block's corner slots for the root, else the stack entry
  logic [2:0][HEIGHT_W-1:0] corner;

  assign corner[0] = root ? line[HEIGHT_W * 0  +: HEIGHT_W] : corner_height[0];
  assign corner[1] = root ? line[HEIGHT_W * 8  +: HEIGHT_W] : corner_height[1];
  assign corner[2] = root ? line[HEIGHT_W * 44 +: HEIGHT_W] : corner_height[2];

  // midpoint heights: ((h(a) + h(b)) >> 1) + correction, clamped to [0, 2047]
  logic [5:0][HEIGHT_W-1:0] height;

  always_comb begin
    height[VERTEX_C0] = corner[0];
    height[VERTEX_C1] = corner[1];
    height[VERTEX_C2] = corner[2];
    for (int m = 0; m < 3; m++) begin
      logic [HEIGHT_W:0]          edge_sum;
      logic signed [HEIGHT_W+1:0] raw;
      edge_sum = {1'b0, corner[m]} + {1'b0, corner[(m + 1) % 3]};
      raw = $signed({2'b00, edge_sum[HEIGHT_W:1]}) + $signed({{2{correction[m][HEIGHT_W-1]}}, correction[m]});
      if (raw < 0) begin
        height[VERTEX_M01 + m] = '0;
      end else if (raw > $signed((HEIGHT_W + 2)'(HEIGHT_MAX))) begin
        height[VERTEX_M01 + m] = HEIGHT_W'(HEIGHT_MAX);
      end else begin
        height[VERTEX_M01 + m] = raw[HEIGHT_W-1:0];
      end
    end
  end

  // shell widening W: C2 + C3 for level-1 children, C3 for level-2, 0 for leaves
  logic [3:0]          exponent2;
  logic [3:0]          exponent3;
  logic [HEIGHT_W-1:0] bound2;
  logic [HEIGHT_W-1:0] bound3;
  logic [HEIGHT_W:0]   widen;

  assign exponent2 = line[498:495] > 4'd11 ? 4'd11 : line[498:495];
  assign exponent3 = line[502:499] > 4'd11 ? 4'd11 : line[502:499];
  assign bound2 = HEIGHT_W'((12'd1 << exponent2) - 12'd1);
  assign bound3 = HEIGHT_W'((12'd1 << exponent3) - 12'd1);

  always_comb begin
    case (level)
      2'd0:    widen = {1'b0, bound2} + {1'b0, bound3};
      2'd1:    widen = {1'b0, bound3};
      default: widen = '0;
    endcase
  end

  // child shells: min and max of the three corners -/+ W, clamped to [0, 2047]
  logic [3:0][HEIGHT_W-1:0] shell_low;
  logic [3:0][HEIGHT_W-1:0] shell_high;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [HEIGHT_W-1:0] lowest;
      logic [HEIGHT_W-1:0] highest;
      logic [HEIGHT_W+1:0] raised;
      lowest = height[child_vertex(c, 0)];
      highest = height[child_vertex(c, 0)];
      for (int k = 1; k < 3; k++) begin
        if (height[child_vertex(c, k)] < lowest) begin
          lowest = height[child_vertex(c, k)];
        end
        if (height[child_vertex(c, k)] > highest) begin
          highest = height[child_vertex(c, k)];
        end
      end
      shell_low[c] = {1'b0, lowest} > widen ? HEIGHT_W'({1'b0, lowest} - widen) : '0;
      raised = {2'b00, highest} + {1'b0, widen};
      shell_high[c] = raised > (HEIGHT_W + 2)'(HEIGHT_MAX) ? HEIGHT_W'(HEIGHT_MAX) : raised[HEIGHT_W-1:0];
    end
  end

  // row A fields
  logic [3:0]            zero;
  logic [3:0][B_W-1:0]   b;

  assign zero = state_a[A_ZERO_LSB +: 4];
  assign b[AXIS_U] = state_a[A_BU_LSB +: B_W];
  assign b[AXIS_V] = state_a[A_BV_LSB +: B_W];
  assign b[AXIS_S] = state_a[A_BS_LSB +: B_W];
  assign b[AXIS_H] = state_a[A_BH_LSB +: B_W];

  // edge side tests: a zero-slope axis keeps a child whose slab [k1, k2] holds the
  // origin, pos >= k1 and (pos < k2 or pos = k2 when exact); pos is in [-16, 16]
  logic [3:0] side_pass;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      side_pass[c] = 1'b1;
      for (int axis = 0; axis < 3; axis++) begin
        logic signed [5:0] position;
        logic              exact;
        logic signed [5:0] slab_low;
        logic signed [5:0] slab_high;
        logic [3:0]        line_first;
        logic [3:0]        line_second;
        position = $signed(b[axis][5:0]);
        exact = b[axis][B_W-1];
        line_first = grid_line[axis][child_slab(c, axis)];
        line_second = grid_line[axis][child_slab(c, axis) + 1];
        slab_low = $signed({2'b00, up ? line_first : line_second});
        slab_high = $signed({2'b00, up ? line_second : line_first});
        if (zero[axis] && !(position >= slab_low && (position < slab_high || (position == slab_high && exact)))) begin
          side_pass[c] = 1'b0;
        end
      end
    end
  end

  // stage-7 register input
  always_comb begin
    decoded.level = level;
    decoded.path = path;
    decoded.up = up;
    decoded.height = height;
    decoded.shell_low = shell_low;
    decoded.shell_high = shell_high;
    decoded.grid_line = grid_line;
    decoded.side_pass = side_pass;
    decoded.t_near = t_near;
    decoded.t_best = t_best;
    decoded.zero = zero;
    decoded.a_edge[AXIS_U] = state_a[A_AU_LSB +: AE_W];
    decoded.a_edge[AXIS_V] = state_a[A_AV_LSB +: AE_W];
    decoded.a_edge[AXIS_S] = state_a[A_AS_LSB +: AE_W];
    decoded.a_height = state_a[A_AH_LSB +: AH_W];
    decoded.b = b;
  end

endmodule
