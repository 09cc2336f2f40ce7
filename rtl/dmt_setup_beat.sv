// Bad-ray test of a ray beat (DMT interface, section "Request link"): a NaN or
// infinite origin or direction component, a NaN t_min or t_max, t_min < 0,
// t_min > t_max, or a zero direction. Subnormals read as zero.
module dmt_setup_beat (
  input  logic [95:0] origin,
  input  logic [95:0] direction,
  input  logic [31:0] t_min,
  input  logic [31:0] t_max,
  output logic        bad
);

  // origin and direction
  logic not_finite;
  logic direction_zero;

  always_comb begin
    not_finite     = 1'b0;
    direction_zero = 1'b1;
    for (int k = 0; k < 3; k++) begin
      not_finite     = not_finite | (origin[32*k + 23 +: 8] == 8'hFF) | (direction[32*k + 23 +: 8] == 8'hFF);
      direction_zero = direction_zero & (direction[32*k + 23 +: 8] == 8'h00);
    end
  end

  // interval
  logic t_min_nan;
  logic t_max_nan;
  logic t_min_negative;
  logic interval_reversed;

  assign t_min_nan      = (t_min[30:23] == 8'hFF) & (t_min[22:0] != 23'd0);
  assign t_max_nan      = (t_max[30:23] == 8'hFF) & (t_max[22:0] != 23'd0);
  assign t_min_negative = t_min[31] & (t_min[30:23] != 8'h00) & !t_min_nan;

  dmt_fp_compare u_interval (
    .a         (t_max),
    .b         (t_min),
    .less      (interval_reversed),
    .equal     (),
    .unordered ()
  );

  assign bad = not_finite | direction_zero | t_min_nan | t_max_nan | t_min_negative | interval_reversed;

endmodule
