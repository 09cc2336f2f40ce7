// Frame engine of the setup unit (dmt_setup_frames): forms one triangle's
// local frame, the rows ru, rv, rh and whether the frame is degenerate, bit for
// bit as the reference model's frame() does and in the same order of
// operations (specification, section "Local frame"). Its 30 multiplies and 17
// adds run on one multiplier and one adder of its own, its one divide on the
// reciprocal unit that it shares with the other engine. A cycle counter steps
// through a fixed schedule; a frame starts in cycle 0 and its last row element
// and status leave in cycle 42, which is cycle 0 of the next frame, so the
// engine takes a frame every 42 cycles and the frame register shows it from
// cycle 43.
module dmt_setup_frame (
  input  logic         clk,
  input  logic         rst,

  // start: the engine may start in cycles where turn is high (see
  // dmt_setup_frames); ready depends on the counter alone
  input  logic         turn,
  output logic         ready,
  input  logic         start_valid,
  input  logic [1:0]   start_tag,
  input  logic [383:0] start_triangle,   // {n, p2, p1, p0}, x in the low word

  // shared reciprocal: the adder's output is det in cycle 21, and the
  // reciprocal of that det leaves the shared unit in cycle 31
  output logic [31:0]  sum,
  input  logic [31:0]  reciprocal,

  // writes into the frame register tag: p0 in cycle 1, row element j in cycle
  // 34 + j (element 8 with finish, in cycle 0 of the next frame)
  output logic         busy,
  output logic [1:0]   tag,
  output logic         origin_write,
  output logic [95:0]  origin,
  output logic [8:0]   row_write,
  output logic [31:0]  row_value,
  output logic         finish,
  output logic         degenerate
);

  // Schedule. The counter reads 0 in the start cycle and counts 1 to 41 after
  // it. Operands are chosen in cycle t and registered; a result leaves its
  // unit at t + 3, or t + 10 for the reciprocal. The value leaving the adder
  // ("sum") or the multiplier ("product") may be an operand in the cycle it
  // leaves. The adder subtracts, but adds in cycles 15 and 18. Each cross
  // product component a - b takes a into the adder's first operand register
  // as it leaves the multiplier ("keep") and subtracts b as it leaves in the
  // cycle after; d = e1.x * cu.x + e1.y * cu.y is formed the same way.
  //
  //   cycle  adder                      multiplier           leaving: into
  //    0     e2.y = p2.y - p0.y (port)                       triangle: u, e, h, v
  //    1     e2.z = p2.z - p0.z                              (p0 to the frame register)
  //    2     e2.x = p2.x - p0.x
  //    3     e1.x = p1.x - p0.x         e2.y * n.z (sum)     e2.y: h.y
  //    4     e1.y = p1.y - p0.y         e2.z * n.y (sum)     e2.z: h.z
  //    5     e1.z = p1.z - p0.z         e2.z * n.x           e2.x: h.x
  //    6     keep                       e2.x * n.z           e1.x: e.x
  //    7     cu.x                       e2.x * n.y           e1.y: e.y
  //    8     keep                       e2.y * n.x           e1.z: e.z
  //    9     cu.y                       n.y * e1.z
  //   10     keep                       n.z * e1.y           cu.x: u.x
  //   11     cu.z                       e1.x * cu.x
  //   12     keep                       e1.y * cu.y (sum)    cu.y: u.y
  //   13     cv.x                       n.z * e1.x
  //   14     keep                       n.x * e1.z           cu.z: u.z
  //   15     d = kept + product         e1.z * cu.z
  //   16     keep                       n.x * e1.y           cv.x: v.x (n.x read first)
  //   17     cv.y                       n.y * e1.x
  //   18     det = sum + product        e1.y * e2.z
  //   19     keep                       e1.z * e2.y
  //   20     cv.z                       e1.z * e2.x          cv.y: v.y
  //   21     keep                       e1.x * e2.z          det: reciprocal, zero test
  //   22     ch.x                       e1.x * e2.y
  //   23     keep                       e1.y * e2.x          cv.z: v.z
  //   24     ch.y
  //   25     keep                                            ch.x: h.x
  //   26     ch.z
  //   27                                                     ch.y: h.y
  //   29                                                     ch.z: h.z
  //   31                                inv * cu.x (inv leaving the reciprocal unit)
  //   32-39                             inv * cu.y, cu.z, cv.x, cv.y, cv.z, ch.x, ch.y, ch.z
  //   34-41                                                  ru.x to rh.y: rows 0-7, finite test
  //   0 (42)                                                 rh.z: row 8, finish
  //
  // The four register triples hold the triangle and then the values formed
  // from it; each is replaced only after its last read:
  //
  //   register  holds, x y z     read until     then holds        from
  //   u         p0               5              cu                10, 12, 14
  //   e         p1               5              e1                6, 7, 8
  //   h         p2 (x, z)        2              e2, then ch       5, 3, 4 and 25, 27, 29
  //   v         n                16, 17, 13     cv                16, 20, 23
  //
  // The multiplier's first operand register keeps inv from cycle 31 to 39.
  // The adder's and multiplier's operand registers hold the complement (see
  // dmt_setup).

  localparam int X = 0;
  localparam int Y = 1;
  localparam int Z = 2;

  localparam logic [5:0] LAST = 6'd41;

  // ---------------------------------------------------------------------
  // counter
  // ---------------------------------------------------------------------

  logic [5:0] count;
  logic       start;

  assign start = start_valid & turn & ready;

  // busy from a start until the frame's last row element leaves in cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 6'd0;
      busy  <= 1'b0;
      ready <= 1'b1;
    end else if (start) begin
      count <= 6'd1;
      busy  <= 1'b1;
      ready <= 1'b0;
    end else if (count == LAST) begin
      count <= 6'd0;
      ready <= 1'b1;
    end else if (count != 6'd0) begin
      count <= count + 6'd1;
    end else begin
      busy  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tag <= start_tag;
    end
  end

  assert property (@(posedge clk) disable iff (rst) ready == (count == 6'd0));

  // ---------------------------------------------------------------------
  // units and their operand registers
  // ---------------------------------------------------------------------

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_subtract;

  logic [31:0] mul_a_n;
  logic [31:0] mul_b_n;
  logic [31:0] add_a_n;
  logic [31:0] add_b_n;
  logic        subtract;

  logic [31:0] product;

  always_ff @(posedge clk) begin
    mul_a_n  <= ~mul_a;
    mul_b_n  <= ~mul_b;
    add_a_n  <= ~add_a;
    add_b_n  <= ~add_b;
    subtract <= add_subtract;
  end

  dmt_fp_mul u_mul (
    .clk     (clk),
    .a       (~mul_a_n),
    .b       (~mul_b_n),
    .product (product)
  );

  dmt_fp_add u_add (
    .clk      (clk),
    .a        (~add_a_n),
    .b        (~add_b_n),
    .subtract (subtract),
    .sum      (sum)
  );

  // ---------------------------------------------------------------------
  // triangle and the registers of the schedule
  // ---------------------------------------------------------------------

  logic [31:0] p0 [3];
  logic [31:0] p1 [3];
  logic [31:0] p2 [3];
  logic [31:0] n  [3];

  for (genvar k = 0; k < 3; k++) begin : g_vertex
    assign p0[k] = start_triangle[32*k +: 32];
    assign p1[k] = start_triangle[96 + 32*k +: 32];
    assign p2[k] = start_triangle[192 + 32*k +: 32];
    assign n[k]  = start_triangle[288 + 32*k +: 32];
  end

  logic [31:0] u [3];
  logic [31:0] e [3];
  logic [31:0] h [3];
  logic [31:0] v [3];

  // ---------------------------------------------------------------------
  // schedule
  // ---------------------------------------------------------------------

  // the sum leaving the adder goes into an element of u, e, h or v
  logic [2:0] to_u;
  logic [2:0] to_e;
  logic [2:0] to_h;
  logic [2:0] to_v;
  logic       det_test;
  logic       finite_test;

  always_comb begin
    add_a        = ~add_a_n;
    add_b        = product;
    add_subtract = 1'b1;
    mul_a        = ~mul_a_n;
    mul_b        = u[X];
    to_u         = 3'b000;
    to_e         = 3'b000;
    to_h         = 3'b000;
    to_v         = 3'b000;
    det_test     = 1'b0;
    finite_test  = 1'b0;
    origin_write = 1'b0;
    row_write    = 9'd0;
    case (count)
      //                adder                                     multiplier
      6'd0:  begin add_a = p2[Y];   add_b = p0[Y];                                                  row_write[8] = busy; end
      6'd1:  begin add_a = h[Z];    add_b = u[Z];                                                   origin_write = 1'b1; end
      6'd2:  begin add_a = h[X];    add_b = u[X];                                                   end
      6'd3:  begin add_a = e[X];    add_b = u[X];             mul_a = sum;  mul_b = v[Z];           to_h[Y] = 1'b1; end
      6'd4:  begin add_a = e[Y];    add_b = u[Y];             mul_a = sum;  mul_b = v[Y];           to_h[Z] = 1'b1; end
      6'd5:  begin add_a = e[Z];    add_b = u[Z];             mul_a = h[Z]; mul_b = v[X];           to_h[X] = 1'b1; end
      6'd6:  begin add_a = product;                           mul_a = h[X]; mul_b = v[Z];           to_e[X] = 1'b1; end
      6'd7:  begin                                            mul_a = h[X]; mul_b = v[Y];           to_e[Y] = 1'b1; end
      6'd8:  begin add_a = product;                           mul_a = h[Y]; mul_b = v[X];           to_e[Z] = 1'b1; end
      6'd9:  begin                                            mul_a = e[Z]; mul_b = v[Y];           end
      6'd10: begin add_a = product;                           mul_a = e[Y]; mul_b = v[Z];           to_u[X] = 1'b1; end
      6'd11: begin                                            mul_a = e[X]; mul_b = u[X];           end
      6'd12: begin add_a = product;                           mul_a = e[Y]; mul_b = sum;            to_u[Y] = 1'b1; end
      6'd13: begin                                            mul_a = e[X]; mul_b = v[Z];           end
      6'd14: begin add_a = product;                           mul_a = e[Z]; mul_b = v[X];           to_u[Z] = 1'b1; end
      6'd15: begin add_subtract = 1'b0;                       mul_a = e[Z]; mul_b = u[Z];           end
      6'd16: begin add_a = product;                           mul_a = e[Y]; mul_b = v[X];           to_v[X] = 1'b1; end
      6'd17: begin                                            mul_a = e[X]; mul_b = v[Y];           end
      6'd18: begin add_a = sum;     add_subtract = 1'b0;      mul_a = e[Y]; mul_b = h[Z];           end
      6'd19: begin add_a = product;                           mul_a = e[Z]; mul_b = h[Y];           end
      6'd20: begin                                            mul_a = e[Z]; mul_b = h[X];           to_v[Y] = 1'b1; end
      6'd21: begin add_a = product;                           mul_a = e[X]; mul_b = h[Z];           det_test = 1'b1; end
      6'd22: begin                                            mul_a = e[X]; mul_b = h[Y];           end
      6'd23: begin add_a = product;                           mul_a = e[Y]; mul_b = h[X];           to_v[Z] = 1'b1; end
      6'd24: begin                                                                                  end
      6'd25: begin add_a = product;                                                                 to_h[X] = 1'b1; end
      6'd26: begin                                                                                  end
      6'd27: begin                                                                                  to_h[Y] = 1'b1; end
      6'd29: begin                                                                                  to_h[Z] = 1'b1; end
      6'd31: begin                                            mul_a = reciprocal; mul_b = u[X];     end
      6'd32: begin                                                          mul_b = u[Y];           end
      6'd33: begin                                                          mul_b = u[Z];           end
      6'd34: begin                                                          mul_b = v[X];           row_write[0] = 1'b1; finite_test = 1'b1; end
      6'd35: begin                                                          mul_b = v[Y];           row_write[1] = 1'b1; finite_test = 1'b1; end
      6'd36: begin                                                          mul_b = v[Z];           row_write[2] = 1'b1; finite_test = 1'b1; end
      6'd37: begin                                                          mul_b = h[X];           row_write[3] = 1'b1; finite_test = 1'b1; end
      6'd38: begin                                                          mul_b = h[Y];           row_write[4] = 1'b1; finite_test = 1'b1; end
      6'd39: begin                                                          mul_b = h[Z];           row_write[5] = 1'b1; finite_test = 1'b1; end
      6'd40: begin                                                                                  row_write[6] = 1'b1; finite_test = 1'b1; end
      6'd41: begin                                                                                  row_write[7] = 1'b1; finite_test = 1'b1; end
      default: begin end
    endcase
  end

  // the triangle enters in every cycle where a start may come
  logic capture;

  assign capture = ready & turn;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (capture) begin
        u[k] <= p0[k];
        e[k] <= p1[k];
        v[k] <= n[k];
      end else begin
        if (to_u[k]) begin
          u[k] <= sum;
        end
        if (to_e[k]) begin
          e[k] <= sum;
        end
        if (to_v[k]) begin
          v[k] <= sum;
        end
      end
      // p2.y is read from the port only
      if (capture & (k != Y)) begin
        h[k] <= p2[k];
      end else if (to_h[k]) begin
        h[k] <= sum;
      end
    end
  end

  // ---------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------

  // degenerate: det zero, or a row element not finite; the flag collects the
  // tests up to rh.y, and rh.z is tested as it leaves
  logic flagged;

  always_ff @(posedge clk) begin
    if (det_test) begin
      flagged <= (sum[30:23] == 8'h00);
    end else if (finite_test) begin
      flagged <= flagged | (product[30:23] == 8'hFF);
    end
  end

  assign origin     = {u[Z], u[Y], u[X]};
  assign row_value  = product;
  assign finish     = row_write[8];
  assign degenerate = flagged | (product[30:23] == 8'hFF);

  // the divide cycle is never one of the engine's start cycles: the other
  // engine's divide cycles fall there
  assert property (@(posedge clk) disable iff (rst) (busy && count == 6'd21) |-> !turn);

endmodule
