// Stage 7 of a step: node geometry, midpoint heights, child shells, edge side tests and
// one crossing on each edge axis. The node's anchor, kind and size follow from its
// level and path, and give the grid lines and the correction slots of its three
// midpoints. Each midpoint height is the mean of its edge's ends plus the block's
// correction; each child's shell is the range of its corners widened by the block's
// error bound.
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

  localparam int HEIGHT_MAX = (1 << HEIGHT_W) - 1;

  // node table: the level and the used path bits select one of the 21 nodes, whose
  // kind, grid lines and midpoint corrections are constants of the table
  logic                     up;
  logic [2:0][2:0][3:0]     grid_line;     // [axis][line]: anchor, middle, far
  logic [2:0][HEIGHT_W-1:0] correction;    // m01, m12, m20

  always_comb begin
    up = 1'b0;
    grid_line = '0;
    correction = '0;
    for (int node_level = 0; node_level < 3; node_level++) begin
      for (int prefix = 0; prefix < (1 << (2 * node_level)); prefix++) begin
        node_t node;
        logic  selected;
        int    half;
        int    line_x [3];
        int    line_y [3];
        int    line_s [3];
        int    slot [3];
        node = node_geometry(node_level, prefix << (6 - 2 * node_level));
        selected = int'(level) == node_level && (int'(path) >> (6 - 2 * node_level)) == prefix;
        half = int'(node.size) / 2;
        line_x[0] = int'(node.x);
        line_y[0] = int'(node.y);
        line_x[1] = node.up ? line_x[0] + half : line_x[0] - half;
        line_y[1] = node.up ? line_y[0] + half : line_y[0] - half;
        line_x[2] = node.up ? line_x[0] + int'(node.size) : line_x[0] - int'(node.size);
        line_y[2] = node.up ? line_y[0] + int'(node.size) : line_y[0] - int'(node.size);
        line_s[0] = line_x[0] + line_y[0];
        line_s[1] = node.up ? line_s[0] + half : line_s[0] - half;
        line_s[2] = node.up ? line_s[0] + int'(node.size) : line_s[0] - int'(node.size);
        slot[0] = vertex_slot(line_x[1], line_y[0]);
        slot[1] = vertex_slot(line_x[1], line_y[1]);
        slot[2] = vertex_slot(line_x[0], line_y[1]);
        up |= selected & node.up;
        for (int n = 0; n < 3; n++) begin
          grid_line[AXIS_U][n] |= {4{selected}} & 4'(line_x[n]);
          grid_line[AXIS_V][n] |= {4{selected}} & 4'(line_y[n]);
          grid_line[AXIS_S][n] |= {4{selected}} & 4'(line_s[n]);
          correction[n] |= {HEIGHT_W{selected}} & line[HEIGHT_W * slot[n] +: HEIGHT_W];
        end
      end
    end
  end

  // corner heights: the block's corner slots for the root, else the stack entry
  logic [2:0][HEIGHT_W-1:0] corner;

  assign corner[0] = root ? line[HEIGHT_W * 0  +: HEIGHT_W] : corner_height[0];
  assign corner[1] = root ? line[HEIGHT_W * 8  +: HEIGHT_W] : corner_height[1];
  assign corner[2] = root ? line[HEIGHT_W * 44 +: HEIGHT_W] : corner_height[2];

  // midpoint heights: ((h(a) + h(b)) >> 1) + correction = (h(a) + h(b) + 2 correction) >> 1,
  // one carry chain; raw values are 13-bit signed, in [-1024, 3070] before the clamp
  logic [5:0][HEIGHT_W+1:0] raw;
  logic [5:0][HEIGHT_W-1:0] height;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      raw[VERTEX_C0 + k] = {2'b00, corner[k]};
    end
    for (int m = 0; m < 3; m++) begin
      logic signed [HEIGHT_W+2:0] doubled;
      doubled = $signed({3'b000, corner[m]})
              + $signed({3'b000, corner[(m + 1) % 3]})
              + $signed({{2{correction[m][HEIGHT_W-1]}}, correction[m], 1'b0});
      raw[VERTEX_M01 + m] = doubled[HEIGHT_W+2:1];
    end
    for (int v = 0; v < 6; v++) begin
      logic signed [HEIGHT_W+1:0] value;
      value = raw[v];
      if (value < 0) begin
        height[v] = '0;
      end else if (value > $signed((HEIGHT_W + 2)'(HEIGHT_MAX))) begin
        height[v] = HEIGHT_W'(HEIGHT_MAX);
      end else begin
        height[v] = value[HEIGHT_W-1:0];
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

  // widened heights: h - W and h + W, clamped to [0, 2047]; both are monotonic in h, so
  // widening each height before the min and max equals widening the min and max, and
  // the additions run beside the comparisons
  logic [5:0][HEIGHT_W-1:0] lowered;
  logic [5:0][HEIGHT_W-1:0] raised;

  always_comb begin
    for (int v = 0; v < 6; v++) begin
      logic [HEIGHT_W+1:0] sum;
      lowered[v] = {1'b0, height[v]} > widen ? HEIGHT_W'({1'b0, height[v]} - widen) : '0;
      sum = {2'b00, height[v]} + {1'b0, widen};
      raised[v] = sum > (HEIGHT_W + 2)'(HEIGHT_MAX) ? HEIGHT_W'(HEIGHT_MAX) : sum[HEIGHT_W-1:0];
    end
  end

  // child shells: the widened heights of the lowest and highest corner; the clamp keeps
  // the order, so the raw values choose, by three comparisons in parallel
  logic [3:0][HEIGHT_W-1:0] shell_low;
  logic [3:0][HEIGHT_W-1:0] shell_high;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      int   p;
      int   q;
      int   r;
      logic p_not_above_q;
      logic p_not_above_r;
      logic q_not_above_r;
      p = child_vertex(c, 0);
      q = child_vertex(c, 1);
      r = child_vertex(c, 2);
      // elements of a packed array are unsigned: compare as signed
      p_not_above_q = $signed(raw[p]) <= $signed(raw[q]);
      p_not_above_r = $signed(raw[p]) <= $signed(raw[r]);
      q_not_above_r = $signed(raw[q]) <= $signed(raw[r]);
      if (p_not_above_q && p_not_above_r) begin
        shell_low[c] = lowered[p];
      end else if (!p_not_above_q && q_not_above_r) begin
        shell_low[c] = lowered[q];
      end else begin
        shell_low[c] = lowered[r];
      end
      if (!p_not_above_q && !p_not_above_r) begin
        shell_high[c] = raised[p];
      end else if (p_not_above_q && !q_not_above_r) begin
        shell_high[c] = raised[q];
      end else begin
        shell_high[c] = raised[r];
      end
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

  // near lines: lo and hi are monotonic in k (lo by the sign of a, hi by the sign of
  // a + 1), so a slab's near crossing is lo at one of its lines and its far crossing hi
  // at the other. The first line is near when a >= 0 on an up node or a < 0 on a down
  // node; the first slab's near line then is line 0, else line 1. lo = k * a + b there;
  // stage 8 reaches the other lines by a shifted a. k * a and b lie within 2^25.
  logic [2:0][AE_W-1:0]      a_edge;
  logic [2:0]                first_near;
  logic [2:0][T_W-1:0]       near_low;
  logic [2:0][1:0][3:0]      far_offset;

  assign a_edge[AXIS_U] = state_a[A_AU_LSB +: AE_W];
  assign a_edge[AXIS_V] = state_a[A_AV_LSB +: AE_W];
  assign a_edge[AXIS_S] = state_a[A_AS_LSB +: AE_W];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [3:0] near_k;
      first_near[axis] = a_edge[axis][AE_W-1] != up;
      near_k = first_near[axis] ? grid_line[axis][0] : grid_line[axis][1];
      near_low[axis] = T_W'($signed({1'b0, near_k}) * $signed(a_edge[axis]))
                     + T_W'($signed(b[axis]));
      // far lines: the other line of each slab; k + 1 is at most 9
      far_offset[axis][0] = (first_near[axis] ? grid_line[axis][1] : grid_line[axis][0]) + 4'd1;
      far_offset[axis][1] = (first_near[axis] ? grid_line[axis][2] : grid_line[axis][1]) + 4'd1;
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
    decoded.side_pass = side_pass;
    decoded.t_near = t_near;
    decoded.t_best = t_best;
    decoded.zero = zero;
    decoded.near_low = near_low;
    decoded.far_offset = far_offset;
    decoded.a_edge = a_edge;
    decoded.a_height = state_a[A_AH_LSB +: AH_W];
    decoded.b_height = b[AXIS_H];
  end

endmodule
