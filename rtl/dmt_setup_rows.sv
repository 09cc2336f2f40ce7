// Last steps of a ray in the setup unit (specification, sections "Crossing
// coefficients" and "Block floating point"). The shared exponent E is taken
// from the divider and multiplier 4 as each A and B leaves them, with the
// finiteness of those of non-zero axes: a ray's reciprocals leave in cycles 19
// to 23 and its products in cycles 22 to 26, so cycles 19 to 23 fold into a
// first register and cycles 24 to 26 into a second, which holds E in cycles 27
// and 28. E is kept as the biased exponent plus its offset less 127, from -128,
// below every candidate. Four converters then form the fixed-point fields of
// row A, half in cycle 27 and half in cycle 28, beside the side-test positions
// of zero-slope axes and the status; their registers are the output register's
// row A below the id.
module dmt_setup_rows
  import dmt_pkg::*;
(
  input  logic         clk,
  input  logic [4:0]   phase,

  // values as they leave the units: 1/dq of u, v, s, h in cycles 19, 21, 22,
  // 23; oq * r of u, v, s, h in cycles 22, 24, 25, 26
  input  logic [31:0]  reciprocal,
  input  logic [31:0]  product,

  // zero-slope axes {h, s, v, u} of the ray in cycles 19 to 23 and 24 to 28
  input  logic [3:0]   zero_early,
  input  logic [3:0]   zero_late,

  // os in cycle 24
  input  logic [31:0]  os,

  // held through cycles 27 and 28: beat test, frame flag, local ray
  input  logic         bad,
  input  logic         degenerate,
  input  logic [31:0]  ou,
  input  logic [31:0]  ov,
  input  logic [31:0]  oh,
  input  logic [31:0]  du,
  input  logic [31:0]  dv,
  input  logic [31:0]  dh,
  input  logic         ds_finite,

  // held in cycle 27: r_s, r_h, b_u, b_s; in cycle 28: r_u, r_v, b_v, b_h
  input  logic [31:0]  r_u,
  input  logic [31:0]  r_v,
  input  logic [31:0]  r_s,
  input  logic [31:0]  r_h,
  input  logic [31:0]  b_u,
  input  logic [31:0]  b_v,
  input  logic [31:0]  b_s,
  input  logic [31:0]  b_h,

  // row A below the id and the status, from cycle 29
  output logic [A_ID_LSB-1:0] fields,
  output logic [2:0]   status
);

  localparam int U = 0;
  localparam int V = 1;
  localparam int S = 2;
  localparam int H = 3;

  localparam logic signed [9:0] NONE = -10'sd128;

  // ---------------------------------------------------------------------
  // shared exponent
  // ---------------------------------------------------------------------

  // axis of the arriving reciprocal and product, by phase
  logic [3:0] reciprocal_axis;
  logic [3:0] product_axis;

  always_comb begin
    reciprocal_axis    = '0;
    reciprocal_axis[U] = phase[4];
    reciprocal_axis[V] = phase[1];
    reciprocal_axis[S] = phase[2];
    reciprocal_axis[H] = phase[3];
    product_axis       = '0;
    product_axis[U]    = phase[2];
    product_axis[V]    = phase[4];
    product_axis[S]    = phase[0];
    product_axis[H]    = phase[1];
  end

  // zero flags of the arriving values; only the product of u is early
  logic reciprocal_zero;
  logic product_zero;

  assign reciprocal_zero = |(reciprocal_axis & zero_early);
  assign product_zero    = |(product_axis & (phase[2] ? zero_early : zero_late));

  // A = r * 0.125 on edge axes, r on the height axis; B = -(oq * r), whose
  // exponent is that of the product
  logic [31:0] edge_slope;
  logic [7:0]  slope_biased;

  dmt_fp_scale #(.SHIFT(-3)) u_edge_slope (.value(reciprocal), .scaled(edge_slope));

  assign slope_biased = phase[3] ? reciprocal[30:23] : edge_slope[30:23];

  // candidates: biased exponent + 3 on edges, + 12 on height, + 0 for B, less 127
  logic signed [9:0] slope_candidate;
  logic signed [9:0] offset_candidate;
  logic              slope_finite;
  logic              offset_finite;

  always_comb begin
    if (reciprocal_zero || slope_biased == 8'h00) begin
      slope_candidate = NONE;
    end else if (phase[3]) begin
      slope_candidate = $signed({2'b00, slope_biased}) - 10'sd115;
    end else begin
      slope_candidate = $signed({2'b00, slope_biased}) - 10'sd124;
    end
    if (product_zero || product[30:23] == 8'h00) begin
      offset_candidate = NONE;
    end else begin
      offset_candidate = $signed({2'b00, product[30:23]}) - 10'sd127;
    end
  end

  assign slope_finite  = reciprocal_zero | (slope_biased != 8'hFF);
  assign offset_finite = product_zero | (product[30:23] != 8'hFF);

  function automatic logic signed [9:0] larger(input logic signed [9:0] x, input logic signed [9:0] y);
    return (y > x) ? y : x;
  endfunction

  // first register: cycles 19 to 23
  logic signed [9:0] early;
  logic              early_finite;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      early        <= slope_candidate;
      early_finite <= slope_finite;
    end else if (phase[1] | phase[3]) begin
      early        <= larger(early, slope_candidate);
      early_finite <= early_finite & slope_finite;
    end else if (phase[2]) begin
      early        <= larger(larger(early, slope_candidate), offset_candidate);
      early_finite <= early_finite & slope_finite & offset_finite;
    end
  end

  // second register: cycles 24 to 26, while the first takes the next ray
  logic signed [9:0] late;
  logic              late_finite;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      late        <= larger(early, offset_candidate);
      late_finite <= early_finite & offset_finite;
    end else if (phase[0] | phase[1]) begin
      late        <= larger(late, offset_candidate);
      late_finite <= late_finite & offset_finite;
    end
  end

  // E and the checks on it, in cycles 27 and 28
  logic signed [7:0] exponent;
  logic              exponent_over;

  assign exponent      = late[7:0];
  assign exponent_over = (late > 10'sd127);

  // ---------------------------------------------------------------------
  // cycles 27 and 28: fields
  // ---------------------------------------------------------------------

  // B = -(oq * r)
  function automatic logic [31:0] negative(input logic [31:0] value);
    return {!value[31], value[30:0]};
  endfunction

  // floor(value * 2^(24 - E)) for a finite value on a non-zero axis of a ray
  // of status done. Such a value never reaches the 26-bit bounds, since E
  // bounds every A and B (8 A below 2^(E+1) on edges, 4096 A below it on
  // height, B below it), so neither saturation nor special values are formed,
  // and the narrower fields take the low bits. The significand P sits one bit
  // up, shifted right by 127 + E - biased; for a negative value the floor is
  // -ceil(P / 2^right) = ~((P - 1) >> right).
  function automatic logic [B_W-1:0] floor_fixed(input logic [31:0] value, input logic signed [7:0] shared);
    logic [24:0]       placed;
    logic signed [9:0] right;
    logic [24:0]       whole;

    placed = {1'b1, value[22:0], 1'b0} - 25'(value[31]);
    right  = 10'sd127 + 10'(shared) - $signed({2'b00, value[30:23]});
    whole  = (right > 10'sd24) ? 25'd0 : placed >> right[4:0];
    if (value[30:23] == 8'h00) begin
      return '0;
    end
    return value[31] ? ~B_W'(whole) : B_W'(whole);
  endfunction

  // four converters, each used in cycles 27 and 28
  logic [31:0] a_u;
  logic [31:0] a_vs;
  logic [31:0] convert_in [4];
  logic signed [B_W-1:0] converted [4];

  dmt_fp_scale #(.SHIFT(-3)) u_a_u (.value(r_u), .scaled(a_u));
  dmt_fp_scale #(.SHIFT(-3)) u_a_vs (.value(phase[2] ? r_s : r_v), .scaled(a_vs));

  always_comb begin
    convert_in[0] = phase[2] ? negative(b_u) : a_u;
    convert_in[1] = a_vs;
    convert_in[2] = phase[2] ? r_h : negative(b_v);
    convert_in[3] = negative(phase[2] ? b_s : b_h);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      converted[k] = floor_fixed(convert_in[k], exponent);
    end
  end

  // side-test positions of u and v, s, h: floor(oq * 8) in [-16, 16] on
  // edges, floor(oh) on height; that of s, and whether os is finite, are
  // registered in cycle 24, so that os need not be held
  logic signed [5:0]  position_uv;
  logic signed [5:0]  position_s;
  logic signed [5:0]  position_s_q;
  logic signed [13:0] position_h;
  logic               exact_uv;
  logic               exact_s;
  logic               exact_s_q;
  logic               exact_h;
  logic               os_finite;

  dmt_setup_side #(.SHIFT(3), .LOW(-16), .HIGH(16), .WIDTH(6)) u_side_uv (
    .value (phase[2] ? ou : ov), .position (position_uv), .exact (exact_uv));
  dmt_setup_side #(.SHIFT(3), .LOW(-16), .HIGH(16), .WIDTH(6)) u_side_s (
    .value (os), .position (position_s), .exact (exact_s));

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      position_s_q <= position_s;
      exact_s_q    <= exact_s;
      os_finite    <= (os[30:23] != 8'hFF);
    end
  end
  dmt_setup_side #(.SHIFT(0), .LOW(-8192), .HIGH(8191), .WIDTH(14)) u_side_h (
    .value (oh), .position (position_h), .exact (exact_h));

  // field registers hold the complement, so that they drive the port directly
  logic [A_ID_LSB-1:0] fields_n;

  assign fields = ~fields_n;

  always_ff @(posedge clk) begin
    // cycle 27: b_u, a_s, a_h, b_s
    if (phase[2]) begin
      fields_n[A_BU_LSB +: B_W]  <= ~(zero_late[U] ? {exact_uv, (B_W-1)'(position_uv)} : converted[0]);
      fields_n[A_AS_LSB +: AE_W] <= ~(zero_late[S] ? '0 : converted[1][AE_W-1:0]);
      fields_n[A_AH_LSB +: AH_W] <= ~(zero_late[H] ? '0 : converted[2][AH_W-1:0]);
      fields_n[A_BS_LSB +: B_W]  <= ~(zero_late[S] ? {exact_s_q, (B_W-1)'(position_s_q)} : converted[3]);
    end
    // cycle 28: a_u, a_v, b_v, b_h, the zero mask and E
    if (phase[3]) begin
      fields_n[A_AU_LSB +: AE_W] <= ~(zero_late[U] ? '0 : converted[0][AE_W-1:0]);
      fields_n[A_AV_LSB +: AE_W] <= ~(zero_late[V] ? '0 : converted[1][AE_W-1:0]);
      fields_n[A_BV_LSB +: B_W]  <= ~(zero_late[V] ? {exact_uv, (B_W-1)'(position_uv)} : converted[2]);
      fields_n[A_BH_LSB +: B_W]  <= ~(zero_late[H] ? {exact_h, (B_W-1)'(position_h)} : converted[3]);
      fields_n[A_ZERO_LSB +: 4]  <= ~zero_late;
      fields_n[A_EXP_LSB +: 8]   <= ~exponent;
    end
  end

  // ---------------------------------------------------------------------
  // cycle 28: status
  // ---------------------------------------------------------------------

  logic local_finite;

  assign local_finite = (ou[30:23] != 8'hFF) & (ov[30:23] != 8'hFF) & (oh[30:23] != 8'hFF)
                      & os_finite & (du[30:23] != 8'hFF) & (dv[30:23] != 8'hFF)
                      & (dh[30:23] != 8'hFF) & ds_finite;

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      if (bad) begin
        status <= STATUS_BAD_RAY;
      end else if (degenerate) begin
        status <= STATUS_DEGENERATE;
      end else if (zero_late[U] & zero_late[V] & zero_late[H]) begin
        status <= STATUS_BAD_RAY;
      end else if (!local_finite | !late_finite | exponent_over) begin
        status <= STATUS_RANGE;
      end else begin
        status <= STATUS_DONE;
      end
    end
  end

endmodule
