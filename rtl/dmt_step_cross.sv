// Stage 8 of a step: near and far crossings of the two slabs of each edge axis.
// The node's three grid lines on an axis are k0, k0 + h and k0 + 2h (h the half size,
// negative on a down node), so lo at line j is lo(k0) + j h a, with h a a shifted a.
// lo and hi are monotonic in k (lo by the sign of a, hi by the sign of a + 1), so a
// slab's near crossing is lo at one of its lines and its far crossing hi at the other:
// the first line is near when a >= 0 on an up node or a < 0 on a down node. The u axis
// also takes t_near and t_best, which leaves one fewer term for each child's interval.
// Ranges: lo lies within 2^26 and hi adds at most 9, so 28 bits never overflow.
module dmt_step_cross
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage7_t                    decoded,

  // stage-8 register input
  output logic [2:0][1:0][T_W-1:0]   edge_near,   // [axis][slab]
  output logic [2:0][1:0][T_W-1:0]   edge_far
);

  // half size of the node: 4, 2 or 1 grid units at levels 0, 1 and 2
  logic [3:0] half;

  always_comb begin
    case (decoded.level)
      2'd0:    half = 4'd4;
      2'd1:    half = 4'd2;
      default: half = 4'd1;
    endcase
  end

  // slab crossings: line j of the near or far end adds j steps of h a to lo(k0); a down
  // node subtracts them, by the inverted step and a carry in
  logic [T_W-1:0]           invert;
  logic [2:0][1:0][T_W-1:0] near_crossing;
  logic [2:0][1:0][T_W-1:0] far_crossing;

  assign invert = {T_W{!decoded.up}};

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [T_W-1:0] one_step;
      logic signed [T_W-1:0] two_steps;
      logic                  first_near;
      logic [4:0]            line_k [3];

      // step h a
      case (decoded.level)
        2'd0:    one_step = T_W'($signed(decoded.a_edge[axis])) <<< 2;
        2'd1:    one_step = T_W'($signed(decoded.a_edge[axis])) <<< 1;
        default: one_step = T_W'($signed(decoded.a_edge[axis]));
      endcase
      two_steps = one_step <<< 1;

      // grid index of each line
      for (int j = 0; j < 3; j++) begin
        line_k[j] = decoded.up ? 5'(decoded.anchor_line[axis]) + 5'(j) * 5'(half)
                               : 5'(decoded.anchor_line[axis]) - 5'(j) * 5'(half);
      end

      // near end at line slab (first line near) or slab + 1; far end at the other
      first_near = decoded.a_edge[axis][AE_W-1] != decoded.up;
      for (int slab = 0; slab < 2; slab++) begin
        logic [T_W-1:0] near_offset;
        logic [T_W-1:0] far_offset;
        logic [4:0]     far_k;
        if (slab == 0) begin
          near_offset = first_near ? '0 : one_step;
          far_offset = first_near ? one_step : '0;
          far_k = first_near ? line_k[1] : line_k[0];
        end else begin
          near_offset = first_near ? one_step : two_steps;
          far_offset = first_near ? two_steps : one_step;
          far_k = first_near ? line_k[2] : line_k[1];
        end
        near_crossing[axis][slab] = decoded.anchor_low[axis] + (near_offset ^ invert) + T_W'(!decoded.up);
        far_crossing[axis][slab] = decoded.anchor_low[axis] + (far_offset ^ invert)
                                 + T_W'(far_k) + T_W'(1) + T_W'(!decoded.up);
      end
    end
  end

  // u axis: the ray interval folded in, or alone when a_u is zero
  always_comb begin
    edge_near = near_crossing;
    edge_far = far_crossing;
    for (int slab = 0; slab < 2; slab++) begin
      logic signed [T_W-1:0] near_u;
      logic signed [T_W-1:0] far_u;
      near_u = near_crossing[AXIS_U][slab];
      far_u = far_crossing[AXIS_U][slab];
      if (decoded.zero[AXIS_U] || $signed(decoded.t_near) > near_u) begin
        edge_near[AXIS_U][slab] = decoded.t_near;
      end
      if (decoded.zero[AXIS_U] || $signed(decoded.t_best) < far_u) begin
        edge_far[AXIS_U][slab] = decoded.t_best;
      end
    end
  end

endmodule
