// Stage 9 of a step: each child's interval start and whether the child survives.
// The interval is [max(t_near, nears), min(t_best, fars)]; the u slabs already hold
// t_near and t_best. The edge terms come first: the u-v pairs, which children 0 and 3
// share, then the s slab. The start then takes the height slab's near crossing. The
// end is never formed: start <= end holds when the edge start is at most the edge end
// and the height slab's far crossing, and the height slab's near crossing is at most
// the edge end; a height slab's near crossing never passes its far one. A zero-slope
// axis gives no crossing, so its term is passed over instead of compared.
module dmt_step_interval
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage8_t                  crossing,

  // stage-9 register input
  output logic [3:0][T_W-1:0]      start,      // [child]
  output logic [3:0]               survive
);

  // x, or the later of x and y unless y is void
  function automatic logic [T_W-1:0] later(input logic [T_W-1:0] x, input logic [T_W-1:0] y, input logic y_void);
    return !y_void && $signed(y) > $signed(x) ? y : x;
  endfunction

  // x, or the earlier of x and y unless y is void
  function automatic logic [T_W-1:0] earlier(input logic [T_W-1:0] x, input logic [T_W-1:0] y, input logic y_void);
    return !y_void && $signed(y) < $signed(x) ? y : x;
  endfunction

  logic void_v;
  logic void_s;
  logic void_h;

  assign void_v = crossing.zero[AXIS_V];
  assign void_s = crossing.zero[AXIS_S];
  assign void_h = crossing.zero[AXIS_H];

  // u-v pairs: children 0 and 3 take slabs (0, 0), child 1 (1, 0), child 2 (0, 1)
  logic [2:0][T_W-1:0] pair_near;
  logic [2:0][T_W-1:0] pair_far;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      int slab_u;
      int slab_v;
      slab_u = child_slab(pair, AXIS_U);
      slab_v = child_slab(pair, AXIS_V);
      pair_near[pair] = later(crossing.edge_near[AXIS_U][slab_u], crossing.edge_near[AXIS_V][slab_v], void_v);
      pair_far[pair] = earlier(crossing.edge_far[AXIS_U][slab_u], crossing.edge_far[AXIS_V][slab_v], void_v);
    end
  end

  // s slab, then the height slab
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      int                    pair;
      int                    slab_s;
      logic signed [T_W-1:0] edge_start;
      logic signed [T_W-1:0] edge_finish;
      logic signed [T_W-1:0] height_start;
      logic signed [T_W-1:0] height_finish;
      logic                  edges_meet;
      logic                  height_meets;
      pair = c == 3 ? 0 : c;
      slab_s = child_slab(c, AXIS_S);
      edge_start = later(pair_near[pair], crossing.edge_near[AXIS_S][slab_s], void_s);
      edge_finish = earlier(pair_far[pair], crossing.edge_far[AXIS_S][slab_s], void_s);
      height_start = crossing.height_near[c];
      height_finish = crossing.height_far[c];
      start[c] = later(edge_start, height_start, void_h);
      edges_meet = edge_start <= edge_finish;
      height_meets = void_h || (edge_start <= height_finish && height_start <= edge_finish);
      survive[c] = crossing.side_pass[c] && edges_meet && height_meets;
    end
  end

endmodule
