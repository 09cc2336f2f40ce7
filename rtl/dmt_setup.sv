// Setup unit: moves each ray into its triangle's local frame and forms the ray
// state rows A and B (specification, sections "Local frame", "Crossing
// coefficients" and "Block floating point"). Rays wait in a queue of eight,
// whose entry starts each new triangle's frame on frame units of their own, so
// the frame is ready before its first ray reaches the head. A ray enters every
// fifth cycle once its frame is done; its 22 multiplies, 17 adds and 4 divides
// run on five multipliers, four adders and one divider, each unit doing the same
// operation in the same phase of every 5-cycle step, and its rows are offered 30
// cycles after its entry. A finished ray that no lane takes moves into a skid
// register, so the pipeline stops only when both wait. Admitted rays go to a
// ready lane in rotation; the others leave as records.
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
  // queue, frame units and entry
  // ---------------------------------------------------------------------

  logic                 start_valid;
  logic                 start_ready;
  logic [1:0]           start_tag;
  logic [383:0]         start_triangle;
  logic                 head_valid;
  logic [RAY_ROW_W-1:0] head_ray;
  logic [1:0]           head_tag;
  logic                 head_take;

  dmt_setup_queue #(.DEPTH(10)) u_queue (
    .clk            (clk),
    .rst            (rst),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_ray       (pair_ray),
    .pair_triangle  (pair_triangle),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_tag      (start_tag),
    .start_triangle (start_triangle),
    .head_valid     (head_valid),
    .head_ray       (head_ray),
    .head_tag       (head_tag),
    .head_take      (head_take)
  );

  logic [2:0]   frame_done;
  logic [2:0]   frame_degenerate;
  logic [287:0] frame_rows [3];
  logic [95:0]  frame_origin [3];

  dmt_setup_frames u_frames (
    .clk              (clk),
    .rst              (rst),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_tag        (start_tag),
    .start_triangle   (start_triangle),
    .frame_done       (frame_done),
    .frame_degenerate (frame_degenerate),
    .frame_rows       (frame_rows),
    .frame_origin     (frame_origin)
  );

  // The head ray enters at a step end once its frame is done. The step end is
  // registered a cycle early, in phase 3, and so is the head's readiness, which
  // changes only by a take (at a step end) or a frame finishing.
  logic entry_window;
  logic head_ready;
  logic ray_enter;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      entry_window <= 1'b0;
    end else begin
      entry_window <= phase[3];
    end
  end

  assign head_ready = head_valid & frame_done[head_tag];
  assign ray_enter  = entry_window & head_ready;
  assign head_take  = advance & ray_enter;

  assert property (@(posedge clk) disable iff (rst) entry_window == step_end);

  // The ray copies its frame as it enters: all nine rows for step 0, the seven
  // that step 1 reads and the two that step 2 reads, so the frame register is
  // free once no queued ray holds its tag.
  logic [31:0] r [9];
  logic [31:0] r_1 [9];
  logic [31:0] r_2 [9];
  logic [31:0] p0 [3];

  always_ff @(posedge step_clk) begin
    if (step_end) begin
      if (ray_enter) begin
        for (int k = 0; k < 9; k++) begin
          r[k] <= frame_rows[head_tag][32*k +: 32];
        end
        for (int k = 0; k < 3; k++) begin
          p0[k] <= frame_origin[head_tag][32*k +: 32];
        end
      end
      for (int k = 0; k < 9; k++) begin
        r_1[k] <= r[k];
        r_2[k] <= r_1[k];
      end
    end
  end

  // ---------------------------------------------------------------------
  // ray registers
  // ---------------------------------------------------------------------

  // o and d: the ray's origin and direction in cycles 0 to 4
  logic [31:0] o [3];
  logic [31:0] d [3];

  // {id, line, t_min, t_max} of the rays in steps 0 to 4, the complement in
  // steps 1 and 3; their valid bits, their frames' degenerate flags and the
  // beat test from step 1
  localparam int BASE_W = 16 + LINE_ADDR_W + 64;

  logic [BASE_W-1:0] base [5];
  logic              ray_valid [5];
  logic              bad [1:4];
  logic              ray_bad;
  logic              degenerate [5];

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

  // entry
  always_ff @(posedge step_clk) begin
    if (ray_enter) begin
      for (int k = 0; k < 3; k++) begin
        o[k] <= head_ray[32*k +: 32];
        d[k] <= head_ray[96 + 32*k +: 32];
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
        base[0] <= head_ray[RAY_ROW_W-1:192];
        degenerate[0] <= frame_degenerate[head_tag];
      end
      for (int k = 1; k < 5; k++) begin
        base[k] <= ~base[k-1];
      end
      bad[1] <= ray_bad;
      for (int k = 2; k <= 4; k++) begin
        bad[k] <= bad[k-1];
      end
      for (int k = 1; k <= 4; k++) begin
        degenerate[k] <= degenerate[k-1];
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

  // multipliers 0 to 3: one or two elements of the frame, each against d and
  // then w; r is the frame of the ray in step 0, r_1 and r_2 those of steps 1
  // and 2
  always_comb begin
    // mul 0: rv.x and rh.x on column x
    if (phase[0]) begin
      mul_a[0] = r[VX];
    end else if (phase[1]) begin
      mul_a[0] = r[HX];
    end else if (phase[4]) begin
      mul_a[0] = r_1[HX];
    end else begin
      mul_a[0] = r_1[VX];
    end
    mul_b[0] = (phase[2] | phase[4]) ? w[0] : d[0];

    // mul 1: rv.y and rh.y on column y, rv.z * d.z in phase 3
    if (phase[3]) begin
      mul_a[1] = r[VZ];
      mul_b[1] = d[2];
    end else begin
      if (phase[0]) begin
        mul_a[1] = r[VY];
      end else if (phase[1]) begin
        mul_a[1] = r[HY];
      end else if (phase[4]) begin
        mul_a[1] = r_1[HY];
      end else begin
        mul_a[1] = r_1[VY];
      end
      mul_b[1] = (phase[2] | phase[4]) ? w[1] : d[1];
    end

    // mul 2: ru.x and ru.z
    if (phase[0]) begin
      mul_a[2] = r[UX];
      mul_b[2] = d[0];
    end else if (phase[1]) begin
      mul_a[2] = r_1[UX];
      mul_b[2] = w[0];
    end else if (phase[3]) begin
      mul_a[2] = r[UZ];
      mul_b[2] = d[2];
    end else begin
      mul_a[2] = r_1[UZ];
      mul_b[2] = w[2];
    end

    // mul 3: ru.y and rh.z
    if (phase[0]) begin
      mul_a[3] = r[UY];
      mul_b[3] = d[1];
    end else if (phase[1]) begin
      mul_a[3] = r_1[UY];
      mul_b[3] = w[1];
    end else if (phase[4]) begin
      mul_a[3] = r[HZ];
      mul_b[3] = d[2];
    end else begin
      mul_a[3] = r_2[HZ];
      mul_b[3] = w[2];
    end
  end

  // multiplier 4: rv.z * w.z, then B = oq * r as each reciprocal leaves the divider
  always_comb begin
    if (phase[0]) begin
      mul_a[4] = r_2[VZ];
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
  // last steps and output register
  // ---------------------------------------------------------------------

  // The ray of step 4 moves into the output register's row B, id and line in
  // cycle 24, when the ray before has left it; the rows unit holds the rest of
  // row A and the status.
  logic               out_pending;
  logic               out_bad;
  logic               out_degenerate;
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
      out_degenerate <= degenerate[4];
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
    .degenerate (out_degenerate),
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
  // waiting rays: the older finished rays, oldest first
  // ---------------------------------------------------------------------

  // The offer is the oldest waiting ray while one waits, else the output
  // register's. The output register's ray leaves whenever a place is free:
  // taken, or into the waiting rows. The schedule stops only while every row
  // and the output register hold a ray, so a burst of free issue slots finds
  // rays ready.
  localparam int WAIT_DEPTH = 4;
  localparam int WAIT_PTR_W = $clog2(WAIT_DEPTH);
  localparam int WAIT_A_W   = LINE_ADDR_W + A_LINE_LSB;

  logic [WAIT_A_W-1:0]     wait_state_a [WAIT_DEPTH];
  logic [255:0]            wait_state_b [WAIT_DEPTH];
  logic [2:0]              wait_status [WAIT_DEPTH];
  logic [WAIT_PTR_W-1:0]   wait_write;
  logic [WAIT_PTR_W-1:0]   wait_read;
  logic [WAIT_PTR_W:0]     wait_used;
  logic                    wait_valid;
  logic                    offer_valid;
  logic [2:0]              offer_status;
  logic                    offer_taken;
  logic                    out_leaves;
  logic                    wait_push;
  logic                    wait_pop;

  assign wait_valid    = (wait_used != '0);
  assign skid_valid    = (wait_used == (WAIT_PTR_W + 1)'(WAIT_DEPTH));
  assign offer_valid   = wait_valid | out_valid;
  assign offer_status  = wait_valid ? wait_status[wait_read] : out_status;
  assign admit_state_a = wait_valid ? 256'(wait_state_a[wait_read]) : out_state_a;
  assign admit_state_b = wait_valid ? wait_state_b[wait_read] : out_state_b;
  assign out_leaves    = out_valid & !skid_valid;
  assign wait_push     = out_leaves & (wait_valid | !offer_taken);
  assign wait_pop      = wait_valid & offer_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_write <= '0;
      wait_read  <= '0;
      wait_used  <= '0;
    end else begin
      if (wait_push) begin
        wait_write <= wait_write + 1'b1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 1'b1;
      end
      wait_used <= wait_used + (WAIT_PTR_W + 1)'(wait_push) - (WAIT_PTR_W + 1)'(wait_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wait_push) begin
      wait_state_a[wait_write] <= out_state_a[WAIT_A_W-1:0];
      wait_state_b[wait_write] <= out_state_b;
      wait_status[wait_write]  <= out_status;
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
