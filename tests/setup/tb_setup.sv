// Setup unit bench, two lanes. Cases: the model's pairs of tests/cases/setup/,
// in runs that share a triangle; first with every output ready and a pair
// offered in every cycle, then with random gaps in the pairs and random
// readiness of the lanes and the record port. Checks: every admitted ray's rows A
// and B and every record's id and status equal the model's, in order; a ray goes
// only to a ready lane, lanes take turns, the record port sees only rays of
// non-zero status and holds its record until taken; pairs on a cached frame are
// taken every 5 cycles. Figures: the latency from a pair's transfer to its
// offer, and the cycles from the transfer of a pair on a cached frame to that
// of the next pair, which starts a frame (both over the steady part).
module tb_setup;

  import dmt_pkg::*;

  localparam int LANES  = 2;
  localparam int CASES  = 3000;
  localparam int STEADY = 1200;   // cases sent with every output ready

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // vectors: ray beat, triangle beat, {row B, row A}, status
  logic [511:0] vectors [4*CASES];

  initial begin
    $readmemh("tests/cases/setup/pairs.hex", vectors);
  end

  // device
  logic             pair_valid;
  logic             pair_ready;
  logic [511:0]     pair_ray;
  logic [511:0]     pair_triangle;
  logic [LANES-1:0] admit_valid;
  logic [LANES-1:0] admit_ready;
  logic [255:0]     admit_state_a;
  logic [255:0]     admit_state_b;
  logic             direct_valid;
  logic             direct_ready;
  logic [127:0]     direct_record;

  dmt_setup #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_ray      (pair_ray),
    .pair_triangle (pair_triangle),
    .admit_valid   (admit_valid),
    .admit_ready   (admit_ready),
    .admit_state_a (admit_state_a),
    .admit_state_b (admit_state_b),
    .direct_valid  (direct_valid),
    .direct_ready  (direct_ready),
    .direct_record (direct_record)
  );

  // pairs
  int cycle = 0;
  int next_case = 0;
  int sent = 0;

  assign pair_ray      = (next_case < CASES) ? vectors[4*next_case] : '0;
  assign pair_triangle = (next_case < CASES) ? vectors[4*next_case + 1] : '0;

  // cases waiting for their output
  int expected [$];

  int compared      = 0;
  int admitted      = 0;
  int recorded      = 0;
  int mismatches    = 0;
  int faults        = 0;
  int last_lane     = -1;
  int last_accept   = -1;
  int shortest_gap  = 1000;
  int longest_same  = 0;
  int shortest_latency = 1000;
  int longest_latency  = 0;
  int shortest_frame   = 1000;
  int longest_frame    = 0;
  int accepted_at [$];
  logic             held_valid = 1'b0;
  logic [127:0]     held_record;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) begin
      $display("FAULT cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic check(input int index, input logic [2:0] status, input logic [511:0] rows);
    compared++;
    if (status != vectors[4*index + 3][2:0] || rows != vectors[4*index + 2]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH case %0d: status %0d, model %0d", index, status, vectors[4*index + 3][2:0]);
        $display("  got   %0128h", rows);
        $display("  model %0128h", vectors[4*index + 2]);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // pairs taken; on a cached frame the gap between two is 3 cycles
      if (pair_valid && pair_ready) begin
        expected.push_back(next_case);
        accepted_at.push_back(cycle);
        if (last_accept >= 0 && next_case > 0 && next_case < STEADY
            && vectors[4*next_case + 1] == vectors[4*next_case - 3]) begin
          if (cycle - last_accept < shortest_gap) begin
            shortest_gap = cycle - last_accept;
          end
          if (cycle - last_accept > longest_same) begin
            longest_same = cycle - last_accept;
          end
        end
        if (last_accept >= 0 && next_case > 0 && next_case < STEADY
            && vectors[4*next_case + 1] != vectors[4*next_case - 3]) begin
          if (cycle - last_accept < shortest_frame) begin
            shortest_frame = cycle - last_accept;
          end
          if (cycle - last_accept > longest_frame) begin
            longest_frame = cycle - last_accept;
          end
        end
        last_accept = cycle;
        next_case <= next_case + 1;
        sent++;
      end

      // outputs
      if ($countones(admit_valid) > 1 || (admit_valid & ~admit_ready) != '0) begin
        fault("admit_valid not one of the ready lanes");
      end
      if (admit_valid != '0 && direct_valid) begin
        fault("admit and record at once");
      end
      if (admit_ready == 2'b11 && admit_valid != '0 && last_lane >= 0 && admit_valid[last_lane]) begin
        fault("the same lane chosen twice while the other was ready");
      end
      if (held_valid && (!direct_valid || direct_record != held_record)) begin
        fault("record dropped or changed before it was taken");
      end
      held_valid  = direct_valid && !direct_ready;
      if ((admit_valid != '0 || direct_valid) && accepted_at.size() > 0 && expected.size() > 0
          && expected[0] < STEADY - 10) begin
        if (cycle - accepted_at[0] < shortest_latency) begin
          shortest_latency = cycle - accepted_at[0];
        end
        if (cycle - accepted_at[0] > longest_latency) begin
          longest_latency = cycle - accepted_at[0];
        end
      end
      if (((admit_valid & admit_ready) != '0 || (direct_valid && direct_ready)) && accepted_at.size() > 0) begin
        void'(accepted_at.pop_front());
      end
      held_record = direct_record;
      for (int lane = 0; lane < LANES; lane++) begin
        if (admit_valid[lane] && admit_ready[lane]) begin
          last_lane = lane;
          admitted++;
          if (expected.size() == 0) begin
            fault("admission without a pair");
          end else begin
            check(expected.pop_front(), STATUS_DONE, {admit_state_b, admit_state_a});
          end
        end
      end
      if (direct_valid && direct_ready) begin
        recorded++;
        if (expected.size() == 0) begin
          fault("record without a pair");
        end else begin
          int index;
          index = expected.pop_front();
          if (direct_record != {108'd0, vectors[4*index + 3][2:0], 1'b0, vectors[4*index][19:4]}) begin
            fault($sformatf("case %0d: record %032h", index, direct_record));
          end
          check(index, direct_record[19:17], vectors[4*index + 2]);
        end
      end
    end
  end

  // offers and readiness: steady first, then random
  always @(posedge clk) begin
    int following;
    following = next_case + ((pair_valid && pair_ready && !rst) ? 1 : 0);
    if (rst || following >= CASES) begin
      pair_valid <= 1'b0;
    end else if (pair_valid && !pair_ready) begin
      pair_valid <= 1'b1;
    end else begin
      pair_valid <= (following < STEADY) || ($urandom_range(0, 99) < 70);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      admit_ready[lane] <= (following < STEADY) || ($urandom_range(0, 99) < 50);
    end
    direct_ready <= (following < STEADY) || ($urandom_range(0, 99) < 50);
  end

  initial begin
    pair_valid   = 1'b0;
    admit_ready  = '0;
    direct_ready = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // watchdog and summary
  initial begin
    wait ((sent == CASES && compared == CASES) || cycle == 200 * CASES);
    repeat (4) @(posedge clk);
    $display("setup: %0d pairs sent, %0d compared (%0d admitted, %0d records), %0d mismatches, %0d faults, %0d cycles",
             sent, compared, admitted, recorded, mismatches, faults, cycle);
    $display("setup: pairs on a cached frame taken every %0d to %0d cycles", shortest_gap, longest_same);
    $display("setup: latency from transfer to offer %0d to %0d cycles", shortest_latency, longest_latency);
    $display("setup: a pair on a new triangle taken %0d to %0d cycles after the pair before", shortest_frame, longest_frame);
    if (sent == CASES && compared == CASES && mismatches == 0 && faults == 0 && shortest_gap == 5 && longest_same == 5) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
