// 32-bit wrapping event counter, built as two 16-bit halves so that no carry runs the full width in one cycle.
module dmt_regs_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  // The low half overflows exactly when its upper bits are all ones and its
  // lowest STEP_W bits overflow with the step; both come straight from the flops.
  logic [STEP_W:0] low_bits_sum;
  logic            low_carry;

  assign low_bits_sum = {1'b0, count[STEP_W-1:0]} + {1'b0, step};
  assign low_carry    = (&count[15:STEP_W]) && low_bits_sum[STEP_W];

  // low half
  always_ff @(posedge clk) begin
    if (rst) begin
      count[15:0] <= '0;
    end else begin
      count[15:0] <= count[15:0] + 16'(step);
    end
  end

  // high half
  always_ff @(posedge clk) begin
    if (rst) begin
      count[31:16] <= '0;
    end else if (low_carry) begin
      count[31:16] <= count[31:16] + 16'd1;
    end
  end

endmodule
