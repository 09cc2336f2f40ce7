// Stage 10 of a step: each child's interval [max(t_near, nears), min(t_best, fars)].
// Stage 11 tests it for the cull beside its comparisons of the starts.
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

  // max and min trees of depth 3
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      interval.start[c] = maximum(maximum(crossing.t_near, crossing.near_crossing[c][AXIS_H]),
                                  maximum(maximum(crossing.near_crossing[c][AXIS_U], crossing.near_crossing[c][AXIS_V]), crossing.near_crossing[c][AXIS_S]));
      interval.finish[c] = minimum(minimum(crossing.t_best, crossing.far_crossing[c][AXIS_H]),
                                   minimum(minimum(crossing.far_crossing[c][AXIS_U], crossing.far_crossing[c][AXIS_V]), crossing.far_crossing[c][AXIS_S]));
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
