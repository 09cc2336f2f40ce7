// Side-test position of a zero-slope axis (specification, section "Crossing
// coefficients"): p = value * 2^SHIFT as fmul gives it, pos = floor(p) clamped
// to [LOW, HIGH], and exact when p is an integer. A p that is infinite or NaN,
// also by overflow of the scaling, takes the bound of its sign and is not exact.
module dmt_setup_side #(
  parameter int SHIFT = 3,
  parameter int LOW   = -16,
  parameter int HIGH  = 16,
  parameter int WIDTH = 6
) (
  input  logic [31:0]             value,
  output logic signed [WIDTH-1:0] position,
  output logic                    exact
);

  // classes of p
  logic        sign;
  logic        zero;
  logic        infinite;
  logic [23:0] significand;

  assign sign        = value[31];
  assign zero        = (value[30:23] == 8'h00);
  assign infinite    = ($signed({2'b00, value[30:23]}) + 10'(SHIFT) >= 10'sd255);
  assign significand = {1'b1, value[22:0]};

  // p = significand * 2^shift
  logic signed [9:0] shift;
  logic              saturating;
  logic [4:0]        right;

  assign shift = $signed({2'b00, value[30:23]}) - 10'sd150 + 10'(SHIFT);
  assign saturating = (shift > -10'sd9);
  assign right = (shift >= 10'sd0) ? 5'd0 : ((shift <= -10'sd24) ? 5'd24 : 5'(-shift));

  // whole part below 2^15 and lost fraction
  logic [23:0]        fraction_mask;
  logic               fraction;
  logic [15:0]        whole;
  logic signed [16:0] floor_value;

  assign fraction_mask = (24'd1 << right) - 24'd1;
  assign fraction      = |(significand & fraction_mask);
  assign whole         = 16'(significand >> right);
  assign floor_value   = sign ? -$signed({1'b0, whole}) - 17'(fraction) : $signed({1'b0, whole});

  // clamp
  always_comb begin
    if (infinite | (saturating & !zero)) begin
      position = sign ? WIDTH'(LOW) : WIDTH'(HIGH);
    end else if (zero) begin
      position = '0;
    end else if (floor_value < 17'(LOW)) begin
      position = WIDTH'(LOW);
    end else if (floor_value > 17'(HIGH)) begin
      position = WIDTH'(HIGH);
    end else begin
      position = WIDTH'(floor_value);
    end
  end

  assign exact = zero | (!infinite & !fraction);

endmodule
