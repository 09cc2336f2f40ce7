--- a/tb/dmt_tb.sv
+++ b/tb/dmt_tb.sv
@@ -1,7 +1,8 @@
 // Self-checking top-level bench of the DMT block. It drives the block from its ports only:
 // rays from the model's vectors on the request link, an L1 model on the L1 link, the
 // register port on rclk, and a scoreboard that checks every record by ray id against the
-// model. One run a call, chosen by +test=NAME (+seed=N, +period_ns=P for clk).
+// model. STATUS is polled throughout and each read checked against the rays in the block.
+// One run a call, chosen by +test=NAME (+seed=N, +period_ns=P for clk).
 module dmt_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -232,6 +233,249 @@
   end
 
   // ------------------------------------------------------------------------------------------
+  // STATUS.idle
+  // ------------------------------------------------------------------------------------------
+
+  // Rays accepted (ray beats taken) and rays done (records taken, and rays lost in a reset of
+  // the clk domain) by the end of each cycle, for the last IDLE_HISTORY cycles. The pairing
+  // of beats is the block's own, so a beat of the wrong type is no ray.
+  localparam int IDLE_HISTORY = 1024;
+
+  // a run whose block held a ray this long at a stretch must judge a read busy
+  localparam int IDLE_STRETCH = 1000;
+
+  longint       idle_accepted = 0;
+  longint       idle_done = 0;
+  longint       idle_accepted_at [IDLE_HISTORY];
+  longint       idle_done_at [IDLE_HISTORY];
+  bit           idle_expects_triangle = 1'b0;
+  longint       idle_busy_from = -1;
+  longint       idle_longest_busy = 0;
+
+  // cycles with a record taken and a ray beat taken together, and the last of them
+  int           idle_handovers = 0;
+  longint       idle_handover_cycle = -1;
+
+  // last cycle with rst_n low, and whether each cycle of the history ended with it low
+  longint       idle_reset_cycle = 0;
+  bit           idle_reset_at [IDLE_HISTORY];
+
+  always @(posedge clk) begin
+    bit ray_taken;
+    bit record_taken;
+    ray_taken = 1'b0;
+    record_taken = 1'b0;
+    if (!rst_n) begin
+      idle_expects_triangle = 1'b0;
+      idle_done = idle_accepted;
+      idle_reset_cycle = cycle;
+    end else begin
+      if (req_valid === 1'b1 && req_ready === 1'b1) begin
+        if (!idle_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_RAY) begin
+          ray_taken = 1'b1;
+          idle_expects_triangle = 1'b1;
+        end else if (idle_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_TRIANGLE) begin
+          idle_expects_triangle = 1'b0;
+        end
+      end
+      record_taken = hit_valid === 1'b1 && hit_ready === 1'b1;
+    end
+    if (ray_taken) begin
+      idle_accepted++;
+    end
+    if (record_taken) begin
+      idle_done++;
+    end
+    if (ray_taken && record_taken) begin
+      idle_handovers++;
+      idle_handover_cycle = cycle;
+    end
+    idle_accepted_at[int'(cycle % IDLE_HISTORY)] = idle_accepted;
+    idle_done_at[int'(cycle % IDLE_HISTORY)] = idle_done;
+    idle_reset_at[int'(cycle % IDLE_HISTORY)] = !rst_n;
+
+    if (idle_accepted > idle_done) begin
+      if (idle_busy_from < 0) begin
+        idle_busy_from = cycle;
+      end
+      if (cycle - idle_busy_from + 1 > idle_longest_busy) begin
+        idle_longest_busy = cycle - idle_busy_from + 1;
+      end
+    end else begin
+      idle_busy_from = -1;
+    end
+  end
+
+  // Whether the L1 model had a request outstanding during each cycle, taken at the falling
+  // edge, after the model has counted the requests and responses of the rising edge.
+  bit           idle_l1_waiting_at [IDLE_HISTORY];
+
+  always @(negedge clk) begin
+    idle_l1_waiting_at[int'(cycle % IDLE_HISTORY)] = u_l1.outstanding != 0;
+  end
+
+  // rays in the block during cycle c: accepted before it and not done before it
+  function automatic longint idle_in_block(input longint c);
+    return idle_accepted_at[int'((c - 1) % IDLE_HISTORY)] - idle_done_at[int'((c - 1) % IDLE_HISTORY)];
+  endfunction
+
+  // of those, the rays accepted at least two cycles before cycle c
+  function automatic longint idle_in_block_old(input longint c);
+    return idle_accepted_at[int'((c - 2) % IDLE_HISTORY)] - idle_done_at[int'((c - 1) % IDLE_HISTORY)];
+  endfunction
+
+  // Every STATUS read, the poller's and the runs' own, is judged on the cycles in which the
+  // block samples it. The request crosses into clk through a two-flop synchroniser, so the
+  // access cycle follows the second or the third clk edge after the rclk edge that first sees
+  // reg_req high. Idle falls in the second cycle after a ray's acceptance and rises in the
+  // third after the last record. A read must thus give 0 when in both those cycles a ray
+  // accepted at least two cycles before was still in the block, and also when rays were in
+  // the block in every cycle from the one before the window to its end (a record and the next
+  // ray's acceptance close together). It must give 1 when no ray was in the block from two
+  // cycles before the window to its end. Other reads are not judged. A read that gives idle 1,
+  // or must give it, fails if the L1 model had a request outstanding in either cycle of the
+  // window, because a driver that stops clk at idle would lose the response.
+  //
+  // Reads near a reset are judged by the same rule. The first clk edge with rst_n low loads
+  // status_idle with 1 and ends every ray, the one whose record transfers at that edge
+  // included, so the count shows the block empty from the next cycle on. An access that has
+  // not given its data by then is made again after the reset, once the rclk domain lets the
+  // request through and the clk domain has left reset (the register driver sees it anew), so
+  // no window may hold a cycle of the reset.
+  int           idle_busy_reads = 0;
+  int           idle_handover_reads = 0;
+  int           idle_idle_reads = 0;
+  int           idle_open_reads = 0;
+  int           idle_l1_reads = 0;
+
+  task automatic judge_status_read(input longint raised, input longint seen, input longint acked,
+                                   input logic [31:0] data);
+    longint first;
+    longint last;
+    bit     old_throughout;
+    bit     held_throughout;
+    bit     empty_throughout;
+    first = seen + 2;
+    last = seen + 3;
+    if (cycle - first + 8 > IDLE_HISTORY) begin
+      idle_open_reads++;
+      return;
+    end
+    if (acked <= last) begin
+      $display("BENCH FAIL idle: STATUS read raised at cycle %0d acknowledged at cycle %0d, before its access in cycle %0d or %0d",
+               raised, acked, first, last);
+      bench_stop();
+    end
+    for (longint c = first; c <= last; c++) begin
+      if (idle_reset_at[int'(c % IDLE_HISTORY)]) begin
+        $display("BENCH FAIL idle: STATUS read raised at cycle %0d has its access in cycle %0d or %0d, with rst_n low at the end of cycle %0d",
+                 raised, first, last, c);
+        bench_stop();
+      end
+    end
+
+    old_throughout = 1'b1;
+    for (longint c = first; c <= last; c++) begin
+      old_throughout &= idle_in_block_old(c) > 0;
+    end
+    held_throughout = 1'b1;
+    for (longint c = first - 1; c <= last; c++) begin
+      held_throughout &= idle_in_block(c) > 0;
+    end
+    empty_throughout = 1'b1;
+    for (longint c = first - 2; c <= last; c++) begin
+      empty_throughout &= idle_in_block(c) == 0;
+    end
+
+    // L1 requests
+    if (data[1] === 1'b1 || empty_throughout) begin
+      idle_l1_reads++;
+      for (longint c = first; c <= last; c++) begin
+        if (idle_l1_waiting_at[int'(c % IDLE_HISTORY)]) begin
+          $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with an L1 request outstanding in cycle %0d",
+                   data, raised, first, last, c);
+          bench_stop();
+        end
+      end
+    end
+
+    if ((old_throughout || held_throughout) && data[1] !== 1'b0) begin
+      $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with %0d and %0d rays in the block then (last hand-over at cycle %0d)",
+               data, raised, first, last, idle_in_block(first), idle_in_block(last), idle_handover_cycle);
+      bench_stop();
+    end
+    if (empty_throughout && data[1] !== 1'b1) begin
+      $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with no ray in the block from cycle %0d on",
+               data, raised, first, last, first - 2);
+      bench_stop();
+    end
+    if (old_throughout) begin
+      idle_busy_reads++;
+    end else if (held_throughout) begin
+      idle_handover_reads++;
+    end else if (empty_throughout) begin
+      idle_idle_reads++;
+    end else begin
+      idle_open_reads++;
+    end
+  endtask
+
+  always @(u_regs.accesses) begin
+    if (!u_regs.done_write && u_regs.done_address == REG_STATUS) begin
+      judge_status_read(u_regs.done_raise_cycle, u_regs.done_seen_cycle, u_regs.done_ack_cycle, u_regs.done_data);
+    end
+  end
+
+  // The poller reads STATUS back to back from the first reset's end. It waits a moment after
+  // each falling edge of rclk, so that an access that a run raises on that edge takes the port
+  // first, and it raises nothing while a run's access waits or the block is in reset.
+  bit           idle_poll_on = 1'b0;
+  bit           idle_poll_reading = 1'b0;
+
+  initial begin
+    logic [31:0] data;
+    forever begin
+      @(negedge rclk);
+      #0.05;
+      if (idle_poll_on && rst_n === 1'b1 && !u_regs.port_busy && u_regs.port_waiting == 0) begin
+        idle_poll_reading = 1'b1;
+        u_regs.raise(1'b0, REG_STATUS, '0);
+        u_regs.complete(u_regs.ack_timeout, data);
+        idle_poll_reading = 1'b0;
+      end
+    end
+  end
+
+  // Stops the poller once its read in flight is done, for cases that time the port themselves.
+  task automatic idle_poll_stop();
+    idle_poll_on = 1'b0;
+    wait (!idle_poll_reading);
+  endtask
+
+  // Reads of each kind at the end of the run. Every run begins and ends with the block empty,
+  // so it must judge a read idle; a run that held a ray for IDLE_STRETCH cycles at a stretch
+  // must judge one busy.
+  task automatic report_idle_reads();
+    // the run's last read is judged once its access has ended
+    @(posedge clk);
+    $display("idle reads: %0d judged busy, %0d judged busy across a hand-over, %0d judged idle, %0d not judged; rays in the block for at most %0d cycles in a row",
+             idle_busy_reads, idle_handover_reads, idle_idle_reads, idle_open_reads, idle_longest_busy);
+    $display("idle reads: %0d giving or judged idle 1 checked against the L1 model, with no request outstanding", idle_l1_reads);
+    if (idle_idle_reads == 0) begin
+      $display("BENCH FAIL idle: no STATUS read could be judged idle");
+      bench_stop();
+    end
+    if (idle_busy_reads + idle_handover_reads == 0) begin
+      if (idle_longest_busy >= IDLE_STRETCH) begin
+        $display("BENCH FAIL idle: no STATUS read could be judged busy, with rays in the block for %0d cycles in a row",
+                 idle_longest_busy);
+        bench_stop();
+      end
+      $display("idle reads: none could be judged busy; the block never held a ray for %0d cycles in a row", IDLE_STRETCH);
+    end
+  endtask
+
+  // ------------------------------------------------------------------------------------------
   // Common steps
   // ------------------------------------------------------------------------------------------
 
@@ -402,6 +646,7 @@
     end
     repeat (100) @(posedge clk);
     u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "STATUS at the end of the run");
+    report_idle_reads();
     if (u_l1.outstanding != 0) begin
       $display("BENCH FAIL %0d L1 requests still outstanding at the end of the run", u_l1.outstanding);
       bench_stop();
@@ -629,6 +874,39 @@
       end
     join
     wait_all_records();
+    flush_empty();
+  endtask
+
+  // flush, last part. Case: CONTROL.flush on an empty block, then STATUS read until
+  // flush_busy reads 0 and once more. Check: every read gives idle 1 and is judged idle.
+  task automatic flush_empty();
+    int          polls;
+    int          idle_before;
+    logic [31:0] data;
+    repeat (8) @(posedge clk);
+    idle_poll_stop();
+    u_l1.tracking = 1'b0;
+    u_l1.forget_lines();
+    u_regs.write(REG_CONTROL, CONTROL_FLUSH);
+    idle_before = idle_idle_reads;
+    polls = 0;
+    do begin
+      u_regs.read(REG_STATUS, data);
+      polls++;
+      if (data[1] !== 1'b1 || polls > 1000) begin
+        $display("BENCH FAIL idle, flush on an empty block: STATUS read %0d after the write gives %h", polls, data);
+        bench_stop();
+      end
+    end while (data[0] !== 1'b0);
+    u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "idle, flush on an empty block: STATUS after flush_busy fell");
+    @(posedge clk);
+    if (idle_idle_reads != idle_before + polls + 1) begin
+      $display("BENCH FAIL idle, flush on an empty block: %0d of %0d STATUS reads judged idle", idle_idle_reads - idle_before, polls + 1);
+      bench_stop();
+    end
+    u_l1.tracking = 1'b1;
+    idle_poll_on = 1'b1;
+    $display("idle, flush on an empty block: flush_busy 0 at read %0d after the write, idle 1 in each of %0d reads", polls, polls + 1);
   endtask
 
   // steplimit. Case: STEP_LIMIT = meta[5] before any ray. Check: STEP_LIMIT reads back; each
@@ -761,6 +1039,253 @@
     u_regs.expect_read(REG_RAYS_OUT, 32'(u_board.rays_accepted), '1, "RAYS_OUT past 2^16");
   endtask
 
+  // special, after the counter rounds: STATUS.idle in four cases, on the rays that end in
+  // setup (status bad_ray, degenerate or range in the model's records), which no lane holds
+  // and which come back within a few cycles.
+  localparam int IDLE_STALL = 200;
+  localparam int IDLE_SWEEP = 48;
+  localparam int IDLE_OFFSETS = 24;
+
+  task automatic setup_ended_rays(output int ids [$]);
+    ids.delete();
+    for (int id = 0; id < rays; id++) begin
+      if (record_status(u_board.expected_first[id]) inside {dmt_pkg::STATUS_BAD_RAY, dmt_pkg::STATUS_DEGENERATE,
+                                                            dmt_pkg::STATUS_RANGE}) begin
+        ids.push_back(id);
+      end
+    end
+    if (ids.size() < 2) begin
+      $display("BENCH FAIL idle: the vectors hold %0d rays that end in setup, the cases need 2", ids.size());
+      bench_stop();
+    end
+  endtask
+
+  // Reads STATUS once every record is back and four cycles have passed; idle must be 1.
+  task automatic expect_idle_after_records(input string what);
+    logic [31:0] data;
+    wait_all_records();
+    repeat (4) @(posedge clk);
+    u_regs.read(REG_STATUS, data);
+    if (data[1] !== 1'b1) begin
+      $display("BENCH FAIL idle, %s: STATUS reads %h after the last record, cycle %0d", what, data, cycle);
+      bench_stop();
+    end
+  endtask
+
+  task automatic run_idle_cases();
+    int ids [$];
+    setup_ended_rays(ids);
+    watchdog_cycles = watchdog_cycles + 40000;
+    u_board.ready_low_percent = 0;
+    idle_queue(ids);
+    idle_held_beat(ids[0]);
+    idle_offsets(ids);
+    idle_handover(ids);
+  endtask
+
+  // Case: the rays back to back with hit_ready held low, until the request link has refused
+  // a beat for IDLE_STALL cycles, so that records wait in the egress and rays in the setup
+  // queue while no lane holds a ray; then hit_ready rises. Check: STATUS.idle reads 0 at the
+  // stop; every record; idle reads 1 after the last.
+  task automatic idle_queue(input int ids [$]);
+    int          stalled;
+    longint      start;
+    logic [31:0] data;
+    u_board.hold = 1'b1;
+    foreach (ids[k]) begin
+      u_board.rearm(ids[k], ids[k]);
+    end
+    u_requests.align();
+    fork
+      foreach (ids[k]) begin
+        u_requests.send_ray(ids[k], 0);
+      end
+      begin
+        stalled = 0;
+        start = cycle;
+        while (stalled < IDLE_STALL) begin
+          @(posedge clk);
+          stalled = (req_valid === 1'b1 && req_ready !== 1'b1) ? stalled + 1 : 0;
+          if (cycle - start > 5000) begin
+            $display("BENCH FAIL idle, setup queue: the request link took all %0d rays with hit_ready low", ids.size());
+            bench_stop();
+          end
+        end
+        u_regs.read(REG_STATUS, data);
+        $display("idle, setup queue: the link stopped at cycle %0d with %0d of %0d rays in the block and no record taken; STATUS reads %h",
+                 cycle, u_board.in_flight, ids.size(), data);
+        if (data[1] !== 1'b0) begin
+          $display("BENCH FAIL idle, setup queue: STATUS reads %h with %0d rays in the block and hit_ready low", data, u_board.in_flight);
+          bench_stop();
+        end
+        u_board.hold = 1'b0;
+      end
+    join
+    expect_idle_after_records("setup queue");
+  endtask
+
+  // Case: a ray beat, its triangle beat held back for IDLE_STALL cycles. Check: STATUS.idle
+  // reads 0 and RAYS_IN the pairs taken so far during the hold; idle reads 1 after the record.
+  task automatic idle_held_beat(input int id);
+    logic [31:0] data;
+    u_board.rearm(id, id);
+    u_requests.align();
+    u_requests.send_beat(u_requests.beats[u_requests.ray_beat[id]], 0);
+    repeat (IDLE_STALL) @(posedge clk);
+    u_regs.read(REG_STATUS, data);
+    if (data[1] !== 1'b0) begin
+      $display("BENCH FAIL idle, ray beat held: STATUS reads %h with the triangle beat of ray %0d held back", data, id);
+      bench_stop();
+    end
+    u_regs.expect_read(REG_RAYS_IN, 32'(u_board.rays_accepted), '1, "RAYS_IN with a ray beat held");
+    u_requests.align();
+    u_requests.send_beat(u_requests.beats[u_requests.triangle_beat[id]], 0);
+    expect_idle_after_records("ray beat held");
+    $display("idle, ray beat held: STATUS idle 0 for %0d cycles without the triangle beat, 1 after the record", IDLE_STALL);
+  endtask
+
+  // Case: with the poller stopped, IDLE_SWEEP single rays into an empty block. In round k the
+  // ray beat is offered k clk cycles after a falling edge of rclk and a STATUS read raised ten
+  // rclk cycles after that edge, so that the read's access falls from about two cycles before
+  // the acceptance to 45 after it. The record, held at the hit link, is then let go k modulo
+  // IDLE_OFFSETS cycles after another falling edge, with a read raised two rclk cycles after
+  // it, so that the access falls from before the record's transfer to after idle has risen.
+  // Check: every read against its window (the judge); the sweep judges reads of both kinds.
+  task automatic idle_offsets(input int ids [$]);
+    int          id;
+    int          busy_before;
+    int          idle_before;
+    logic [31:0] data;
+    idle_poll_stop();
+    @(posedge clk);
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    for (int round = 0; round < IDLE_SWEEP; round++) begin
+      id = ids[round % ids.size()];
+      u_board.rearm(id, id);
+      u_board.hold = 1'b1;
+      repeat (8) @(posedge clk);
+      @(negedge rclk);
+      fork
+        begin
+          repeat (10) @(negedge rclk);
+          u_regs.raise(1'b0, REG_STATUS, '0);
+          u_regs.complete(u_regs.ack_timeout, data);
+        end
+        begin
+          repeat (round) @(posedge clk);
+          u_requests.align();
+          u_requests.send_ray(id, 0);
+        end
+      join
+
+      while (hit_valid !== 1'b1) begin
+        @(posedge clk);
+      end
+      repeat (4) @(posedge clk);
+      @(negedge rclk);
+      fork
+        begin
+          repeat (2) @(negedge rclk);
+          u_regs.raise(1'b0, REG_STATUS, '0);
+          u_regs.complete(u_regs.ack_timeout, data);
+        end
+        begin
+          repeat (round % IDLE_OFFSETS + 1) @(posedge clk);
+          u_board.hold = 1'b0;
+        end
+      join
+      wait_records(id, id);
+    end
+
+    // the judge counts the last read once its access has ended
+    @(posedge clk);
+    $display("idle, offsets: %0d single rays, %0d reads judged busy and %0d judged idle",
+             IDLE_SWEEP, idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);
+    if (idle_busy_reads + idle_handover_reads == busy_before || idle_idle_reads == idle_before) begin
+      $display("BENCH FAIL idle, offsets: the sweep judged no read busy or none idle");
+      bench_stop();
+    end
+    idle_poll_on = 1'b1;
+  endtask
+
+  // Case: with the poller stopped, a chain of IDLE_SWEEP rays, each held at the hit link until
+  // the ray beat of the next is taken in the cycle in which its record transfers (hit_ready and
+  // the beat both from the same falling edge of clk). A STATUS read is raised two rclk cycles
+  // after a falling edge of rclk, and the hand-over comes 2 to IDLE_OFFSETS + 1 clk cycles
+  // after that edge, so that the read's access falls before, at and after the hand-over.
+  // Check: each record and ray beat in one cycle; every read gives idle 0, since a ray is in
+  // the block throughout; idle reads 1 after the last record.
+  task automatic idle_handover(input int ids [$]);
+    int          next_id;
+    int          handovers;
+    longint      offset;
+    longint      offset_min;
+    longint      offset_max;
+    logic [31:0] data;
+    idle_poll_stop();
+    u_board.hold = 1'b1;
+    u_board.rearm(ids[0], ids[0]);
+    send_rays(ids[0], ids[0], 0);
+    offset_min = 64'h7FFF_FFFF_FFFF_FFFF;
+    offset_max = -offset_min;
+
+    for (int round = 0; round < IDLE_SWEEP; round++) begin
+      next_id = ids[(round + 1) % ids.size()];
+      while (hit_valid !== 1'b1) begin
+        @(posedge clk);
+      end
+      repeat (8) @(posedge clk);
+      u_board.rearm(next_id, next_id);
+      handovers = idle_handovers;
+
+      @(negedge rclk);
+      fork
+        begin
+          repeat (2) @(negedge rclk);
+          u_regs.raise(1'b0, REG_STATUS, '0);
+          u_regs.complete(u_regs.ack_timeout, data);
+        end
+        begin
+          // hit_ready follows hold at the next falling edge, where the ray beat starts
+          repeat (round % IDLE_OFFSETS + 1) @(posedge clk);
+          u_board.hold = 1'b0;
+          fork
+            begin
+              u_requests.align();
+              u_requests.send_ray(next_id, 0);
+            end
+            begin
+              @(negedge clk);
+              @(posedge clk);
+              u_board.hold = 1'b1;
+            end
+          join
+        end
+      join
+
+      if (idle_handovers != handovers + 1) begin
+        $display("BENCH FAIL idle, hand-over %0d: the record and the ray beat of ray %0d were not taken in one cycle (cycle %0d)",
+                 round, next_id, cycle);
+        bench_stop();
+      end
+      offset = idle_handover_cycle - (u_regs.done_seen_cycle + 2);
+      offset_min = offset < offset_min ? offset : offset_min;
+      offset_max = offset > offset_max ? offset : offset_max;
+      if (data[1] !== 1'b0) begin
+        $display("BENCH FAIL idle, hand-over %0d: STATUS reads %h, its access in cycle %0d or %0d, with the hand-over to ray %0d at cycle %0d",
+                 round, data, u_regs.done_seen_cycle + 2, u_regs.done_seen_cycle + 3, next_id, idle_handover_cycle);
+        bench_stop();
+      end
+    end
+    $display("idle, hand-over: %0d hand-overs, from %0d to %0d cycles after the access of a STATUS read, each read idle 0",
+             IDLE_SWEEP, offset_min, offset_max);
+
+    u_board.hold = 1'b0;
+    expect_idle_after_records("hand-over");
+    idle_poll_on = 1'b1;
+  endtask
+
   // evict. Case: three lines in every set of every bank, visited in meta[5] rounds of
   // meta[6] rays, one ray a set in each round, in the order of the vectors (A B A C A B C A),
   // with random gaps, L1 latencies and hit_ready; the bench keeps each set's ways by the rule
@@ -1188,11 +1713,14 @@
 
   // reset. Case: rst_n falls in mid-traffic with misses outstanding and a beat offered; the
   // lost rays are offered again from the release on, and an ID read is raised in the first
-  // rclk cycle after the rclk domain leaves reset. Then rst_n rises once with rclk stopped and
-  // once with clk stopped. Check: outputs low in reset; no responses to old requests (the L1
-  // model drops them, so a block that waits for them hangs); the first beat accepted within
-  // three edges of the release of the clk domain; no acknowledge while a domain is held in
-  // reset; every ray id answered; the block works after each reset.
+  // rclk cycle after the rclk domain leaves reset. Then rst_n rises three times with rclk
+  // stopped, the last two with rays sent meanwhile, and once with clk stopped. Check: outputs
+  // low in reset; no responses to old requests (the L1 model drops them, so a block that waits
+  // for them hangs); the first beat accepted within three edges of the release of the clk
+  // domain; no acknowledge while a domain is held in reset; every ray id answered; the block
+  // works after each reset. The STATUS poller stands still from before each reset to the
+  // register accesses that follow it, which the case times itself. Then STATUS reads near a
+  // reset (reset_idle_reads).
   task automatic run_reset();
     int          reset_after;
     int          again;
@@ -1206,11 +1734,14 @@
     fork
       send_rays(0, rays - 1, 2);
       begin
-        while (u_board.rays_accepted < reset_after || u_l1.outstanding < 2) begin
+        while (u_board.rays_accepted < reset_after || u_l1.outstanding < 2 || idle_poll_on || idle_poll_reading) begin
           if (next_ray >= rays) begin
             $display("BENCH FAIL reset: all rays sent before %0d were in the block with misses outstanding", reset_after);
             bench_stop();
           end
+          if (u_board.rays_accepted >= reset_after) begin
+            idle_poll_on = 1'b0;
+          end
           @(posedge clk);
         end
         @(negedge clk);
@@ -1252,11 +1783,13 @@
           $display("BENCH FAIL reset: ID read in the first rclk cycle after reset gives %h", data);
           bench_stop();
         end
+        idle_poll_on = 1'b1;
       end
     join
     wait_all_records();
 
     // rclk stopped while rst_n rises: the clk domain runs, the register request waits
+    idle_poll_stop();
     pulse_reset();
     rclk_running = 1'b0;
     if (rclk) begin
@@ -1280,6 +1813,10 @@
       bench_stop();
     end
 
+    // the same with rays sent meanwhile, their records held and then back
+    reset_rclk_alone(1'b0);
+    reset_rclk_alone(1'b1);
+
     // clk stopped while rst_n rises: the rclk domain runs, no acknowledge, req_ready low
     pulse_reset();
     clk_running = 1'b0;
@@ -1303,6 +1840,9 @@
       bench_stop();
     end
     expect_ready_within(8, "clk stopped");
+    idle_poll_on = 1'b1;
+
+    reset_idle_reads();
 
     // the block still works: the first rays once more
     again = rays < 8 ? rays : 8;
@@ -1311,6 +1851,274 @@
     wait_all_records();
   endtask
 
+  // reset, rclk domain alone. Case: rst_n rises with rclk stopped, so that only the rclk domain
+  // stays in reset, and two rays are sent; a STATUS read is raised before rclk starts again.
+  // Their records are held at the hit link, the first offered for 200 cycles before the read,
+  // or all back before it. Check: the read is judged against the bench's count, busy (idle 0)
+  // with the records held and idle (idle 1) with them back.
+  task automatic reset_rclk_alone(input bit records_back);
+    int          count;
+    int          busy_before;
+    int          idle_before;
+    logic [31:0] data;
+    count = rays < 2 ? rays : 2;
+    pulse_reset();
+    rclk_running = 1'b0;
+    if (rclk) begin
+      @(negedge rclk);
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+    expect_ready_within(8, "rclk stopped, rays sent");
+
+    // rays while the rclk domain is in reset
+    u_board.hold = !records_back;
+    u_board.rearm(0, count - 1);
+    send_rays(0, count - 1, 0);
+    if (records_back) begin
+      wait_records(0, count - 1);
+    end else begin
+      while (hit_valid !== 1'b1) begin
+        @(posedge clk);
+      end
+      repeat (200) @(posedge clk);
+    end
+    repeat (40) @(posedge clk);
+
+    // first read after the rclk domain's release
+    busy_before = idle_busy_reads;
+    idle_before = idle_idle_reads;
+    u_regs.raise(1'b0, REG_STATUS, '0);
+    rclk_running = 1'b1;
+    u_regs.complete(u_regs.ack_timeout, data);
+    @(posedge clk);
+    $display("idle, rclk stopped at reset: %0d rays sent, records %s, first STATUS read %h at cycle %0d",
+             count, records_back ? "back" : "held", data, cycle);
+    if (records_back ? idle_idle_reads != idle_before + 1 : idle_busy_reads != busy_before + 1) begin
+      $display("BENCH FAIL idle, rclk stopped at reset: the first STATUS read after the rclk domain's release, %h, was not judged %s",
+               data, records_back ? "idle" : "busy");
+      bench_stop();
+    end
+    u_board.hold = 1'b0;
+    wait_records(0, count - 1);
+  endtask
+
+  // STATUS reads near a reset, with the poller stopped: reads raised 0 to IDLE_RESET_LEADS - 1
+  // clk cycles before rst_n falls, which is longer than an access takes; reads raised at the
+  // first to the IDLE_RESET_EDGES-th falling edge of rclk after the fall, from inside the reset
+  // to about four rclk cycles after its release; a ray beat whose triangle beat comes after a
+  // reset; and a read raised while the clk domain alone is held in reset. Each reset but the
+  // ray beat's ends IDLE_RESET_RAYS rays, one of them by a record at the first edge in reset.
+  localparam int IDLE_RESET_LEADS = 32;
+  localparam int IDLE_RESET_EDGES = 8;
+  localparam int IDLE_RESET_RAYS = 3;
+
+  task automatic reset_idle_reads();
+    int busy_before;
+    int idle_before;
+    int records_before;
+    watchdog_cycles = watchdog_cycles + 60000;
+    idle_poll_stop();
+    u_board.ready_low_percent = 0;
+    records_before = u_board.reset_records;
+
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    for (int lead = 0; lead < IDLE_RESET_LEADS; lead++) begin
+      reset_read_in_flight(lead);
+    end
+    $display("idle, reads before a reset: %0d judged busy (answered from an access before the fall), %0d judged idle (access made again after the reset)",
+             idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);
+    if (idle_busy_reads + idle_handover_reads == busy_before || idle_idle_reads == idle_before) begin
+      $display("BENCH FAIL idle, reads before a reset: the sweep judged no read busy or none idle");
+      bench_stop();
+    end
+
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    for (int edges = 1; edges <= IDLE_RESET_EDGES; edges++) begin
+      reset_read_raised_after(edges, 1'b0);
+      reset_read_raised_after(edges, 1'b1);
+    end
+    $display("idle, reads after a fall of rst_n: %0d judged busy, %0d judged idle",
+             idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);
+
+    reset_split_ray();
+    reset_clk_alone_read();
+    $display("idle, reset: %0d records taken at the first edge in reset", u_board.reset_records - records_before);
+    u_board.ready_low_percent = 20;
+    idle_poll_on = 1'b1;
+  endtask
+
+  // Sends rays 0 to IDLE_RESET_RAYS - 1 with their records held at the hit link, and returns
+  // once a record waits there.
+  task automatic reset_fill();
+    u_board.hold = 1'b1;
+    u_board.rearm(0, IDLE_RESET_RAYS - 1);
+    send_rays(0, IDLE_RESET_RAYS - 1, 0);
+    while (hit_valid !== 1'b1) begin
+      @(posedge clk);
+    end
+    repeat (8) @(posedge clk);
+  endtask
+
+  // Lets the waiting record go as rst_n falls, holds both domains in reset for four rclk
+  // cycles and releases them, with clk stopped from before the release where stop_clk is
+  // set. Check: the record transfers at the first edge in reset and the scoreboard counts it.
+  // Returns the cycle of that edge.
+  task automatic reset_with_record(input bit stop_clk, output longint fall);
+    int records_before;
+    records_before = u_board.reset_records;
+    @(posedge clk);
+    u_board.hold = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b0;
+    fall = cycle;
+    repeat (4) @(posedge rclk);
+    if (stop_clk) begin
+      clk_running = 1'b0;
+      if (clk) begin
+        @(negedge clk);
+      end
+      #1.0;
+    end else begin
+      @(negedge clk);
+    end
+    rst_n = 1'b1;
+    if (u_board.reset_records != records_before + 1 || u_board.reset_record_cycle != fall) begin
+      $display("BENCH FAIL reset: no record counted at the first edge in reset, cycle %0d, with one offered and hit_ready high",
+               fall);
+      bench_stop();
+    end
+  endtask
+
+  // Fails unless the last STATUS read was judged as expected: busy (idle 0) or idle (idle 1).
+  task automatic expect_judged(input string what, input int busy_before, input int idle_before,
+                               input bit idle);
+    @(posedge clk);
+    if (idle ? idle_idle_reads != idle_before + 1
+             : idle_busy_reads + idle_handover_reads != busy_before + 1) begin
+      $display("BENCH FAIL idle, %s: the STATUS read raised at cycle %0d, its access after the rclk edge of cycle %0d, gave %h and was not judged %s",
+               what, u_regs.done_raise_cycle, u_regs.done_seen_cycle, u_regs.done_data, idle ? "idle" : "busy");
+      bench_stop();
+    end
+  endtask
+
+  // Sends the rays that the reset lost and waits for every record.
+  task automatic reset_refill();
+    send_unanswered_rays(0);
+    wait_all_records();
+  endtask
+
+  // Case: rays in the block, one record waiting, and a STATUS read raised lead clk cycles
+  // before rst_n falls, the record transferring at the first edge in reset. Check: the read
+  // is judged busy where the block answered it from an access before the fall, and idle where
+  // the access was made again after the reset.
+  task automatic reset_read_in_flight(input int lead);
+    int          busy_before;
+    int          idle_before;
+    longint      fall;
+    logic [31:0] data;
+    reset_fill();
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    @(negedge rclk);
+    u_regs.raise(1'b0, REG_STATUS, '0);
+    fork
+      u_regs.complete(u_regs.ack_timeout, data);
+      begin
+        repeat (lead) @(posedge clk);
+        reset_with_record(1'b0, fall);
+      end
+    join
+    expect_judged($sformatf("read %0d cycles before a reset", lead), busy_before, idle_before,
+                  u_regs.done_seen_cycle > fall);
+    reset_refill();
+  endtask
+
+  // Case: rays in the block, one record waiting that transfers at the first edge in reset,
+  // and a STATUS read raised at the given rclk falling edge after rst_n falls, within the
+  // reset or after its release; with_rays sends the lost rays again from the release on.
+  // Check: the read is judged idle, or busy with rays sent.
+  task automatic reset_read_raised_after(input int edges, input bit with_rays);
+    int          busy_before;
+    int          idle_before;
+    longint      fall;
+    logic [31:0] data;
+    string       what;
+    reset_fill();
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    fork
+      begin
+        reset_with_record(1'b0, fall);
+        if (with_rays) begin
+          send_unanswered_rays(0);
+        end
+      end
+      begin
+        @(negedge rst_n);
+        repeat (edges) @(negedge rclk);
+        u_regs.raise(1'b0, REG_STATUS, '0);
+        u_regs.complete(u_regs.ack_timeout, data);
+      end
+    join
+    what = $sformatf("read raised at falling edge %0d of rclk after rst_n fell", edges);
+    if (with_rays) begin
+      what = {what, ", rays sent at the release"};
+    end
+    expect_judged(what, busy_before, idle_before, !with_rays);
+    reset_refill();
+  endtask
+
+  // Case: a ray beat taken, rst_n falling before its triangle beat, which is sent once the
+  // rclk domain has left reset. Check: the triangle beat is dropped with ERROR.protocol and
+  // STATUS then reads idle 1, judged; the ray, sent whole, gets its record.
+  task automatic reset_split_ray();
+    int          busy_before;
+    int          idle_before;
+    logic [31:0] data;
+    u_board.rearm(0, 0);
+    u_requests.align();
+    u_requests.send_beat(u_requests.beats[u_requests.ray_beat[0]], 0);
+    repeat (20) @(posedge clk);
+    pulse_reset();
+    @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(posedge rclk);
+    u_requests.align();
+    u_requests.send_beat(u_requests.beats[u_requests.triangle_beat[0]], 0);
+    repeat (8) @(posedge clk);
+    u_regs.expect_read(REG_ERROR, ERROR_PROTOCOL, '1, "ERROR after a triangle beat that followed a reset");
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    u_regs.read(REG_STATUS, data);
+    expect_judged("triangle beat after a reset", busy_before, idle_before, 1'b1);
+    u_regs.write(REG_ERROR, ERROR_PROTOCOL);
+    send_rays(0, 0, 0);
+    wait_all_records();
+  endtask
+
+  // Case: rays in the block, one record waiting that transfers at the first edge in reset,
+  // clk stopped while rst_n rises and a STATUS read raised meanwhile, so that the block takes
+  // it in the first clk cycle out of reset. Check: the read is judged idle.
+  task automatic reset_clk_alone_read();
+    int          busy_before;
+    int          idle_before;
+    longint      fall;
+    logic [31:0] data;
+    reset_fill();
+    reset_with_record(1'b1, fall);
+    busy_before = idle_busy_reads + idle_handover_reads;
+    idle_before = idle_idle_reads;
+    u_regs.raise(1'b0, REG_STATUS, '0);
+    repeat (30) @(posedge rclk);
+    clk_running = 1'b1;
+    u_regs.complete(u_regs.ack_timeout, data);
+    expect_judged("read raised with clk stopped as rst_n rose", busy_before, idle_before, 1'b1);
+    reset_refill();
+  endtask
+
   // registers, on the protocol run's rays. Case: every register after reset, STEP_LIMIT
   // writes, writes to read-only registers, unmapped offsets, and the counters after the rays
   // with their records first held back. Check: each read against the interface document;
@@ -1426,7 +2234,8 @@
   //   b  one ray each on A B A B ..., then C D C A (triangles older than the newest), then E
   //      E' E, one frame on two lines
   //   c  runs of 2 on good and degenerate triangles (det zero, an infinite vertex), bad rays
-  //      among them
+  //      among them; then one ray of each triangle alone in the block, twice, so that each
+  //      frame engine forms every frame of the case
   //   d  two rounds: with hit_ready low, a pool of rays until the request link stops taking
   //      beats; the stuck beat is withdrawn and the ray beat of a new triangle offered in its
   //      place, then hit_ready rises; the pool's rays not taken follow
@@ -1439,7 +2248,8 @@
   //   h  on an empty cache with the L1's answers held, 48 rays that sleep in contexts 0 to 47;
   //      CONTROL.flush, which waits for their fills, and five rays that wait in setup's rows
   //      meanwhile; at the flush clear two of them are admitted in consecutive cycles
-  // Check: every record; records of rays that never enter a lane in acceptance order; at
+  // Check: every record; records of rays that never enter a lane in acceptance order; in the
+  // passes of case c, each pair taken alone in its pass's parity and on a new triangle; at
   // each stop of case d, every context and the queue of eight full; in case h, every ray in
   // the block and the flush still running when the L1 answers; the first beat after
   // the reset taken within 4 clk edges; RAYS_IN and RAYS_OUT since the reset; STEPS not below
@@ -1637,6 +2447,62 @@
       $display("BENCH FAIL frames, case c: no record from setup itself");
       bench_stop();
     end
+    frames_both_engines(first, last);
+  endtask
+
+  // Case c once more, on each frame engine. In the run of the case the new triangles take
+  // the engines in turn, so the engine of a given frame there depends on the parity of the
+  // cycle in which the case began, which the register accesses of the run before it shift.
+  // Here one ray of each triangle (not a bad ray) goes alone into an empty block, in two
+  // passes. In the first its pair is taken an even number of cycles after the first pass
+  // began, in the second an odd number. An empty block starts the frame a fixed time after
+  // the pair, and the engines start on cycles of opposite parity, so the two sends of a
+  // triangle reach different engines. Consecutive sends are on different triangles, so that
+  // each forms a new frame.
+  // Check: every record; each pair taken in its pass's parity and on a new triangle.
+  task automatic frames_both_engines(input int first, input int last);
+    int     ids [$];
+    bit     skip;
+    int     pairs;
+    longint start;
+    ids.delete();
+    for (int id = first; id <= last; id++) begin
+      skip = record_status(u_board.expected_first[id]) == dmt_pkg::STATUS_BAD_RAY;
+      foreach (ids[k]) begin
+        skip |= u_requests.beats[u_requests.triangle_beat[id]][447:64]
+                == u_requests.beats[u_requests.triangle_beat[ids[k]]][447:64];
+      end
+      if (!skip) begin
+        ids.push_back(id);
+      end
+    end
+    if (ids.size() < 2) begin
+      $display("BENCH FAIL frames, case c: %0d triangles to send alone, the passes need 2", ids.size());
+      bench_stop();
+    end
+
+    // the block empty before every send
+    start = cycle;
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (ids[k]) begin
+        wait_records(first, last);
+        repeat (8) @(posedge clk);
+        u_requests.align();
+        if (((cycle + 1 - start) % 2) != pass) begin
+          u_requests.align();
+        end
+        u_board.rearm(ids[k], ids[k]);
+        pairs = new_triangle_pairs;
+        u_requests.send_ray(ids[k], 0);
+        if ((u_board.accept_cycle[ids[k]] - start) % 2 != pass || new_triangle_pairs != pairs + 1) begin
+          $display("BENCH FAIL frames, case c: ray %0d alone taken at cycle %0d (pass %0d from cycle %0d), %0d new triangles",
+                   ids[k], u_board.accept_cycle[ids[k]], pass, start, new_triangle_pairs - pairs);
+          bench_stop();
+        end
+      end
+    end
+    wait_records(first, last);
+    $display("frames, case c: %0d triangles sent alone twice, an odd number of cycles apart", ids.size());
   endtask
 
   // Case d, one round: pool rays until the link stops, then the new triangle's rays.
@@ -2050,6 +2916,7 @@
     rst_n = 1'b1;
     release_cycle = cycle;
     read_lanes();
+    idle_poll_on = 1'b1;
     u_board.contexts_all = lanes * LANE_CONTEXTS;
 
     case (test_name)
@@ -2065,6 +2932,7 @@
       "special": begin
         run_special();
         run_bad_ray_rounds();
+        run_idle_cases();
       end
       "protocol":  run_protocol();
       "reset":     run_reset();
--- a/tb/dmt_tb_regs.sv
+++ b/tb/dmt_tb_regs.sv
@@ -23,12 +23,30 @@
   // rclk cycles that an access may wait for each edge of reg_ack
   int          ack_timeout = 64;
 
-  // core cycle at which the last request was raised
+  // core cycles of the last request: its raise, the first rclk edge that sees it, and the
+  // rclk edge that sees its reg_ack
   longint      raise_cycle = 0;
+  longint      seen_cycle = 0;
+  longint      ack_cycle = 0;
+  bit          seen = 1'b0;
+  bit          taken = 1'b0;
 
   // accesses completed
   int          accesses = 0;
 
+  // the last access completed, for the checks that watch accesses
+  logic        done_write = 1'b0;
+  logic [11:0] done_address = '0;
+  logic [31:0] done_data = '0;
+  longint      done_raise_cycle = 0;
+  longint      done_seen_cycle = 0;
+  longint      done_ack_cycle = 0;
+
+  // The bench's runs and its STATUS poller share the port. An access holds it from its raise
+  // to the fall of reg_ack; the poller raises nothing while an access of a run waits for it.
+  bit          port_busy = 1'b0;
+  int          port_waiting = 0;
+
   initial begin
     reg_req   = 1'b0;
     reg_we    = 1'b0;
@@ -36,15 +54,50 @@
     reg_wdata = '0;
   end
 
-  // Raises a request at once; called on a falling edge of rclk, or while rclk is stopped.
+  // Raises a request at once, or at the first falling edge of rclk with the port free; called
+  // on a falling edge of rclk, or while rclk is stopped.
   task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
+    if (port_busy) begin
+      port_waiting++;
+      while (port_busy) begin
+        @(negedge rclk);
+      end
+      port_waiting--;
+    end
+    port_busy   = 1'b1;
     reg_we      = write;
     reg_addr    = address;
     reg_wdata   = data;
     reg_req     = 1'b1;
     raise_cycle = cycle;
+    seen        = 1'b0;
+    taken       = 1'b0;
   endtask
 
+  // The rclk domain leaves reset at the second rclk edge after rst_n rises (interface, Reset),
+  // so a request can first be seen at the third. This matters where rclk is stopped as rst_n
+  // rises and a request waits for it. A request whose read data has not been taken when rst_n
+  // falls is served again after the reset, whatever the block did with it before, so it is
+  // seen anew.
+  int          edges_since_reset = 0;
+
+  always @(posedge rclk or negedge rst_n) begin
+    if (rst_n !== 1'b1) begin
+      edges_since_reset = 0;
+      if (!taken) begin
+        seen = 1'b0;
+      end
+    end else begin
+      if (edges_since_reset < 3) begin
+        edges_since_reset++;
+      end
+      if (reg_req === 1'b1 && !seen && edges_since_reset == 3) begin
+        seen = 1'b1;
+        seen_cycle = cycle;
+      end
+    end
+  end
+
   // Waits for reg_ack, takes reg_rdata, lowers the request and waits for reg_ack to fall.
   task automatic complete(input int timeout, output logic [31:0] data);
     int waited;
@@ -59,6 +112,8 @@
       end
     end while (reg_ack !== 1'b1);
     data = reg_rdata;
+    ack_cycle = cycle;
+    taken = 1'b1;
     @(negedge rclk);
     reg_req = 1'b0;
 
@@ -72,6 +127,13 @@
         bench_stop();
       end
     end while (reg_ack !== 1'b0);
+    done_write       = reg_we;
+    done_address     = reg_addr;
+    done_data        = data;
+    done_raise_cycle = raise_cycle;
+    done_seen_cycle  = seen_cycle;
+    done_ack_cycle   = ack_cycle;
+    port_busy        = 1'b0;
     accesses++;
   endtask
 
--- a/tb/dmt_tb_scoreboard.sv
+++ b/tb/dmt_tb_scoreboard.sv
@@ -44,6 +44,10 @@
   int           limit_records = 0;
   int           protocol_drops = 0;
 
+  // records taken at the first clk edge in reset, and the last of their cycles
+  int           reset_records = 0;
+  longint       reset_record_cycle = -1;
+
   // flush run: rays accepted from this cycle on, and records sent from this one on,
   // must equal the second image; earlier ones may equal either
   bit           second_image = 1'b0;
@@ -272,11 +276,21 @@
   initial begin
     logic [3:0] expected_type;
     int         pending_id;
+    bit         in_reset;
     expected_type = dmt_pkg::BEAT_RAY;
     pending_id = 0;
+    in_reset = 1'b0;
     forever begin
       @(posedge clk);
       if (!rst_n) begin
+        // hit_valid is a register, so a record offered as rst_n falls still transfers at the
+        // first edge in reset; it is checked here, before its ray could count as lost
+        if (!in_reset && hit_valid === 1'b1 && hit_ready === 1'b1) begin
+          check_record(hit_data);
+          reset_records++;
+          reset_record_cycle = cycle;
+        end
+
         // rays without a record are lost in reset
         expected_type = dmt_pkg::BEAT_RAY;
         for (int id = 0; id < ray_count; id++) begin
@@ -310,6 +324,7 @@
           protocol_drops++;
         end
       end
+      in_reset = !rst_n;
     end
   end
 
