// Stage 8 of a step: near and far crossings of the two slabs of each edge axis.
// The node's three grid lines on an axis lie h apart (h the half size, negative on a
// down node), so lo moves by h a from line to line and hi by h a + h. Stage 7 gives lo
// at the first slab's near line, L; lo rises by d = |h a| from a slab's near line to
// its far line, so the slabs' crossings are:
//   first line near:   near lo(0) = L, lo(1) = L + d    far hi(1) = L + d + k1 + 1, hi(2) = L + 2d + k2 + 1
//   second line near:  near lo(1) = L, lo(2) = L - d    far hi(0) = L + d + k0 + 1, hi(1) = L + k1 + 1
// The u axis also takes t_near and t_best, which leaves one fewer term for each child's
// interval. Ranges: lo lies within 2^26 and hi adds at most 9, so 28 bits never overflow.
module dmt_step_cross
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage7_t                    decoded,

  // stage-8 register input
  output logic [2:0][1:0][T_W-1:0]   edge_near,   // [axis][slab]
  output logic [2:0][1:0][T_W-1:0]   edge_far
);

  // slab crossings; -x is formed as the inverted x and a carry in
  logic [2:0][1:0][T_W-1:0] near_crossing;
  logic [2:0][1:0][T_W-1:0] far_crossing;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [T_W-1:0] step;
      logic [T_W-1:0] two_steps;
      logic           negative;
      logic           first_near;
      logic [T_W-1:0] far_step;

      // h a for an up node
      case (decoded.level)
        2'd0:    step = T_W'($signed(decoded.a_edge[axis])) <<< 2;
        2'd1:    step = T_W'($signed(decoded.a_edge[axis])) <<< 1;
        default: step = T_W'($signed(decoded.a_edge[axis]));
      endcase
      two_steps = step << 1;
      negative = decoded.a_edge[axis][AE_W-1];
      first_near = negative != decoded.up;

      // near crossings: L, and L + h a on the far side of the near line
      near_crossing[axis][0] = decoded.near_low[axis];
      near_crossing[axis][1] = decoded.near_low[axis] + (step ^ {T_W{!decoded.up}})
                             + T_W'(!decoded.up);

      // far crossings: L + d and L + 2d or L, plus k + 1
      far_step = first_near ? two_steps ^ {T_W{negative}} : '0;
      far_crossing[axis][0] = decoded.near_low[axis] + (step ^ {T_W{negative}})
                            + T_W'(negative) + T_W'(decoded.far_offset[axis][0]);
      far_crossing[axis][1] = decoded.near_low[axis] + far_step
                            + T_W'(first_near && negative) + T_W'(decoded.far_offset[axis][1]);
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
