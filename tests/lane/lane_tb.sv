`timescale 1ns / 1ps

// Unit bench of one lane (lane 0 of two). Stubs stand in for setup (admissions with the
// model's rows), the crossbar and bank (the block line four cycles after the request,
// or a retry or miss), the miss table (fills and wake-ups), the secant unit (the model's
// answer for each leaf after a delay) and the egress. The other lane's slots hold lines
// that the slot fill rule must respect.
// Runs (+test=):
//   records     every step hits; records of all rays against the model at step limit 4096
//   misses      retries, misses with early and late fills, a secant slow enough to fill
//               the leaf queue, a slow egress; records
//   flush       two flushes in mid-traffic; every ray restarts and its record still matches
//   limit       step limit 3; records against the model at that limit
//   throughput  13 rays that always hit and take 11 steps each; one step every cycle while
//               all 13 slots have been held for two turns
// Checks in every run: each leaf's heights and ray fields against the model, each record
// against the model, one record per ray, the slot fill rule, the lane's own assertions,
// and an idle lane at the end.
module lane_tb;
  import dmt_pkg::*;

  localparam int LANES     = 2;
  localparam int MAX_RAYS  = 64;
  localparam int MAX_BLOCKS = 16;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  real  half_period = 0.5;

  always #(half_period) clk = ~clk;

  // cases
  logic [31:0]  counts [3];
  logic [511:0] rows [MAX_RAYS];
  logic [545:0] blocks [MAX_BLOCKS];
  logic [129:0] leaves [MAX_RAYS * 64];
  logic [127:0] records [2 * MAX_RAYS];
  int           rays;
  int           block_count;
  int           short_limit;

  // run settings
  string test_name;
  int    seed;
  int    retry_percent;
  int    miss_percent;
  int    leaf_ready_percent;
  int    record_ready_percent;
  int    secant_latency_max;
  int    ray_count;

  // DUT ports
  logic                                        admit_valid;
  logic                                        admit_ready;
  logic [255:0]                                admit_state_a;
  logic [255:0]                                admit_state_b;
  logic [LANES-1:0][SLOTS-1:0]                  slot_busy_all;
  logic [LANES-1:0][SLOTS-1:0][LINE_ADDR_W-1:0] slot_line_all;
  logic [SLOTS-1:0]                            slot_busy;
  logic [SLOTS-1:0][LINE_ADDR_W-1:0]           slot_line;
  logic                                        bank_req_valid;
  logic [LINE_ADDR_W-1:0]                      bank_req_line;
  logic [5:0]                                  bank_req_context;
  logic                                        bank_rsp_valid;
  logic                                        bank_rsp_hit;
  logic                                        bank_rsp_retry;
  logic [3:0]                                  bank_rsp_entry;
  logic [1:0]                                  bank_rsp_generation;
  logic [LINE_BITS-1:0]                        bank_rsp_data;
  logic [MISS_ENTRIES-1:0]                     miss_pending;
  logic [MISS_ENTRIES-1:0][1:0]                miss_generation;
  logic                                        wake_valid;
  logic [3:0]                                  wake_entry;
  logic [1:0]                                  wake_generation;
  logic                                        flush_hold;
  logic                                        flush_clear;
  logic                                        restart_pending;
  logic [STEP_LIMIT_W-1:0]                     step_limit;
  logic                                        leaf_valid;
  logic                                        leaf_ready;
  logic [LEAF_W-1:0]                           leaf_data;
  logic                                        result_valid;
  logic [RES_CTX_W-1:0]                        result_context;
  logic [RES_W-1:0]                            result_data;
  logic                                        record_valid;
  logic                                        record_ready;
  logic [127:0]                                record_data;
  logic                                        event_step;
  logic                                        idle;

  dmt_lane #(.LANES(LANES), .LANE(0)) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .admit_valid         (admit_valid),
    .admit_ready         (admit_ready),
    .admit_state_a       (admit_state_a),
    .admit_state_b       (admit_state_b),
    .slot_busy_all       (slot_busy_all),
    .slot_line_all       (slot_line_all),
    .slot_busy           (slot_busy),
    .slot_line           (slot_line),
    .bank_req_valid      (bank_req_valid),
    .bank_req_line       (bank_req_line),
    .bank_req_context    (bank_req_context),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_hit        (bank_rsp_hit),
    .bank_rsp_retry      (bank_rsp_retry),
    .bank_rsp_entry      (bank_rsp_entry),
    .bank_rsp_generation (bank_rsp_generation),
    .bank_rsp_data       (bank_rsp_data),
    .miss_pending        (miss_pending),
    .miss_generation     (miss_generation),
    .wake_valid          (wake_valid),
    .wake_entry          (wake_entry),
    .wake_generation     (wake_generation),
    .flush_hold          (flush_hold),
    .flush_clear         (flush_clear),
    .restart_pending     (restart_pending),
    .step_limit          (step_limit),
    .leaf_valid          (leaf_valid),
    .leaf_ready          (leaf_ready),
    .leaf_data           (leaf_data),
    .result_valid        (result_valid),
    .result_context      (result_context),
    .result_data         (result_data),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_data         (record_data),
    .event_step          (event_step),
    .idle                (idle)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Other lane: residents in alternate slots, some on this lane's lines
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]                  other_busy;
  logic [SLOTS-1:0][LINE_ADDR_W-1:0] other_line;

  assign slot_busy_all[0] = slot_busy;
  assign slot_line_all[0] = slot_line;
  assign slot_busy_all[1] = other_busy;
  assign slot_line_all[1] = other_line;

  // slot fill rule: a slot held for three cycles runs beside the other lane's resident
  logic [SLOTS-1:0] busy_last;
  logic [SLOTS-1:0] busy_before;

  always @(posedge clk) begin
    busy_last <= slot_busy;
    busy_before <= busy_last;
    if (!rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && busy_last[s] && busy_before[s] && other_busy[s]
            && slot_line[s][1:0] == other_line[s][1:0] && slot_line[s] != other_line[s]) begin
          fail($sformatf("slot %0d shares bank %0d with the other lane on another line",
                         s, slot_line[s][1:0]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Setup: admissions in ray order
  // ---------------------------------------------------------------------------

  int next_admit = 0;

  assign admit_valid   = !rst && next_admit < ray_count;
  assign admit_state_a = rows[next_admit][255:0];
  assign admit_state_b = rows[next_admit][511:256];

  always @(posedge clk) begin
    if (admit_valid && admit_ready) begin
      next_admit <= next_admit + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar, bank and miss table
  // ---------------------------------------------------------------------------

  // what the bank gives: 0 hit, 1 retry, 2 miss; decided as the request enters stage 3
  typedef struct packed {
    logic                   valid;
    logic [1:0]             outcome;
    logic [LINE_ADDR_W-1:0] line;
  } request_t;

  request_t request_stage [3];

  function automatic logic [1:0] draw_outcome();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < retry_percent) return 2'd1;
    if (draw < retry_percent + miss_percent) return 2'd2;
    return 2'd0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) request_stage[k] <= '0;
    end else begin
      request_stage[0].valid <= bank_req_valid;
      request_stage[0].outcome <= draw_outcome();
      request_stage[0].line <= bank_req_line;
      request_stage[1] <= request_stage[0];
      request_stage[2] <= request_stage[1];
    end
  end

  function automatic logic [LINE_BITS-1:0] block_line(input logic [LINE_ADDR_W-1:0] address);
    for (int b = 0; b < block_count; b++) begin
      if (blocks[b][545:512] == address) return blocks[b][511:0];
    end
    return '0;
  endfunction

  // miss entries: taken in order, filled in order after a delay, wake the cycle after
  logic [MISS_ENTRIES-1:0]      entry_pending;
  logic [MISS_ENTRIES-1:0][1:0] entry_generation;
  int                           fill_due [MISS_ENTRIES];
  logic [3:0]                   take_pointer;
  logic [3:0]                   fill_pointer;
  logic                         miss_now;

  assign miss_now = request_stage[2].valid && request_stage[2].outcome == 2'd2
                    && !entry_pending[take_pointer];

  assign bank_rsp_valid      = request_stage[2].valid;
  assign bank_rsp_hit        = request_stage[2].valid && request_stage[2].outcome == 2'd0;
  assign bank_rsp_retry      = request_stage[2].valid && !bank_rsp_hit && !miss_now;
  assign bank_rsp_entry      = take_pointer;
  assign bank_rsp_generation = entry_generation[take_pointer] + 2'd1;
  assign bank_rsp_data       = block_line(request_stage[2].line);
  assign miss_pending        = entry_pending;
  assign miss_generation     = entry_generation;

  always @(posedge clk) begin
    if (rst) begin
      entry_pending <= '0;
      entry_generation <= '0;
      take_pointer <= '0;
      fill_pointer <= '0;
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= 1'b0;
      if (miss_now) begin
        entry_pending[take_pointer] <= 1'b1;
        entry_generation[take_pointer] <= entry_generation[take_pointer] + 2'd1;
        fill_due[take_pointer] <= cycle + $urandom_range(2, 80);
        take_pointer <= take_pointer + 1'b1;
      end
      if (entry_pending[fill_pointer] && cycle >= fill_due[fill_pointer]) begin
        entry_pending[fill_pointer] <= 1'b0;
        wake_valid <= 1'b1;
        wake_entry <= fill_pointer;
        wake_generation <= entry_generation[fill_pointer];
        fill_pointer <= fill_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Secant unit: the model's answer for each leaf, after a delay
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int                   due;
    logic [5:0]           context_index;
    logic [RES_W-1:0]     data;
  } result_t;

  result_t pending_results [$];
  int      leaves_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      leaf_ready <= 1'b0;
    end else begin
      leaf_ready <= $urandom_range(0, 99) < leaf_ready_percent;
    end
  end

  always @(posedge clk) begin
    if (!rst && leaf_valid && leaf_ready) begin
      int          ray;
      int          path;
      logic [129:0] answer;
      logic [255:0] row_b;
      result_t     result;
      ray = int'(leaf_data[L_ID_LSB +: 16]);
      path = int'(leaf_data[L_LEAF_LSB +: 6]);
      leaves_seen <= leaves_seen + 1;
      if (ray >= ray_count) begin
        fail($sformatf("leaf of unknown ray %0d", ray));
      end else begin
        answer = leaves[ray * 64 + path];
        row_b = rows[ray][511:256];
        if (leaf_data[L_H0_LSB +: 11] != answer[128:118] || leaf_data[L_H1_LSB +: 11] != answer[117:107]
            || leaf_data[L_H2_LSB +: 11] != answer[106:96]) begin
          fail($sformatf("ray %0d leaf %0d heights %0d %0d %0d, model %0d %0d %0d", ray, path,
                         leaf_data[L_H0_LSB +: 11], leaf_data[L_H1_LSB +: 11], leaf_data[L_H2_LSB +: 11],
                         answer[128:118], answer[117:107], answer[106:96]));
        end
        if (leaf_data[L_TMIN_LSB +: 32] != row_b[B_TMIN_LSB +: 32] || leaf_data[L_OU_LSB +: 32] != row_b[B_OU_LSB +: 32]
            || leaf_data[L_OV_LSB +: 32] != row_b[B_OV_LSB +: 32] || leaf_data[L_OH_LSB +: 32] != row_b[B_OH_LSB +: 32]
            || leaf_data[L_DU_LSB +: 32] != row_b[B_DU_LSB +: 32] || leaf_data[L_DV_LSB +: 32] != row_b[B_DV_LSB +: 32]
            || leaf_data[L_DH_LSB +: 32] != row_b[B_DH_LSB +: 32]) begin
          fail($sformatf("ray %0d leaf %0d: ray fields differ from row B", ray, path));
        end
        result.due = cycle + $urandom_range(8, secant_latency_max);
        result.context_index = leaf_data[L_CTX_LSB +: 6];
        result.data = '0;
        result.data[R_HIT] = answer[129];
        result.data[R_LEAF_LSB +: 6] = 6'(path);
        result.data[R_ID_LSB +: 16] = 16'(ray);
        result.data[R_T_LSB +: 32] = answer[95:64];
        result.data[R_U_LSB +: 32] = answer[63:32];
        result.data[R_V_LSB +: 32] = answer[31:0];
        pending_results.push_back(result);
      end
    end
  end

  // results leave in order of arrival, one a cycle, each no earlier than its due cycle
  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (pending_results.size() > 0 && cycle >= pending_results[0].due) begin
        result_t result;
        result = pending_results.pop_front();
        result_valid <= 1'b1;
        result_context <= result.context_index;
        result_data <= result.data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress: records against the model
  // ---------------------------------------------------------------------------

  logic [MAX_RAYS-1:0] recorded;
  int                  record_count = 0;

  always @(posedge clk) begin
    if (rst) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= $urandom_range(0, 99) < record_ready_percent;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      recorded <= '0;
    end else if (record_valid && record_ready) begin
      int           ray;
      logic [127:0] expected;
      ray = int'(record_data[15:0]);
      record_count <= record_count + 1;
      if (ray >= ray_count || recorded[ray]) begin
        fail($sformatf("record for ray %0d not expected", ray));
      end else begin
        recorded[ray] <= 1'b1;
        expected = (test_name == "limit") ? records[rays + ray] : records[ray];
        if (record_data != expected) begin
          fail($sformatf("ray %0d record %032h, model %032h", ray, record_data, expected));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush: hold, clear with the hold, release
  // ---------------------------------------------------------------------------

  task automatic flush_sequence(input int hold_cycles);
    int held_since;
    @(posedge clk);
    flush_hold <= 1'b1;
    held_since = cycle;
    repeat (hold_cycles) begin
      @(posedge clk);
      if (cycle - held_since > 2 && bank_req_valid) begin
        fail("a request left the lane during the flush hold");
      end
    end
    flush_clear <= 1'b1;
    @(posedge clk);
    flush_clear <= 1'b0;
    flush_hold <= 1'b0;
    @(posedge clk);
    if (!restart_pending && !idle) begin
      fail("no restart pending after the flush clear");
    end
    $display("flush at cycle %0d: restart_pending %0d", cycle, restart_pending);
  endtask

  // ---------------------------------------------------------------------------
  // Throughput: steps while all 13 slots have been held for a whole turn
  // ---------------------------------------------------------------------------

  int full_cycles = 0;
  int full_steps = 0;
  int full_run = 0;

  always @(posedge clk) begin
    if (rst || slot_busy != '1) begin
      full_run <= 0;
    end else begin
      full_run <= full_run + 1;
      if (full_run >= 2 * SLOTS) begin
        full_cycles <= full_cycles + 1;
        full_steps <= full_steps + (event_step ? 1 : 0);
        if (test_name == "throughput" && !event_step) begin
          fail("no step in a cycle with every slot held by a hitting ray");
        end
      end
    end
  end

  int steps = 0;

  always @(posedge clk) if (!rst && event_step) steps <= steps + 1;

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    real period_ns;
    int  limit_cycles;

    $readmemh("tests/cases/lane/counts.hex", counts);
    rays = int'(counts[0]);
    block_count = int'(counts[1]);
    short_limit = int'(counts[2]);
    $readmemh("tests/cases/lane/rows.hex", rows, 0, rays - 1);
    $readmemh("tests/cases/lane/blocks.hex", blocks, 0, block_count - 1);
    $readmemh("tests/cases/lane/leaves.hex", leaves, 0, rays * 64 - 1);
    $readmemh("tests/cases/lane/records.hex", records, 0, 2 * rays - 1);

    if (!$value$plusargs("test=%s", test_name)) test_name = "records";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    void'($urandom(seed));

    retry_percent = 0;
    miss_percent = 0;
    leaf_ready_percent = 90;
    record_ready_percent = 70;
    secant_latency_max = 40;
    ray_count = rays;
    step_limit = 13'(STEP_LIMIT_RESET);
    case (test_name)
      "misses": begin
        retry_percent = 10;
        miss_percent = 12;
        leaf_ready_percent = 8;
        record_ready_percent = 30;
        secant_latency_max = 120;
      end
      "limit": begin
        step_limit = 13'(short_limit);
      end
      "throughput": begin
        ray_count = SLOTS;
        leaf_ready_percent = 100;
        record_ready_percent = 100;
        secant_latency_max = 8;
      end
      default: begin
      end
    endcase

    // the other lane: every other slot held, some on this lane's lines
    for (int s = 0; s < SLOTS; s++) begin
      other_busy[s] = (test_name != "throughput") && (s % 2 == 0);
      if (s % 3 == 0) begin
        other_line[s] = blocks[s % block_count][545:512];
      end else begin
        other_line[s] = {32'($urandom), 2'(s)};
      end
    end

    flush_hold = 1'b0;
    flush_clear = 1'b0;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    if (test_name == "flush") begin
      repeat (120) @(posedge clk);
      flush_sequence(6);
      repeat (140) @(posedge clk);
      flush_sequence(3);
    end

    // every ray's record, then an idle lane
    limit_cycles = 200000;
    while (record_count < ray_count && cycle < limit_cycles) @(posedge clk);
    repeat (50) @(posedge clk);
    if (record_count != ray_count) fail($sformatf("%0d of %0d records", record_count, ray_count));
    if (!idle) fail("lane not idle after the last record");
    if (restart_pending) fail("restart still pending at the end");

    $display("test %s: %0d rays, %0d records, %0d steps, %0d leaves, %0d cycles",
             test_name, ray_count, record_count, steps, leaves_seen, cycle);
    if (full_cycles > 0) begin
      $display("FIGURE full_ring_steps_per_cycle %0d/%0d", full_steps, full_cycles);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
