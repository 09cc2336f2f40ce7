// Secant unit: intersects a leaf with the plane through its corner heights, as
// the specification's section "Leaf intersection" writes it, one leaf every two
// cycles. A rotating pick takes a lane's leaf in any cycle but the one after a
// take; the leaf starts in the first cycle of a two-cycle slot, and each FP unit
// does one of its operations in each cycle of the slot. Values that later cycles
// read ride in slot registers, written at the end of each slot's first cycle;
// the result reaches the lane 25 or 26 cycles after the leaf's handshake.
//
// Schedule, in cycles from the start (c0, always a slot's first cycle):
//
//   unit        first cycles           second cycles
//   mul_x       c2 gx * px             c1 gx * qx
//   mul_y       c2 gy * py             c1 gy * qy
//   add_slope   c4 slope_p             c3 slope_q
//   add_f       c6 F0                  c5 F1
//   add_side    c4 oh - g0             c21 s = y + x
//   divide      c8 t = -(F0 / F1), stages run twice, t held c16 and c17
//   mul_t       c16 t * qx             c17 t * qy
//   add_xy      c18 x                  c19 y
//
// A unit takes each leaf in one first and one second cycle, so two leaves
// started a whole number of slots apart never meet in it.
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

  // results to the lanes, at most one every two cycles, no back-pressure
  output logic [LANES-1:0]             result_valid,
  output logic [RES_CTX_W-1:0]         result_context,
  output logic [RES_W-1:0]             result_data
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  // slot of the s operation, in its second cycle; the hit is registered at
  // its end
  localparam int LAST = 12;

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

  // slot phase: high in the second cycle of each slot. Each group of operand
  // selects has its own copy of the phase register, so that no one register
  // drives them all.
  localparam int MUL_PHASE    = 0;   // gradient multiplier operands
  localparam int ADD_PHASE    = 1;   // F and side adder operands
  localparam int DIVIDE_PHASE = 2;   // divider stage inputs
  localparam int PHASES       = 3;

  logic              second;
  logic [PHASES-1:0] second_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      second      <= 1'b0;
      second_copy <= '0;
    end else begin
      second      <= !second;
      second_copy <= ~second_copy;
    end
  end

  // rotating pick among the lanes' leaves; no take in the cycle after a take
  logic [LANE_W-1:0] first_lane;
  logic [LANE_W-1:0] chosen;
  logic              offered;
  logic              accept;
  logic              took;

  always_comb begin
    chosen  = first_lane;
    offered = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (leaf_valid[(int'(first_lane) + k) % LANES]) begin
        chosen  = LANE_W'((int'(first_lane) + k) % LANES);
        offered = 1'b1;
      end
    end
  end

  assign accept = offered & !took;

  always_comb begin
    leaf_ready = '0;
    leaf_ready[chosen] = accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_lane <= '0;
      took       <= 1'b0;
    end else begin
      took <= accept;
      if (accept) begin
        first_lane <= (int'(chosen) == LANES - 1) ? LANE_W'(0) : chosen + LANE_W'(1);
      end
    end
  end

  // a taken leaf waits for the next slot's first cycle
  logic waiting;
  logic start;

  assign start = waiting & !second;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= accept | (waiting & second);
    end
  end

  // leaf positions: valid[k] marks a leaf in slot k
  logic [LAST:1] valid;

  // clocks: the pipeline's runs while a leaf is in the unit; the slot
  // registers' ticks at the end of each first cycle, the second clock's at the
  // end of each second cycle; the taken leaf's at a take
  logic busy;
  logic pipe_clk;
  logic slot_clk;
  logic second_clk;
  logic take_clk;

  assign busy = accept | waiting | (|valid) | (|result_valid);

  dmt_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (busy | rst),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  dmt_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    ((busy & !second) | rst),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  dmt_clock_gate u_second_gate (
    .clk       (clk),
    .enable    ((busy & second) | rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  dmt_clock_gate u_take_gate (
    .clk       (clk),
    .enable    (accept | rst),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], start};
    end
  end

  // taken leaf, with its lane
  logic [LEAF_W-1:0] leaf;
  logic [LANE_W-1:0] leaf_lane;

  always_ff @(posedge take_clk) begin
    leaf      <= leaf_data[chosen];
    leaf_lane <= chosen;
  end

  // c0: leaf plane gradients gx, gy and offset g0 (integers)
  logic               up_0;
  logic [3:0]         i_0;
  logic [3:0]         j_0;
  logic signed [11:0] h0;
  logic signed [11:0] h1;
  logic signed [11:0] h2;
  logic signed [11:0] gx;
  logic signed [11:0] gy;
  logic signed [16:0] g0;

  assign {up_0, i_0, j_0} = leaf_corner(leaf[L_LEAF_LSB +: 6]);
  assign h0 = $signed({1'b0, leaf[L_H0_LSB +: HEIGHT_W]});
  assign h1 = $signed({1'b0, leaf[L_H1_LSB +: HEIGHT_W]});
  assign h2 = $signed({1'b0, leaf[L_H2_LSB +: HEIGHT_W]});
  assign gx = up_0 ? (h1 - h0) : (h0 - h1);
  assign gy = up_0 ? (h2 - h0) : (h0 - h2);
  assign g0 = 17'(h0) - 17'(gx) * $signed({13'd0, i_0}) - 17'(gy) * $signed({13'd0, j_0});

  // c0: gradients in FP32, and px, py, qx, qy = ou, ov, du, dv times 8
  logic [31:0] gx_fp;
  logic [31:0] gy_fp;
  logic [31:0] px_0;
  logic [31:0] py_0;
  logic [31:0] qx_0;
  logic [31:0] qy_0;

  dmt_fp_from_int #(.WIDTH(12)) u_gx_fp (.value(gx), .fp(gx_fp));
  dmt_fp_from_int #(.WIDTH(12)) u_gy_fp (.value(gy), .fp(gy_fp));

  dmt_fp_scale #(.SHIFT(3)) u_px (.value(leaf[L_OU_LSB +: 32]), .scaled(px_0));
  dmt_fp_scale #(.SHIFT(3)) u_py (.value(leaf[L_OV_LSB +: 32]), .scaled(py_0));
  dmt_fp_scale #(.SHIFT(3)) u_qx (.value(leaf[L_DU_LSB +: 32]), .scaled(qx_0));
  dmt_fp_scale #(.SHIFT(3)) u_qy (.value(leaf[L_DV_LSB +: 32]), .scaled(qy_0));

  // slot 1: gradients as sign, exponent and the 10 fraction bits that a
  // difference of two heights (magnitude at most 2047) can set, and g0
  logic [18:0]        gx_1;
  logic [18:0]        gy_1;
  logic signed [16:0] g0_stored;
  logic signed [16:0] g0_1;

  // g0 is held as its complement, which the adder rows give without inverters
  always_ff @(posedge slot_clk) begin
    gx_1      <= gx_fp[31:13];
    gy_1      <= gy_fp[31:13];
    g0_stored <= ~g0;
  end

  assign g0_1 = ~g0_stored;

  // values that ride in slot registers: name_N holds the value in slot N,
  // cycles 2N - 1 and 2N
  localparam int LABEL_W = LANE_W + RES_CTX_W + 16 + 6;

  logic [31:0]        px_1;
  logic [31:0]        py_1;
  logic [31:0]        qx_1;
  logic [31:0]        qy_1;
  logic [31:0]        px_9;
  logic [31:0]        py_9;
  logic [31:0]        qx_8;
  logic [31:0]        qy_8;
  logic [31:0]        oh_2;
  logic [31:0]        dh_3;
  logic [31:0]        t_min_8;
  logic [LABEL_W-1:0] label_10;
  logic [LABEL_W-1:0] label_11;
  logic [LABEL_W-1:0] label_12;

  // The lines start from the complement of the scaled values, whose fraction
  // and sign bits are then the taken-leaf register's inverted outputs. px and
  // py restart their lines at slot 1; qx and qy give slot 1 from a tap. Lines
  // from the taken leaf start from its register's inverted output.
  logic [8:1][31:0]         qx_taps;
  logic [8:1][31:0]         qy_taps;
  logic [12:1][LABEL_W-1:0] label_taps;

  dmt_secant_delay #(.WIDTH(32), .DEPTH(1), .INVERTED_IN(1'b1)) u_px_1 (
    .clk  (slot_clk),
    .in   (~px_0),
    .taps (),
    .out  (px_1)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(1), .INVERTED_IN(1'b1)) u_py_1 (
    .clk  (slot_clk),
    .in   (~py_0),
    .taps (),
    .out  (py_1)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(8)) u_px_9 (
    .clk  (slot_clk),
    .in   (px_1),
    .taps (),
    .out  (px_9)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(8)) u_py_9 (
    .clk  (slot_clk),
    .in   (py_1),
    .taps (),
    .out  (py_9)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(8), .INVERTED_IN(1'b1)) u_qx_8 (
    .clk  (slot_clk),
    .in   (~qx_0),
    .taps (qx_taps),
    .out  (qx_8)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(8), .INVERTED_IN(1'b1)) u_qy_8 (
    .clk  (slot_clk),
    .in   (~qy_0),
    .taps (qy_taps),
    .out  (qy_8)
  );

  assign qx_1 = qx_taps[1];
  assign qy_1 = qy_taps[1];

  dmt_secant_delay #(.WIDTH(32), .DEPTH(2), .INVERTED_IN(1'b1)) u_oh_2 (
    .clk  (slot_clk),
    .in   (~leaf[L_OH_LSB +: 32]),
    .taps (),
    .out  (oh_2)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(3), .INVERTED_IN(1'b1)) u_dh_3 (
    .clk  (slot_clk),
    .in   (~leaf[L_DH_LSB +: 32]),
    .taps (),
    .out  (dh_3)
  );

  dmt_secant_delay #(.WIDTH(32), .DEPTH(8), .INVERTED_IN(1'b1)) u_t_min_8 (
    .clk  (slot_clk),
    .in   (~leaf[L_TMIN_LSB +: 32]),
    .taps (),
    .out  (t_min_8)
  );

  // label: {lane, context, ray id, leaf}
  dmt_secant_delay #(.WIDTH(LABEL_W), .DEPTH(12), .INVERTED_IN(1'b1)) u_label (
    .clk  (slot_clk),
    .in   (~{leaf_lane, leaf[L_CTX_LSB +: RES_CTX_W], leaf[L_ID_LSB +: 16], leaf[L_LEAF_LSB +: 6]}),
    .taps (label_taps),
    .out  (label_12)
  );

  assign label_10 = label_taps[10];
  assign label_11 = label_taps[11];

  // slot 2: g0 in FP32, whose 17-bit magnitude leaves 7 fraction bits zero
  logic [31:0] g0_fp;
  logic [24:0] g0_2;

  dmt_fp_from_int #(.WIDTH(17)) u_g0_fp (.value(g0_1), .fp(g0_fp));

  always_ff @(posedge slot_clk) begin
    g0_2 <= g0_fp[31:7];
  end

  // c1, c2: gradient products, q before p
  logic [31:0] product_x;
  logic [31:0] product_y;

  dmt_fp_mul #(.B_WIDTH(11)) u_mul_x (
    .clk     (pipe_clk),
    .a       (second_copy[MUL_PHASE] ? qx_1 : px_1),
    .b       ({gx_1, 13'd0}),
    .product (product_x)
  );

  dmt_fp_mul #(.B_WIDTH(11)) u_mul_y (
    .clk     (pipe_clk),
    .a       (second_copy[MUL_PHASE] ? qy_1 : py_1),
    .b       ({gy_1, 13'd0}),
    .product (product_y)
  );

  // c3, c4: slope_q = gx*qx + gy*qy, slope_p = gx*px + gy*py
  logic [31:0] slope;

  dmt_fp_add u_add_slope (
    .clk      (pipe_clk),
    .a        (product_x),
    .b        (product_y),
    .subtract (1'b0),
    .sum      (slope)
  );

  // c4: oh - g0; c21: s = y + x
  logic [31:0] xy_sum;
  logic [31:0] xy_held;
  logic [31:0] side;

  dmt_fp_add u_add_side (
    .clk      (pipe_clk),
    .a        (second_copy[ADD_PHASE] ? xy_sum : oh_2),
    .b        (second_copy[ADD_PHASE] ? xy_held : {g0_2, 7'd0}),
    .subtract (!second_copy[ADD_PHASE]),
    .sum      (side)
  );

  // c5: F1 = dh - slope_q; c6: F0 = (oh - g0) - slope_p
  logic [31:0] f;
  logic [31:0] f1_held;

  dmt_fp_add u_add_f (
    .clk      (pipe_clk),
    .a        (second_copy[ADD_PHASE] ? dh_3 : side),
    .b        (slope),
    .subtract (1'b1),
    .sum      (f)
  );

  // the register holds the complement, taken from and given back by inverted
  // outputs without inverters
  logic [31:0] f1_stored;

  always_ff @(posedge pipe_clk) begin
    f1_stored <= ~f;
  end

  assign f1_held = ~f1_stored;

  // c8 to c15: t = -(F0 / F1), with -0 as +0, held through c16 and c17
  logic [31:0] t;

  dmt_secant_divide u_divide (
    .clk        (pipe_clk),
    .first_clk  (slot_clk),
    .second_clk (second_clk),
    .second     (second_copy[DIVIDE_PHASE]),
    .a          (f),
    .b          (f1_held),
    .t          (t)
  );

  // c16: t finite and t >= t_min; t and the test ride to the result
  logic        t_less;
  logic        t_unordered;
  logic [31:0] t_12;
  logic        t_ok_12;

  dmt_fp_compare u_t_min (
    .a         (t),
    .b         (t_min_8),
    .less      (t_less),
    .equal     (),
    .unordered (t_unordered)
  );

  // the line starts from the divider register's inverted output
  dmt_secant_delay #(.WIDTH(33), .DEPTH(4), .INVERTED_IN(1'b1)) u_t_12 (
    .clk  (slot_clk),
    .in   (~{(t[30:23] != 8'hFF) & !t_less & !t_unordered, t}),
    .taps (),
    .out  ({t_ok_12, t_12})
  );

  // c16: t * qx; c17: t * qy. The q operand is registered a cycle ahead.
  logic [31:0] q_operand;
  logic [31:0] product_t;

  // the register holds the complement, which slot 8's qx and qy give without
  // inverters
  logic [31:0] q_stored;

  always_ff @(posedge pipe_clk) begin
    q_stored <= ~(second ? qx_8 : qy_8);
  end

  assign q_operand = ~q_stored;

  dmt_fp_mul u_mul_t (
    .clk     (pipe_clk),
    .a       (t),
    .b       (q_operand),
    .product (product_t)
  );

  // c18: x = px + t*qx; c19: y = py + t*qy. The p operand is registered a
  // cycle ahead.
  logic [31:0] p_operand;

  always_ff @(posedge pipe_clk) begin
    p_operand <= second ? px_9 : py_9;
  end

  dmt_fp_add u_add_xy (
    .clk      (pipe_clk),
    .a        (p_operand),
    .b        (product_t),
    .subtract (1'b0),
    .sum      (xy_sum)
  );

  // x and y a cycle later, held as the complement
  logic [31:0] xy_stored;

  always_ff @(posedge pipe_clk) begin
    xy_stored <= ~xy_sum;
  end

  assign xy_held = ~xy_stored;

  // c20: x against the leaf's corner, u = x/8
  logic        up_x;
  logic [3:0]  i_x;
  logic [3:0]  j_x;
  logic [31:0] i_fp;
  logic        x_less;
  logic        x_unordered;
  logic        x_inside;
  logic [31:0] x_eighth;
  logic        x_ok_12;
  logic [31:0] u_12;

  assign {up_x, i_x, j_x} = leaf_corner(label_10[5:0]);

  dmt_fp_from_int #(.WIDTH(5)) u_i_fp (.value($signed({1'b0, i_x})), .fp(i_fp));

  dmt_fp_compare u_x_edge (.a(xy_sum), .b(i_fp), .less(x_less), .equal(), .unordered(x_unordered));

  dmt_fp_scale #(.SHIFT(-3)) u_u (.value(xy_sum), .scaled(x_eighth));

  // x >= i on an up leaf, x < i on a down leaf; finite
  assign x_inside = (xy_sum[30:23] != 8'hFF) & (up_x ? (!x_less & !x_unordered) : x_less);

  dmt_secant_delay #(.WIDTH(33), .DEPTH(2)) u_x_12 (
    .clk  (slot_clk),
    .in   ({x_inside, x_eighth}),
    .taps (),
    .out  ({x_ok_12, u_12})
  );

  // c22: y against the leaf's corner, v = y/8
  logic        up_y;
  logic [3:0]  i_y;
  logic [3:0]  j_y;
  logic [31:0] j_fp;
  logic        y_less;
  logic        y_unordered;
  logic        y_inside;
  logic [31:0] y_eighth;
  logic        y_ok_12;
  logic [31:0] v_12;

  assign {up_y, i_y, j_y} = leaf_corner(label_11[5:0]);

  dmt_fp_from_int #(.WIDTH(5)) u_j_fp (.value($signed({1'b0, j_y})), .fp(j_fp));

  dmt_fp_compare u_y_edge (.a(xy_held), .b(j_fp), .less(y_less), .equal(), .unordered(y_unordered));

  dmt_fp_scale #(.SHIFT(-3)) u_v (.value(xy_held), .scaled(y_eighth));

  // y >= j on an up leaf, y < j on a down leaf; finite
  assign y_inside = (xy_held[30:23] != 8'hFF) & (up_y ? (!y_less & !y_unordered) : y_less);

  dmt_secant_delay #(.WIDTH(33), .DEPTH(1)) u_y_12 (
    .clk  (slot_clk),
    .in   ({y_inside, y_eighth}),
    .taps (),
    .out  ({y_ok_12, v_12})
  );

  // c23: s <= i + j + 1 on an up leaf, s > i + j - 1 on a down leaf
  logic        up_s;
  logic [3:0]  i_s;
  logic [3:0]  j_s;
  logic [4:0]  bound;
  logic [31:0] bound_fp;
  logic        s_less;
  logic        s_equal;
  logic        s_unordered;
  logic        s_inside;
  logic        hit;

  assign {up_s, i_s, j_s} = leaf_corner(label_12[5:0]);
  assign bound = up_s ? (5'(i_s) + 5'(j_s) + 5'd1) : (5'(i_s) + 5'(j_s) - 5'd1);

  dmt_fp_from_int #(.WIDTH(6)) u_bound_fp (.value($signed({1'b0, bound})), .fp(bound_fp));

  dmt_fp_compare u_s_edge (.a(side), .b(bound_fp), .less(s_less), .equal(s_equal), .unordered(s_unordered));

  assign s_inside = up_s ? (s_less | s_equal) : (!s_less & !s_equal & !s_unordered);

  always_ff @(posedge pipe_clk) begin
    hit <= t_ok_12 & x_ok_12 & y_ok_12 & (side[30:23] != 8'hFF) & s_inside;
  end

  // c24: result to the leaf's lane; the fields are slot 12's, held through c24
  logic [LANE_W-1:0] result_lane;

  assign result_lane = label_12[LABEL_W-1 -: LANE_W];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_valid[lane] <= valid[LAST] & second & (int'(result_lane) == lane);
      end
    end
  end

  assign result_context               = label_12[22 +: RES_CTX_W];
  assign result_data[R_HIT]           = hit;
  assign result_data[R_LEAF_LSB +: 6] = label_12[5:0];
  assign result_data[R_ID_LSB +: 16]  = label_12[6 +: 16];
  assign result_data[R_T_LSB +: 32]   = t_12;
  assign result_data[R_U_LSB +: 32]   = u_12;
  assign result_data[R_V_LSB +: 32]   = v_12;

endmodule
