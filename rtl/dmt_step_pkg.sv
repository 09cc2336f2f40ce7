// Stage registers and node tables of the lane's step datapath (stages 7 to 11)
package dmt_step_pkg;

  import dmt_pkg::*;

  // a node's six heights: corners, then the midpoints of edges c0-c1, c1-c2, c2-c0
  localparam int VERTEX_C0  = 0;
  localparam int VERTEX_C1  = 1;
  localparam int VERTEX_C2  = 2;
  localparam int VERTEX_M01 = 3;
  localparam int VERTEX_M12 = 4;
  localparam int VERTEX_M20 = 5;

  // crossing axes; also the bit order of the zero mask
  localparam int AXIS_U = 0;
  localparam int AXIS_V = 1;
  localparam int AXIS_S = 2;
  localparam int AXIS_H = 3;

  // a node's geometry (Subdivision): anchor, kind and size in grid units
  typedef struct packed {
    logic [3:0] x;
    logic [3:0] y;
    logic       up;
    logic [3:0] size;
  } node_t;

  // geometry of the node at a level and path: from the root up (0, 0), n = 8, apply
  // the child rule once a level
  function automatic node_t node_geometry(input int level, input int path);
    node_t node;
    node.x = 4'd0;
    node.y = 4'd0;
    node.up = 1'b1;
    node.size = 4'd8;
    for (int depth = 0; depth < level; depth++) begin
      int child;
      child = (path >> (4 - 2 * depth)) & 3;
      node.size = node.size >> 1;
      if (child == 1 || child == 3) begin
        node.x = node.up ? node.x + node.size : node.x - node.size;
      end
      if (child == 2 || child == 3) begin
        node.y = node.up ? node.y + node.size : node.y - node.size;
      end
      if (child == 3) begin
        node.up = !node.up;
      end
    end
    return node;
  endfunction

  // child corners in the child's own order (Subdivision, children table)
  function automatic int child_vertex(input int child, input int corner);
    int table_vertex [4][3];
    table_vertex[0] = '{VERTEX_C0,  VERTEX_M01, VERTEX_M20};
    table_vertex[1] = '{VERTEX_M01, VERTEX_C1,  VERTEX_M12};
    table_vertex[2] = '{VERTEX_M20, VERTEX_M12, VERTEX_C2};
    table_vertex[3] = '{VERTEX_M12, VERTEX_M20, VERTEX_M01};
    return table_vertex[child][corner];
  endfunction

  // first of the two grid lines (0: anchor, 1: middle, 2: far) that bound a child on an
  // edge axis; it also numbers the axis's two slabs
  function automatic int child_slab(input int child, input int axis);
    int table_slab [4][3];
    table_slab[0] = '{0, 0, 0};
    table_slab[1] = '{1, 0, 1};
    table_slab[2] = '{0, 1, 1};
    table_slab[3] = '{0, 0, 1};
    return table_slab[child][axis];
  endfunction

  // pairs (i, j) of children with i < j, numbered 0 to 5 in the order (0, 1), (0, 2),
  // (0, 3), (1, 2), (1, 3), (2, 3)
  function automatic int child_pair(input int i, input int j);
    return i == 0 ? j - 1 : i + j;
  endfunction

  // end of stage 7: decoded heights, shells, edge side tests, edge crossings at the near
  // line of the first slab
  typedef struct packed {
    logic [1:0]                           level;
    logic [5:0]                           path;
    logic                                 up;
    logic [5:0][HEIGHT_W-1:0]             height;
    logic [3:0][HEIGHT_W-1:0]             shell_low;
    logic [3:0][HEIGHT_W-1:0]             shell_high;
    logic [3:0]                           side_pass;     // [child], edge axes
    logic [T_W-1:0]                       t_near;
    logic [T_W-1:0]                       t_best;
    logic [3:0]                           zero;
    logic [2:0][T_W-1:0]                  near_low;      // [axis], lo at the near line
    logic [2:0][1:0][3:0]                 far_offset;    // [axis][slab], k + 1 at the far line
    logic [2:0][AE_W-1:0]                 a_edge;        // [axis]
    logic [AH_W-1:0]                      a_height;
    logic [B_W-1:0]                       b_height;
  } stage7_t;

  // end of stage 8: near and far crossings of each edge slab and each child's height
  // slab; t_near and t_best are folded into the u axis, whose zero flag is spent
  typedef struct packed {
    logic [1:0]                           level;
    logic [5:0]                           path;
    logic [5:0][HEIGHT_W-1:0]             height;
    logic [3:0]                           side_pass;     // [child], all axes
    logic [3:1]                           zero;          // v, s, h
    logic [2:0][1:0][T_W-1:0]             edge_near;     // [axis][slab]
    logic [2:0][1:0][T_W-1:0]             edge_far;
    logic [3:0][T_W-1:0]                  height_near;   // [child]
    logic [3:0][T_W-1:0]                  height_far;
  } stage8_t;

  // end of stage 9: survivors and their starts
  typedef struct packed {
    logic [1:0]                           level;
    logic [5:0]                           path;
    logic [5:0][HEIGHT_W-1:0]             height;
    logic [3:0]                           survive;       // [child]
    logic [3:0][T_W-1:0]                  start;         // [child]
  } stage9_t;

  // end of stage 10: survivors, their starts and the order of each pair of starts
  typedef struct packed {
    logic [1:0]                           level;
    logic [5:0]                           path;
    logic [5:0][HEIGHT_W-1:0]             height;
    logic [3:0]                           survive;       // [child]
    logic [3:0][T_W-1:0]                  start;         // [child]
    logic [5:0]                           lower;         // [pair]: start j < start i
  } stage10_t;

endpackage
