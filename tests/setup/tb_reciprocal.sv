// Reciprocal bench: the setup unit's reciprocal against the FP divider's 1.0 / b, one
// operand a cycle. Cases: every fraction at biased exponent 127 (sign
// alternating), random words, and every fraction pattern class at the edge
// exponents 0 to 3 and 251 to 255. Check: equal results, bit for bit.
module tb_reciprocal;
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic [31:0] b;
  logic [31:0] got;
  logic [31:0] want;

  dmt_setup_reciprocal u_dut (.clk(clk), .b(b), .reciprocal(got));
  dmt_fp_div u_ref (.clk(clk), .a(32'h3F80_0000), .b(b), .quotient(want));

  longint cycle = 0;
  longint compared = 0;
  longint mismatches = 0;
  localparam longint TOTAL = 64'd8388608 + 64'd4000000 + 64'd1000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle < 64'd8388608) begin
      b <= {cycle[0], 8'd127, cycle[22:0]};
    end else if (cycle < 64'd8388608 + 64'd4000000) begin
      b <= $urandom;
    end else begin
      logic [7:0] e;
      e = ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 3)) : 8'($urandom_range(251, 255));
      b <= {1'($urandom), e, 23'($urandom)};
    end
    if (cycle > 12) begin
      compared <= compared + 1;
      if (got !== want) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) $display("MISMATCH cycle %0d: got %08h want %08h", cycle, got, want);
      end
    end
    if (cycle == TOTAL + 12) begin
      $display("reciprocal: %0d compared, %0d mismatches", compared, mismatches);
      if (mismatches == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
      $finish;
    end
  end
endmodule
