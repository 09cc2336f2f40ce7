// Signed integer to FP32, exact for magnitudes below 2^24.
module dmt_fp_from_int #(
  parameter int WIDTH = 12
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [31:0]             fp
);

  // sign and magnitude
  logic             sign;
  logic [WIDTH-1:0] magnitude;

  assign sign      = value[WIDTH-1];
  assign magnitude = sign ? WIDTH'(-value) : WIDTH'(value);

  // position of the leading one
  logic [4:0] leading;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        leading = 5'(i);
      end
    end
  end

  // fraction below the leading one, which moves to the hidden bit
  logic [22:0] fraction;

  assign fraction = 23'(24'(magnitude) << (5'd23 - leading));

  assign fp = (magnitude == '0) ? 32'd0 : {sign, 8'(8'd127 + 8'(leading)), fraction};

endmodule
