// FP32 unit bench. Case: every vector of tests/cases/fp/ (edge operands crossed,
// then random), one a cycle, into the multiplier, the narrow multiplier, the
// adder in add and in subtract mode, the divider, the scalers by 8 and 0.125,
// the compare and the integer conversion. Check: each result equals the
// reference model's bit for bit, after the unit's latency.
module tb_fp;

  localparam int VECTORS     = 20000;
  localparam int MUL_LATENCY = 2;
  localparam int ADD_LATENCY = 2;
  localparam int DIV_LATENCY = 9;
  localparam int UNITS       = 9;

  logic clk = 1'b1;   // a falling edge first, so vector 0 of the combinational units is checked

  always #1 clk = ~clk;

  // vectors: {a, b, expected}
  logic [95:0] mul_cases [VECTORS];
  logic [95:0] mul12_cases [VECTORS];
  logic [95:0] add_cases [VECTORS];
  logic [95:0] sub_cases [VECTORS];
  logic [95:0] div_cases [VECTORS];
  logic [95:0] scale8_cases [VECTORS];
  logic [95:0] scale_eighth_cases [VECTORS];
  logic [95:0] compare_cases [VECTORS];
  logic [95:0] from_int_cases [VECTORS];
  logic [95:0] cases [UNITS][VECTORS];

  initial begin
    $readmemh("tests/cases/fp/mul.hex", mul_cases);
    $readmemh("tests/cases/fp/mul12.hex", mul12_cases);
    $readmemh("tests/cases/fp/add.hex", add_cases);
    $readmemh("tests/cases/fp/sub.hex", sub_cases);
    $readmemh("tests/cases/fp/div.hex", div_cases);
    $readmemh("tests/cases/fp/scale8.hex", scale8_cases);
    $readmemh("tests/cases/fp/scale_eighth.hex", scale_eighth_cases);
    $readmemh("tests/cases/fp/compare.hex", compare_cases);
    $readmemh("tests/cases/fp/from_int.hex", from_int_cases);
    for (int index = 0; index < VECTORS; index++) begin
      cases[0][index] = mul_cases[index];
      cases[1][index] = mul12_cases[index];
      cases[2][index] = add_cases[index];
      cases[3][index] = sub_cases[index];
      cases[4][index] = div_cases[index];
      cases[5][index] = scale8_cases[index];
      cases[6][index] = scale_eighth_cases[index];
      cases[7][index] = compare_cases[index];
      cases[8][index] = from_int_cases[index];
    end
  end

  // one vector a cycle into every unit
  int cycle = 0;

  logic [31:0] a [UNITS];
  logic [31:0] b [UNITS];
  logic [31:0] result [UNITS];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      a[unit] = (cycle < VECTORS) ? cases[unit][cycle][95:64] : 32'd0;
      b[unit] = (cycle < VECTORS) ? cases[unit][cycle][63:32] : 32'd0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dmt_fp_mul u_mul (
    .clk     (clk),
    .a       (a[0]),
    .b       (b[0]),
    .product (result[0])
  );

  dmt_fp_mul #(.B_WIDTH(12)) u_mul12 (
    .clk     (clk),
    .a       (a[1]),
    .b       (b[1]),
    .product (result[1])
  );

  dmt_fp_add u_add (
    .clk      (clk),
    .a        (a[2]),
    .b        (b[2]),
    .subtract (1'b0),
    .sum      (result[2])
  );

  dmt_fp_add u_sub (
    .clk      (clk),
    .a        (a[3]),
    .b        (b[3]),
    .subtract (1'b1),
    .sum      (result[3])
  );

  dmt_fp_div u_div (
    .clk      (clk),
    .a        (a[4]),
    .b        (b[4]),
    .quotient (result[4])
  );

  dmt_fp_scale #(.SHIFT(3)) u_scale8 (
    .value  (a[5]),
    .scaled (result[5])
  );

  dmt_fp_scale #(.SHIFT(-3)) u_scale_eighth (
    .value  (a[6]),
    .scaled (result[6])
  );

  dmt_fp_compare u_compare (
    .a         (a[7]),
    .b         (b[7]),
    .less      (result[7][0]),
    .equal     (result[7][1]),
    .unordered (result[7][2])
  );

  assign result[7][31:3] = '0;

  dmt_fp_from_int #(.WIDTH(17)) u_from_int (
    .value (a[8][16:0]),
    .fp    (result[8])
  );

  // compare each unit's result with the vector it took LATENCY cycles ago
  localparam int LATENCY [UNITS] = '{MUL_LATENCY, MUL_LATENCY, ADD_LATENCY, ADD_LATENCY, DIV_LATENCY, 0, 0, 0, 0};
  localparam string NAME [UNITS] = '{"fmul", "fmul12", "fadd", "fsub", "fdiv", "scale8", "scale_eighth", "compare", "from_int"};

  int compared   [UNITS];
  int mismatches [UNITS];

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      compared[unit]   = 0;
      mismatches[unit] = 0;
    end
  end

  always @(negedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      int index;
      index = cycle - LATENCY[unit];
      if (index >= 0 && index < VECTORS) begin
        compared[unit]++;
        if (result[unit] !== cases[unit][index][31:0]) begin
          mismatches[unit]++;
          if (mismatches[unit] <= 5) begin
            $display("MISMATCH %s %08h %08h: got %08h, model %08h", NAME[unit],
                     cases[unit][index][95:64], cases[unit][index][63:32],
                     result[unit], cases[unit][index][31:0]);
          end
        end
      end
    end
  end

  // summary
  initial begin
    int total;
    wait (cycle == VECTORS + DIV_LATENCY + 2);
    total = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("%s: %0d vectors compared, %0d mismatches", NAME[unit], compared[unit], mismatches[unit]);
      total += mismatches[unit];
      if (compared[unit] != VECTORS) begin
        total++;
      end
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
