// Loss bench of the rate runs: the top-level bench (dmt_tb) as it is, with probes of lane 0
// beside it. The sign-off's bench reaches nothing inside the block, so the probes stand in
// this wrapper; they read the block through hierarchical references and drive nothing.
// For the window of the bench's rate measure (between the run's first two STEPS reads, as
// the bench's register driver completes them) they print each issue turn of the lane (one a cycle) by its outcome, the
// rays that the setup unit admits, the contexts that hold a ray and the leaves that leave
// the lane. Turn outcomes (DMT specification, Contexts and issue slots; Pipeline of a lane):
//
//   committed      the step commits in stage 13
//   miss           the bank missed: the context leaves its slot for the miss table
//   bank conflict  the bank did not serve the read (a fill took the bank)
//   miss retry     the miss table answered retry (no free entry, or a fill in the last
//                  two cycles)
//   row B, root    a root step's stage-1 read of row B met a level-2 step's late read
//   row B, admit   a level-2 step's late read of row B met an admission's write
//   t_best write   a root step met a result that took the one t_best write
//   leaf queue     a level-2 step with leaves found no free queue entry
//   slot rule      a fill failed the slot rule in stage 2 and gave its context back
//   flush hold     no issue, or a squash, while the flush sequence holds the banks
//   empty: no ray  an empty slot, no ready context, a free context, no ray from setup
//   empty: full    an empty slot, no ready context, no free context
//   empty: held    an empty slot while the record port holds admission
//
// A step counts in the turn that issued it, once, at its first outcome. Check: the
// outcomes add up to the window's turns, else BENCH FAIL. +losses_bad leaves the committed
// step class uncounted (the t_best write class, counted before, no longer occurs), so
// that the check is seen to fail.
module dmt_loss_tb;
  timeunit 1ns;
  timeprecision 1ps;

  dmt_tb u_tb ();

  logic clk;
  assign clk = u_tb.clk;

  localparam int CONTEXTS = 64;

  typedef enum int {
    COMMITTED, MISS, BANK, RETRY, ROW_B, ROW_B_ADMIT, T_BEST, LEAF_QUEUE, SLOT_RULE, FLUSH,
    EMPTY_NO_RAY, EMPTY_FULL, EMPTY_HELD, OUTCOMES
  } outcome_t;

  string outcome_name [OUTCOMES] = '{
    "committed step", "miss (context leaves its slot)", "squash: bank conflict",
    "squash: miss retry", "squash: row B, root read lost to a late read",
    "squash: row B, late read lost to an admission", "squash: t_best write refused",
    "squash: leaf queue full", "fill refused by the slot rule", "flush hold",
    "empty slot: no ready context, no ray from setup",
    "empty slot: no ready context, no free context",
    "empty slot: admission held by the record port"
  };

  // window
  bit     open = 1'b0;
  longint turns = 0;
  longint counts [OUTCOMES];
  longint admitted = 0;
  longint holding_sum = 0;
  longint leaves = 0;
  longint root_steps = 0;
  longint burst [5];          // committed level-2 steps by the leaves they send, 0 to 4

  // setup unit at each step end: a ray entered, the head waited for its frame, the queue
  // was empty, or the schedule stood still with two finished rays waiting; secant unit:
  // cycles with a leaf taken
  longint step_ends = 0;
  longint step_entered = 0;
  longint step_frame_wait = 0;
  longint step_queue_empty = 0;
  longint stalled_cycles = 0;
  longint secant_taken = 0;

  // a step in flight per context (a context has at most one): issued in the window, and
  // the cause of a squash that stage 12 reports
  bit       in_window [CONTEXTS];
  outcome_t squash_cause [CONTEXTS];

  // flush hold as the crossbar's stage 4 saw it, two cycles before the bank's answer
  logic [1:0] hold_seen = '0;

  bit bad = 1'b0;
  initial bad = $test$plusargs("losses_bad");

  // The bench's window, found from its register driver without a hook in the bench: the
  // rate measure (dmt_tb measure_saturated) reads STEPS at the window's start and at its
  // end, and the workload, steady and sametri runs read STEPS nowhere before it. The window
  // is high from the completion of the run's first STEPS read to that of its second; later
  // STEPS reads (the end of the run, steady's counter rounds) open no window.
  bit rate_window = 1'b0;
  int steps_reads = 0;
  always @(u_tb.u_regs.accesses) begin
    if (!u_tb.u_regs.reg_we && u_tb.u_regs.reg_addr == dmt_tb_pkg::REG_STEPS) begin
      steps_reads++;
      if (steps_reads == 1) rate_window = 1'b1;
      if (steps_reads == 2) rate_window = 1'b0;
    end
  end

  // open on the window's rise, table 16 cycles after its fall, named by the run
  always @(posedge clk) begin
    if (rate_window && !open) begin
      start();
    end else if (!rate_window && open) begin
      stop();
      fork
        report(u_tb.test_name);
      join_none
    end
  end

  task automatic start();
    turns = 0;
    admitted = 0;
    holding_sum = 0;
    leaves = 0;
    root_steps = 0;
    foreach (counts[k]) counts[k] = 0;
    foreach (burst[k]) burst[k] = 0;
    step_ends = 0;
    step_entered = 0;
    step_frame_wait = 0;
    step_queue_empty = 0;
    stalled_cycles = 0;
    secant_taken = 0;
    open = 1'b1;
  endtask

  task automatic stop();
    open = 1'b0;
  endtask

  function automatic void count(input int context_index, input outcome_t outcome);
    if (in_window[context_index]) begin
      if (!(bad && outcome == COMMITTED)) counts[outcome]++;
      in_window[context_index] = 1'b0;
    end
  endfunction

  int holding;

  always @(posedge clk) begin
    // stage 1: the turn of this cycle
    if (u_tb.dut.g_lane[0].u_lane.issue_valid) begin
      in_window[u_tb.dut.g_lane[0].u_lane.issue_context] = open;
      squash_cause[u_tb.dut.g_lane[0].u_lane.issue_context] =
        u_tb.dut.g_lane[0].u_lane.port_lost ? ROW_B : COMMITTED;
      if (open && u_tb.dut.g_lane[0].u_lane.issue_admit) admitted++;
      if (open && u_tb.dut.g_lane[0].u_lane.issue_root) root_steps++;
    end else if (open) begin
      if (u_tb.dut.g_lane[0].u_lane.hold) counts[FLUSH]++;
      else if (u_tb.dut.g_lane[0].u_lane.admit_held) counts[EMPTY_HELD]++;
      else if (!u_tb.dut.g_lane[0].u_lane.free_valid) counts[EMPTY_FULL]++;
      else counts[EMPTY_NO_RAY]++;
    end
    if (open) turns++;

    // stage 2: a fill refused by the slot rule, a root step refused its t_best write, a
    // flush clear
    if (u_tb.dut.g_lane[0].u_lane.stage1_valid) begin
      if (u_tb.dut.g_lane[0].u_lane.flush_clear) begin
        count(u_tb.dut.g_lane[0].u_lane.stage1_step.context_index, FLUSH);
      end else if (u_tb.dut.g_lane[0].u_lane.fill_release) begin
        count(u_tb.dut.g_lane[0].u_lane.stage1_step.context_index, SLOT_RULE);
      end else if (u_tb.dut.g_lane[0].u_lane.root_refused
                   && squash_cause[u_tb.dut.g_lane[0].u_lane.stage1_step.context_index] == COMMITTED) begin
        squash_cause[u_tb.dut.g_lane[0].u_lane.stage1_step.context_index] = T_BEST;
      end
    end

    // stage 6: the bank's answer
    hold_seen = {hold_seen[0], u_tb.dut.u_xbar.flush_hold};
    if (u_tb.dut.g_lane[0].u_lane.stage5_valid) begin
      if (u_tb.dut.g_lane[0].u_lane.flush_clear) begin
        count(u_tb.dut.g_lane[0].u_lane.stage5_step.context_index, FLUSH);
      end else if (u_tb.dut.g_lane[0].u_lane.answer.miss) begin
        count(u_tb.dut.g_lane[0].u_lane.stage5_step.context_index, MISS);
      end else if (!u_tb.dut.g_lane[0].u_lane.answer.hit) begin
        if (!u_tb.dut.u_xbar.stage6_served[0]) begin
          count(u_tb.dut.g_lane[0].u_lane.stage5_step.context_index, hold_seen[1] ? FLUSH : BANK);
        end else begin
          count(u_tb.dut.g_lane[0].u_lane.stage5_step.context_index, RETRY);
        end
      end
    end

    // stage 12: commit or squash of a step that the bank served
    if (u_tb.dut.g_lane[0].u_lane.carry_valid[4] && u_tb.dut.g_lane[0].u_lane.answer12.hit) begin
      if (u_tb.dut.g_lane[0].u_lane.flush_clear) begin
        count(u_tb.dut.g_lane[0].u_lane.step12.context_index, FLUSH);
      end else if (u_tb.dut.g_lane[0].u_lane.commit12) begin
        count(u_tb.dut.g_lane[0].u_lane.step12.context_index, COMMITTED);
      end else if (u_tb.dut.g_lane[0].u_lane.squash12) begin
        // a squash with no cause from stages 1 and 2 is a level-2 step's lost late read
        count(u_tb.dut.g_lane[0].u_lane.step12.context_index,
              squash_cause[u_tb.dut.g_lane[0].u_lane.step12.context_index] == COMMITTED
              ? ROW_B_ADMIT : squash_cause[u_tb.dut.g_lane[0].u_lane.step12.context_index]);
      end else begin
        count(u_tb.dut.g_lane[0].u_lane.step12.context_index, LEAF_QUEUE);
      end
    end

    // contexts that hold a ray, and leaves that leave the lane
    if (open) begin
      holding = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (u_tb.dut.g_lane[0].u_lane.u_contexts.state[c] != 3'd0) holding++;
      end
      holding_sum += holding;
      if (u_tb.dut.g_lane[0].u_lane.leaf_valid && u_tb.dut.g_lane[0].u_lane.leaf_ready) leaves++;
      if (u_tb.dut.g_lane[0].u_lane.commit12 && u_tb.dut.g_lane[0].u_lane.leaf_step) begin
        burst[u_tb.dut.g_lane[0].u_lane.step_count_out]++;
      end
      if (!u_tb.dut.u_setup.advance) begin
        stalled_cycles++;
      end else if (u_tb.dut.u_setup.step_end) begin
        step_ends++;
        if (u_tb.dut.u_setup.ray_enter) step_entered++;
        else if (u_tb.dut.u_setup.head_valid) step_frame_wait++;
        else step_queue_empty++;
      end
      if (|(u_tb.dut.leaf_valid & u_tb.dut.leaf_ready)) secant_taken++;
    end
  end

  // Prints the table of the window; the steps of every turn in the window have resolved
  // once 16 cycles have passed after stop(). Check: the outcomes add up to the turns.
  task automatic report(input string figure);
    longint total;
    repeat (16) @(posedge clk);
    total = 0;
    $display("losses %s: lane 0, %0d issue turns (cycles) in the window", figure, turns);
    for (int k = 0; k < OUTCOMES; k++) begin
      total += counts[k];
      $display("losses %s: %-52s %7d  %6.2f%%", figure, outcome_name[k], counts[k],
               100.0 * real'(counts[k]) / real'(turns));
    end
    if (total != turns) begin
      $display("BENCH FAIL losses %s: outcomes add up to %0d, not the window's %0d turns", figure, total, turns);
      dmt_tb_pkg::bench_stop();
    end
    $display("FIGURE %s_committed_share %0.4f", figure, real'(counts[COMMITTED]) / real'(turns));
    $display("FIGURE %s_admitted_rays_per_cycle %0.4f", figure, real'(admitted) / real'(turns));
    $display("FIGURE %s_root_steps_per_cycle %0.4f", figure, real'(root_steps) / real'(turns));
    $display("FIGURE %s_contexts_holding_a_ray %0.2f", figure, real'(holding_sum) / real'(turns));
    $display("FIGURE %s_leaves_per_cycle %0.4f", figure, real'(leaves) / real'(turns));
    $display("losses %s: committed level-2 steps by leaves sent, 0 to 4: %0d %0d %0d %0d %0d",
             figure, burst[0], burst[1], burst[2], burst[3], burst[4]);
    $display("losses %s: setup step ends %0d: ray entered %0d, head waits for its frame %0d, queue empty %0d; stalled %0d cycles",
             figure, step_ends, step_entered, step_frame_wait, step_queue_empty, stalled_cycles);
    $display("FIGURE %s_setup_occupancy %0.4f", figure, real'(step_entered) / (real'(turns) / 5.0));
    $display("FIGURE %s_secant_occupancy %0.4f", figure, real'(secant_taken) / (real'(turns) / 2.0));
  endtask

endmodule
