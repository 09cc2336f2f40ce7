// Unit bench of dmt_step against the reference model's step().
// Case: the vectors of tests/cases/step (random nodes of every level and path, random
// and aimed coefficients, zero axes, random blocks), one a cycle, with random idle
// cycles whose inputs are random.
// Check: out_valid exactly 5 cycles after each in_valid, and for each node every
// output field equal to the model's survivors, zeros in the slots past the count.
`timescale 1ns / 1ps

module dmt_step_tb;

  import dmt_pkg::*;

  localparam int VECTOR_BITS = 1280;
  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY = 5;

  // one vector: the node's inputs and the model's survivors, most significant first
  typedef struct packed {
    logic                       present;
    logic                       root;
    logic [1:0]                 level;
    logic [5:0]                 path;
    logic [2:0][10:0]           height;
    logic [27:0]                t_near;
    logic [27:0]                t_best;
    logic [511:0]               line;
    logic [255:0]               state_a;
    logic [2:0]                 count;
    logic [3:0][1:0]            child;
    logic [3:0][2:0][10:0]      out_height;
    logic [3:0][5:0]            out_path;
    logic [3:0][1:0]            out_level;
    logic [3:0][27:0]           start;
    logic [125:0]               pad;
  } vector_t;

  vector_t vectors [MAX_VECTORS];

  // clock and reset
  real  period_ns;
  logic clk;
  logic rst;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // device under test
  logic                    in_valid;
  logic                    in_root;
  logic [1:0]              in_level;
  logic [5:0]              in_path;
  logic [2:0][10:0]        in_height;
  logic signed [27:0]      in_t_near;
  logic signed [27:0]      in_t_best;
  logic [511:0]            in_line;
  logic [255:0]            in_state_a;
  logic                    out_valid;
  logic [2:0]              out_count;
  logic [3:0][1:0]         out_child;
  logic [3:0][2:0][10:0]   out_height;
  logic [3:0][5:0]         out_path;
  logic [3:0][1:0]         out_level;
  logic signed [3:0][27:0] out_start;

  dmt_step dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_root    (in_root),
    .in_level   (in_level),
    .in_path    (in_path),
    .in_height  (in_height),
    .in_t_near  (in_t_near),
    .in_t_best  (in_t_best),
    .in_line    (in_line),
    .in_state_a (in_state_a),
    .out_valid  (out_valid),
    .out_count  (out_count),
    .out_child  (out_child),
    .out_height (out_height),
    .out_path   (out_path),
    .out_level  (out_level),
    .out_start  (out_start)
  );

  // scoreboard: indices of the vectors in flight, and in_valid of the last cycles
  int                  expected [$];
  logic [LATENCY-1:0]  valid_history;
  int                  compared;
  int                  mismatches;
  int                  vector_count;
  int                  idle_percent;

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // drive a vector, or an idle cycle with random inputs
  task automatic drive(input bit valid, input vector_t vector);
    in_valid = valid;
    if (valid) begin
      in_root = vector.root;
      in_level = vector.level;
      in_path = vector.path;
      in_height = vector.height;
      in_t_near = vector.t_near;
      in_t_best = vector.t_best;
      in_line = vector.line;
      in_state_a = vector.state_a;
    end else begin
      in_root = random_word() % 2 == 1;
      in_level = 2'(random_word());
      in_path = 6'(random_word());
      in_height = 33'({random_word(), random_word()});
      in_t_near = 28'(random_word());
      in_t_best = 28'(random_word());
      for (int w = 0; w < 16; w++) begin
        in_line[32 * w +: 32] = random_word();
      end
      for (int w = 0; w < 8; w++) begin
        in_state_a[32 * w +: 32] = random_word();
      end
    end
  endtask

  // compare one output with its vector
  task automatic check(input int index);
    vector_t want;
    bit      equal;
    want = vectors[index];
    equal = out_count == want.count
         && out_child == want.child
         && out_height == want.out_height
         && out_path == want.out_path
         && out_level == want.out_level
         && out_start == want.start;
    compared++;
    if (!equal) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH vector %0d: root %0d level %0d path %02x", index, want.root, want.level, want.path);
        $display("  count %0d want %0d, child %02x want %02x, level %02x want %02x, path %06x want %06x",
                 out_count, want.count, out_child, want.child, out_level, want.out_level, out_path, want.out_path);
        $display("  height %033x want %033x", out_height, want.out_height);
        $display("  start %028x want %028x", out_start, want.start);
      end
    end
  endtask

  // latency and order: each cycle after the edge
  always @(negedge clk) begin
    if (!rst) begin
      if (out_valid !== valid_history[LATENCY-1]) begin
        $error("out_valid %b where in_valid of 5 cycles before was %b", out_valid, valid_history[LATENCY-1]);
      end
      if (out_valid === 1'b1) begin
        if (expected.size() == 0) begin
          $error("out_valid with no node in flight");
        end else begin
          check(expected.pop_front());
        end
      end
    end
  end

  // stimulus
  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/step/vectors.hex";
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 25;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count].present === 1'b1) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end

    compared = 0;
    mismatches = 0;
    valid_history = '0;
    rst = 1'b1;
    drive(1'b0, '0);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < vector_count; ) begin
      bit valid;
      valid = int'(random_word() % 100) >= idle_percent;
      if (valid) begin
        drive(1'b1, vectors[index]);
        expected.push_back(index);
        index++;
      end else begin
        drive(1'b0, '0);
      end
      @(posedge clk);
      valid_history = {valid_history[LATENCY-2:0], valid};
      @(negedge clk);
    end
    drive(1'b0, '0);
    repeat (LATENCY + 2) begin
      @(posedge clk);
      valid_history = {valid_history[LATENCY-2:0], 1'b0};
      @(negedge clk);
    end

    if (expected.size() != 0) begin
      $error("%0d nodes never came out", expected.size());
    end
    $display("step: %0d vectors compared, %0d mismatches", compared, mismatches);
    $display("%0d passed, %0d failed", compared - mismatches, mismatches);
    if (mismatches == 0 && compared == vector_count && expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
