// Last step of a ray in the setup unit: crossing coefficients A and B of each
// axis, the shared exponent E, the fixed-point fields, the side-test positions of
// zero-slope axes, the status and rows A and B (specification, sections "Crossing
// coefficients" and "Block floating point"). The step's first cycle registers the
// largest exponent of all coefficients but B of s, which comes last, and the side
// positions; the second registers E; the third forms the fields and rows.
module dmt_setup_rows
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic         partial_load,
  input  logic         exponent_load,

  // the ray: {id, line, t_min, t_max}, its beat test, frame flag, local ray
  input  logic [113:0] base,
  input  logic         bad,
  input  logic         degenerate,
  input  logic [31:0]  ou,
  input  logic [31:0]  ov,
  input  logic [31:0]  oh,
  input  logic [31:0]  os,
  input  logic [31:0]  du,
  input  logic [31:0]  dv,
  input  logic [31:0]  dh,
  input  logic         ds_zero,
  input  logic         ds_finite,

  // reciprocals 1/dq and products oq * r
  input  logic [31:0]  r_u,
  input  logic [31:0]  r_v,
  input  logic [31:0]  r_s,
  input  logic [31:0]  r_h,
  input  logic [31:0]  b_u,
  input  logic [31:0]  b_v,
  input  logic [31:0]  b_s,
  input  logic [31:0]  b_h,

  // result
  output logic [2:0]   status,
  output logic [255:0] row_a,
  output logic [255:0] row_b
);

  // the ray's fields
  logic [15:0] id;
  logic [33:0] line;
  logic [31:0] t_min;
  logic [31:0] t_max;

  assign {id, line, t_min, t_max} = base;

  // axes in the order u, v, s, h
  logic [3:0]  zero;
  logic [31:0] a [4];
  logic [31:0] b [4];
  logic [31:0] b_product [4];

  assign zero[0] = (du[30:23] == 8'h00);
  assign zero[1] = (dv[30:23] == 8'h00);
  assign zero[2] = ds_zero;
  assign zero[3] = (dh[30:23] == 8'h00);

  dmt_fp_scale #(.SHIFT(-3)) u_a_u (.value(r_u), .scaled(a[0]));
  dmt_fp_scale #(.SHIFT(-3)) u_a_v (.value(r_v), .scaled(a[1]));
  dmt_fp_scale #(.SHIFT(-3)) u_a_s (.value(r_s), .scaled(a[2]));

  assign a[3] = r_h;

  assign b_product[0] = b_u;
  assign b_product[1] = b_v;
  assign b_product[2] = b_s;
  assign b_product[3] = b_h;

  // B = -(oq * r); a NaN stays 0x7FC00000
  for (genvar axis = 0; axis < 4; axis++) begin : g_b
    logic nan;

    assign nan     = (b_product[axis][30:23] == 8'hFF) & (b_product[axis][22:0] != 23'd0);
    assign b[axis] = nan ? b_product[axis] : {!b_product[axis][31], b_product[axis][30:0]};
  end

  // E + 127 = largest of the biased exponents of B, of A plus 3 on edge axes
  // and of A plus 12 on the height axis, over non-zero values of non-zero axes
  function automatic logic [9:0] candidate(input logic axis_zero, input logic [7:0] biased,
                                           input logic [8:0] offset);
    logic present;
    present = !axis_zero && biased != 8'h00;
    return {present, {1'b0, biased} + offset};
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] x, input logic [9:0] y);
    if (!x[9] || (y[9] && y[8:0] > x[8:0])) begin
      return y;
    end
    return x;
  endfunction

  // first cycle: all but B of s; second cycle: with B of s
  logic [9:0] partial;
  logic [9:0] partial_q;
  logic [9:0] largest;

  always_comb begin
    partial = candidate(zero[3], b[3][30:23], 9'd0);
    partial = larger(partial, candidate(zero[3], a[3][30:23], 9'd12));
    for (int axis = 0; axis < 3; axis++) begin
      partial = larger(partial, candidate(zero[axis], a[axis][30:23], 9'd3));
    end
    partial = larger(partial, candidate(zero[0], b[0][30:23], 9'd0));
    partial = larger(partial, candidate(zero[1], b[1][30:23], 9'd0));
  end

  always_ff @(posedge clk) begin
    if (partial_load) begin
      partial_q <= partial;
    end
  end

  assign largest = larger(partial_q, candidate(zero[2], b[2][30:23], 9'd0));

  // coefficients finite on non-zero axes, E in range
  logic coefficients_finite;

  always_comb begin
    coefficients_finite = 1'b1;
    for (int axis = 0; axis < 4; axis++) begin
      if (!zero[axis]) begin
        coefficients_finite = coefficients_finite & (a[axis][30:23] != 8'hFF) & (b[axis][30:23] != 8'hFF);
      end
    end
  end

  // second cycle: E and the range test
  logic signed [7:0] exponent;
  logic              exponent_over;

  always_ff @(posedge clk) begin
    if (exponent_load) begin
      exponent      <= largest[9] ? 8'(largest[8:0] - 9'd127) : -8'sd128;
      exponent_over <= largest[9] & (largest[8:0] > 9'd254);
    end
  end

  // then the fixed-point fields
  logic signed [AE_W-1:0] a_edge [3];
  logic signed [AH_W-1:0] a_height;
  logic signed [B_W-1:0]  b_fixed [4];

  for (genvar axis = 0; axis < 3; axis++) begin : g_edge
    dmt_fixed_from_fp #(.WIDTH(AE_W)) u_a (
      .value    (a[axis]),
      .exponent (exponent),
      .round_up (1'b0),
      .fixed    (a_edge[axis])
    );
  end

  dmt_fixed_from_fp #(.WIDTH(AH_W)) u_a_h (
    .value    (a[3]),
    .exponent (exponent),
    .round_up (1'b0),
    .fixed    (a_height)
  );

  for (genvar axis = 0; axis < 4; axis++) begin : g_b_fixed
    dmt_fixed_from_fp #(.WIDTH(B_W)) u_b (
      .value    (b[axis]),
      .exponent (exponent),
      .round_up (1'b0),
      .fixed    (b_fixed[axis])
    );
  end

  // side-test positions: floor(oq * 8) in [-16, 16] on edges, floor(oh) on
  // height; registered in the first cycle with the partial exponent
  logic signed [5:0]  position_edge [3];
  logic               exact [4];
  logic signed [13:0] position_height;
  logic signed [5:0]  position_edge_q [3];
  logic               exact_q [4];
  logic signed [13:0] position_height_q;

  dmt_setup_side #(.SHIFT(3), .LOW(-16), .HIGH(16), .WIDTH(6)) u_side_u (
    .value (ou), .position (position_edge[0]), .exact (exact[0]));
  dmt_setup_side #(.SHIFT(3), .LOW(-16), .HIGH(16), .WIDTH(6)) u_side_v (
    .value (ov), .position (position_edge[1]), .exact (exact[1]));
  dmt_setup_side #(.SHIFT(3), .LOW(-16), .HIGH(16), .WIDTH(6)) u_side_s (
    .value (os), .position (position_edge[2]), .exact (exact[2]));
  dmt_setup_side #(.SHIFT(0), .LOW(-8192), .HIGH(8191), .WIDTH(14)) u_side_h (
    .value (oh), .position (position_height), .exact (exact[3]));

  always_ff @(posedge clk) begin
    if (partial_load) begin
      position_edge_q   <= position_edge;
      exact_q           <= exact;
      position_height_q <= position_height;
    end
  end

  // b fields: {exact, pos} on a zero axis
  logic [B_W-1:0] b_field [4];
  logic [AE_W-1:0] a_field [3];
  logic [AH_W-1:0] a_height_field;

  for (genvar axis = 0; axis < 3; axis++) begin : g_fields
    assign b_field[axis] = zero[axis] ? {exact_q[axis], (B_W-1)'(position_edge_q[axis])} : b_fixed[axis];
    assign a_field[axis] = zero[axis] ? '0 : a_edge[axis];
  end

  assign b_field[3]     = zero[3] ? {exact_q[3], (B_W-1)'(position_height_q)} : b_fixed[3];
  assign a_height_field = zero[3] ? '0 : a_height;

  // status: beat, frame, zero direction, range
  logic local_finite;

  assign local_finite = (ou[30:23] != 8'hFF) & (ov[30:23] != 8'hFF) & (oh[30:23] != 8'hFF)
                      & (os[30:23] != 8'hFF) & (du[30:23] != 8'hFF) & (dv[30:23] != 8'hFF)
                      & (dh[30:23] != 8'hFF) & ds_finite;

  always_comb begin
    if (bad) begin
      status = STATUS_BAD_RAY;
    end else if (degenerate) begin
      status = STATUS_DEGENERATE;
    end else if (zero[0] & zero[1] & zero[3]) begin
      status = STATUS_BAD_RAY;
    end else if (!local_finite | !coefficients_finite | exponent_over) begin
      status = STATUS_RANGE;
    end else begin
      status = STATUS_DONE;
    end
  end

  // rows
  always_comb begin
    row_a = '0;
    row_a[A_BH_LSB +: B_W]         = b_field[3];
    row_a[A_BS_LSB +: B_W]         = b_field[2];
    row_a[A_BV_LSB +: B_W]         = b_field[1];
    row_a[A_BU_LSB +: B_W]         = b_field[0];
    row_a[A_AH_LSB +: AH_W]        = a_height_field;
    row_a[A_AS_LSB +: AE_W]        = a_field[2];
    row_a[A_AV_LSB +: AE_W]        = a_field[1];
    row_a[A_AU_LSB +: AE_W]        = a_field[0];
    row_a[A_ZERO_LSB +: 4]         = {zero[3], zero[2], zero[1], zero[0]};
    row_a[A_EXP_LSB +: 8]          = exponent;
    row_a[A_ID_LSB +: 16]          = id;
    row_a[A_LINE_LSB +: LINE_ADDR_W] = line;
  end

  assign row_b = {t_max, t_min, dh, dv, du, oh, ov, ou};

endmodule
