// Secant divider bench. Case: random operand pairs, one in each slot's first
// cycle and a random pair in each second cycle, which the divider must not
// read; operands weighted towards all-ones and zero fractions, exponents near
// 127, near the subnormal and overflow ranges, infinities and NaNs, and
// divisors that share the dividend's fraction. Check: the quotient stands in
// both cycles of the slot four slots after the pair and equals the negated
// quotient of the FP divider (dmt_fp_div) on the same pair, with a zero as +0.
module tb_secant_divide;

  localparam int PAIRS   = 100000;
  localparam int LATENCY = 8;      // dmt_fp_div gives its quotient one cycle later

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // slot phase and slot clocks, as the secant unit makes them
  logic second = 1'b0;
  logic first_clk;
  logic second_clk;

  always @(posedge clk) begin
    second <= !second;
  end

  dmt_clock_gate u_first_gate (.clk(clk), .enable(!second), .scan_en(1'b0), .gated_clk(first_clk));
  dmt_clock_gate u_second_gate (.clk(clk), .enable(second), .scan_en(1'b0), .gated_clk(second_clk));

  // devices
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] quotient;
  logic [31:0] t;

  dmt_fp_div u_reference (.clk(clk), .a(a), .b(b), .quotient(quotient));

  dmt_secant_divide u_divide (
    .clk        (clk),
    .first_clk  (first_clk),
    .second_clk (second_clk),
    .second     (second),
    .a          (a),
    .b          (b),
    .t          (t)
  );

  // operand with a weighted special field
  function automatic logic [31:0] operand();
    logic [31:0] value;
    value = $urandom;
    case ($urandom_range(0, 9))
      0: value[22:0] = 23'h7FFFFF;
      1: value[22:0] = 23'd0;
      2: value[30:23] = 8'(125 + $urandom_range(0, 4));
      3: value[30:23] = 8'($urandom_range(0, 3));
      4: value[30:23] = 8'(255 - $urandom_range(0, 2));
      5: value[22:4] = '0;
      6: value[30:23] = 8'(1 + $urandom_range(0, 30));
      7: value[30:23] = 8'(220 + $urandom_range(0, 30));
      default: ;
    endcase
    return value;
  endfunction

  // -(q), with a zero as +0 and a NaN kept
  function automatic logic [31:0] negated(input logic [31:0] q);
    if (q[30:0] == 31'd0) begin
      return 32'd0;
    end
    if (q[30:23] == 8'hFF && q[22:0] != 23'd0) begin
      return q;
    end
    return {!q[31], q[30:0]};
  endfunction

  // a new pair in each first cycle, a random one in each second; checks of
  // earlier pairs
  int cycle      = 0;
  int sent       = 0;
  int compared   = 0;
  int mismatches = 0;
  int sent_cycle [$];
  logic [31:0] t_before;

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    t_before <= t;
    if (second && sent < PAIRS) begin
      logic [31:0] dividend;
      dividend = operand();
      a <= dividend;
      case ($urandom_range(0, 4))
        0:       b <= {dividend[31:4], 4'($urandom)};
        1:       b <= {1'($urandom), 8'($urandom), dividend[22:0]};
        default: b <= operand();
      endcase
      sent_cycle.push_back(cycle + 1);
      sent++;
    end else begin
      a <= $urandom;
      b <= $urandom;
    end
    if (sent_cycle.size() > 0 && cycle == sent_cycle[0] + LATENCY + 1) begin
      void'(sent_cycle.pop_front());
      compared++;
      if (t !== negated(quotient) || t_before !== t) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: t %h then %h, negated reference %h", cycle, t_before, t, negated(quotient));
        end
      end
    end
  end

  initial begin
    wait (compared == PAIRS || cycle == 4 * PAIRS);
    $display("secant divide: %0d pairs compared, %0d mismatches", compared, mismatches);
    if (compared == PAIRS && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
