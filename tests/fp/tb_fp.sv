// FP32 unit bench. Case: every vector of tests/cases/fp/ (edge operands crossed,
// then random), one a cycle, into the multiplier, the narrow multiplier, the
// adder in add and in subtract mode, and the divider. Check: each result equals
// the reference model's bit for bit, after the unit's latency.
module tb_fp;

  localparam int VECTORS     = 20000;
  localparam int MUL_LATENCY = 2;
  localparam int ADD_LATENCY = 2;
  localparam int DIV_LATENCY = 11;
  localparam int UNITS       = 5;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // vectors: {a, b, expected}
  logic [95:0] mul_cases [VECTORS];
  logic [95:0] mul12_cases [VECTORS];
  logic [95:0] add_cases [VECTORS];
  logic [95:0] sub_cases [VECTORS];
  logic [95:0] div_cases [VECTORS];
  logic [95:0] cases [UNITS][VECTORS];

  initial begin
    $readmemh("tests/cases/fp/mul.hex", mul_cases);
    $readmemh("tests/cases/fp/mul12.hex", mul12_cases);
    $readmemh("tests/cases/fp/add.hex", add_cases);
    $readmemh("tests/cases/fp/sub.hex", sub_cases);
    $readmemh("tests/cases/fp/div.hex", div_cases);
    for (int index = 0; index < VECTORS; index++) begin
      cases[0][index] = mul_cases[index];
      cases[1][index] = mul12_cases[index];
      cases[2][index] = add_cases[index];
      cases[3][index] = sub_cases[index];
      cases[4][index] = div_cases[index];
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

  // compare each unit's result with the vector it took LATENCY cycles ago
  localparam int LATENCY [UNITS] = '{MUL_LATENCY, MUL_LATENCY, ADD_LATENCY, ADD_LATENCY, DIV_LATENCY};
  localparam string NAME [UNITS] = '{"fmul", "fmul12", "fadd", "fsub", "fdiv"};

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
