// Setup unit: moves each ray into its triangle's local frame and forms the ray
// state rows A and B (specification, sections "Local frame", "Crossing
// coefficients" and "Block floating point"). Rays enter every third cycle and
// share eight multipliers, six adders and two dividers on a fixed schedule of 27
// cycles, held in nine 3-cycle steps. A triangle that misses the one-frame cache
// drains the rays in flight; the frame then passes through the same schedule as
// seven operand sets without a ray, in 38 cycles. Admitted rays go to a ready
// lane in rotation; the others leave as records.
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
  localparam int STEPS      = 9;
  localparam int FRAME_LAST = 37;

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

  assign key_match   = frame_valid & (pair_triangle[447:64] == key);
  assign pipe_empty  = (step_valid == '0) & !out_valid;
  assign frame_start = !frame_mode & step_end & pair_valid & !key_match & pipe_empty;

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

  logic ray_bad;

  assign pair_ready = advance & step_end & !frame_mode & pair_valid & key_match;

  dmt_setup_beat u_beat (
    .ray (pair_ray),
    .bad (ray_bad)
  );

  // ---------------------------------------------------------------------
  // ray steps
  // ---------------------------------------------------------------------

  // carried to the end: {bad, id, line, t_min, t_max}
  localparam int BASE_W = 1 + 16 + LINE_ADDR_W + 64;

  logic [BASE_W-1:0] base [STEPS];

  // step 0: origin and direction
  logic [31:0] o [3];
  logic [31:0] d [3];

  // step 1: w.z and the z products
  logic [31:0] w_z_1;
  logic [31:0] rud_z_1;
  logic [31:0] rvd_z_1;
  logic [31:0] rhd_z_1;
  logic [31:0] ruw_z_1;
  logic [31:0] rvw_z_1;

  // step 2
  logic [31:0] ruw_z_2;
  logic [31:0] rvw_z_2;

  // steps 2 to 8: du, dv, dh; steps 3 to 8: ou, ov, oh, os
  logic [31:0] du [2:8];
  logic [31:0] dv [2:8];
  logic [31:0] dh [2:8];
  logic [31:0] ou [3:8];
  logic [31:0] ov [3:8];
  logic [31:0] oh [3:8];
  logic [31:0] os [3:8];
  logic [7:0]  ds_exponent_3;
  logic        ds_zero [4:8];
  logic        ds_finite [4:8];

  // steps 6 to 8: reciprocals; steps 7 to 8: products for B
  logic [31:0] r_u [6:8];
  logic [31:0] r_v [6:8];
  logic [31:0] r_h [6:8];
  logic [31:0] r_s [7:8];
  logic [31:0] b_u [7:8];
  logic [31:0] b_v [7:8];
  logic [31:0] b_h [7:8];
  logic [31:0] b_s_8;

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
      base[0] <= {ray_bad, pair_ray[19:4], pair_triangle[481:448], pair_ray[63:32], pair_ray[95:64]};
      for (int k = 1; k < STEPS; k++) begin
        base[k] <= base[k-1];
      end
    end
  end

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
        end else if (frame_mode && (frame_step == 6'd8 || frame_step == 6'd14)) begin
          d[k] <= e1[k];
        end else if (frame_mode && frame_step == 6'd11) begin
          d[k] <= e2[k];
        end else if (frame_mode && frame_step == 6'd32) begin
          d[k] <= div_out[0];
        end else begin
          d[k] <= pair_ray[192 + 32*k +: 32];
        end
      end
    end
  end

  // step 1: captured at the end of t = 2, 3 and 4
  always_ff @(posedge step_clk) begin
    if (phase[2]) begin
      w_z_1   <= add_out[2];
      rud_z_1 <= mul_out[2];
      rvd_z_1 <= mul_out[5];
    end
    if (phase[0]) begin
      rhd_z_1 <= mul_out[0];
    end
    if (phase[1]) begin
      ruw_z_1 <= mul_out[2];
      rvw_z_1 <= mul_out[5];
    end
  end

  // step 2: du, dv, dh at the end of t = 6
  always_ff @(posedge step_clk) begin
    if (phase[2]) begin
      ruw_z_2 <= ruw_z_1;
      rvw_z_2 <= rvw_z_1;
    end
    if (phase[0]) begin
      du[2] <= add_out[3];
      dv[2] <= add_out[4];
      dh[2] <= add_out[5];
    end
  end

  // step 3: ou, ov, oh at the end of t = 8; os, ds at the end of t = 10
  always_ff @(posedge step_clk) begin
    if (phase[2]) begin
      ou[3] <= add_out[3];
      ov[3] <= add_out[4];
      oh[3] <= add_out[5];
    end
    if (phase[1]) begin
      os[3] <= add_out[1];
      ds_exponent_3 <= add_out[0][30:23];
    end
  end

  // steps 3 to 8 carry the local ray
  always_ff @(posedge step_clk) begin
    if (step_end) begin
      for (int k = 3; k <= 8; k++) begin
        du[k] <= du[k-1];
        dv[k] <= dv[k-1];
        dh[k] <= dh[k-1];
      end
      for (int k = 4; k <= 8; k++) begin
        ou[k] <= ou[k-1];
        ov[k] <= ov[k-1];
        oh[k] <= oh[k-1];
        os[k] <= os[k-1];
      end
      ds_zero[4]   <= (ds_exponent_3 == 8'h00);
      ds_finite[4] <= (ds_exponent_3 != 8'hFF);
      for (int k = 5; k <= 8; k++) begin
        ds_zero[k]   <= ds_zero[k-1];
        ds_finite[k] <= ds_finite[k-1];
      end
    end
  end

  // step 6: r_u, r_v at the end of t = 17, r_h at the end of t = 18
  // step 7: r_s and the B products at the end of t = 21
  // step 8: the B product of s at the end of t = 24
  always_ff @(posedge step_clk) begin
    if (step_end) begin
      r_u[6] <= div_out[0];
      r_v[6] <= div_out[1];
      r_u[7] <= r_u[6];
      r_v[7] <= r_v[6];
      r_h[7] <= r_h[6];
      r_u[8] <= r_u[7];
      r_v[8] <= r_v[7];
      r_h[8] <= r_h[7];
      r_s[8] <= r_s[7];
      b_u[8] <= b_u[7];
      b_v[8] <= b_v[7];
      b_h[8] <= b_h[7];
    end
    if (phase[0]) begin
      r_h[6] <= div_out[0];
      r_s[7] <= div_out[1];
      b_u[7] <= mul_out[2];
      b_v[7] <= mul_out[3];
      b_h[7] <= mul_out[4];
      b_s_8  <= mul_out[5];
    end
  end

  // ---------------------------------------------------------------------
  // shared units and their operands
  // ---------------------------------------------------------------------

  logic [31:0] mul_a [8];
  logic [31:0] mul_b [8];
  logic [31:0] add_a [6];
  logic [31:0] add_b [6];
  logic        add_subtract [6];
  logic [31:0] div_b [2];

  for (genvar unit = 0; unit < 8; unit++) begin : g_mul
    dmt_fp_mul u_mul (
      .clk     (step_clk),
      .a       (mul_a[unit]),
      .b       (mul_b[unit]),
      .product (mul_out[unit])
    );
  end

  for (genvar unit = 0; unit < 6; unit++) begin : g_add
    dmt_fp_add u_add (
      .clk      (step_clk),
      .a        (add_a[unit]),
      .b        (add_b[unit]),
      .subtract (add_subtract[unit]),
      .sum      (add_out[unit])
    );
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_div
    dmt_fp_div u_div (
      .clk      (step_clk),
      .a        (FP_ONE),
      .b        (div_b[unit]),
      .quotient (div_out[unit])
    );
  end

  // multipliers
  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      mul_a[unit] = r[unit];
      mul_b[unit] = add_out[unit % 3];
      // t = 0: r * d, all but rh.z d.z
      if (phase[0]) begin
        mul_b[unit] = d[unit % 3];
      end
    end
    // t = 1: rh.z d.z; t = 4: rh.z w.z; t = 19: ou r_u, ov r_v, oh r_h; t = 22: os r_s
    if (phase[1]) begin
      mul_a[0] = r[8];
      mul_b[0] = d[2];
      mul_a[1] = r[8];
      mul_b[1] = w_z_1;
      mul_a[2] = ou[6];
      mul_b[2] = r_u[6];
      mul_a[3] = ov[6];
      mul_b[3] = r_v[6];
      mul_a[4] = oh[6];
      mul_b[4] = r_h[6];
      mul_a[5] = os[7];
      mul_b[5] = r_s[7];
    end
    // t = 2: r * w, all but rh.z w.z; w comes from the adders (the default)
  end

  // adders
  always_comb begin
    for (int unit = 0; unit < 6; unit++) begin
      add_subtract[unit] = 1'b0;
    end
    // t = 0: w = o - p0; t = 6: ou, ov, oh = partial sums + z products
    if (phase[0]) begin
      for (int k = 0; k < 3; k++) begin
        add_a[k]        = o[k];
        add_b[k]        = p0[k];
        add_subtract[k] = 1'b1;
      end
      add_a[3] = add_out[0];
      add_b[3] = ruw_z_2;
      add_a[4] = add_out[1];
      add_b[4] = rvw_z_2;
      add_a[5] = add_out[2];
      add_b[5] = mul_out[1];
    // t = 4: partial sums of r * w; du, dv, dh = partial sums + z products
    end else if (phase[1]) begin
      add_a[0] = mul_out[0];
      add_b[0] = mul_out[1];
      add_a[1] = mul_out[3];
      add_b[1] = mul_out[4];
      add_a[2] = mul_out[6];
      add_b[2] = mul_out[7];
      add_a[3] = add_out[3];
      add_b[3] = rud_z_1;
      add_a[4] = add_out[4];
      add_b[4] = rvd_z_1;
      add_a[5] = add_out[5];
      add_b[5] = rhd_z_1;
    // t = 8: ds = du + dv, os = ou + ov; t = 2: partial sums of r * d
    end else begin
      add_a[0] = du[2];
      add_b[0] = dv[2];
      add_a[1] = add_out[3];
      add_b[1] = add_out[4];
      add_a[2] = mul_out[6];
      add_b[2] = mul_out[7];
      add_a[3] = mul_out[0];
      add_b[3] = mul_out[1];
      add_a[4] = mul_out[3];
      add_b[4] = mul_out[4];
      add_a[5] = mul_out[6];
      add_b[5] = mul_out[7];
    end
  end

  // dividers: t = 6: 1/du, 1/dv; t = 7: 1/dh; t = 10: 1/ds
  assign div_b[0] = phase[1] ? dh[2] : add_out[3];
  assign div_b[1] = phase[1] ? add_out[0] : add_out[4];

  // ---------------------------------------------------------------------
  // frame: seven operand sets pass through the ray schedule without a ray
  // ---------------------------------------------------------------------
  //
  // frame step  t = 0 of         result
  //  0          o = p1           e1 = w, frame step 2
  //  3          o = p2           e2 = w, frame step 5
  //  6          r = [e2]x, d = n  cu = (du, dv, dh), frame step 12
  //  9          r = [n]x,  d = e1 cv, frame step 15
  // 12          r = [e1]x, d = e2 ch, frame step 18
  // 15          r = cu,    d = e1 det = du, frame step 21; inv = 1/du, step 32
  // 33          r = c,     d = inv products c * inv, frame steps 35 and 36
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
      // e1, e2
      if (frame_step == 6'd2) begin
        for (int k = 0; k < 3; k++) begin
          e1[k] <= add_out[k];
        end
      end
      if (frame_step == 6'd5) begin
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
      if (frame_step == 6'd8) begin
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
      if (frame_step == 6'd11) begin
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
      // det's operand cu, still in the cu set's step 2
      if (frame_step == 6'd14) begin
        r[0] <= du[2];
        r[1] <= dv[2];
        r[2] <= dh[2];
      end
      if (frame_step == 6'd21) begin
        det_zero <= (add_out[3][30:23] == 8'h00);
      end
      // c = cu, cv, ch from the steps where their sets are now
      if (frame_step == 6'd32) begin
        r[0] <= du[8];
        r[1] <= dv[8];
        r[2] <= dh[8];
        r[3] <= du[7];
        r[4] <= dv[7];
        r[5] <= dh[7];
        r[6] <= du[6];
        r[7] <= dv[6];
        r[8] <= dh[6];
      end
      // ru, rv, rh = c * inv
      if (frame_step == 6'd35) begin
        for (int k = 0; k < 8; k++) begin
          r[k] <= mul_out[k];
        end
      end
      if (frame_step == 6'd36) begin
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
  // step 8: coefficients, shared exponent, status and rows
  // ---------------------------------------------------------------------

  logic [2:0]          status;
  logic [255:0]        row_a;
  logic [255:0]        row_b;

  dmt_setup_rows u_rows (
    .clk        (step_clk),
    .exponent_load (phase[1]),
    .base       (base[8]),
    .degenerate (degenerate),
    .ou         (ou[8]),
    .ov         (ov[8]),
    .oh         (oh[8]),
    .os         (os[8]),
    .du         (du[8]),
    .dv         (dv[8]),
    .dh         (dh[8]),
    .ds_zero    (ds_zero[8]),
    .ds_finite  (ds_finite[8]),
    .r_u        (r_u[8]),
    .r_v        (r_v[8]),
    .r_s        (r_s[8]),
    .r_h        (r_h[8]),
    .b_u        (b_u[8]),
    .b_v        (b_v[8]),
    .b_s        (b_s_8),
    .b_h        (b_h[8]),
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
