// Setup unit: moves each ray into its triangle's local frame and forms the ray
// state rows A and B (specification, sections "Local frame", "Crossing
// coefficients" and "Block floating point"). Rays enter every third cycle and
// share eight multipliers, six adders and two dividers on a fixed schedule of 33
// cycles, held in eleven 3-cycle steps; each unit takes its operands from a
// register, so a result is ready 3 cycles (10 for a divide) after its operands
// are chosen. A triangle that misses the one-frame cache drains the rays in
// flight; the frame then passes through the same schedule as seven operand sets
// without a ray, in 49 cycles. Admitted rays go to a ready lane in rotation; the
// others leave as records.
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

  localparam int LANE_W     = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int STEPS      = 11;
  localparam int LAST       = STEPS - 1;
  localparam int FRAME_LAST = 48;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // ---------------------------------------------------------------------
  // pipeline clock: everything stops while the finished ray waits
  // ---------------------------------------------------------------------

  logic out_valid;
  logic out_taken;
  logic advance;
  logic step_clk;

  assign advance = !out_valid | out_taken;

  dmt_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | rst),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // phase within a step, one-hot; a step ends after phase 2
  logic [2:0] phase;
  logic       step_end;

  assign step_end = phase[2];

  always_ff @(posedge step_clk) begin
    if (rst) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1:0], phase[2]};
    end
  end

  // ---------------------------------------------------------------------
  // frame cache and mode
  // ---------------------------------------------------------------------

  // key = {n, p2, p1, p0}, triangle beat bits [447:64]
  logic [383:0] key;
  logic         frame_valid;
  logic         degenerate;
  logic         frame_mode;
  logic [5:0]   frame_step;
  logic         key_match;
  logic         pipe_empty;
  logic         frame_start;

  logic [STEPS-1:0] step_valid;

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

  assign key_match   = frame_valid & key_equal;
  assign pipe_empty  = (step_valid == '0) & !out_valid;
  assign frame_start = !frame_mode & step_end & pair_valid & pair_held & !key_match & pipe_empty;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      frame_mode  <= 1'b0;
      frame_valid <= 1'b0;
      frame_step  <= 6'd0;
    end else if (frame_start) begin
      frame_mode  <= 1'b1;
      frame_valid <= 1'b0;
      frame_step  <= 6'd0;
    end else if (frame_mode) begin
      frame_step <= frame_step + 6'd1;
      if (frame_step == 6'(FRAME_LAST)) begin
        frame_mode  <= 1'b0;
        frame_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (frame_start) begin
      key <= pair_triangle[447:64];
    end
  end

  // frame vectors
  logic [31:0] p0 [3];
  logic [31:0] p2 [3];
  logic [31:0] n  [3];

  for (genvar k = 0; k < 3; k++) begin : g_key
    assign p0[k] = key[32*k +: 32];
    assign p2[k] = key[192 + 32*k +: 32];
    assign n[k]  = key[288 + 32*k +: 32];
  end

  // ru, rv, rh, and the frame's operands while it is formed
  logic [31:0] r  [9];
  logic [31:0] e1 [3];
  logic [31:0] e2 [3];
  logic        det_zero;

  // ---------------------------------------------------------------------
  // input: a ray enters step 0 at the end of phase 2
  // ---------------------------------------------------------------------

  assign pair_ready = advance & step_end & !frame_mode & pair_valid & pair_held & key_match;

  // ---------------------------------------------------------------------
  // ray steps
  // ---------------------------------------------------------------------

  // carried to the end: {id, line, t_min, t_max}, and the beat test from step 1
  localparam int BASE_W = 16 + LINE_ADDR_W + 64;

  logic [BASE_W-1:0] base [STEPS];
  logic              bad [1:LAST];
  logic              ray_bad;

  // step 0: origin and direction
  logic [31:0] o [3];
  logic [31:0] d [3];

  // steps 1 to 3: w.z, the z products and the partial sums of the o dots
  logic [31:0] w_z_1;
  logic [31:0] rud_z [1:2];
  logic [31:0] rvd_z [1:2];
  logic [31:0] rhd_z_2;
  logic [31:0] ruw_z [2:3];
  logic [31:0] rvw_z [2:3];
  logic [31:0] rhw_z_3;
  logic [31:0] ou_p_3;
  logic [31:0] ov_p_3;
  logic [31:0] oh_p_3;

  // local ray: du, dv, dh from step 3, ou, ov, oh from 5, os from 6
  logic [31:0] du [3:LAST];
  logic [31:0] dv [3:LAST];
  logic [31:0] dh [3:LAST];
  logic [31:0] ou [5:LAST];
  logic [31:0] ov [5:LAST];
  logic [31:0] oh [5:LAST];
  logic [31:0] os [6:LAST];
  logic        ds_zero [5:LAST];
  logic        ds_finite [5:LAST];

  // reciprocals from step 7, products for B from step 8
  logic [31:0] r_u [7:LAST];
  logic [31:0] r_v [7:LAST];
  logic [31:0] r_h [7:LAST];
  logic [31:0] r_s [8:LAST];
  logic [31:0] b_u [8:LAST];
  logic [31:0] b_v [8:LAST];
  logic [31:0] b_h [9:LAST];
  logic [31:0] b_s_last;

  // unit outputs
  logic [31:0] mul_out [8];
  logic [31:0] add_out [6];
  logic [31:0] div_out [2];

  // valid bits
  always_ff @(posedge step_clk) begin
    if (rst) begin
      step_valid <= '0;
    end else if (step_end) begin
      step_valid <= {step_valid[STEPS-2:0], pair_ready};
    end
  end

  // carried fields
  always_ff @(posedge step_clk) begin
    if (step_end) begin
      base[0] <= {pair_ray[19:4], pair_triangle[481:448], pair_ray[63:32], pair_ray[95:64]};
      for (int k = 1; k < STEPS; k++) begin
        base[k] <= base[k-1];
      end
      bad[1] <= ray_bad;
      for (int k = 2; k <= LAST; k++) begin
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

  // origin and direction of a ray, or the frame's operands (see below)
  always_ff @(posedge step_clk) begin
    if (step_end) begin
      for (int k = 0; k < 3; k++) begin
        if (frame_start) begin
          o[k] <= pair_triangle[160 + 32*k +: 32];
        end else if (frame_mode && frame_step == 6'd2) begin
          o[k] <= p2[k];
        end else begin
          o[k] <= pair_ray[96 + 32*k +: 32];
        end
        if (frame_mode && frame_step == 6'd5) begin
          d[k] <= n[k];
        end else if (frame_mode && (frame_step == 6'd8 || frame_step == 6'd17)) begin
          d[k] <= e1[k];
        end else if (frame_mode && frame_step == 6'd11) begin
          d[k] <= e2[k];
        end else if (frame_mode && frame_step == 6'd41) begin
          d[k] <= r_u[7];
        end else begin
          d[k] <= pair_ray[192 + 32*k +: 32];
        end
      end
    end
  end

  // captures, named by the cycle t of the ray whose result they take
  always_ff @(posedge step_clk) begin
    // step 1: w.z at t = 3, the z products of the d dots at t = 4
    if (phase[0]) begin
      w_z_1 <= add_out[2];
    end
    if (phase[1]) begin
      rud_z[1] <= mul_out[2];
      rvd_z[1] <= mul_out[5];
    end
    // step 2: rh.z d.z at t = 5, the z products of the o dots at t = 6
    if (phase[2]) begin
      rud_z[2] <= rud_z[1];
      rvd_z[2] <= rvd_z[1];
      rhd_z_2  <= mul_out[0];
    end
    if (phase[0]) begin
      ruw_z[2] <= mul_out[2];
      rvw_z[2] <= mul_out[5];
    end
    // step 3: rh.z w.z at t = 8, o partial sums at t = 9, du, dv, dh at t = 10
    if (phase[2]) begin
      ruw_z[3] <= ruw_z[2];
      rvw_z[3] <= rvw_z[2];
      rhw_z_3  <= mul_out[1];
    end
    if (phase[0]) begin
      ou_p_3 <= add_out[3];
      ov_p_3 <= add_out[4];
      oh_p_3 <= add_out[5];
    end
    if (phase[1]) begin
      du[3] <= add_out[3];
      dv[3] <= add_out[4];
      dh[3] <= add_out[5];
    end
    // step 5: ou, ov, oh and ds at t = 14; step 6: os at t = 17
    if (phase[2]) begin
      ou[5]        <= add_out[0];
      ov[5]        <= add_out[1];
      oh[5]        <= add_out[2];
      ds_zero[5]   <= (add_out[3][30:23] == 8'h00);
      ds_finite[5] <= (add_out[3][30:23] != 8'hFF);
      os[6]        <= add_out[4];
    end
    // step 7: 1/du, 1/dv at t = 20, 1/dh at t = 21; step 8: 1/ds at t = 24
    if (phase[2]) begin
      r_u[7] <= div_out[0];
      r_v[7] <= div_out[1];
    end
    if (phase[0]) begin
      r_h[7] <= div_out[0];
      r_s[8] <= div_out[1];
    end
    // B products: of u and v at t = 23, of h at t = 26, of s at t = 29
    if (phase[2]) begin
      b_u[8]   <= mul_out[2];
      b_v[8]   <= mul_out[3];
      b_h[9]   <= mul_out[4];
      b_s_last <= mul_out[5];
    end
  end

  // the local ray moves with its step
  always_ff @(posedge step_clk) begin
    if (step_end) begin
      for (int k = 4; k <= LAST; k++) begin
        du[k] <= du[k-1];
        dv[k] <= dv[k-1];
        dh[k] <= dh[k-1];
      end
      for (int k = 6; k <= LAST; k++) begin
        ou[k]        <= ou[k-1];
        ov[k]        <= ov[k-1];
        oh[k]        <= oh[k-1];
        ds_zero[k]   <= ds_zero[k-1];
        ds_finite[k] <= ds_finite[k-1];
      end
      for (int k = 7; k <= LAST; k++) begin
        os[k] <= os[k-1];
      end
      for (int k = 8; k <= LAST; k++) begin
        r_u[k] <= r_u[k-1];
        r_v[k] <= r_v[k-1];
        r_h[k] <= r_h[k-1];
      end
      for (int k = 9; k <= LAST; k++) begin
        r_s[k] <= r_s[k-1];
        b_u[k] <= b_u[k-1];
        b_v[k] <= b_v[k-1];
      end
      for (int k = 10; k <= LAST; k++) begin
        b_h[k] <= b_h[k-1];
      end
    end
  end

  // ---------------------------------------------------------------------
  // shared units and their operands
  // ---------------------------------------------------------------------

  // operands chosen in cycle t enter the units' operand registers; the result
  // is at the unit's output in cycle t + 3, or t + 12 for a divide
  logic [31:0] mul_a [8];
  logic [31:0] mul_b [8];
  logic [31:0] add_a [6];
  logic [31:0] add_b [6];
  logic        add_subtract [6];
  logic [31:0] div_b [2];

  logic [31:0] mul_a_q [8];
  logic [31:0] mul_b_q [8];
  logic [31:0] add_a_q [6];
  logic [31:0] add_b_q [6];
  logic        add_subtract_q [6];
  logic [31:0] div_b_q [2];

  always_ff @(posedge step_clk) begin
    mul_a_q        <= mul_a;
    mul_b_q        <= mul_b;
    add_a_q        <= add_a;
    add_b_q        <= add_b;
    add_subtract_q <= add_subtract;
    div_b_q        <= div_b;
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_mul
    dmt_fp_mul u_mul (
      .clk     (step_clk),
      .a       (mul_a_q[unit]),
      .b       (mul_b_q[unit]),
      .product (mul_out[unit])
    );
  end

  for (genvar unit = 0; unit < 6; unit++) begin : g_add
    dmt_fp_add u_add (
      .clk      (step_clk),
      .a        (add_a_q[unit]),
      .b        (add_b_q[unit]),
      .subtract (add_subtract_q[unit]),
      .sum      (add_out[unit])
    );
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_div
    dmt_fp_div u_div (
      .clk      (step_clk),
      .a        (FP_ONE),
      .b        (div_b_q[unit]),
      .quotient (div_out[unit])
    );
  end

  // multipliers
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      mul_a[unit] = r[unit];
      // t = 3: r * w; w comes from the adders
      mul_b[unit] = add_out[unit % 3];
      // t = 1: r * d
      if (phase[1]) begin
        mul_b[unit] = d[unit % 3];
      end
    end
    // t = 2: rh.z d.z; t = 5: rh.z w.z; t = 20: ou r_u, ov r_v; t = 23: oh r_h;
    // t = 26: os r_s
    if (phase[2]) begin
      mul_a[0] = r[8];
      mul_b[0] = d[2];
      mul_a[1] = r[8];
      mul_b[1] = w_z_1;
      mul_a[2] = ou[6];
      mul_b[2] = div_out[0];
      mul_a[3] = ov[6];
      mul_b[3] = div_out[1];
      mul_a[4] = oh[7];
      mul_b[4] = r_h[7];
      mul_a[5] = os[8];
      mul_b[5] = r_s[8];
    end
  end

  // adders
  always_comb begin
    for (int unit = 0; unit < 6; unit++) begin
      add_subtract[unit] = 1'b0;
    end
    // t = 0: w = o - p0; t = 6: partial sums of the o dots
    if (phase[0]) begin
      for (int k = 0; k < 3; k++) begin
        add_a[k]        = o[k];
        add_b[k]        = p0[k];
        add_subtract[k] = 1'b1;
      end
      add_a[3] = mul_out[0];
      add_b[3] = mul_out[1];
      add_a[4] = mul_out[3];
      add_b[4] = mul_out[4];
      add_a[5] = mul_out[6];
      add_b[5] = mul_out[7];
    // t = 4: partial sums of the d dots; t = 7: du, dv, dh
    end else if (phase[1]) begin
      add_a[0] = mul_out[0];
      add_b[0] = mul_out[1];
      add_a[1] = mul_out[3];
      add_b[1] = mul_out[4];
      add_a[2] = mul_out[6];
      add_b[2] = mul_out[7];
      add_a[3] = add_out[0];
      add_b[3] = rud_z[2];
      add_a[4] = add_out[1];
      add_b[4] = rvd_z[2];
      add_a[5] = add_out[2];
      add_b[5] = rhd_z_2;
    // t = 11: ou, ov, oh, ds = du + dv; t = 14: os = ou + ov
    end else begin
      add_a[0] = ou_p_3;
      add_b[0] = ruw_z[3];
      add_a[1] = ov_p_3;
      add_b[1] = rvw_z[3];
      add_a[2] = oh_p_3;
      add_b[2] = rhw_z_3;
      add_a[3] = du[3];
      add_b[3] = dv[3];
      add_a[4] = add_out[0];
      add_b[4] = add_out[1];
      add_a[5] = add_out[0];
      add_b[5] = add_out[1];
    end
  end

  // dividers: t = 10: 1/du, 1/dv; t = 11: 1/dh; t = 14: 1/ds
  assign div_b[0] = phase[1] ? add_out[3] : dh[3];
  assign div_b[1] = phase[1] ? add_out[4] : add_out[3];

  // ---------------------------------------------------------------------
  // frame: seven operand sets pass through the ray schedule without a ray
  // ---------------------------------------------------------------------
  //
  // frame step  t = 0 of          result
  //  0          o = p1            e1 = w, frame step 3
  //  3          o = p2            e2 = w, frame step 6
  //  6          r = [e2]x, d = n  cu = (du, dv, dh), frame step 16, kept in r[0:2]
  //  9          r = [n]x,  d = e1 cv, frame step 19, kept in r[3:5]
  // 12          r = [e1]x, d = e2 ch, frame step 22, kept in r[6:8]
  // 18          r = cu,    d = e1 det = du, frame step 28; inv = 1/du, step 38
  // 42          r = c,     d = inv products c * inv, frame steps 46 and 47
  //
  // [a]x b is the cross product a x b as three dot products with the rows
  // (z, -a.z, a.y), (a.z, z, -a.x), (-a.y, a.x, z). Each z is a zero whose sign
  // makes z * b.k exactly -0, and fadd(x, -0) = x, so every component is
  // fsub(fmul, fmul) in the specification's order. Where b.k is infinite or NaN
  // the product is NaN, but then the exact cross product has an infinite or NaN
  // component too, and the frame is degenerate either way.

  function automatic logic [31:0] negative(input logic [31:0] value);
    return {!value[31], value[30:0]};
  endfunction

  function automatic logic [31:0] cancelling_zero(input logic factor_sign);
    return {!factor_sign, 31'd0};
  endfunction

  always_ff @(posedge step_clk) begin
    if (frame_mode) begin
      // e1, then e2 and the rows of [e2]x
      if (frame_step == 6'd3) begin
        for (int k = 0; k < 3; k++) begin
          e1[k] <= add_out[k];
        end
      end
      if (frame_step == 6'd6) begin
        for (int k = 0; k < 3; k++) begin
          e2[k] <= add_out[k];
        end
        r[0] <= cancelling_zero(n[0][31]);
        r[1] <= negative(add_out[2]);
        r[2] <= add_out[1];
        r[3] <= add_out[2];
        r[4] <= cancelling_zero(n[1][31]);
        r[5] <= negative(add_out[0]);
        r[6] <= negative(add_out[1]);
        r[7] <= add_out[0];
        r[8] <= cancelling_zero(n[2][31]);
      end
      if (frame_step == 6'd9) begin
        r[0] <= cancelling_zero(e1[0][31]);
        r[1] <= negative(n[2]);
        r[2] <= n[1];
        r[3] <= n[2];
        r[4] <= cancelling_zero(e1[1][31]);
        r[5] <= negative(n[0]);
        r[6] <= negative(n[1]);
        r[7] <= n[0];
        r[8] <= cancelling_zero(e1[2][31]);
      end
      if (frame_step == 6'd12) begin
        r[0] <= cancelling_zero(e2[0][31]);
        r[1] <= negative(e1[2]);
        r[2] <= e1[1];
        r[3] <= e1[2];
        r[4] <= cancelling_zero(e2[1][31]);
        r[5] <= negative(e1[0]);
        r[6] <= negative(e1[1]);
        r[7] <= e1[0];
        r[8] <= cancelling_zero(e2[2][31]);
      end
      // cu, cv, ch as they leave the adders; each set has read its rows by then
      for (int k = 0; k < 3; k++) begin
        if (frame_step == 6'd16) begin
          r[k] <= add_out[k + 3];
        end
        if (frame_step == 6'd19) begin
          r[k + 3] <= add_out[k + 3];
        end
        if (frame_step == 6'd22) begin
          r[k + 6] <= add_out[k + 3];
        end
      end
      if (frame_step == 6'd28) begin
        det_zero <= (add_out[3][30:23] == 8'h00);
      end
      // ru, rv, rh = c * inv
      if (frame_step == 6'd46) begin
        for (int k = 0; k < 8; k++) begin
          r[k] <= mul_out[k];
        end
      end
      if (frame_step == 6'd47) begin
        r[8] <= mul_out[0];
      end
    end
  end

  // degenerate: det zero, or a frame component not finite
  logic frame_finite;

  always_comb begin
    frame_finite = 1'b1;
    for (int k = 0; k < 9; k++) begin
      frame_finite = frame_finite & (r[k][30:23] != 8'hFF);
    end
  end

  always_ff @(posedge step_clk) begin
    if (frame_mode && frame_step == 6'(FRAME_LAST)) begin
      degenerate <= det_zero | !frame_finite;
    end
  end

  // ---------------------------------------------------------------------
  // last step: coefficients, shared exponent, status and rows
  // ---------------------------------------------------------------------

  logic [2:0]          status;
  logic [255:0]        row_a;
  logic [255:0]        row_b;

  dmt_setup_rows u_rows (
    .clk        (step_clk),
    .partial_load  (phase[0]),
    .exponent_load (phase[1]),
    .base       (base[LAST]),
    .bad        (bad[LAST]),
    .degenerate (degenerate),
    .ou         (ou[LAST]),
    .ov         (ov[LAST]),
    .oh         (oh[LAST]),
    .os         (os[LAST]),
    .du         (du[LAST]),
    .dv         (dv[LAST]),
    .dh         (dh[LAST]),
    .ds_zero    (ds_zero[LAST]),
    .ds_finite  (ds_finite[LAST]),
    .r_u        (r_u[LAST]),
    .r_v        (r_v[LAST]),
    .r_s        (r_s[LAST]),
    .r_h        (r_h[LAST]),
    .b_u        (b_u[LAST]),
    .b_v        (b_v[LAST]),
    .b_s        (b_s_last),
    .b_h        (b_h[LAST]),
    .status     (status),
    .row_a      (row_a),
    .row_b      (row_b)
  );

  // ---------------------------------------------------------------------
  // output: a ready lane in rotation, or the record port
  // ---------------------------------------------------------------------

  logic [2:0]        out_status;
  logic [LANE_W-1:0] next_lane;
  logic [LANE_W-1:0] chosen;
  logic              lane_free;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (step_end) begin
      out_valid <= step_valid[STEPS-1];
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (step_end) begin
      out_status    <= status;
      admit_state_a <= row_a;
      admit_state_b <= row_b;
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
    admit_valid[chosen] = out_valid & (out_status == STATUS_DONE) & lane_free;
  end

  assign direct_valid  = out_valid & (out_status != STATUS_DONE);
  assign direct_record = {108'd0, out_status, 1'b0, admit_state_a[A_ID_LSB +: 16]};
  assign out_taken     = (|admit_valid) | (direct_valid & direct_ready);

  always_ff @(posedge step_clk) begin
    if (rst) begin
      next_lane <= '0;
    end else if (|admit_valid) begin
      next_lane <= (int'(chosen) == LANES - 1) ? LANE_W'(0) : chosen + LANE_W'(1);
    end
  end

endmodule
