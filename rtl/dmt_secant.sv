// Secant unit: intersects one leaf a cycle with the plane through its corner
// heights, as the specification's section "Leaf intersection" writes it. A
// rotating pick takes one lane's leaf into a pipeline of FP32 units in the
// specification's order. The values that later stages read, and the label of
// lane, context, ray id and leaf, ride in delay lines; the result goes to that
// lane DIV_LATENCY + 15 = 23 cycles after the leaf's handshake.
module dmt_secant
  import dmt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // leaves from the lanes
  input  logic [LANES-1:0]             leaf_valid,
  output logic [LANES-1:0]             leaf_ready,
  input  logic [LANES-1:0][LEAF_W-1:0] leaf_data,

  // results to the lanes, one a cycle, no back-pressure
  output logic [LANES-1:0]             result_valid,
  output logic [RES_CTX_W-1:0]         result_context,
  output logic [RES_W-1:0]             result_data
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // pipeline stages: register N holds the leaf N + 1 cycles after its pick
  localparam int DIV_LATENCY = 8;
  localparam int DH_LAST     = 5;                   // dh feeds F1
  localparam int QUOTIENT    = 7 + DIV_LATENCY;     // F0 and F1 at 7, then the divider
  localparam int QX_LAST     = QUOTIENT;            // qx, qy feed the t products
  localparam int PX_LAST     = QUOTIENT + 2;        // px, py feed the x and y adders
  localparam int XY          = QUOTIENT + 4;        // x and y
  localparam int LAST        = XY + 2;              // s; labels and valid bits run to here

  // leaf corner and kind from its path (specification, section "Subdivision"):
  // {up, i, j}
  function automatic logic [8:0] leaf_corner(input logic [5:0] path);
    logic       up;
    logic [3:0] i;
    logic [3:0] j;
    logic [3:0] half;
    logic [1:0] child;

    up   = 1'b1;
    i    = 4'd0;
    j    = 4'd0;
    half = 4'd4;
    for (int level = 1; level <= 3; level++) begin
      child = path[7 - 2 * level -: 2];
      if (child == 2'd1 || child == 2'd3) begin
        i = up ? (i + half) : (i - half);
      end
      if (child == 2'd2 || child == 2'd3) begin
        j = up ? (j + half) : (j - half);
      end
      if (child == 2'd3) begin
        up = !up;
      end
      half = half >> 1;
    end
    return {up, i, j};
  endfunction

  // rotating pick among the lanes' leaves
  logic [LANE_W-1:0] first_lane;
  logic [LANE_W-1:0] chosen;
  logic              accept;

  always_comb begin
    chosen = first_lane;
    accept = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (leaf_valid[(int'(first_lane) + k) % LANES]) begin
        chosen = LANE_W'((int'(first_lane) + k) % LANES);
        accept = 1'b1;
      end
    end
  end

  always_comb begin
    leaf_ready = '0;
    leaf_ready[chosen] = accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= '0;
    end else if (accept) begin
      first_lane <= (int'(chosen) == LANES - 1) ? LANE_W'(0) : chosen + LANE_W'(1);
    end
  end

  // the pipeline's clock runs while a leaf is in it
  logic [LAST:0] valid;
  logic          busy;
  logic          pipe_clk;

  assign busy = accept | (|valid) | (|result_valid);

  dmt_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | rst),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // valid bits
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], accept};
    end
  end

  // stage 0: the picked leaf's corners and ray; the fields that only ride
  // along enter their delay lines at the pick
  logic [LEAF_W-1:0]   picked;
  logic [31:0]         ou;
  logic [31:0]         ov;
  logic [31:0]         du;
  logic [31:0]         dv;
  logic [HEIGHT_W-1:0] height0;
  logic [HEIGHT_W-1:0] height1;
  logic [HEIGHT_W-1:0] height2;
  logic [5:0]          path;

  assign picked = leaf_data[chosen];

  always_ff @(posedge pipe_clk) begin
    ou      <= picked[L_OU_LSB +: 32];
    ov      <= picked[L_OV_LSB +: 32];
    du      <= picked[L_DU_LSB +: 32];
    dv      <= picked[L_DV_LSB +: 32];
    height0 <= picked[L_H0_LSB +: HEIGHT_W];
    height1 <= picked[L_H1_LSB +: HEIGHT_W];
    height2 <= picked[L_H2_LSB +: HEIGHT_W];
    path    <= picked[L_LEAF_LSB +: 6];
  end

  // labels: {lane, context, ray id, leaf}
  localparam int LABEL_W = LANE_W + RES_CTX_W + 16 + 6;

  logic [LABEL_W-1:0] label_xy;
  logic [LABEL_W-1:0] label_last;

  dmt_secant_delay #(.WIDTH(LABEL_W), .DEPTH(XY + 1)) u_label_xy (
    .clk (pipe_clk),
    .in  ({chosen, picked[L_CTX_LSB +: RES_CTX_W], picked[L_ID_LSB +: 16], picked[L_LEAF_LSB +: 6]}),
    .out (label_xy)
  );

  dmt_secant_delay #(.WIDTH(LABEL_W), .DEPTH(LAST - XY)) u_label_last (
    .clk (pipe_clk),
    .in  (label_xy),
    .out (label_last)
  );

  // stage 1: leaf plane gradients gx, gy and offset g0 (integers)
  logic              up_0;
  logic [3:0]        i_0;
  logic [3:0]        j_0;
  logic signed [11:0] h0;
  logic signed [11:0] h1;
  logic signed [11:0] h2;
  logic signed [11:0] gx;
  logic signed [11:0] gy;
  logic signed [16:0] g0;

  assign {up_0, i_0, j_0} = leaf_corner(path);
  assign h0 = $signed({1'b0, height0});
  assign h1 = $signed({1'b0, height1});
  assign h2 = $signed({1'b0, height2});
  assign gx = up_0 ? (h1 - h0) : (h0 - h1);
  assign gy = up_0 ? (h2 - h0) : (h0 - h2);
  assign g0 = 17'(h0) - 17'(gx) * $signed({13'd0, i_0}) - 17'(gy) * $signed({13'd0, j_0});

  // stage 1: gradients in FP32, and px, py, qx, qy = ou, ov, du, dv times 8
  logic [31:0] gx_fp;
  logic [31:0] gy_fp;
  logic [31:0] px_0;
  logic [31:0] py_0;
  logic [31:0] qx_0;
  logic [31:0] qy_0;

  dmt_fp_from_int #(.WIDTH(12)) u_gx_fp (.value(gx), .fp(gx_fp));
  dmt_fp_from_int #(.WIDTH(12)) u_gy_fp (.value(gy), .fp(gy_fp));

  dmt_fp_scale #(.SHIFT(3)) u_px (.value(ou), .scaled(px_0));
  dmt_fp_scale #(.SHIFT(3)) u_py (.value(ov), .scaled(py_0));
  dmt_fp_scale #(.SHIFT(3)) u_qx (.value(du), .scaled(qx_0));
  dmt_fp_scale #(.SHIFT(3)) u_qy (.value(dv), .scaled(qy_0));

  // gradients: sign, exponent and the 11 fraction bits that a 12-bit integer
  // can set; one copy for each product, so that no register drives the
  // partial products of two multipliers
  logic [19:0]        gx_for_p;
  logic [19:0]        gx_for_q;
  logic [19:0]        gy_for_p;
  logic [19:0]        gy_for_q;

  // values carried beside the arithmetic
  logic signed [16:0] g0_1;
  logic [31:0]        px_1;
  logic [31:0]        py_1;
  logic [31:0]        qx_1;
  logic [31:0]        qy_1;

  always_ff @(posedge pipe_clk) begin
    gx_for_p <= gx_fp[31:12];
    gx_for_q <= gx_fp[31:12];
    gy_for_p <= gy_fp[31:12];
    gy_for_q <= gy_fp[31:12];
    g0_1 <= g0;
    px_1 <= px_0;
    py_1 <= py_0;
    qx_1 <= qx_0;
    qy_1 <= qy_0;
  end

  logic [31:0] px_last;
  logic [31:0] py_last;
  logic [31:0] qx_last;
  logic [31:0] qy_last;
  logic [31:0] dh_last;
  logic [31:0] t_min_last;

  dmt_secant_delay #(.WIDTH(32), .DEPTH(PX_LAST - 1)) u_px_delay (.clk(pipe_clk), .in(px_1), .out(px_last));
  dmt_secant_delay #(.WIDTH(32), .DEPTH(PX_LAST - 1)) u_py_delay (.clk(pipe_clk), .in(py_1), .out(py_last));
  dmt_secant_delay #(.WIDTH(32), .DEPTH(QX_LAST - 1)) u_qx_delay (.clk(pipe_clk), .in(qx_1), .out(qx_last));
  dmt_secant_delay #(.WIDTH(32), .DEPTH(QX_LAST - 1)) u_qy_delay (.clk(pipe_clk), .in(qy_1), .out(qy_last));
  logic [31:0] oh_2;

  dmt_secant_delay #(.WIDTH(32), .DEPTH(3)) u_oh_delay (.clk(pipe_clk), .in(picked[L_OH_LSB +: 32]), .out(oh_2));
  dmt_secant_delay #(.WIDTH(32), .DEPTH(DH_LAST + 1)) u_dh_delay (.clk(pipe_clk), .in(picked[L_DH_LSB +: 32]), .out(dh_last));
  dmt_secant_delay #(.WIDTH(32), .DEPTH(QUOTIENT + 1)) u_t_min_delay (.clk(pipe_clk), .in(picked[L_TMIN_LSB +: 32]), .out(t_min_last));

  // stages 2-3: gradient products
  logic [31:0] gx_px;
  logic [31:0] gy_py;
  logic [31:0] gx_qx;
  logic [31:0] gy_qy;

  dmt_fp_mul #(.B_WIDTH(12)) u_gx_px (.clk(pipe_clk), .a(px_1), .b({gx_for_p, 12'd0}), .product(gx_px));
  dmt_fp_mul #(.B_WIDTH(12)) u_gy_py (.clk(pipe_clk), .a(py_1), .b({gy_for_p, 12'd0}), .product(gy_py));
  dmt_fp_mul #(.B_WIDTH(12)) u_gx_qx (.clk(pipe_clk), .a(qx_1), .b({gx_for_q, 12'd0}), .product(gx_qx));
  dmt_fp_mul #(.B_WIDTH(12)) u_gy_qy (.clk(pipe_clk), .a(qy_1), .b({gy_for_q, 12'd0}), .product(gy_qy));

  // stage 2: g0 in FP32, whose 17-bit magnitude leaves 7 fraction bits zero;
  // stages 3-4: oh - g0, held to stage 5
  logic [31:0] g0_fp;
  logic [24:0] g0_2;
  logic [31:0] oh_g0;
  logic [31:0] oh_g0_5;

  dmt_fp_from_int #(.WIDTH(17)) u_g0_fp (.value(g0_1), .fp(g0_fp));

  always_ff @(posedge pipe_clk) begin
    g0_2    <= g0_fp[31:7];
    oh_g0_5 <= oh_g0;
  end

  dmt_fp_add u_oh_g0 (.clk(pipe_clk), .a(oh_2), .b({g0_2, 7'd0}), .subtract(1'b1), .sum(oh_g0));

  // stages 4-5: gx*px + gy*py and gx*qx + gy*qy
  logic [31:0] slope_p;
  logic [31:0] slope_q;

  dmt_fp_add u_slope_p (.clk(pipe_clk), .a(gx_px), .b(gy_py), .subtract(1'b0), .sum(slope_p));
  dmt_fp_add u_slope_q (.clk(pipe_clk), .a(gx_qx), .b(gy_qy), .subtract(1'b0), .sum(slope_q));

  // stages 6-7: F0 and F1
  logic [31:0] f0;
  logic [31:0] f1;

  dmt_fp_add u_f0 (.clk(pipe_clk), .a(oh_g0_5), .b(slope_p), .subtract(1'b1), .sum(f0));
  dmt_fp_add u_f1 (.clk(pipe_clk), .a(dh_last), .b(slope_q), .subtract(1'b1), .sum(f1));

  // stages 8 to QUOTIENT: t = -(F0 / F1), with -0 as +0
  logic [31:0] t;
  logic        t_less;
  logic        t_unordered;

  dmt_secant_divide u_divide (.clk(pipe_clk), .a(f0), .b(f1), .t(t));

  dmt_fp_compare u_t_min (
    .a         (t),
    .b         (t_min_last),
    .less      (t_less),
    .equal     (),
    .unordered (t_unordered)
  );

  // t finite and t >= t_min, carried with t to the result
  logic [31:0] t_last;
  logic        t_ok_last;

  dmt_secant_delay #(.WIDTH(33), .DEPTH(LAST - QUOTIENT)) u_t_delay (
    .clk (pipe_clk),
    .in  ({(t[30:23] != 8'hFF) & !t_less & !t_unordered, t}),
    .out ({t_ok_last, t_last})
  );

  // stages QUOTIENT + 1 to + 2: t*qx, t*qy
  logic [31:0] t_qx;
  logic [31:0] t_qy;

  dmt_fp_mul u_t_qx (.clk(pipe_clk), .a(t), .b(qx_last), .product(t_qx));
  dmt_fp_mul u_t_qy (.clk(pipe_clk), .a(t), .b(qy_last), .product(t_qy));

  // stages QUOTIENT + 3 to XY: x = px + t*qx, y = py + t*qy
  logic [31:0] x;
  logic [31:0] y;

  dmt_fp_add u_x (.clk(pipe_clk), .a(px_last), .b(t_qx), .subtract(1'b0), .sum(x));
  dmt_fp_add u_y (.clk(pipe_clk), .a(py_last), .b(t_qy), .subtract(1'b0), .sum(y));

  // stages XY + 1 to LAST: s = x + y
  logic [31:0] s;

  dmt_fp_add u_s (.clk(pipe_clk), .a(x), .b(y), .subtract(1'b0), .sum(s));

  // stage XY + 1: x and y against the leaf's corner; u = x/8, v = y/8
  logic        up_xy;
  logic [3:0]  i_xy;
  logic [3:0]  j_xy;
  logic [31:0] i_fp;
  logic [31:0] j_fp;
  logic        x_less;
  logic        y_less;
  logic        x_unordered;
  logic        y_unordered;
  logic [31:0] x_eighth;
  logic [31:0] y_eighth;

  assign {up_xy, i_xy, j_xy} = leaf_corner(label_xy[5:0]);

  dmt_fp_from_int #(.WIDTH(5)) u_i_fp (.value($signed({1'b0, i_xy})), .fp(i_fp));
  dmt_fp_from_int #(.WIDTH(5)) u_j_fp (.value($signed({1'b0, j_xy})), .fp(j_fp));

  dmt_fp_compare u_x_edge (.a(x), .b(i_fp), .less(x_less), .equal(), .unordered(x_unordered));
  dmt_fp_compare u_y_edge (.a(y), .b(j_fp), .less(y_less), .equal(), .unordered(y_unordered));

  dmt_fp_scale #(.SHIFT(-3)) u_u (.value(x), .scaled(x_eighth));
  dmt_fp_scale #(.SHIFT(-3)) u_v (.value(y), .scaled(y_eighth));

  // x >= i, y >= j on an up leaf; x < i, y < j on a down leaf; both finite
  logic        xy_finite;
  logic        xy_inside;
  logic        xy_ok_last;
  logic [31:0] hit_u_last;
  logic [31:0] hit_v_last;

  assign xy_finite = (x[30:23] != 8'hFF) & (y[30:23] != 8'hFF);
  assign xy_inside = up_xy ? (!x_less & !x_unordered & !y_less & !y_unordered) : (x_less & y_less);

  dmt_secant_delay #(.WIDTH(65), .DEPTH(LAST - XY)) u_xy_delay (
    .clk (pipe_clk),
    .in  ({xy_finite & xy_inside, x_eighth, y_eighth}),
    .out ({xy_ok_last, hit_u_last, hit_v_last})
  );

  // result stage: s <= i + j + 1 on an up leaf, s > i + j - 1 on a down leaf
  logic        up_last;
  logic [3:0]  i_last;
  logic [3:0]  j_last;
  logic [4:0]  bound;
  logic [31:0] bound_fp;
  logic        s_less;
  logic        s_equal;
  logic        s_unordered;
  logic        s_inside;
  logic        hit;

  assign {up_last, i_last, j_last} = leaf_corner(label_last[5:0]);
  assign bound = up_last ? (5'(i_last) + 5'(j_last) + 5'd1) : (5'(i_last) + 5'(j_last) - 5'd1);

  dmt_fp_from_int #(.WIDTH(6)) u_bound_fp (.value($signed({1'b0, bound})), .fp(bound_fp));

  dmt_fp_compare u_s_edge (.a(s), .b(bound_fp), .less(s_less), .equal(s_equal), .unordered(s_unordered));

  assign s_inside = up_last ? (s_less | s_equal) : (!s_less & !s_equal & !s_unordered);
  assign hit      = t_ok_last & xy_ok_last & (s[30:23] != 8'hFF) & s_inside;

  // result to the leaf's lane
  logic [LANE_W-1:0] result_lane;
  logic [RES_CTX_W-1:0] result_ctx_next;
  logic [15:0]       result_id;
  logic [5:0]        result_leaf;

  assign {result_lane, result_ctx_next, result_id, result_leaf} = label_last;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_valid[lane] <= valid[LAST] & (int'(result_lane) == lane);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    result_context                 <= result_ctx_next;
    result_data[R_HIT]             <= hit;
    result_data[R_LEAF_LSB +: 6]   <= result_leaf;
    result_data[R_ID_LSB +: 16]    <= result_id;
    result_data[R_T_LSB +: 32]     <= t_last;
    result_data[R_U_LSB +: 32]     <= hit_u_last;
    result_data[R_V_LSB +: 32]     <= hit_v_last;
  end

endmodule
