// Delay line of DEPTH registers for values that ride beside the secant
// arithmetic, with every stage readable. The kit's flip-flops have only an
// inverted output, so the stages alternate polarity: each stage stores the
// complement of the one before and takes that output without an inverter. A
// stage that stores the complement gives the value without an inverter too.
// INVERTED_IN says that in carries the complement, as the inverted output of a
// register that holds the value does.
module dmt_secant_delay #(
  parameter int WIDTH       = 32,
  parameter int DEPTH       = 2,
  parameter bit INVERTED_IN = 1'b0
) (
  input  logic                        clk,
  input  logic [WIDTH-1:0]            in,
  output logic [DEPTH:1][WIDTH-1:0]   taps,
  output logic [WIDTH-1:0]            out
);

  // stage k holds the value when k + INVERTED_IN is odd, else its complement
  logic [WIDTH-1:0] stage [1:DEPTH];

  always_ff @(posedge clk) begin
    stage[1] <= in;
    for (int k = 2; k <= DEPTH; k++) begin
      stage[k] <= ~stage[k-1];
    end
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_tap
    assign taps[k] = ((k + int'(INVERTED_IN)) % 2 == 1) ? stage[k] : ~stage[k];
  end

  assign out = taps[DEPTH];

endmodule
