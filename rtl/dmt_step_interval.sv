// Stage 10 of a step: each child's interval.
// lo and hi are monotonic in k (lo by the sign of a, hi by the sign of a + 1), so the
// near and far ends of a slab are picked by the sign of a and the node kind instead of
// compared. A child's interval is [max(t_near, nears), min(t_best, fars)]; stage 11
// tests it for the cull beside its comparisons of the starts.
module dmt_step_interval
  import dmt_pkg::*;
  import dmt_step_pkg::*;
(
  input  stage9_t  crossing,
  output stage10_t interval
);

  function automatic logic signed [T_W-1:0] maximum(input logic signed [T_W-1:0] x, input logic signed [T_W-1:0] y);
    return x > y ? x : y;
  endfunction

  function automatic logic signed [T_W-1:0] minimum(input logic signed [T_W-1:0] x, input logic signed [T_W-1:0] y);
    return x < y ? x : y;
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0][T_W-1:0]        near;
      logic [3:0][T_W-1:0]        far;
      logic signed [T_W-1:0]      start;
      logic signed [T_W-1:0]      finish;

      // slab ends: k rises with the line number on an up node and falls on a down node,
      // so the slab's first line is near when a >= 0 on an up node or a < 0 on a down node
      for (int axis = 0; axis < 3; axis++) begin
        int   first;
        logic first_near;
        first = child_slab(c, axis);
        first_near = crossing.edge_negative[axis] != crossing.up;
        near[axis] = first_near ? crossing.edge_low[axis][first] : crossing.edge_low[axis][first + 1];
        far[axis] = first_near ? crossing.edge_high[axis][first + 1] : crossing.edge_high[axis][first];
      end
      near[AXIS_H] = crossing.height_near[c];
      far[AXIS_H] = crossing.height_far[c];

      // zero-slope axes give no crossing
      for (int axis = 0; axis < 4; axis++) begin
        if (crossing.zero[axis]) begin
          near[axis] = crossing.t_near;
          far[axis] = crossing.t_best;
        end
      end

      // interval
      start = maximum(maximum(crossing.t_near, near[AXIS_H]), maximum(maximum(near[AXIS_U], near[AXIS_V]), near[AXIS_S]));
      finish = minimum(minimum(crossing.t_best, far[AXIS_H]), minimum(minimum(far[AXIS_U], far[AXIS_V]), far[AXIS_S]));
      interval.start[c] = start;
      interval.finish[c] = finish;
    end
  end

  // stage-10 register input
  always_comb begin
    interval.level = crossing.level;
    interval.path = crossing.path;
    interval.height = crossing.height;
    interval.side_pass = crossing.side_pass;
  end

endmodule
