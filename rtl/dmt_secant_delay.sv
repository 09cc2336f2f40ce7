// Delay line of DEPTH registers for values that ride beside the secant
// arithmetic. The kit's flip-flops have only an inverted output, so the stages
// alternate polarity: each stage stores the complement of the one before and
// takes that output without an inverter.
module dmt_secant_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // stage k holds the value when k is odd and its complement when k is even
  logic [WIDTH-1:0] stage [1:DEPTH];

  always_ff @(posedge clk) begin
    stage[1] <= in;
    for (int k = 2; k <= DEPTH; k++) begin
      stage[k] <= ~stage[k-1];
    end
  end

  assign out = (DEPTH % 2 == 1) ? stage[DEPTH] : ~stage[DEPTH];

endmodule
