// Setup unit: moves each ray into its triangle's local frame and forms the ray
// state rows A and B (specification, sections "Local frame", "Crossing
// coefficients" and "Block floating point"). A ray enters every fifth cycle; its
// 22 multiplies, 17 adds and 4 divides run on five multipliers, four adders and
// one divider, each unit doing the same operation in the same phase of every
// 5-cycle step, and its rows are offered 30 cycles after its transfer. A triangle
// that misses the one-frame cache passes through the same schedule as six
// operand sets without a ray, beside the rays still in flight; the next ray
// enters 40 cycles after the frame started. A finished ray that no lane takes
// moves into a skid register, so the pipeline stops only when both wait.
// Admitted rays go to a ready lane in rotation; the others leave as records.
module dmt_setup
  import dmt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // ray and triangle pair from the ingress
  input  logic               pair_valid,
  output logic               pair_ready,
  input  logic [511:0]       pair_ray,
  input  logic [511:0]       pair_triangle,

  // admission to a lane
  output logic [LANES-1:0]   admit_valid,
  input  logic [LANES-1:0]   admit_ready,
  output logic [255:0]       admit_state_a,
  output logic [255:0]       admit_state_b,

  // records of rays that enter no lane
  output logic               direct_valid,
  input  logic               direct_ready,
  output logic [127:0]       direct_record
);

  // Schedule. Cycle t of a ray counts from the cycle after it entered; every
  // unit does the operation of phase t mod 5 each cycle. Operands are chosen in
  // cycle t and registered; a result leaves its unit at t + 3, or t + 10 for a
  // divide. A dot product dot(r, x) = (r.x*x.x + r.y*x.y) + r.z*x.z takes its x
  // and y products together and its z product when their sum leaves the adder.
  //
  //   unit    phase 0       phase 1       phase 2       phase 3       phase 4
  //   mul 0   rv.x*d.x  0   rh.x*d.x  1   rv.x*w.x  7   -             rh.x*w.x  9
  //   mul 1   rv.y*d.y  0   rh.y*d.y  1   rv.y*w.y  7   rv.z*d.z  3   rh.y*w.y  9
  //   mul 2   ru.x*d.x  0   ru.x*w.x  6   -             ru.z*d.z  3   ru.z*w.z  9
  //   mul 3   ru.y*d.y  0   ru.y*w.y  6   rh.z*w.z 12   -             rh.z*d.z  4
  //   mul 4   rv.z*w.z 10   ov*r_v   21   os*r_s   22   oh*r_h   23   ou*r_u   19
  //   add 0   -             du       6    ou       12   du xy     3   ou xy     9
  //   add 1   oh       15   dv       6    oh xy    12   dv xy     3   ds        9
  //   add 2   ov xy    10   os       16   dh        7   ov       13   dh xy     4
  //   add 3   -             w.x      1    w.y       2   -             w.z       4
  //   div     -             1/dv    11    1/ds     12   1/dh     13   1/du      9
  //
  // Registers indexed 1, 2, 3 hold a value in consecutive 5-cycle windows:
  //
  //   value          leaves    held in cycles
  //   w.x, w.y, w.z  4, 5, 7   5-9, 6-10, 8-12
  //   du, dv         9         10-14, 15-19, 20-24
  //   dh             10        11-15, 16-20, 21-25
  //   ds flags       12        13-17, 18-22
  //   ou             15        16-20, 21-25
  //   ov             16        17-21, 22-26
  //   oh             18        19-23, 24-28
  //   os             19        20-24
  //   r_u, r_v       19, 21    20-24, 25-29 and 22-26, 27-31
  //   r_s, r_h       22, 23    23-27, 24-28
  //   b_u, b_v       22, 24    23-27, 25-29
  //   b_s, b_h       25, 26    26-30, 27-31
  //
  // Row B and the id and line enter the output register in cycle 24, the rest
  // of row A in cycles 27 and 28 and the status in cycle 28; the ray is offered
  // from cycle 29.
  //
  // The kit's flip-flops have only an inverted output. A register that feeds
  // another register, a unit or a port without logic between them therefore
  // holds the complement where that saves an inverter on every bit: the unit
  // operand registers, the output register, odd stages of base, the second
  // copies of du, dv, dh, r_u and r_v, the first of ou, ov and oh, and r_s,
  // r_h and the B products.

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // r[] element order: ru.x, ru.y, ru.z, rv.x, rv.y, rv.z, rh.x, rh.y, rh.z
  localparam int UX = 0;
  localparam int UY = 1;
  localparam int UZ = 2;
  localparam int VX = 3;
  localparam int VY = 4;
  localparam int VZ = 5;
  localparam int HX = 6;
  localparam int HY = 7;
  localparam int HZ = 8;

  // ---------------------------------------------------------------------
  // pipeline clock: everything stops while two finished rays wait
  // ---------------------------------------------------------------------

  // The stop is decided from the two valid flags alone, so that pair_ready
  // and the link's ready do not wait for a lane's answer.
  logic out_valid;
  logic skid_valid;
  logic advance;
  logic step_clk;

  assign advance = !out_valid | !skid_valid;

  dmt_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // phase within a step, one-hot; a ray enters at the end of phase 4
  logic [4:0] phase;
  logic       step_end;

  assign step_end = phase[4];

  always_ff @(posedge step_clk) begin
    if (rst) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  // ---------------------------------------------------------------------
  // frame cache and entry
  // ---------------------------------------------------------------------

  // key = {n, p2, p1, p0}, triangle beat bits [447:64]
  logic [383:0] key;
  logic         frame_valid;
  logic         frame_mode;
  logic [3:0]   frame_count;
  logic         key_match;
  logic         frame_start;
  logic         ray_enter;

  // the key compare is registered; it holds for the pair at the input when that
  // pair was there in the cycle before and was not taken then
  logic key_equal;
  logic pair_held;

  always_ff @(posedge step_clk) begin
    key_equal <= (pair_triangle[447:64] == key);
    if (rst) begin
      pair_held <= 1'b0;
    end else begin
      pair_held <= pair_valid & !pair_ready & !frame_start;
    end
  end

  assign key_match = frame_valid & key_equal;

  // frame events at frame cycle f = 5 * frame_count + phase
  logic rows_e2_z;
  logic rows_e2_x;
  logic rows_e2_y;
  logic rows_e2_end;
  logic cross_u_xy;
  logic cross_u_z;
  logic rows_n;
  logic rows_e1;
  logic cross_uv;
  logic cross_v_z;
  logic cross_h_xy;
  logic cross_h_z;
  logic det_check;
  logic inverse_load;
  logic products_uv_xy;
  logic products_h_xy;
  logic products_uv_z;
  logic products_h_z;

  assign rows_e2_z      = frame_mode & (frame_count == 4'd0) & phase[3];
  assign rows_e2_x      = frame_mode & (frame_count == 4'd0) & phase[4];
  assign rows_e2_y      = frame_mode & (frame_count == 4'd1) & phase[0];
  assign rows_e2_end    = frame_mode & (frame_count == 4'd1) & phase[3];
  assign cross_u_xy     = frame_mode & (frame_count == 4'd2) & phase[4];
  assign cross_u_z      = frame_mode & (frame_count == 4'd3) & phase[0];
  assign rows_n         = frame_mode & (frame_count == 4'd3) & phase[4];
  assign rows_e1        = frame_mode & (frame_count == 4'd4) & phase[4];
  assign cross_uv       = frame_mode & (frame_count == 4'd5) & phase[4];
  assign cross_v_z      = frame_mode & (frame_count == 4'd6) & phase[0];
  assign cross_h_xy     = frame_mode & (frame_count == 4'd6) & phase[4];
  assign cross_h_z      = frame_mode & (frame_count == 4'd7) & phase[0];
  assign det_check      = cross_uv;
  assign inverse_load   = cross_h_xy;
  assign products_uv_xy = frame_mode & (frame_count == 4'd7) & phase[3];
  assign products_h_xy  = frame_mode & (frame_count == 4'd7) & phase[4];
  assign products_uv_z  = frame_mode & (frame_count == 4'd8) & phase[1];
  assign products_h_z   = frame_mode & (frame_count == 4'd8) & phase[2];

  // A new triangle starts a frame at a step end. The frame's first ray enters
  // at f = 39, while the last products are still captured (see below).
  // The step ends where a ray may enter are registered a cycle early, in phase
  // 3, so that pair_ready and the link's ready see one flop instead of the
  // phase and frame count decode. Neither frame_mode nor frame_count changes
  // from phase 3 to phase 4.
  logic entry_window;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      entry_window <= 1'b0;
    end else begin
      entry_window <= phase[3] & (!frame_mode | (frame_count == 4'd7));
    end
  end

  assign frame_start = step_end & !frame_mode & pair_valid & pair_held & !key_match;
  assign ray_enter   = entry_window & pair_valid & pair_held & key_match;

  // the early window is the step end of a ray's entry
  assert property (@(posedge clk) disable iff (rst)
                   entry_window == (step_end & (!frame_mode | products_h_xy)));
  assign pair_ready  = advance & ray_enter;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      frame_mode  <= 1'b0;
      frame_valid <= 1'b0;
      frame_count <= 4'd0;
    end else if (frame_start) begin
      frame_mode  <= 1'b1;
      frame_valid <= 1'b0;
      frame_count <= 4'd0;
    end else begin
      if (frame_mode & step_end) begin
        frame_count <= frame_count + 4'd1;
      end
      if (products_uv_xy) begin
        frame_valid <= 1'b1;
      end
      if (products_h_z) begin
        frame_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (frame_start) begin
      key <= pair_triangle[447:64];
    end
  end

  // p0 of the cached frame; during a frame, the pair that started it waits at
  // the input until its ray enters, so p1, p2 and n come from pair_triangle
  logic [31:0] p0 [3];
  logic [31:0] p1 [3];
  logic [31:0] p2 [3];
  logic [31:0] n  [3];

  for (genvar k = 0; k < 3; k++) begin : g_vertex
    assign p0[k] = key[32*k +: 32];
    assign p1[k] = pair_triangle[160 + 32*k +: 32];
    assign p2[k] = pair_triangle[256 + 32*k +: 32];
    assign n[k]  = pair_triangle[352 + 32*k +: 32];
  end

  // ---------------------------------------------------------------------
  // ray registers
  // ---------------------------------------------------------------------

  // o and d: the ray's origin and direction in cycles 0 to 4, or a frame's
  // vertex and second factor
  logic [31:0] o [3];
  logic [31:0] d [3];

  // {id, line, t_min, t_max} of the rays in steps 0 to 4, the complement in
  // steps 1 and 3; their valid bits and the beat test from step 1
  localparam int BASE_W = 16 + LINE_ADDR_W + 64;

  logic [BASE_W-1:0] base [5];
  logic              ray_valid [5];
  logic              bad [1:4];
  logic              ray_bad;

  // unit outputs
  logic [31:0] mul_out [5];
  logic [31:0] add_out [4];
  logic [31:0] div_out;

  // results held for later steps (see the schedule); du[2], dv[2], dh[2],
  // ou[1], ov[1], oh[1], r_u[2], r_v[2], r_s, r_h and b_u to b_h hold the
  // complement
  logic [31:0] w [3];
  logic [31:0] du [1:3];
  logic [31:0] dv [1:3];
  logic [31:0] dh [1:3];
  logic        ds_zero [1:2];
  logic        ds_finite [1:2];
  logic [31:0] ou [1:2];
  logic [31:0] ov [1:2];
  logic [31:0] oh [1:2];
  logic [31:0] os;
  logic [31:0] r_u [1:2];
  logic [31:0] r_v [1:2];
  logic [31:0] r_s;
  logic [31:0] r_h;
  logic [31:0] b_u;
  logic [31:0] b_s;
  logic [31:0] b_v;
  logic [31:0] b_h;

  // ru, rv, rh, and the frame's operands while it is formed
  logic [31:0] r [9];

  // entry, and the frame's loads of o and d
  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (ray_enter) begin
        o[k] <= pair_ray[96 + 32*k +: 32];
      end else if (frame_start | cross_u_xy) begin
        o[k] <= p2[k];
      end else if (rows_e2_x) begin
        o[k] <= p1[k];
      end
      if (ray_enter) begin
        d[k] <= pair_ray[192 + 32*k +: 32];
      end else if (frame_start) begin
        d[k] <= n[k];
      end else if (cross_u_xy | rows_e1) begin
        d[k] <= w[k];
      end else if (inverse_load) begin
        d[k] <= div_out;
      end
    end
  end

  // steps 0 to 4
  always_ff @(posedge step_clk) begin
    if (rst) begin
      for (int k = 0; k < 5; k++) begin
        ray_valid[k] <= 1'b0;
      end
    end else if (step_end) begin
      ray_valid[0] <= ray_enter;
      for (int k = 1; k < 5; k++) begin
        ray_valid[k] <= ray_valid[k-1];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (step_end) begin
      if (ray_enter) begin
        base[0] <= {pair_ray[19:4], pair_triangle[481:448], pair_ray[63:32], pair_ray[95:64]};
      end
      for (int k = 1; k < 5; k++) begin
        base[k] <= ~base[k-1];
      end
      bad[1] <= ray_bad;
      for (int k = 2; k <= 4; k++) begin
        bad[k] <= bad[k-1];
      end
    end
  end

  // bad-ray test of the beat in step 0
  dmt_setup_beat u_beat (
    .origin    ({o[2], o[1], o[0]}),
    .direction ({d[2], d[1], d[0]}),
    .t_min     (base[0][63:32]),
    .t_max     (base[0][31:0]),
    .bad       (ray_bad)
  );

  // ---------------------------------------------------------------------
  // shared units and their operands
  // ---------------------------------------------------------------------

  logic [31:0] mul_a [5];
  logic [31:0] mul_b [5];
  logic [31:0] add_a [4];
  logic [31:0] add_b [4];
  logic [31:0] div_b;

  // operand registers, holding the complement
  logic [31:0] mul_a_n [5];
  logic [31:0] mul_b_n [5];
  logic [31:0] add_a_n [4];
  logic [31:0] add_b_n [4];
  logic [31:0] div_b_n;

  always_ff @(posedge step_clk) begin
    for (int unit = 0; unit < 5; unit++) begin
      mul_a_n[unit] <= ~mul_a[unit];
      mul_b_n[unit] <= ~mul_b[unit];
    end
    for (int unit = 0; unit < 4; unit++) begin
      add_a_n[unit] <= ~add_a[unit];
      add_b_n[unit] <= ~add_b[unit];
    end
    div_b_n <= ~div_b;
  end

  for (genvar unit = 0; unit < 5; unit++) begin : g_mul
    dmt_fp_mul u_mul (
      .clk     (step_clk),
      .a       (~mul_a_n[unit]),
      .b       (~mul_b_n[unit]),
      .product (mul_out[unit])
    );
  end

  // adder 3 forms w = o - p0; the others add
  for (genvar unit = 0; unit < 4; unit++) begin : g_add
    dmt_fp_add u_add (
      .clk      (step_clk),
      .a        (~add_a_n[unit]),
      .b        (~add_b_n[unit]),
      .subtract (unit == 3),
      .sum      (add_out[unit])
    );
  end

  dmt_setup_reciprocal u_div (
    .clk        (step_clk),
    .b          (~div_b_n),
    .reciprocal (div_out)
  );

  // multipliers 0 to 3: one or two elements of r, each against d and then w
  always_comb begin
    // mul 0: rv.x and rh.x on column x
    mul_a[0] = (phase[1] | phase[4]) ? r[HX] : r[VX];
    mul_b[0] = (phase[2] | phase[4]) ? w[0] : d[0];

    // mul 1: rv.y and rh.y on column y, rv.z * d.z in phase 3
    if (phase[3]) begin
      mul_a[1] = r[VZ];
      mul_b[1] = d[2];
    end else begin
      mul_a[1] = (phase[1] | phase[4]) ? r[HY] : r[VY];
      mul_b[1] = (phase[2] | phase[4]) ? w[1] : d[1];
    end

    // mul 2: ru.x and ru.z
    mul_a[2] = (phase[3] | phase[4]) ? r[UZ] : r[UX];
    if (phase[0]) begin
      mul_b[2] = d[0];
    end else if (phase[1]) begin
      mul_b[2] = w[0];
    end else if (phase[3]) begin
      mul_b[2] = d[2];
    end else begin
      mul_b[2] = w[2];
    end

    // mul 3: ru.y and rh.z
    mul_a[3] = (phase[2] | phase[4]) ? r[HZ] : r[UY];
    if (phase[0]) begin
      mul_b[3] = d[1];
    end else if (phase[1]) begin
      mul_b[3] = w[1];
    end else if (phase[4]) begin
      mul_b[3] = d[2];
    end else begin
      mul_b[3] = w[2];
    end
  end

  // multiplier 4: rv.z * w.z, then B = oq * r as each reciprocal leaves the divider
  always_comb begin
    if (phase[0]) begin
      mul_a[4] = r[VZ];
      mul_b[4] = w[2];
    end else begin
      mul_b[4] = div_out;
      if (phase[1]) begin
        mul_a[4] = ~ov[1];
      end else if (phase[2]) begin
        mul_a[4] = os;
      end else if (phase[3]) begin
        mul_a[4] = ~oh[1];
      end else begin
        mul_a[4] = ~ou[1];
      end
    end
  end

  // adders: each sum takes the x and y products, then the z product with it
  always_comb begin
    // add 0: du and ou
    add_a[0] = (phase[1] | phase[2]) ? add_out[0] : mul_out[2];
    add_b[0] = (phase[1] | phase[2]) ? mul_out[2] : mul_out[3];

    // add 1: dv, oh, and ds = du + dv
    if (phase[4]) begin
      add_a[1] = add_out[0];
      add_b[1] = add_out[1];
    end else begin
      add_a[1] = (phase[2] | phase[3]) ? mul_out[0] : add_out[1];
      add_b[1] = phase[0] ? mul_out[3] : mul_out[1];
    end

    // add 2: dh, ov, and os = ou + ov
    if (phase[1]) begin
      add_a[2] = ~ou[1];
      add_b[2] = add_out[2];
    end else if (phase[4] | phase[0]) begin
      add_a[2] = mul_out[0];
      add_b[2] = mul_out[1];
    end else begin
      add_a[2] = add_out[2];
      add_b[2] = phase[2] ? mul_out[3] : mul_out[4];
    end

    // add 3: w = o - p0
    if (phase[1]) begin
      add_a[3] = o[0];
      add_b[3] = p0[0];
    end else if (phase[2]) begin
      add_a[3] = o[1];
      add_b[3] = p0[1];
    end else begin
      add_a[3] = o[2];
      add_b[3] = p0[2];
    end
  end

  // divider: 1/du and 1/ds as they leave adders 0 and 1, 1/dv, 1/dh
  always_comb begin
    if (phase[1]) begin
      div_b = dv[1];
    end else if (phase[2]) begin
      div_b = add_out[1];
    end else if (phase[3]) begin
      div_b = dh[1];
    end else begin
      div_b = add_out[0];
    end
  end

  // ---------------------------------------------------------------------
  // results held for later steps
  // ---------------------------------------------------------------------

  always_ff @(posedge step_clk) begin
    if (phase[4]) begin
      w[0] <= add_out[3];
      du[1] <= add_out[0];
      du[2] <= ~du[1];
      du[3] <= ~du[2];
      dv[1] <= add_out[1];
      dv[2] <= ~dv[1];
      dv[3] <= ~dv[2];
      os <= add_out[2];
      r_u[1] <= div_out;
      r_u[2] <= ~r_u[1];
      b_v <= ~mul_out[4];
    end
    if (phase[0]) begin
      w[1] <= add_out[3];
      dh[1] <= add_out[2];
      dh[2] <= ~dh[1];
      dh[3] <= ~dh[2];
      ou[1] <= ~add_out[0];
      ou[2] <= ~ou[1];
      b_s <= ~mul_out[4];
    end
    if (phase[1]) begin
      ov[1] <= ~add_out[2];
      ov[2] <= ~ov[1];
      r_v[1] <= div_out;
      r_v[2] <= ~r_v[1];
      b_h <= ~mul_out[4];
    end
    if (phase[2]) begin
      w[2] <= add_out[3];
      ds_zero[1] <= (add_out[1][30:23] == 8'h00);
      ds_finite[1] <= (add_out[1][30:23] != 8'hFF);
      ds_zero[2] <= ds_zero[1];
      ds_finite[2] <= ds_finite[1];
      r_s <= ~div_out;
      b_u <= ~mul_out[4];
    end
    if (phase[3]) begin
      oh[1] <= ~add_out[1];
      oh[2] <= ~oh[1];
      r_h <= ~div_out;
    end
  end

  // zero-slope axes {h, s, v, u} and ds finite, in cycles 19-23 and 24-28;
  // du, dv and dh are taken from their complements
  logic [4:0] axis_flags [1:2];

  always_ff @(posedge step_clk) begin
    if (phase[3]) begin
      axis_flags[1] <= {ds_finite[2], dh[2][30:23] == 8'hFF, ds_zero[2], dv[2][30:23] == 8'hFF, du[2][30:23] == 8'hFF};
      axis_flags[2] <= axis_flags[1];
    end
  end

  // ---------------------------------------------------------------------
  // frame: six operand sets pass through the ray schedule without a ray
  // ---------------------------------------------------------------------
  //
  // The sets follow the chain e2 -> cu -> det -> inv, and cv and ch fill the
  // steps between its links. Set A forms e2.z in the idle phase 0 of adder 3,
  // so that all of e2 has left it by f = 5; the rows [e2]x load element by
  // element as each component leaves, but never before the last ray of the old
  // frame has read the element it replaces (rv.z at f = 5, rh.z at f = 7).
  //
  //   f   set  operands                result
  //    0  A    o = p2                  e2 into the rows [e2]x at f = 3 to 5
  //    5  D    r = [e2]x, d = n,       cu = (du, dv, dh), into ru as it leaves
  //            o = p1                  the adders at f = 14 and 15, again from
  //                                    the third copies at f = 29; e1 = w, in
  //                                    d from f = 15
  //   15  E    r = cu, d = e1, o = p2  det = du, inv = 1/du into d at f = 34;
  //                                    e2 = w, in d from f = 25
  //   20  B    r = [n]x,  d = e1       cv, into rv as it leaves the adders at
  //                                    f = 29 and 30
  //   25  C    r = [e1]x, d = e2       ch, into rh as it leaves the adders at
  //                                    f = 34 and 35
  //   35  F    r = c,     d = inv      ru, rv, rh = c * inv at f = 38 to 42
  //
  // [a]x b is the cross product a x b as three dot products with the rows
  // (z, -a.z, a.y), (a.z, z, -a.x), (-a.y, a.x, z). Each z is a zero whose sign
  // makes z * b.k exactly -0, and fadd(x, -0) = x, so every component is
  // fsub(fmul, fmul) in the specification's order. Where b.k is infinite or NaN
  // the product is NaN, but then the exact cross product has an infinite or NaN
  // component too, and the frame is degenerate either way. A row set is read in
  // cycles 0 to 4 of its set, so the next one may replace it; cu waits in the
  // third copies of du, dv, dh until the last rows are read.

  function automatic logic [31:0] negative(input logic [31:0] value);
    return {!value[31], value[30:0]};
  endfunction

  function automatic logic [31:0] cancelling_zero(input logic factor_sign);
    return {!factor_sign, 31'd0};
  endfunction

  // rows of [a]x against the vector b of the set: [n]x with n from the pair
  // against e1 in d, then [e1]x from d against e2 in w
  logic [31:0] row_vector [3];
  logic [31:0] row_against [3];
  logic [31:0] rows [9];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_vector[k]  = rows_n ? n[k] : d[k];
      row_against[k] = rows_n ? d[k] : w[k];
    end
    rows[UX] = cancelling_zero(row_against[0][31]);
    rows[UY] = negative(row_vector[2]);
    rows[UZ] = row_vector[1];
    rows[VX] = row_vector[2];
    rows[VY] = cancelling_zero(row_against[1][31]);
    rows[VZ] = negative(row_vector[0]);
    rows[HX] = negative(row_vector[1]);
    rows[HY] = row_vector[0];
    rows[HZ] = cancelling_zero(row_against[2][31]);
  end

  // products of set F by multiplier and cycle
  logic products [9];
  logic [31:0] product_of [9];

  always_comb begin
    products[UX]   = products_uv_xy;
    products[UY]   = products_uv_xy;
    products[VX]   = products_uv_xy;
    products[VY]   = products_uv_xy;
    products[HX]   = products_h_xy;
    products[HY]   = products_h_xy;
    products[UZ]   = products_uv_z;
    products[VZ]   = products_uv_z;
    products[HZ]   = products_h_z;
    product_of[UX] = mul_out[2];
    product_of[UY] = mul_out[3];
    product_of[UZ] = mul_out[2];
    product_of[VX] = mul_out[0];
    product_of[VY] = mul_out[1];
    product_of[VZ] = mul_out[1];
    product_of[HX] = mul_out[0];
    product_of[HY] = mul_out[1];
    product_of[HZ] = mul_out[3];
  end

  // Frame loads of r by element. The rows [e2]x come from e2 as it leaves
  // adder 3, against n of the pair; cu, cv and ch as they leave adders 0 to 2,
  // and cu again from the third copies of du, dv and dh.
  logic        frame_load [9];
  logic [31:0] frame_value [9];
  logic [31:0] e2_leaving;

  assign e2_leaving = add_out[3];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      frame_load[k]  = rows_n | rows_e1;
      frame_value[k] = rows[k];
    end

    // rows [e2]x as e2 leaves adder 3
    if (rows_e2_z) begin
      frame_load[UX]  = 1'b1;
      frame_value[UX] = cancelling_zero(n[0][31]);
      frame_load[UY]  = 1'b1;
      frame_value[UY] = negative(e2_leaving);
      frame_load[VX]  = 1'b1;
      frame_value[VX] = e2_leaving;
      frame_load[VY]  = 1'b1;
      frame_value[VY] = cancelling_zero(n[1][31]);
    end
    if (rows_e2_x) begin
      frame_load[HY]  = 1'b1;
      frame_value[HY] = e2_leaving;
    end
    if (rows_e2_y) begin
      frame_load[HX]  = 1'b1;
      frame_value[HX] = negative(e2_leaving);
      frame_load[UZ]  = 1'b1;
      frame_value[UZ] = e2_leaving;
      frame_load[VZ]  = 1'b1;
      frame_value[VZ] = negative(w[0]);
    end
    if (rows_e2_end) begin
      frame_load[HZ]  = 1'b1;
      frame_value[HZ] = cancelling_zero(n[2][31]);
    end
    if (cross_u_xy) begin
      frame_load[UX]  = 1'b1;
      frame_value[UX] = add_out[0];
      frame_load[UY]  = 1'b1;
      frame_value[UY] = add_out[1];
    end
    if (cross_u_z) begin
      frame_load[UZ]  = 1'b1;
      frame_value[UZ] = add_out[2];
    end
    if (cross_uv) begin
      frame_load[UX]  = 1'b1;
      frame_value[UX] = du[3];
      frame_load[UY]  = 1'b1;
      frame_value[UY] = dv[3];
      frame_load[UZ]  = 1'b1;
      frame_value[UZ] = dh[3];
      frame_load[VX]  = 1'b1;
      frame_value[VX] = add_out[0];
      frame_load[VY]  = 1'b1;
      frame_value[VY] = add_out[1];
    end
    if (cross_v_z) begin
      frame_load[VZ]  = 1'b1;
      frame_value[VZ] = add_out[2];
    end
    if (cross_h_xy) begin
      frame_load[HX]  = 1'b1;
      frame_value[HX] = add_out[0];
      frame_load[HY]  = 1'b1;
      frame_value[HY] = add_out[1];
    end
    if (cross_h_z) begin
      frame_load[HZ]  = 1'b1;
      frame_value[HZ] = add_out[2];
    end
  end

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < 9; k++) begin
      if (frame_load[k]) begin
        r[k] <= frame_value[k];
      end else if (products[k]) begin
        r[k] <= product_of[k];
      end
    end
  end

  // degenerate: det zero, or a frame component not finite; rh.z is checked as it
  // leaves multiplier 3
  logic det_zero;
  logic frame_finite;
  logic degenerate;

  always_comb begin
    frame_finite = (mul_out[3][30:23] != 8'hFF);
    for (int k = 0; k < 8; k++) begin
      frame_finite = frame_finite & (r[k][30:23] != 8'hFF);
    end
  end

  always_ff @(posedge step_clk) begin
    if (det_check) begin
      det_zero <= (du[1][30:23] == 8'h00);
    end
    if (products_h_z) begin
      degenerate <= det_zero | !frame_finite;
    end
  end

  // ---------------------------------------------------------------------
  // last steps and output register
  // ---------------------------------------------------------------------

  // The ray of step 4 moves into the output register's row B, id and line in
  // cycle 24, when the ray before has left it; the rows unit holds the rest of
  // row A and the status.
  logic               out_pending;
  logic               out_bad;
  logic [A_ID_LSB-1:0] fields;
  logic [2:0]         out_status;

  // output register, holding the complement; row A above the line is zero
  logic [LINE_ADDR_W+15:0] line_id_n;   // {line, id}
  logic [255:0]            row_b_n;
  logic [255:0]            out_state_a;
  logic [255:0]            out_state_b;

  assign out_state_a = {(256 - A_LINE_LSB - LINE_ADDR_W)'(0), ~line_id_n, fields};
  assign out_state_b = ~row_b_n;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_pending <= 1'b0;
    end else if (step_end) begin
      out_pending <= ray_valid[4];
    end
  end

  always_ff @(posedge step_clk) begin
    if (step_end) begin
      out_bad <= bad[4];
      row_b_n <= ~{base[4][31:0], base[4][63:32], dh[3], dv[3], du[3], oh[2], ov[2], ou[2]};
      line_id_n <= ~{base[4][97:64], base[4][113:98]};
    end
  end

  dmt_setup_rows u_rows (
    .clk        (step_clk),
    .phase      (phase),
    .reciprocal (div_out),
    .product    (mul_out[4]),
    .zero_early (axis_flags[1][3:0]),
    .zero_late  (axis_flags[2][3:0]),
    .bad        (out_bad),
    .degenerate (degenerate),
    .ou         (out_state_b[B_OU_LSB +: 32]),
    .ov         (out_state_b[B_OV_LSB +: 32]),
    .oh         (out_state_b[B_OH_LSB +: 32]),
    .os         (os),
    .du         (out_state_b[B_DU_LSB +: 32]),
    .dv         (out_state_b[B_DV_LSB +: 32]),
    .dh         (out_state_b[B_DH_LSB +: 32]),
    .ds_finite  (axis_flags[2][4]),
    .r_u        (~r_u[2]),
    .r_v        (~r_v[2]),
    .r_s        (~r_s),
    .r_h        (~r_h),
    .b_u        (~b_u),
    .b_v        (~b_v),
    .b_s        (~b_s),
    .b_h        (~b_h),
    .fields     (fields),
    .status     (out_status)
  );

  // ---------------------------------------------------------------------
  // skid register: the older of two finished rays
  // ---------------------------------------------------------------------

  // The offer is the skid register's ray while it holds one, else the output
  // register's. With the skid register empty, the output register's ray leaves
  // in any case: taken, or into the skid register.
  logic [LINE_ADDR_W+A_LINE_LSB-1:0] skid_state_a;
  logic [255:0]            skid_state_b;
  logic [2:0]              skid_status;
  logic                    offer_valid;
  logic [2:0]              offer_status;
  logic                    offer_taken;
  logic                    out_leaves;
  logic                    skid_load;

  assign offer_valid   = skid_valid | out_valid;
  assign offer_status  = skid_valid ? skid_status : out_status;
  assign admit_state_a = skid_valid ? 256'(skid_state_a) : out_state_a;
  assign admit_state_b = skid_valid ? skid_state_b : out_state_b;
  assign out_leaves    = out_valid & !skid_valid;
  assign skid_load     = out_leaves & !offer_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (offer_taken) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_state_a <= out_state_a[LINE_ADDR_W+A_LINE_LSB-1:0];
      skid_state_b <= out_state_b;
      skid_status  <= out_status;
    end
  end

  // ---------------------------------------------------------------------
  // output: a ready lane in rotation, or the record port
  // ---------------------------------------------------------------------

  logic [LANE_W-1:0] next_lane;
  logic [LANE_W-1:0] chosen;
  logic              lane_free;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (phase[3]) begin
      out_valid <= out_pending;
    end else if (out_leaves) begin
      out_valid <= 1'b0;
    end
  end

  always_comb begin
    chosen    = next_lane;
    lane_free = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (admit_ready[(int'(next_lane) + k) % LANES]) begin
        chosen    = LANE_W'((int'(next_lane) + k) % LANES);
        lane_free = 1'b1;
      end
    end
  end

  always_comb begin
    admit_valid = '0;
    admit_valid[chosen] = offer_valid & (offer_status == STATUS_DONE) & lane_free;
  end

  assign direct_valid  = offer_valid & (offer_status != STATUS_DONE);
  assign direct_record = {108'd0, offer_status, 1'b0, admit_state_a[A_ID_LSB +: 16]};
  assign offer_taken   = (|admit_valid) | (direct_valid & direct_ready);

  // on the free clock: a ray leaves the skid register while the pipeline stops
  always_ff @(posedge clk) begin
    if (rst) begin
      next_lane <= '0;
    end else if (|admit_valid) begin
      next_lane <= (int'(chosen) == LANES - 1) ? LANE_W'(0) : chosen + LANE_W'(1);
    end
  end

  // the output register's ray never leaves in a cycle where a new one is marked
  assert property (@(posedge clk) disable iff (rst) out_leaves |-> !phase[3]);

endmodule
