// Secant unit bench, two lanes. Cases: the model's leaves of
// tests/cases/secant/, lane 0 taking the even and lane 1 the odd ones; first
// both lanes hold a leaf in every cycle, so that a leaf is taken every two
// cycles, then each offers its next leaf at random, at 60% of cycles and then
// at 15%, so that the unit also runs empty and starts again. Checks: each result
// reaches the lane that sent the leaf, in the order taken, 25 or 26 cycles
// after its handshake (the leaf waits for a slot's first cycle), with the
// leaf's context and the model's {hit, leaf, id, t, u, v}; at most one leaf is
// taken and one result given a cycle, no leaf is taken in the cycle after a
// take, a leaf is taken in every other cycle that one is offered, and lanes
// that both wait alternate.
module tb_secant;

  import dmt_pkg::*;

  localparam int LANES   = 2;
  localparam int VECTORS = 12000;
  localparam int LATENCY = 25;     // or one more, by the slot phase at the take
  localparam int STEADY  = 4000;   // leaves sent with both lanes always valid
  localparam int DENSE   = 8000;   // leaves sent before the offers thin out

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors: {expected result, leaf entry}
  logic [511:0] vectors [VECTORS];

  initial begin
    $readmemh("tests/cases/secant/leaves.hex", vectors);
  end

  // device
  logic [LANES-1:0]             leaf_valid;
  logic [LANES-1:0]             leaf_ready;
  logic [LANES-1:0][LEAF_W-1:0] leaf_data;
  logic [LANES-1:0]             result_valid;
  logic [RES_CTX_W-1:0]         result_context;
  logic [RES_W-1:0]             result_data;

  dmt_secant #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .leaf_valid     (leaf_valid),
    .leaf_ready     (leaf_ready),
    .leaf_data      (leaf_data),
    .result_valid   (result_valid),
    .result_context (result_context),
    .result_data    (result_data)
  );

  // lanes: lane l sends vectors l, l + LANES, ...
  int cycle = 0;
  int next_vector [LANES];
  int sent = 0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leaf_data[lane] = (next_vector[lane] < VECTORS) ? vectors[next_vector[lane]][LEAF_W-1:0] : '0;
    end
  end

  // handshakes waiting for their results
  int expected_vector [$];
  int expected_lane [$];
  int expected_cycle [$];

  int compared   = 0;
  int mismatches = 0;
  int faults     = 0;
  int last_lane  = -1;
  logic took     = 1'b0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) begin
      $display("FAULT cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // leaves taken
      if ($countones(leaf_ready) > 1 || (leaf_ready & ~leaf_valid) != '0) begin
        fault("leaf_ready not one of the waiting lanes");
      end
      if (took && leaf_ready != '0) begin
        fault("a leaf taken in the cycle after a take");
      end
      if (!took && leaf_valid != '0 && leaf_ready == '0) begin
        fault("a waiting leaf was not taken");
      end
      took <= (leaf_valid & leaf_ready) != '0;
      if (leaf_valid == 2'b11 && last_lane >= 0 && leaf_ready[last_lane]) begin
        fault("the same lane taken twice while the other waited");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (leaf_valid[lane] && leaf_ready[lane]) begin
          expected_vector.push_back(next_vector[lane]);
          expected_lane.push_back(lane);
          expected_cycle.push_back(cycle);
          next_vector[lane] <= next_vector[lane] + LANES;
          sent++;
          last_lane = lane;
        end
      end

      // results given
      if ($countones(result_valid) > 1) begin
        fault("more than one result_valid");
      end
      if (result_valid != '0) begin
        if (expected_vector.size() == 0) begin
          fault("result without a leaf");
        end else begin
          int index;
          int lane;
          int taken;
          logic [127:0] expected;
          index = expected_vector.pop_front();
          lane  = expected_lane.pop_front();
          taken = expected_cycle.pop_front();
          expected = vectors[index][511:384];
          compared++;
          if (!result_valid[lane] || cycle - taken < LATENCY || cycle - taken > LATENCY + 1) begin
            fault($sformatf("vector %0d: lane %b, %0d cycles", index, result_valid, cycle - taken));
          end
          if (result_context != vectors[index][L_CTX_LSB +: RES_CTX_W] || result_data != expected[RES_W-1:0]) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("MISMATCH vector %0d: got ctx %0d %030h, model ctx %0d %030h", index,
                       result_context, result_data, vectors[index][L_CTX_LSB +: RES_CTX_W], expected[RES_W-1:0]);
            end
          end
        end
      end
    end
  end

  // offers: steady first, then random gaps
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      int following;
      following = next_vector[lane] + ((leaf_valid[lane] && leaf_ready[lane] && !rst) ? LANES : 0);
      if (rst || following >= VECTORS) begin
        leaf_valid[lane] <= 1'b0;
      end else if (leaf_valid[lane] && !leaf_ready[lane]) begin
        leaf_valid[lane] <= 1'b1;
      end else if (following < STEADY) begin
        leaf_valid[lane] <= 1'b1;
      end else begin
        leaf_valid[lane] <= ($urandom_range(0, 99) < ((following < DENSE) ? 60 : 15));
      end
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_vector[lane] = lane;
    end
    leaf_valid = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // watchdog and summary
  initial begin
    wait ((sent == VECTORS && compared == VECTORS) || cycle == 4 * VECTORS);
    repeat (LATENCY + 3) @(posedge clk);
    $display("secant: %0d leaves sent, %0d results compared, %0d mismatches, %0d faults, %0d cycles",
             sent, compared, mismatches, faults, cycle);
    if (sent == VECTORS && compared == VECTORS && mismatches == 0 && faults == 0 && result_valid == '0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
