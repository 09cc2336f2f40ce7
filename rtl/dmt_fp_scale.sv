// FP32 multiply by the constant 2^SHIFT, bit for bit equal to fmul by that
// constant: only the exponent moves. Just below the normal range, IEEE rounding
// on the subnormal grid reaches the smallest normal only from an all-ones
// fraction; every other subnormal result becomes zero (specification, section
// "Floating point").
module dmt_fp_scale #(
  parameter int SHIFT = 3
) (
  input  logic [31:0] value,
  output logic [31:0] scaled
);

  // operand classes
  logic zero;
  logic special;
  logic nan;

  assign zero    = (value[30:23] == 8'h00);
  assign special = (value[30:23] == 8'hFF);
  assign nan     = special & (value[22:0] != 23'd0);

  // moved exponent
  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, value[30:23]}) + 10'(SHIFT);

  always_comb begin
    if (nan) begin
      scaled = 32'h7FC0_0000;
    end else if (special) begin
      scaled = value;
    end else if (zero) begin
      scaled = {value[31], 31'd0};
    end else if (exponent >= 10'sd255) begin
      scaled = {value[31], 8'hFF, 23'd0};
    end else if ((exponent == 10'sd0) & (&value[22:0])) begin
      scaled = {value[31], 8'h01, 23'd0};
    end else if (exponent <= 10'sd0) begin
      scaled = {value[31], 31'd0};
    end else begin
      scaled = {value[31], exponent[7:0], value[22:0]};
    end
  end

endmodule
