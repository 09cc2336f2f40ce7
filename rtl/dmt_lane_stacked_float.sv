// Stacked float of a start value 0 <= t < 2^27, rounded down: {e[4:0], f[17:0]}, where
// e = 0 holds t = f and e > 0 holds (2^18 + f) << (e - 1).
module dmt_lane_stacked_float
  import dmt_pkg::*;
(
  input  logic signed [T_W-1:0] value,
  output logic [TF_W-1:0]       encoded
);

  // the highest set bit at 18 or above gives e; the 18 bits below it give f
  always_comb begin
    encoded = {5'd0, value[17:0]};
    for (int bit_index = 18; bit_index < T_W - 1; bit_index++) begin
      if (value[bit_index]) begin
        encoded = {5'(bit_index - 17), 18'(value >> (bit_index - 18))};
      end
    end
  end

endmodule
