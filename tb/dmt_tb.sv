// Self-checking top-level bench of the DMT block. It drives the block from its ports only:
// rays from the model's vectors on the request link, an L1 model on the L1 link, the
// register port on rclk, and a scoreboard that checks every record by ray id against the
// model. STATUS is polled throughout and each read checked against the rays in the block.
// One run a call, chosen by +test=NAME (+seed=N, +period_ns=P for clk).
module dmt_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_tb_pkg::*;

  // run selection
  string       test_name = "workload";
  int          seed = 1;
  real         clk_period_ns = 0.952;
  real         rclk_period_ns = 4.0;

  // clocks, each stoppable for the reset run, and the reset of both domains
  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  bit          clk_running = 1'b1;
  bit          rclk_running = 1'b1;
  logic        rst_n = 1'b1;

  // request link
  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;

  // hit link
  logic         hit_valid;
  logic         hit_ready;
  logic [127:0] hit_data;

  // L1 link
  logic         l1_req_valid;
  logic [47:0]  l1_req_data;
  logic         l1_rsp_valid;
  logic [511:0] l1_rsp_data;

  // register port
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // scan, held in functional mode
  logic         scan_en = 1'b0;
  logic [59:0]  scan_in = '0;
  logic [59:0]  scan_out;

  // clk edges since time zero, and the edge at which the first reset ended
  logic [63:0]  cycle = '0;
  longint       release_cycle = 0;

  // the block's outputs are judged once a clk edge has seen rst_n low
  logic         outputs_defined = 1'b0;
  int           reset_edges = 0;

  // vectors of the run, and the model's steps of each ray where the run has them
  logic [31:0]  meta [META_WORDS];
  logic [31:0]  ray_steps [MAX_RAYS];
  int           rays = 0;
  int           lanes = 0;

  // next ray id that send_rays offers
  int           next_ray = 0;

  // watchdog limit of the run
  longint       watchdog_cycles = 100000;

  // Forward-progress bound (DMT specification, Forward progress): the step limit in force and
  // the longest L1 latency of the run so far
  longint       step_limit_now = longint'(dmt_pkg::STEP_LIMIT_RESET);
  longint       latency_seen = 0;

  // +progress_bound=N replaces the bound, for the check's bad case (make bench-progress-bad)
  longint       bound_override = 0;

  // a second vector set that the run goes on with (+then=NAME)
  string        then_name = "";

  // STEPS at the end of the run: at least the model's sequential walk (DMT specification, Leaf
  // intersection), exactly where every ray stops at the step limit; negative where the run's
  // restarts make it unknown
  longint       steps_expected = -1;
  bit           steps_exact = 1'b0;

  dmt dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_data  (l1_rsp_data),
    .rclk         (rclk),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  dmt_tb_requests u_requests (
    .clk       (clk),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data)
  );

  dmt_tb_scoreboard u_board (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .outputs_defined (outputs_defined),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data)
  );

  dmt_tb_l1 u_l1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .outputs_defined (outputs_defined),
    .l1_req_valid    (l1_req_valid),
    .l1_req_data     (l1_req_data),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_data     (l1_rsp_data)
  );

  dmt_tb_regs u_regs (
    .rclk      (rclk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // cycle count
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset behaviour of the clk domain: req_ready, hit_valid and l1_req_valid low from the
  // second edge that sees rst_n low; req_ready 0 or 1 from then on
  always @(posedge clk) begin
    if (outputs_defined && req_ready !== 1'b0 && req_ready !== 1'b1) begin
      $display("BENCH FAIL req_ready is %b at cycle %0d", req_ready, cycle);
      bench_stop();
    end
    if (!rst_n) begin
      if (reset_edges >= 1 && (req_ready !== 1'b0 || hit_valid !== 1'b0 || l1_req_valid !== 1'b0)) begin
        $display("BENCH FAIL in reset at cycle %0d: req_ready %b hit_valid %b l1_req_valid %b",
                 cycle, req_ready, hit_valid, l1_req_valid);
        bench_stop();
      end
      outputs_defined <= 1'b1;
      reset_edges = reset_edges + 1;
    end else begin
      reset_edges = 0;
    end
  end

  // watchdog: a hung run ends here
  initial begin
    longint waited_cycles;
    waited_cycles = 0;
    forever begin
      #1000.0;
      waited_cycles = waited_cycles + longint'(1000.0 / clk_period_ns);
      if (waited_cycles > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: run %s still going after %0d cycles (%0d of %0d records, %0d L1 requests outstanding)",
                 test_name, waited_cycles, u_board.records, rays, u_l1.outstanding);
        bench_stop();
      end
    end
  end

  // Forward-progress bound in cycles from a ray's acceptance to its record, its wait for a
  // context left out, for step limit limit and longest L1 latency latency (DMT
  // specification, Forward progress). A ray takes at most min(limit, 21) steps: a root step,
  // at most four level-1 and sixteen level-2 steps.
  //   steps       S = min(limit, 21)
  //   residency   H = 2 x 13 x S              a resident leaves within S steps, each
  //                                           squashed at most once
  //   slot wait   W = ceil(64 / 13) x H + 13  at most 63 ready contexts ahead, 13 slots
  //   one step    T = 4 x (W + 13) + 2 x (latency + 18)
  //                                           an issue that is bounced; the held entry
  //                                           under the take pointer: its fill and its
  //                                           waiters' hits; an issue that misses; its
  //                                           fill behind at most 15 others and the wake;
  //                                           an issue that hits the kept way
  //   ray         400 + S x T + 500           setup before, leaves and egress after
  function automatic longint progress_bound(input longint limit, input longint latency);
    longint steps;
    longint residency;
    longint slot_wait;
    longint step;
    steps = limit < 21 ? limit : 21;
    residency = 2 * 13 * steps;
    slot_wait = ((64 + 12) / 13) * residency + 13;
    step = 4 * (slot_wait + 13) + 2 * (latency + 18);
    return 400 + steps * step + 500;
  endfunction

  // the bound follows the run's settings; the bench's holds of the L1 pause the ages
  always @(negedge clk) begin
    if (u_l1.latency_max > latency_seen) begin
      latency_seen = u_l1.latency_max;
    end
    u_board.bound_cycles = bound_override > 0 ? bound_override
                                              : progress_bound(step_limit_now, latency_seen);
    u_board.age_paused = u_l1.hold;
  end

  // ------------------------------------------------------------------------------------------
  // STATUS.idle
  // ------------------------------------------------------------------------------------------

  // Rays accepted (ray beats taken) and rays done (records taken, and rays lost in a reset of
  // the clk domain) by the end of each cycle, for the last IDLE_HISTORY cycles. The pairing
  // of beats is the block's own, so a beat of the wrong type is no ray.
  localparam int IDLE_HISTORY = 1024;

  // a run whose block held a ray this long at a stretch must judge a read busy
  localparam int IDLE_STRETCH = 1000;

  longint       idle_accepted = 0;
  longint       idle_done = 0;
  longint       idle_accepted_at [IDLE_HISTORY];
  longint       idle_done_at [IDLE_HISTORY];
  bit           idle_expects_triangle = 1'b0;
  longint       idle_busy_from = -1;
  longint       idle_longest_busy = 0;

  // cycles with a record taken and a ray beat taken together, and the last of them
  int           idle_handovers = 0;
  longint       idle_handover_cycle = -1;

  // last cycle with rst_n low, and whether each cycle of the history ended with it low
  longint       idle_reset_cycle = 0;
  bit           idle_reset_at [IDLE_HISTORY];

  always @(posedge clk) begin
    bit ray_taken;
    bit record_taken;
    ray_taken = 1'b0;
    record_taken = 1'b0;
    if (!rst_n) begin
      idle_expects_triangle = 1'b0;
      idle_done = idle_accepted;
      idle_reset_cycle = cycle;
    end else begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (!idle_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_RAY) begin
          ray_taken = 1'b1;
          idle_expects_triangle = 1'b1;
        end else if (idle_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_TRIANGLE) begin
          idle_expects_triangle = 1'b0;
        end
      end
      record_taken = hit_valid === 1'b1 && hit_ready === 1'b1;
    end
    if (ray_taken) begin
      idle_accepted++;
    end
    if (record_taken) begin
      idle_done++;
    end
    if (ray_taken && record_taken) begin
      idle_handovers++;
      idle_handover_cycle = cycle;
    end
    idle_accepted_at[int'(cycle % IDLE_HISTORY)] = idle_accepted;
    idle_done_at[int'(cycle % IDLE_HISTORY)] = idle_done;
    idle_reset_at[int'(cycle % IDLE_HISTORY)] = !rst_n;

    if (idle_accepted > idle_done) begin
      if (idle_busy_from < 0) begin
        idle_busy_from = cycle;
      end
      if (cycle - idle_busy_from + 1 > idle_longest_busy) begin
        idle_longest_busy = cycle - idle_busy_from + 1;
      end
    end else begin
      idle_busy_from = -1;
    end
  end

  // Whether the L1 model had a request outstanding during each cycle, taken at the falling
  // edge, after the model has counted the requests and responses of the rising edge.
  bit           idle_l1_waiting_at [IDLE_HISTORY];

  always @(negedge clk) begin
    idle_l1_waiting_at[int'(cycle % IDLE_HISTORY)] = u_l1.outstanding != 0;
  end

  // rays in the block during cycle c: accepted before it and not done before it
  function automatic longint idle_in_block(input longint c);
    return idle_accepted_at[int'((c - 1) % IDLE_HISTORY)] - idle_done_at[int'((c - 1) % IDLE_HISTORY)];
  endfunction

  // of those, the rays accepted at least two cycles before cycle c
  function automatic longint idle_in_block_old(input longint c);
    return idle_accepted_at[int'((c - 2) % IDLE_HISTORY)] - idle_done_at[int'((c - 1) % IDLE_HISTORY)];
  endfunction

  // Every STATUS read, the poller's and the runs' own, is judged on the cycles in which the
  // block samples it. The request crosses into clk through a two-flop synchroniser, so the
  // access cycle follows the second or the third clk edge after the rclk edge that first sees
  // reg_req high. Idle falls in the second cycle after a ray's acceptance and rises in the
  // third after the last record. A read must thus give 0 when in both those cycles a ray
  // accepted at least two cycles before was still in the block, and also when rays were in
  // the block in every cycle from the one before the window to its end (a record and the next
  // ray's acceptance close together). It must give 1 when no ray was in the block from two
  // cycles before the window to its end. Other reads are not judged. A read that gives idle 1,
  // or must give it, fails if the L1 model had a request outstanding in either cycle of the
  // window, because a driver that stops clk at idle would lose the response.
  //
  // Reads near a reset are judged by the same rule. The first clk edge with rst_n low loads
  // status_idle with 1 and ends every ray, the one whose record transfers at that edge
  // included, so the count shows the block empty from the next cycle on. An access that has
  // not given its data by then is made again after the reset, once the rclk domain lets the
  // request through and the clk domain has left reset (the register driver sees it anew), so
  // no window may hold a cycle of the reset.
  int           idle_busy_reads = 0;
  int           idle_handover_reads = 0;
  int           idle_idle_reads = 0;
  int           idle_open_reads = 0;
  int           idle_l1_reads = 0;

  task automatic judge_status_read(input longint raised, input longint seen, input longint acked,
                                   input logic [31:0] data);
    longint first;
    longint last;
    bit     old_throughout;
    bit     held_throughout;
    bit     empty_throughout;
    first = seen + 2;
    last = seen + 3;
    if (cycle - first + 8 > IDLE_HISTORY) begin
      idle_open_reads++;
      return;
    end
    if (acked <= last) begin
      $display("BENCH FAIL idle: STATUS read raised at cycle %0d acknowledged at cycle %0d, before its access in cycle %0d or %0d",
               raised, acked, first, last);
      bench_stop();
    end
    for (longint c = first; c <= last; c++) begin
      if (idle_reset_at[int'(c % IDLE_HISTORY)]) begin
        $display("BENCH FAIL idle: STATUS read raised at cycle %0d has its access in cycle %0d or %0d, with rst_n low at the end of cycle %0d",
                 raised, first, last, c);
        bench_stop();
      end
    end

    old_throughout = 1'b1;
    for (longint c = first; c <= last; c++) begin
      old_throughout &= idle_in_block_old(c) > 0;
    end
    held_throughout = 1'b1;
    for (longint c = first - 1; c <= last; c++) begin
      held_throughout &= idle_in_block(c) > 0;
    end
    empty_throughout = 1'b1;
    for (longint c = first - 2; c <= last; c++) begin
      empty_throughout &= idle_in_block(c) == 0;
    end

    // L1 requests
    if (data[1] === 1'b1 || empty_throughout) begin
      idle_l1_reads++;
      for (longint c = first; c <= last; c++) begin
        if (idle_l1_waiting_at[int'(c % IDLE_HISTORY)]) begin
          $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with an L1 request outstanding in cycle %0d",
                   data, raised, first, last, c);
          bench_stop();
        end
      end
    end

    if ((old_throughout || held_throughout) && data[1] !== 1'b0) begin
      $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with %0d and %0d rays in the block then (last hand-over at cycle %0d)",
               data, raised, first, last, idle_in_block(first), idle_in_block(last), idle_handover_cycle);
      bench_stop();
    end
    if (empty_throughout && data[1] !== 1'b1) begin
      $display("BENCH FAIL idle: STATUS reads %h, raised at cycle %0d with its access in cycle %0d or %0d, with no ray in the block from cycle %0d on",
               data, raised, first, last, first - 2);
      bench_stop();
    end
    if (old_throughout) begin
      idle_busy_reads++;
    end else if (held_throughout) begin
      idle_handover_reads++;
    end else if (empty_throughout) begin
      idle_idle_reads++;
    end else begin
      idle_open_reads++;
    end
  endtask

  always @(u_regs.accesses) begin
    if (!u_regs.done_write && u_regs.done_address == REG_STATUS) begin
      judge_status_read(u_regs.done_raise_cycle, u_regs.done_seen_cycle, u_regs.done_ack_cycle, u_regs.done_data);
    end
  end

  // The poller reads STATUS back to back from the first reset's end. It waits a moment after
  // each falling edge of rclk, so that an access that a run raises on that edge takes the port
  // first, and it raises nothing while a run's access waits or the block is in reset.
  bit           idle_poll_on = 1'b0;
  bit           idle_poll_reading = 1'b0;

  initial begin
    logic [31:0] data;
    forever begin
      @(negedge rclk);
      #0.05;
      if (idle_poll_on && rst_n === 1'b1 && !u_regs.port_busy && u_regs.port_waiting == 0) begin
        idle_poll_reading = 1'b1;
        u_regs.raise(1'b0, REG_STATUS, '0);
        u_regs.complete(u_regs.ack_timeout, data);
        idle_poll_reading = 1'b0;
      end
    end
  end

  // Stops the poller once its read in flight is done, for cases that time the port themselves.
  task automatic idle_poll_stop();
    idle_poll_on = 1'b0;
    wait (!idle_poll_reading);
  endtask

  // Reads of each kind at the end of the run. Every run begins and ends with the block empty,
  // so it must judge a read idle; a run that held a ray for IDLE_STRETCH cycles at a stretch
  // must judge one busy.
  task automatic report_idle_reads();
    // the run's last read is judged once its access has ended
    @(posedge clk);
    $display("idle reads: %0d judged busy, %0d judged busy across a hand-over, %0d judged idle, %0d not judged; rays in the block for at most %0d cycles in a row",
             idle_busy_reads, idle_handover_reads, idle_idle_reads, idle_open_reads, idle_longest_busy);
    $display("idle reads: %0d giving or judged idle 1 checked against the L1 model, with no request outstanding", idle_l1_reads);
    if (idle_idle_reads == 0) begin
      $display("BENCH FAIL idle: no STATUS read could be judged idle");
      bench_stop();
    end
    if (idle_busy_reads + idle_handover_reads == 0) begin
      if (idle_longest_busy >= IDLE_STRETCH) begin
        $display("BENCH FAIL idle: no STATUS read could be judged busy, with rays in the block for %0d cycles in a row",
                 idle_longest_busy);
        bench_stop();
      end
      $display("idle reads: none could be judged busy; the block never held a ray for %0d cycles in a row", IDLE_STRETCH);
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------------------------------

  // Loads the run's vectors: requests, records and memory image.
  task automatic load_vectors(input string name);
    string path;
    int    lines;
    path = {"tb/vectors/", name};
    $readmemh({path, ".meta.hex"}, meta);
    rays = meta[META_RAYS];
    u_requests.load({path, ".req.hex"}, meta[META_BEATS], rays);
    u_board.load({path, ".exp.hex"}, rays);
    u_l1.load_image({path, ".mem.hex"}, lines);
    if (lines != meta[META_LINES]) begin
      $display("BENCH FAIL %s.mem.hex holds %0d lines, its meta file says %0d", path, lines, meta[META_LINES]);
      bench_stop();
    end
  endtask

  // Vector set of a run: the registers run borrows the protocol run's rays, which it sends as
  // pairs only; flush, special and evict use the sets written for their cases.
  function automatic string vector_set(input string name);
    case (name)
      "registers": return "protocol";
      "flush":     return "flush_busy";
      "special":   return "special_exact";
      "evict":     return "evict_ways";
      "starve":    return "starve";
      "limitdrop": return "misses";
      default:     return name;
    endcase
  endfunction

  // Reads ID and takes LANES from it.
  task automatic read_lanes();
    logic [31:0] id;
    u_regs.read(REG_ID, id);
    if (id[31:8] !== ID_BASE[31:8] || id[7:0] == 8'd0) begin
      $display("BENCH FAIL ID reads %h, expected %h plus LANES", id, ID_BASE);
      bench_stop();
    end
    lanes = id[7:0];
  endtask

  // Sends rays [first, last] in id order.
  task automatic send_rays(input int first, input int last, input int gap_max);
    u_requests.align();
    for (next_ray = first; next_ray <= last && !u_requests.halt; next_ray++) begin
      u_requests.send_ray(next_ray, gap_max);
    end
  endtask

  // Sends, in id order, every ray that has no record and is not in the block; the first
  // without an idle cycle before it.
  task automatic send_unanswered_rays(input int gap_max);
    bit first;
    first = 1'b1;
    u_requests.align();
    for (int id = 0; id < rays; id++) begin
      if (!u_board.answered[id] && !u_board.accepted[id]) begin
        u_requests.send_ray(id, first ? 0 : gap_max);
        first = 1'b0;
      end
    end
  endtask

  task automatic wait_all_records();
    while (!u_board.all_answered()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_records(input int first, input int last);
    while (!u_board.ids_answered(first, last)) begin
      @(posedge clk);
    end
  endtask

  // STEPS that the run expects at its end, at least: the model's steps summed over the rays sent
  task automatic expect_model_steps();
    steps_expected = longint'(meta[META_STEPS]);
  endtask

  // Case: the fast phase of a rate run. Check: none; prints steps per lane-cycle between two
  // STEPS reads. The first read starts once every context holds a ray and req_ready is low,
  // or 300 cycles into the phase when the request link cannot fill every context; the second
  // starts while the sender still has rays to refill freed contexts.
  task automatic measure_saturated(input string figure, input int last_id);
    logic [31:0] steps_start;
    logic [31:0] steps_end;
    longint      phase_start;
    longint      start_cycle;
    longint      end_cycle;
    int          capacity;
    int          margin;
    int          most_in_flight;
    bit          saturated;
    real         rate;
    capacity = lanes * LANE_CONTEXTS;
    margin = 16;
    phase_start = cycle;

    // start: every context holds a ray, or the phase has settled
    saturated = 1'b0;
    while (!saturated && cycle < phase_start + 300) begin
      @(posedge clk);
      saturated = u_board.in_flight >= capacity && req_ready === 1'b0;
      if (next_ray > last_id - margin) begin
        $display("BENCH FAIL %s: the sender ran out of rays before the window (%0d in flight)",
                 figure, u_board.in_flight);
        bench_stop();
      end
    end
    u_regs.read(REG_STEPS, steps_start);
    start_cycle = u_regs.raise_cycle;

    // end: before the sender runs out of rays
    most_in_flight = 0;
    while (last_id - next_ray + 1 > margin) begin
      @(posedge clk);
      if (u_board.in_flight > most_in_flight) begin
        most_in_flight = u_board.in_flight;
      end
    end
    u_regs.read(REG_STEPS, steps_end);
    end_cycle = u_regs.raise_cycle;

    rate = real'(steps_end - steps_start) / (real'(lanes) * real'(end_cycle - start_cycle));
    $display("window: cycles %0d to %0d, %0d steps, %0d lanes, every context full at its start: %s, at most %0d of %0d rays in the block",
             start_cycle, end_cycle, steps_end - steps_start, lanes, saturated ? "yes" : "no",
             most_in_flight, capacity);
    $display("FIGURE %s %0.4f", figure, rate);
  endtask

  // Case: an empty block offered a beat in every cycle. Check: none; prints rays accepted per
  // cycle until every context holds a ray, and the share of offered cycles with req_ready low.
  task automatic measure_setup_rate(input int last_id);
    longint start_cycle;
    int     start_rays;
    int     offered;
    int     refused;
    real    rate;
    start_cycle = cycle;
    start_rays = u_board.rays_accepted;
    offered = 0;
    refused = 0;
    while (u_board.in_flight < lanes * LANE_CONTEXTS && next_ray <= last_id) begin
      @(posedge clk);
      if (req_valid === 1'b1) begin
        offered++;
        if (req_ready !== 1'b1) begin
          refused++;
        end
      end
    end
    rate = real'(u_board.rays_accepted - start_rays) / real'(cycle - start_cycle);
    $display("setup: %0d rays in %0d cycles; req_ready low in %0d of %0d cycles with a beat offered",
             u_board.rays_accepted - start_rays, cycle - start_cycle, refused, offered);
    $display("FIGURE setup_rays_per_cycle %0.4f", rate);
  endtask

  // Ends a run: no stray record in the next cycles, the block idle, nothing outstanding, STEPS,
  // figures and verdict.
  task automatic finish_run();
    logic [31:0] steps;
    if (!u_board.all_answered()) begin
      u_board.fail_missing({"end of run ", test_name});
    end
    repeat (100) @(posedge clk);
    u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "STATUS at the end of the run");
    report_idle_reads();
    if (u_l1.outstanding != 0) begin
      $display("BENCH FAIL %0d L1 requests still outstanding at the end of the run", u_l1.outstanding);
      bench_stop();
    end
    if (steps_expected >= 0) begin
      u_regs.read(REG_STEPS, steps);
      $display("STEPS %0d, model %0d", steps, steps_expected);
      if (steps_exact && longint'(steps) != steps_expected) begin
        $display("BENCH FAIL STEPS reads %0d, expected exactly the model's %0d", steps, steps_expected);
        bench_stop();
      end
      if (!steps_exact && longint'(steps) < steps_expected) begin
        $display("BENCH FAIL STEPS reads %0d, fewer than the model's %0d", steps, steps_expected);
        bench_stop();
      end
    end
    $display("run %s: %0d records, %0d L1 requests, %0d step-limit records", test_name,
             u_board.records, u_l1.requests_seen, u_board.limit_records);
    $display("forward progress: longest ray %0d cycles (ray %0d), bound %0d; longest wait for a context %0d cycles",
             u_board.max_age, u_board.max_age_id, u_board.bound_cycles, u_board.max_context_wait);
    $display("FIGURE cycles %0d", cycle - release_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------------------------

  // workload, steady, sametri. Case: meta[5] rays warm the cache; the rest follow as fast as
  // req_ready takes them, hit_ready always high. Check: every record; STEPS not below the
  // model's; figures.
  task automatic run_rate(input string figure, input bit with_setup_rate);
    int warm;
    warm = meta[META_RUN0];
    u_board.ready_low_percent = 0;
    u_l1.set_latency(40, 40);

    if (warm > 0) begin
      send_rays(0, warm - 1, 0);
      wait_records(0, warm - 1);
    end

    fork
      send_rays(warm, rays - 1, 0);
      measure_saturated(figure, rays - 1);
      if (with_setup_rate) begin
        measure_setup_rate(rays - 1);
      end
    join
    wait_all_records();
    expect_model_steps();
  endtask

  // steady, after the rate run. Case: the run's rays again and again, each round after the
  // last record of the one before, until the model's steps summed over every ray sent exceed
  // 2^16; before each round a flush empties the cache, and the L1 answers the round's one
  // miss after 30 to 34 cycles, one more each round, so that the fill lands in every phase of
  // the stream of root steps on its line. Check: every record; no second L1 request for the
  // line (the L1 model); STEPS not below that sum, so that the counter's upper half counts.
  task automatic run_counter_rounds();
    int          rounds;
    logic [31:0] data;
    rounds = 1;
    while (steps_expected <= 64'h10000) begin
      watchdog_cycles = watchdog_cycles + 4 * longint'(meta[META_STEPS]);
      u_l1.tracking = 1'b0;
      u_l1.forget_lines();
      u_regs.write(REG_CONTROL, CONTROL_FLUSH);
      do begin
        u_regs.read(REG_STATUS, data);
      end while (data[0] !== 1'b0);
      u_l1.tracking = 1'b1;
      u_l1.set_latency(30 + rounds % 5, 30 + rounds % 5);
      u_board.rearm(0, rays - 1);
      send_rays(0, rays - 1, 0);
      wait_all_records();
      steps_expected = steps_expected + longint'(meta[META_STEPS]);
      rounds++;
    end
    $display("steady: %0d rounds of %0d rays", rounds, rays);
  endtask

  // single. Case: one ray on a cold cache, then the same ray again on a warm one.
  // Check: both records; STEPS not below twice the model's; prints the cycles from the
  // triangle beat to the record.
  task automatic run_single();
    longint cold;
    u_board.ready_low_percent = 0;
    u_l1.set_latency(30, 30);
    send_rays(0, 0, 0);
    wait_all_records();
    cold = u_board.answer_cycle[0] - u_board.accept_cycle[0];

    u_board.rearm(0, 0);
    send_rays(0, 0, 0);
    wait_all_records();
    steps_expected = 2 * longint'(meta[META_STEPS]);
    $display("FIGURE single_ray_cycles_cold %0d", cold);
    $display("FIGURE single_ray_cycles_warm %0d", u_board.answer_cycle[0] - u_board.accept_cycle[0]);
  endtask

  // misses. Case: cold misses; the L1 holds its responses until 16 requests are outstanding
  // (or for 5,000 cycles), then answers the piled-up requests back to back and every later one
  // after a random latency of 20 to 200 cycles; from then on, in rounds, the hit link is held
  // until every context holds a ray, then let go until at most eight remain. Check: every
  // record; 16 outstanding reached and never exceeded; L1_REQUESTS equals the requests seen;
  // STEPS not below the model's.
  task automatic run_misses();
    longint held_until;
    int     rounds;
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, 200);
    u_l1.hold = 1'b1;
    held_until = cycle + 5000;
    fork
      send_rays(0, rays - 1, 3);
      begin
        while (u_l1.outstanding < L1_CREDITS && cycle < held_until) begin
          @(posedge clk);
        end
        u_l1.hold = 1'b0;

        // Rounds: records held back until every context holds a ray, then let go until at
        // most eight rays remain, so that new rays reach the high contexts while others miss,
        // step and take results.
        rounds = 0;
        while (next_ray < rays) begin
          u_board.hold = 1'b1;
          held_until = cycle + 5000;
          while (u_board.in_flight < lanes * LANE_CONTEXTS && next_ray < rays && cycle < held_until) begin
            @(posedge clk);
          end
          u_board.hold = 1'b0;
          if (u_board.in_flight >= lanes * LANE_CONTEXTS) begin
            rounds++;
          end
          while (u_board.in_flight > 8 && next_ray < rays) begin
            @(posedge clk);
          end
        end
        $display("misses: %0d rounds with every context holding a ray", rounds);
      end
    join
    wait_all_records();
    u_regs.expect_read(REG_L1_REQUESTS, u_l1.requests_seen, '1, "L1_REQUESTS against the requests seen");
    $display("FIGURE misses_max_outstanding %0d", u_l1.max_outstanding);
    if (u_l1.max_outstanding < L1_CREDITS) begin
      $display("BENCH FAIL misses: at most %0d L1 requests outstanding, the run needs %0d", u_l1.max_outstanding, L1_CREDITS);
      bench_stop();
    end
    expect_model_steps();
  endtask

  // flush, on long walks. Case: after half the rays, the hit link is held until 40 rays are in
  // the block and then let go until 25 remain, so that rays resident, sleeping and waiting on
  // leaves sit in the higher contexts; CONTROL.flush is then written while the L1 image becomes
  // the rewritten one, and hit_ready stays high until flush_busy falls; a second write follows
  // while the flush runs; STATUS is polled until flush_busy falls. Check: rays accepted after the write, and records sent
  // after flush_busy fell, equal the second records; earlier ones equal either.
  task automatic run_flush();
    int          flush_after;
    int          flush_in_flight;
    int          flush_in_flight_low;
    int          lines;
    int          polls;
    logic [31:0] data;
    u_board.load_second({"tb/vectors/", vector_set(test_name), ".exp2.hex"});
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, 60);
    flush_after = rays / 2;
    flush_in_flight = 40;
    flush_in_flight_low = 25;

    fork
      send_rays(0, rays - 1, 2);
      begin
        while (u_board.rays_accepted < flush_after) begin
          @(posedge clk);
        end

        // records held back until 40 rays are in the block, then let go until 25 remain, so
        // that rays still walking sit in the higher contexts and few records wait
        u_board.hold = 1'b1;
        while (u_board.in_flight < flush_in_flight) begin
          if (next_ray >= rays) begin
            $display("BENCH FAIL flush: never %0d rays in the block after ray %0d", flush_in_flight, flush_after);
            bench_stop();
          end
          @(posedge clk);
        end
        u_board.hold = 1'b0;
        while (u_board.in_flight > flush_in_flight_low && next_ray < rays) begin
          @(posedge clk);
        end
        $display("flush: written with %0d rays in the block", u_board.in_flight);
        // the cache empties during the flush: the L1 model holds no line until flush_busy falls
        u_l1.tracking = 1'b0;
        u_l1.forget_lines();
        @(negedge rclk);
        u_regs.raise(1'b1, REG_CONTROL, CONTROL_FLUSH);
        u_board.restart_ages();
        u_board.ready_low_percent = 0;
        u_l1.load_image({"tb/vectors/", vector_set(test_name), ".mem2.hex"}, lines);
        u_board.second_image = 1'b1;
        u_regs.complete(u_regs.ack_timeout, data);
        u_board.second_rays_from = cycle;

        // ignored while the first flush runs
        u_regs.write(REG_CONTROL, CONTROL_FLUSH);

        polls = 0;
        do begin
          u_regs.read(REG_STATUS, data);
          polls++;
          if (polls > 1000) begin
            $display("BENCH FAIL flush_busy still high after %0d STATUS reads", polls);
            bench_stop();
          end
        end while (data[0] !== 1'b0);
        u_board.second_records_from = cycle;
        u_board.ready_low_percent = 20;
        u_l1.tracking = 1'b1;
        $display("flush: write at ray %0d, flush_busy fell after %0d reads, cycle %0d", flush_after, polls, cycle);
      end
    join
    wait_all_records();
    flush_empty();
  endtask

  // flush, last part. Case: CONTROL.flush on an empty block, then STATUS read until
  // flush_busy reads 0 and once more. Check: every read gives idle 1 and is judged idle.
  task automatic flush_empty();
    int          polls;
    int          idle_before;
    logic [31:0] data;
    repeat (8) @(posedge clk);
    idle_poll_stop();
    u_l1.tracking = 1'b0;
    u_l1.forget_lines();
    u_regs.write(REG_CONTROL, CONTROL_FLUSH);
    idle_before = idle_idle_reads;
    polls = 0;
    do begin
      u_regs.read(REG_STATUS, data);
      polls++;
      if (data[1] !== 1'b1 || polls > 1000) begin
        $display("BENCH FAIL idle, flush on an empty block: STATUS read %0d after the write gives %h", polls, data);
        bench_stop();
      end
    end while (data[0] !== 1'b0);
    u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "idle, flush on an empty block: STATUS after flush_busy fell");
    @(posedge clk);
    if (idle_idle_reads != idle_before + polls + 1) begin
      $display("BENCH FAIL idle, flush on an empty block: %0d of %0d STATUS reads judged idle", idle_idle_reads - idle_before, polls + 1);
      bench_stop();
    end
    u_l1.tracking = 1'b1;
    idle_poll_on = 1'b1;
    $display("idle, flush on an empty block: flush_busy 0 at read %0d after the write, idle 1 in each of %0d reads", polls, polls + 1);
  endtask

  // steplimit. Case: STEP_LIMIT = meta[5] before any ray. Check: STEP_LIMIT reads back; each
  // record has status step_limit (id and status compared) or equals the model's record without
  // a limit; meta[6] records with status step_limit; STEPS exactly limit x rays when all are limited.
  task automatic run_steplimit();
    u_regs.write(REG_STEP_LIMIT, meta[META_RUN0]);
    step_limit_now = longint'(meta[META_RUN0]);
    u_regs.expect_read(REG_STEP_LIMIT, meta[META_RUN0], STEP_LIMIT_MASK, "STEP_LIMIT after the write");
    u_board.limit_allowed = 1'b1;
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, 40);
    send_rays(0, rays - 1, 2);
    wait_all_records();
    $display("FIGURE step_limit_records %0d", u_board.limit_records);
    if (u_board.limit_records != int'(meta[META_RUN1])) begin
      $display("BENCH FAIL steplimit: %0d records with status step_limit, the model gives %0d",
               u_board.limit_records, meta[META_RUN1]);
      bench_stop();
    end

    // meta[3] counts steps without a limit; with every ray limited each commits exactly the limit
    if (int'(meta[META_RUN1]) == rays) begin
      steps_expected = longint'(meta[META_RUN0]) * longint'(meta[META_RUN1]);
      steps_exact = 1'b1;
    end
  endtask

  // special, first part. Case: every ray with random gaps, L1 latencies and hit_ready; hit_ready
  // held low for the first held_cycles cycles, so that records from setup's direct path (bad
  // rays, degenerate triangles, range) wait behind a full skid buffer. Check: every record
  // before the watchdog; STEPS not below the model's.
  task automatic run_plain(input int latency_max, input int held_cycles);
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, latency_max);
    u_board.hold = 1'b1;
    fork
      send_rays(0, rays - 1, 2);
      begin
        repeat (held_cycles) @(posedge clk);
        u_board.hold = 1'b0;
      end
    join
    wait_all_records();
    expect_model_steps();
  endtask

  // special. Case: as run_plain, then every ray of status done without a hit once more, all
  // together. Check: as run_plain; STEPS grows by exactly the model's steps of those rays,
  // since a ray that takes no hit culls with t_max throughout (DMT specification, Leaf
  // intersection), as the sequential walk does.
  task automatic run_special();
    logic [31:0] steps_before;
    logic [31:0] steps_after;
    longint      exact_steps;
    int          exact_rays;
    run_plain(40, 200);
    $readmemh({"tb/vectors/", vector_set(test_name), ".steps.hex"}, ray_steps);

    // counters follow their events by up to three cycles
    repeat (8) @(posedge clk);
    u_regs.read(REG_STEPS, steps_before);
    exact_steps = 0;
    exact_rays = 0;
    u_requests.align();
    for (int id = 0; id < rays; id++) begin
      if (u_board.expected_first[id][16] == 1'b0 && record_status(u_board.expected_first[id]) == dmt_pkg::STATUS_DONE) begin
        u_board.rearm(id, id);
        u_requests.send_ray(id, 2);
        exact_steps = exact_steps + longint'(ray_steps[id]);
        exact_rays++;
      end
    end
    wait_all_records();
    repeat (8) @(posedge clk);
    u_regs.read(REG_STEPS, steps_after);
    $display("special: %0d rays without a hit again, STEPS %0d to %0d, model %0d steps", exact_rays,
             steps_before, steps_after, exact_steps);
    if (longint'(steps_after - steps_before) != exact_steps) begin
      $display("BENCH FAIL special: rays without a hit took %0d steps, the model's walk %0d",
               steps_after - steps_before, exact_steps);
      bench_stop();
    end
    steps_expected = steps_expected + exact_steps;
  endtask

  // special, after the exact steps. Case: the run's bad rays (status bad_ray in the model's
  // records) once more, one after another with each sent again as soon as its record is
  // back, until RAYS_IN has passed 2^16 + 4, so that the low half of the 32-bit counter
  // runs through 0xFFFE and 0xFFFF and carries into the upper half. Check: every record;
  // RAYS_IN and RAYS_OUT equal the rays sent and the records taken since reset, exactly
  // (DMT interface, Register port: counters count rays accepted and records sent, 32 bits).
  task automatic run_bad_ray_rounds();
    int     bad_ids [$];
    int     id;
    int     sent;
    longint target;
    for (int k = 0; k < rays; k++) begin
      if (record_status(u_board.expected_first[k]) == dmt_pkg::STATUS_BAD_RAY) begin
        bad_ids.push_back(k);
      end
    end
    if (bad_ids.size() == 0) begin
      $display("BENCH FAIL special: the vectors hold no bad ray");
      bench_stop();
    end

    // bad rays never enter a lane, so each takes only its turn of setup
    target = 64'h10000 + 4;
    watchdog_cycles = watchdog_cycles + 12 * target;
    u_board.ready_low_percent = 0;
    u_requests.align();
    sent = 0;
    while (u_board.rays_accepted < target) begin
      id = bad_ids[sent % bad_ids.size()];
      while (!u_board.answered[id]) begin
        @(negedge clk);
      end
      u_board.rearm(id, id);
      u_requests.send_ray(id, 0);
      sent++;
    end
    wait_all_records();

    // counters follow their events by up to three cycles
    repeat (8) @(posedge clk);
    $display("special: %0d rays accepted in all, %0d of them the run's %0d bad rays sent again",
             u_board.rays_accepted, sent, bad_ids.size());
    u_regs.expect_read(REG_RAYS_IN, 32'(u_board.rays_accepted), '1, "RAYS_IN past 2^16");
    u_regs.expect_read(REG_RAYS_OUT, 32'(u_board.rays_accepted), '1, "RAYS_OUT past 2^16");
  endtask

  // special, after the counter rounds: STATUS.idle in four cases, on the rays that end in
  // setup (status bad_ray, degenerate or range in the model's records), which no lane holds
  // and which come back within a few cycles.
  localparam int IDLE_STALL = 200;
  localparam int IDLE_SWEEP = 48;
  localparam int IDLE_OFFSETS = 24;

  task automatic setup_ended_rays(output int ids [$]);
    ids.delete();
    for (int id = 0; id < rays; id++) begin
      if (record_status(u_board.expected_first[id]) inside {dmt_pkg::STATUS_BAD_RAY, dmt_pkg::STATUS_DEGENERATE,
                                                            dmt_pkg::STATUS_RANGE}) begin
        ids.push_back(id);
      end
    end
    if (ids.size() < 2) begin
      $display("BENCH FAIL idle: the vectors hold %0d rays that end in setup, the cases need 2", ids.size());
      bench_stop();
    end
  endtask

  // Reads STATUS once every record is back and four cycles have passed; idle must be 1.
  task automatic expect_idle_after_records(input string what);
    logic [31:0] data;
    wait_all_records();
    repeat (4) @(posedge clk);
    u_regs.read(REG_STATUS, data);
    if (data[1] !== 1'b1) begin
      $display("BENCH FAIL idle, %s: STATUS reads %h after the last record, cycle %0d", what, data, cycle);
      bench_stop();
    end
  endtask

  task automatic run_idle_cases();
    int ids [$];
    setup_ended_rays(ids);
    watchdog_cycles = watchdog_cycles + 40000;
    u_board.ready_low_percent = 0;
    idle_queue(ids);
    idle_held_beat(ids[0]);
    idle_offsets(ids);
    idle_handover(ids);
  endtask

  // Case: the rays back to back with hit_ready held low, until the request link has refused
  // a beat for IDLE_STALL cycles, so that records wait in the egress and rays in the setup
  // queue while no lane holds a ray; then hit_ready rises. Check: STATUS.idle reads 0 at the
  // stop; every record; idle reads 1 after the last.
  task automatic idle_queue(input int ids [$]);
    int          stalled;
    longint      start;
    logic [31:0] data;
    u_board.hold = 1'b1;
    foreach (ids[k]) begin
      u_board.rearm(ids[k], ids[k]);
    end
    u_requests.align();
    fork
      foreach (ids[k]) begin
        u_requests.send_ray(ids[k], 0);
      end
      begin
        stalled = 0;
        start = cycle;
        while (stalled < IDLE_STALL) begin
          @(posedge clk);
          stalled = (req_valid === 1'b1 && req_ready !== 1'b1) ? stalled + 1 : 0;
          if (cycle - start > 5000) begin
            $display("BENCH FAIL idle, setup queue: the request link took all %0d rays with hit_ready low", ids.size());
            bench_stop();
          end
        end
        u_regs.read(REG_STATUS, data);
        $display("idle, setup queue: the link stopped at cycle %0d with %0d of %0d rays in the block and no record taken; STATUS reads %h",
                 cycle, u_board.in_flight, ids.size(), data);
        if (data[1] !== 1'b0) begin
          $display("BENCH FAIL idle, setup queue: STATUS reads %h with %0d rays in the block and hit_ready low", data, u_board.in_flight);
          bench_stop();
        end
        u_board.hold = 1'b0;
      end
    join
    expect_idle_after_records("setup queue");
  endtask

  // Case: a ray beat, its triangle beat held back for IDLE_STALL cycles. Check: STATUS.idle
  // reads 0 and RAYS_IN the pairs taken so far during the hold; idle reads 1 after the record.
  task automatic idle_held_beat(input int id);
    logic [31:0] data;
    u_board.rearm(id, id);
    u_requests.align();
    u_requests.send_beat(u_requests.beats[u_requests.ray_beat[id]], 0);
    repeat (IDLE_STALL) @(posedge clk);
    u_regs.read(REG_STATUS, data);
    if (data[1] !== 1'b0) begin
      $display("BENCH FAIL idle, ray beat held: STATUS reads %h with the triangle beat of ray %0d held back", data, id);
      bench_stop();
    end
    u_regs.expect_read(REG_RAYS_IN, 32'(u_board.rays_accepted), '1, "RAYS_IN with a ray beat held");
    u_requests.align();
    u_requests.send_beat(u_requests.beats[u_requests.triangle_beat[id]], 0);
    expect_idle_after_records("ray beat held");
    $display("idle, ray beat held: STATUS idle 0 for %0d cycles without the triangle beat, 1 after the record", IDLE_STALL);
  endtask

  // Case: with the poller stopped, IDLE_SWEEP single rays into an empty block. In round k the
  // ray beat is offered k clk cycles after a falling edge of rclk and a STATUS read raised ten
  // rclk cycles after that edge, so that the read's access falls from about two cycles before
  // the acceptance to 45 after it. The record, held at the hit link, is then let go k modulo
  // IDLE_OFFSETS cycles after another falling edge, with a read raised two rclk cycles after
  // it, so that the access falls from before the record's transfer to after idle has risen.
  // Check: every read against its window (the judge); the sweep judges reads of both kinds.
  task automatic idle_offsets(input int ids [$]);
    int          id;
    int          busy_before;
    int          idle_before;
    logic [31:0] data;
    idle_poll_stop();
    @(posedge clk);
    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    for (int round = 0; round < IDLE_SWEEP; round++) begin
      id = ids[round % ids.size()];
      u_board.rearm(id, id);
      u_board.hold = 1'b1;
      repeat (8) @(posedge clk);
      @(negedge rclk);
      fork
        begin
          repeat (10) @(negedge rclk);
          u_regs.raise(1'b0, REG_STATUS, '0);
          u_regs.complete(u_regs.ack_timeout, data);
        end
        begin
          repeat (round) @(posedge clk);
          u_requests.align();
          u_requests.send_ray(id, 0);
        end
      join

      while (hit_valid !== 1'b1) begin
        @(posedge clk);
      end
      repeat (4) @(posedge clk);
      @(negedge rclk);
      fork
        begin
          repeat (2) @(negedge rclk);
          u_regs.raise(1'b0, REG_STATUS, '0);
          u_regs.complete(u_regs.ack_timeout, data);
        end
        begin
          repeat (round % IDLE_OFFSETS + 1) @(posedge clk);
          u_board.hold = 1'b0;
        end
      join
      wait_records(id, id);
    end

    // the judge counts the last read once its access has ended
    @(posedge clk);
    $display("idle, offsets: %0d single rays, %0d reads judged busy and %0d judged idle",
             IDLE_SWEEP, idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);
    if (idle_busy_reads + idle_handover_reads == busy_before || idle_idle_reads == idle_before) begin
      $display("BENCH FAIL idle, offsets: the sweep judged no read busy or none idle");
      bench_stop();
    end
    idle_poll_on = 1'b1;
  endtask

  // Case: with the poller stopped, a chain of IDLE_SWEEP rays, each held at the hit link until
  // the ray beat of the next is taken in the cycle in which its record transfers (hit_ready and
  // the beat both from the same falling edge of clk). A STATUS read is raised two rclk cycles
  // after a falling edge of rclk, and the hand-over comes 2 to IDLE_OFFSETS + 1 clk cycles
  // after that edge, so that the read's access falls before, at and after the hand-over.
  // Check: each record and ray beat in one cycle; every read gives idle 0, since a ray is in
  // the block throughout; idle reads 1 after the last record.
  task automatic idle_handover(input int ids [$]);
    int          next_id;
    int          handovers;
    longint      offset;
    longint      offset_min;
    longint      offset_max;
    logic [31:0] data;
    idle_poll_stop();
    u_board.hold = 1'b1;
    u_board.rearm(ids[0], ids[0]);
    send_rays(ids[0], ids[0], 0);
    offset_min = 64'h7FFF_FFFF_FFFF_FFFF;
    offset_max = -offset_min;

    for (int round = 0; round < IDLE_SWEEP; round++) begin
      next_id = ids[(round + 1) % ids.size()];
      while (hit_valid !== 1'b1) begin
        @(posedge clk);
      end
      repeat (8) @(posedge clk);
      u_board.rearm(next_id, next_id);
      handovers = idle_handovers;

      @(negedge rclk);
      fork
        begin
          repeat (2) @(negedge rclk);
          u_regs.raise(1'b0, REG_STATUS, '0);
          u_regs.complete(u_regs.ack_timeout, data);
        end
        begin
          // hit_ready follows hold at the next falling edge, where the ray beat starts
          repeat (round % IDLE_OFFSETS + 1) @(posedge clk);
          u_board.hold = 1'b0;
          fork
            begin
              u_requests.align();
              u_requests.send_ray(next_id, 0);
            end
            begin
              @(negedge clk);
              @(posedge clk);
              u_board.hold = 1'b1;
            end
          join
        end
      join

      if (idle_handovers != handovers + 1) begin
        $display("BENCH FAIL idle, hand-over %0d: the record and the ray beat of ray %0d were not taken in one cycle (cycle %0d)",
                 round, next_id, cycle);
        bench_stop();
      end
      offset = idle_handover_cycle - (u_regs.done_seen_cycle + 2);
      offset_min = offset < offset_min ? offset : offset_min;
      offset_max = offset > offset_max ? offset : offset_max;
      if (data[1] !== 1'b0) begin
        $display("BENCH FAIL idle, hand-over %0d: STATUS reads %h, its access in cycle %0d or %0d, with the hand-over to ray %0d at cycle %0d",
                 round, data, u_regs.done_seen_cycle + 2, u_regs.done_seen_cycle + 3, next_id, idle_handover_cycle);
        bench_stop();
      end
    end
    $display("idle, hand-over: %0d hand-overs, from %0d to %0d cycles after the access of a STATUS read, each read idle 0",
             IDLE_SWEEP, offset_min, offset_max);

    u_board.hold = 1'b0;
    expect_idle_after_records("hand-over");
    idle_poll_on = 1'b1;
  endtask

  // evict. Case: three lines in every set of every bank, visited in meta[5] rounds of
  // meta[6] rays, one ray a set in each round, in the order of the vectors (A B A C A B C A),
  // with random gaps, L1 latencies and hit_ready; the bench keeps each set's ways by the rule
  // of the DMT specification (Cache and misses): a fill takes the invalid way, else the least
  // recently used one, and a fill or a read hit makes its way the most recent. Check: in each
  // round, one L1 request for each ray whose line is not in its set, with the victim way hint
  // that the rule gives, and none for the others; every record; STEPS not below the model's.
  // Then streams of meta[7] rays on one line of bank 0, back to back, each after a flush, so
  // that root steps on the cold line meet its fill (an entry that filled in the last two
  // cycles still matches); 16 streams in a row take every miss-table entry, for each L1
  // latency from 30 to 34 cycles. Check: no second L1 request for the line (the L1 model).
  // Then the waits of one context (run_evict_one_context).
  task automatic run_evict();
    logic [33:0] way_line [256][2];
    bit          way_valid [256][2];
    bit          least_recent [256];
    bit          expect_request [256];
    bit          expect_way [256];
    bit          requested [256];
    int          rounds;
    int          per_round;
    int          stream_rays;
    int          first;
    logic [31:0] data;
    int          seen;
    int          held_way;
    int          set;
    logic [33:0] line;
    rounds = int'(meta[META_RUN0]);
    per_round = int'(meta[META_RUN1]);
    stream_rays = int'(meta[META_RUN2]);
    for (int k = 0; k < 256; k++) begin
      way_valid[k][0] = 1'b0;
      way_valid[k][1] = 1'b0;
      least_recent[k] = 1'b0;
    end
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, 100);

    for (int round = 0; round < rounds; round++) begin
      first = round * per_round;
      seen = u_l1.request_line.size();

      // expectation of each set's ray, and the set after it
      for (int k = 0; k < 256; k++) begin
        expect_request[k] = 1'b0;
        requested[k] = 1'b0;
      end
      for (int id = first; id < first + per_round; id++) begin
        line = u_requests.beats[u_requests.triangle_beat[id]][481:448];
        set = int'(line[7:0]);
        held_way = -1;
        for (int way = 0; way < 2; way++) begin
          if (way_valid[set][way] && way_line[set][way] == line) begin
            held_way = way;
          end
        end
        if (held_way >= 0) begin
          least_recent[set] = !held_way[0];
        end else begin
          expect_request[set] = 1'b1;
          expect_way[set] = !way_valid[set][0] ? 1'b0 : !way_valid[set][1] ? 1'b1 : least_recent[set];
          way_valid[set][expect_way[set]] = 1'b1;
          way_line[set][expect_way[set]] = line;
          least_recent[set] = !expect_way[set];
        end
      end

      send_rays(first, first + per_round - 1, 2);
      wait_records(first, first + per_round - 1);

      // requests of the round against the expectation
      for (int k = seen; k < u_l1.request_line.size(); k++) begin
        set = int'(u_l1.request_line[k][7:0]);
        if (requested[set]) begin
          $display("BENCH FAIL evict round %0d: second L1 request for set %h, line %h", round, set[7:0],
                   u_l1.request_line[k]);
          bench_stop();
        end
        if (!expect_request[set]) begin
          $display("BENCH FAIL evict round %0d: L1 request for line %h, which its set %h holds", round,
                   u_l1.request_line[k], set[7:0]);
          bench_stop();
        end
        if (u_l1.request_line[k] != way_line[set][expect_way[set]] || u_l1.request_way[k] != expect_way[set]) begin
          $display("BENCH FAIL evict round %0d: L1 request for line %h with way hint %0d, expected line %h and way %0d",
                   round, u_l1.request_line[k], u_l1.request_way[k], way_line[set][expect_way[set]], expect_way[set]);
          bench_stop();
        end
        requested[set] = 1'b1;
      end
      for (int k = 0; k < 256; k++) begin
        if (expect_request[k] && !requested[k]) begin
          $display("BENCH FAIL evict round %0d: no L1 request for line %h of set %h", round,
                   way_line[k][expect_way[k]], k[7:0]);
          bench_stop();
        end
      end
    end
    $display("evict: %0d rounds of %0d rays, %0d L1 requests", rounds, per_round, u_l1.request_line.size());

    // streams on one line of bank 0, each after a flush: 16 in a row take every miss-table
    // entry, for each L1 latency from 30 to 34 cycles
    first = rounds * per_round;
    for (int stream = 0; first < rays; stream++) begin
      u_l1.tracking = 1'b0;
      u_l1.forget_lines();
      u_regs.write(REG_CONTROL, CONTROL_FLUSH);
      do begin
        u_regs.read(REG_STATUS, data);
      end while (data[0] !== 1'b0);
      u_l1.tracking = 1'b1;
      u_l1.set_latency(30 + stream / 16, 30 + stream / 16);
      send_rays(first, first + stream_rays - 1, 0);
      wait_records(first, first + stream_rays - 1);
      first = first + stream_rays;
    end
    wait_all_records();
    run_evict_one_context(per_round);
    expect_model_steps();
  endtask

  // evict, last part: the waits of one context. Case: after a flush, the rays of the first
  // four rounds on one set of bank 1 (lines A B A C) are sent again one at a time, each once
  // the one before has its record, so that one context takes them all and every other
  // context stays free. Check: three L1 requests, A with way hint 0, B with 1, and C with 1,
  // B's way, the least recently used once A has hit: B's entry no longer keeps its way once
  // its only waiter has committed, and no other context's wait names it.
  task automatic run_evict_one_context(input int per_round);
    int          ids [4];
    logic [33:0] lines [4];
    logic [33:0] line;
    logic [31:0] data;
    int          seen;
    bit          expect_way [3];
    logic [33:0] expect_line [3];
    ids[0] = -1;
    for (int id = 0; id < per_round && ids[0] < 0; id++) begin
      line = u_requests.beats[u_requests.triangle_beat[id]][481:448];
      if (line[1:0] == 2'd1) begin
        ids[0] = id;
      end
    end
    line = u_requests.beats[u_requests.triangle_beat[ids[0]]][481:448];
    for (int round = 0; round < 4; round++) begin
      ids[round] = -1;
      for (int id = round * per_round; id < (round + 1) * per_round; id++) begin
        if (u_requests.beats[u_requests.triangle_beat[id]][455:448] == line[7:0]) begin
          ids[round] = id;
        end
      end
      lines[round] = ids[round] < 0 ? '0 : u_requests.beats[u_requests.triangle_beat[ids[round]]][481:448];
    end
    if (ids[3] < 0 || lines[2] != lines[0] || lines[1] == lines[0] || lines[3] == lines[0]
        || lines[3] == lines[1]) begin
      $display("BENCH FAIL evict: the first four rounds on set %h are not A B A C", line[7:0]);
      bench_stop();
    end

    u_l1.tracking = 1'b0;
    u_l1.forget_lines();
    u_regs.write(REG_CONTROL, CONTROL_FLUSH);
    do begin
      u_regs.read(REG_STATUS, data);
    end while (data[0] !== 1'b0);
    u_l1.tracking = 1'b1;
    u_l1.set_latency(40, 40);
    seen = u_l1.request_line.size();
    for (int round = 0; round < 4; round++) begin
      u_board.rearm(ids[round], ids[round]);
      send_rays(ids[round], ids[round], 0);
      wait_records(ids[round], ids[round]);
    end

    expect_line[0] = lines[0];
    expect_way[0]  = 1'b0;
    expect_line[1] = lines[1];
    expect_way[1]  = 1'b1;
    expect_line[2] = lines[3];
    expect_way[2]  = 1'b1;
    if (u_l1.request_line.size() - seen != 3) begin
      $display("BENCH FAIL evict, one context: %0d L1 requests for the lines A B A C of set %h, expected 3",
               u_l1.request_line.size() - seen, line[7:0]);
      bench_stop();
    end
    for (int k = 0; k < 3; k++) begin
      if (u_l1.request_line[seen + k] != expect_line[k] || u_l1.request_way[seen + k] != expect_way[k]) begin
        $display("BENCH FAIL evict, one context: L1 request %0d for line %h with way hint %0d, expected line %h and way %0d",
                 k, u_l1.request_line[seen + k], u_l1.request_way[seen + k], expect_line[k], expect_way[k]);
        bench_stop();
      end
    end
    $display("evict, one context: set %h, rays %0d %0d %0d %0d, way hints 0 1 1", line[7:0],
             ids[0], ids[1], ids[2], ids[3]);
  endtask

  // starve (DMT specification, Forward progress). Case: STEP_LIMIT = meta[7]; the L1 answers
  // after 100 cycles; hit_ready always high. The meta[5] pressure rays, in groups of 56 on
  // one line, are sent over and over, each again once its record is back, so that a group
  // misses and wakes together and a woken context waits for an issue slot behind the ready
  // contexts while every slot is busy. Once every pressure ray has gone once and meta[5]
  // more have gone again, the meta[6] rays on three lines 16 KB apart in one set follow (A
  // B C A B C), and the pressure goes on until they have their records, or for the bound
  // and 5,000 cycles more. Check: the forward-progress bound for every ray (the
  // scoreboard), every record, STEPS not below the model's. Prints the contested set's L1
  // requests and fills as trace lines, and each contested ray's cycles from acceptance to
  // record with the L1 requests for its line.
  bit          trace_set_on = 1'b0;
  logic [7:0]  trace_set = '0;
  int          trace_lines = 0;
  logic [33:0] trace_pending [$];
  int          trace_requests [logic [33:0]];

  always @(posedge clk) begin
    if (trace_set_on && rst_n) begin
      if (l1_rsp_valid === 1'b1 && trace_pending.size() > 0) begin
        if (trace_pending[0][7:0] == trace_set && trace_lines < 40) begin
          $display("TRACE cycle %0d fill line %h", cycle, trace_pending[0]);
          trace_lines++;
        end
        void'(trace_pending.pop_front());
      end
      if (l1_req_valid === 1'b1) begin
        trace_pending.push_back(l1_req_data[33:0]);
        if (l1_req_data[7:0] == trace_set) begin
          trace_requests[l1_req_data[33:0]] = trace_requests.exists(l1_req_data[33:0])
                                              ? trace_requests[l1_req_data[33:0]] + 1 : 1;
          if (trace_lines < 40) begin
            $display("TRACE cycle %0d request line %h way %0d context %0d", cycle,
                     l1_req_data[33:0], l1_req_data[38], l1_req_data[44:39]);
            trace_lines++;
          end
        end
      end
    end
  end


  task automatic run_starve();
    int          pressure;
    int          contested;
    int          id;
    int          sent;
    bit          contested_sent;
    int          contested_after;
    longint      stop_cycle;
    logic [33:0] line;
    pressure = int'(meta[META_RUN0]);
    contested = int'(meta[META_RUN1]);
    contested_after = pressure;
    u_regs.write(REG_STEP_LIMIT, meta[META_RUN2]);
    u_regs.expect_read(REG_STEP_LIMIT, meta[META_RUN2], STEP_LIMIT_MASK, "STEP_LIMIT after the write");
    step_limit_now = longint'(meta[META_RUN2]);
    u_board.ready_low_percent = 0;
    u_l1.set_latency(100, 100);
    line = u_requests.beats[u_requests.triangle_beat[pressure]][481:448];
    trace_set = line[7:0];
    trace_set_on = 1'b1;
    repeat (2) @(negedge clk);
    stop_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    watchdog_cycles = watchdog_cycles + u_board.bound_cycles + 10000;

    // every pressure ray once, then each again once its record is back
    send_rays(0, pressure - 1, 0);
    sent = 0;
    contested_sent = 1'b0;
    while (cycle < stop_cycle) begin
      if (!contested_sent && sent >= contested_after) begin
        $display("starve: %0d rays in the block at cycle %0d; contested rays %0d to %0d follow",
                 u_board.in_flight, cycle, pressure, pressure + contested - 1);
        for (int k = pressure; k < pressure + contested; k++) begin
          u_requests.send_ray(k, 0);
        end
        contested_sent = 1'b1;
        stop_cycle = cycle + u_board.bound_cycles + 5000;
      end else if (contested_sent && u_board.ids_answered(pressure, pressure + contested - 1)) begin
        break;
      end else if (u_board.answered[sent % pressure]) begin
        id = sent % pressure;
        u_board.rearm(id, id);
        u_requests.send_ray(id, 0);
        sent++;
      end else begin
        @(negedge clk);
      end
    end
    $display("starve: pressure rays sent again %0d times", sent);
    wait_all_records();
    trace_set_on = 1'b0;
    for (int k = pressure; k < pressure + contested; k++) begin
      line = u_requests.beats[u_requests.triangle_beat[k]][481:448];
      $display("starve: ray %0d on line %h accepted at cycle %0d, record at cycle %0d, %0d cycles; %0d L1 requests for its line",
               k, line, u_board.accept_cycle[k], u_board.answer_cycle[k],
               u_board.answer_cycle[k] - u_board.accept_cycle[k], trace_requests[line]);
    end
    expect_model_steps();
  endtask

  // limitdrop (DMT specification, Forward progress; design review T2), after another run. Case:
  // STEP_LIMIT back at its reset value; the misses set's cold rays with a 300-cycle L1
  // latency; once four requests are outstanding, so that contexts wait on miss entries,
  // STEP_LIMIT is lowered to limit_drop (2 unless +limit_drop=N), and the L1 answers later
  // requests after 20 to 200 cycles. Check: requests outstanding before and after the write;
  // more than 16 L1 requests after the write, so that the take pointer passes every entry
  // that a context waited on at the write; at least one record with status step_limit (the
  // others equal the model's); every record within the forward-progress bound, which keeps
  // the reset value's limit that the rays admitted before the write had; the run before
  // checked on STEPS at the hand-over, then STEPS not below it.
  task automatic run_limitdrop();
    int          limit_drop;
    int          limit_before;
    int          requests_at_write;
    int          outstanding_before;
    int          outstanding_after;
    longint      write_cycle;
    logic [31:0] steps;
    limit_drop = 2;
    void'($value$plusargs("limit_drop=%d", limit_drop));
    if (steps_expected >= 0) begin
      u_regs.read(REG_STEPS, steps);
      if (steps_exact ? longint'(steps) != steps_expected : longint'(steps) < steps_expected) begin
        $display("BENCH FAIL STEPS reads %0d at the start of limitdrop, the run before gives %0d%s",
                 steps, steps_expected, steps_exact ? "" : " at least");
        bench_stop();
      end
      steps_expected = 0;
      steps_exact = 1'b0;
    end
    limit_before = u_board.limit_records;
    u_regs.write(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET));
    step_limit_now = longint'(dmt_pkg::STEP_LIMIT_RESET);
    u_board.limit_allowed = 1'b1;
    u_board.ready_low_percent = 20;
    u_l1.set_latency(300, 300);
    fork
      send_rays(0, rays - 1, 3);
      begin
        while (u_l1.outstanding < 4) begin
          @(posedge clk);
        end
        outstanding_before = u_l1.outstanding;
        u_regs.write(REG_STEP_LIMIT, 32'(limit_drop));
        outstanding_after = u_l1.outstanding;
        requests_at_write = u_l1.requests_seen;
        write_cycle = cycle;
        u_l1.set_latency(20, 200);
      end
    join
    wait_all_records();
    $display("limitdrop: STEP_LIMIT %0d written at cycle %0d, %0d L1 requests outstanding before the write and %0d after it; %0d L1 requests after the write; %0d records with status step_limit",
             limit_drop, write_cycle, outstanding_before, outstanding_after,
             u_l1.requests_seen - requests_at_write, u_board.limit_records - limit_before);
    if (outstanding_before == 0 || outstanding_after == 0) begin
      $display("BENCH FAIL limitdrop: no context waited on a miss entry at the write");
      bench_stop();
    end
    if (u_l1.requests_seen - requests_at_write <= L1_CREDITS) begin
      $display("BENCH FAIL limitdrop: %0d L1 requests after the write, the take pointer did not pass every entry",
               u_l1.requests_seen - requests_at_write);
      bench_stop();
    end
    if (u_board.limit_records == limit_before) begin
      $display("BENCH FAIL limitdrop: no record with status step_limit after STEP_LIMIT = %0d", limit_drop);
      bench_stop();
    end
  endtask

  // protocol. Case: the beats in file order, wrong types among them; one L1 response with
  // nothing outstanding; a read of an unmapped offset. Check: every record; ERROR.protocol,
  // ERROR.l1_unexpected and ERROR.unmapped each set, cleared by W1C and read zero; the
  // unmapped read returns zero; STEPS not below the model's.
  task automatic run_protocol();
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR before the run");
    u_board.ready_low_percent = 20;
    u_l1.set_latency(20, 40);
    u_requests.align();
    u_requests.send_beats(0, int'(meta[META_BEATS]) - 1, 2);
    wait_all_records();
    if (u_board.protocol_drops != int'(meta[META_RUN0]) || u_board.protocol_drops == 0) begin
      $display("BENCH FAIL protocol: %0d beats of a wrong type accepted, the vectors hold %0d",
               u_board.protocol_drops, meta[META_RUN0]);
      bench_stop();
    end

    u_regs.expect_read(REG_ERROR, ERROR_PROTOCOL, '1, "ERROR after wrong beat types");
    u_regs.write(REG_ERROR, ERROR_PROTOCOL);
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the W1C of protocol");

    u_l1.send_unexpected();
    while (u_l1.unexpected_asked) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    u_regs.expect_read(REG_ERROR, ERROR_UNEXPECTED, '1, "ERROR after an L1 response with nothing outstanding");
    u_regs.write(REG_ERROR, ERROR_UNEXPECTED);
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the W1C of l1_unexpected");

    u_regs.expect_read(12'h024, 32'h0, '1, "read of unmapped offset 024");
    u_regs.expect_read(REG_ERROR, ERROR_UNMAPPED, '1, "ERROR after an unmapped read");
    u_regs.write(REG_ERROR, ERROR_UNMAPPED);
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the W1C of unmapped");
    expect_model_steps();
  endtask

  // Puts both domains in reset for four rclk cycles, with both clocks running.
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge rclk);
  endtask

  // Waits for req_ready after a release; fails beyond the given clk edges.
  task automatic expect_ready_within(input int edges, input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > edges) begin
        $display("BENCH FAIL %s: req_ready still low %0d clk edges after rst_n rose", what, edges);
        bench_stop();
      end
    end while (req_ready !== 1'b1);
  endtask

  // reset. Case: rst_n falls in mid-traffic with misses outstanding and a beat offered; the
  // lost rays are offered again from the release on, and an ID read is raised in the first
  // rclk cycle after the rclk domain leaves reset. Then rst_n rises three times with rclk
  // stopped, the last two with rays sent meanwhile, and once with clk stopped. Check: outputs
  // low in reset; no responses to old requests (the L1 model drops them, so a block that waits
  // for them hangs); the first beat accepted within three edges of the release of the clk
  // domain; no acknowledge while a domain is held in reset; every ray id answered; the block
  // works after each reset. The STATUS poller stands still from before each reset to the
  // register accesses that follow it, which the case times itself. Then STATUS reads near a
  // reset (reset_idle_reads).
  task automatic run_reset();
    int          reset_after;
    int          again;
    int          edges;
    logic [31:0] data;
    reset_after = rays / 3;
    u_board.ready_low_percent = 20;
    u_l1.set_latency(150, 200);

    // traffic until misses are outstanding, then reset with the sender's beat still offered
    fork
      send_rays(0, rays - 1, 2);
      begin
        while (u_board.rays_accepted < reset_after || u_l1.outstanding < 2 || idle_poll_on || idle_poll_reading) begin
          if (next_ray >= rays) begin
            $display("BENCH FAIL reset: all rays sent before %0d were in the block with misses outstanding", reset_after);
            bench_stop();
          end
          if (u_board.rays_accepted >= reset_after) begin
            idle_poll_on = 1'b0;
          end
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        u_requests.halt = 1'b1;
      end
    join
    repeat (4) @(posedge rclk);
    u_requests.halt = 1'b0;
    u_l1.set_latency(20, 60);
    $display("reset: %0d records before the reset, %0d rays to send again", u_board.records, rays - u_board.records);

    // release with a beat offered and an ID read in the first rclk cycle after reset
    fork
      send_unanswered_rays(2);
      begin
        @(negedge clk);
        rst_n = 1'b1;
        edges = 0;
        while (!(req_valid === 1'b1 && req_ready === 1'b1)) begin
          @(posedge clk);
          edges++;
          if (edges > 4) begin
            $display("BENCH FAIL reset: no beat accepted within 4 clk edges of rst_n rising");
            bench_stop();
          end
        end
        $display("FIGURE reset_first_accept_edge %0d", edges);
      end
      begin
        wait (rst_n === 1'b1);
        @(posedge rclk);
        @(posedge rclk);
        @(negedge rclk);
        u_regs.raise(1'b0, REG_ID, '0);
        u_regs.complete(u_regs.ack_timeout, data);
        if (data !== ID_BASE + 32'(lanes)) begin
          $display("BENCH FAIL reset: ID read in the first rclk cycle after reset gives %h", data);
          bench_stop();
        end
        idle_poll_on = 1'b1;
      end
    join
    wait_all_records();

    // rclk stopped while rst_n rises: the clk domain runs, the register request waits
    idle_poll_stop();
    pulse_reset();
    rclk_running = 1'b0;
    if (rclk) begin
      @(negedge rclk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    u_regs.raise(1'b0, REG_ID, '0);
    expect_ready_within(8, "rclk stopped");
    repeat (100) begin
      @(posedge clk);
      if (reg_ack !== 1'b0) begin
        $display("BENCH FAIL reg_ack rose while the rclk domain was held in reset");
        bench_stop();
      end
    end
    rclk_running = 1'b1;
    u_regs.complete(u_regs.ack_timeout, data);
    if (data !== ID_BASE + 32'(lanes)) begin
      $display("BENCH FAIL ID read after the rclk domain left reset gives %h", data);
      bench_stop();
    end

    // the same with rays sent meanwhile, their records held and then back
    reset_rclk_alone(1'b0);
    reset_rclk_alone(1'b1);

    // clk stopped while rst_n rises: the rclk domain runs, no acknowledge, req_ready low
    pulse_reset();
    clk_running = 1'b0;
    if (clk) begin
      @(negedge clk);
    end
    #1.0;
    rst_n = 1'b1;
    u_regs.raise(1'b0, REG_ID, '0);
    repeat (30) begin
      @(posedge rclk);
      if (reg_ack !== 1'b0 || req_ready !== 1'b0) begin
        $display("BENCH FAIL clk domain held in reset: reg_ack %b req_ready %b", reg_ack, req_ready);
        bench_stop();
      end
    end
    clk_running = 1'b1;
    u_regs.complete(u_regs.ack_timeout, data);
    if (data !== ID_BASE + 32'(lanes)) begin
      $display("BENCH FAIL ID read after the clk domain left reset gives %h", data);
      bench_stop();
    end
    expect_ready_within(8, "clk stopped");
    idle_poll_on = 1'b1;

    reset_idle_reads();

    // the block still works: the first rays once more
    again = rays < 8 ? rays : 8;
    u_board.rearm(0, again - 1);
    send_rays(0, again - 1, 0);
    wait_all_records();
  endtask

  // reset, rclk domain alone. Case: rst_n rises with rclk stopped, so that only the rclk domain
  // stays in reset, and two rays are sent; a STATUS read is raised before rclk starts again.
  // Their records are held at the hit link, the first offered for 200 cycles before the read,
  // or all back before it. Check: the read is judged against the bench's count, busy (idle 0)
  // with the records held and idle (idle 1) with them back.
  task automatic reset_rclk_alone(input bit records_back);
    int          count;
    int          busy_before;
    int          idle_before;
    logic [31:0] data;
    count = rays < 2 ? rays : 2;
    pulse_reset();
    rclk_running = 1'b0;
    if (rclk) begin
      @(negedge rclk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    expect_ready_within(8, "rclk stopped, rays sent");

    // rays while the rclk domain is in reset
    u_board.hold = !records_back;
    u_board.rearm(0, count - 1);
    send_rays(0, count - 1, 0);
    if (records_back) begin
      wait_records(0, count - 1);
    end else begin
      while (hit_valid !== 1'b1) begin
        @(posedge clk);
      end
      repeat (200) @(posedge clk);
    end
    repeat (40) @(posedge clk);

    // first read after the rclk domain's release
    busy_before = idle_busy_reads;
    idle_before = idle_idle_reads;
    u_regs.raise(1'b0, REG_STATUS, '0);
    rclk_running = 1'b1;
    u_regs.complete(u_regs.ack_timeout, data);
    @(posedge clk);
    $display("idle, rclk stopped at reset: %0d rays sent, records %s, first STATUS read %h at cycle %0d",
             count, records_back ? "back" : "held", data, cycle);
    if (records_back ? idle_idle_reads != idle_before + 1 : idle_busy_reads != busy_before + 1) begin
      $display("BENCH FAIL idle, rclk stopped at reset: the first STATUS read after the rclk domain's release, %h, was not judged %s",
               data, records_back ? "idle" : "busy");
      bench_stop();
    end
    u_board.hold = 1'b0;
    wait_records(0, count - 1);
  endtask

  // STATUS reads near a reset, with the poller stopped: reads raised 0 to IDLE_RESET_LEADS - 1
  // clk cycles before rst_n falls, which is longer than an access takes; reads raised at the
  // first to the IDLE_RESET_EDGES-th falling edge of rclk after the fall, from inside the reset
  // to about four rclk cycles after its release; a ray beat whose triangle beat comes after a
  // reset; and a read raised while the clk domain alone is held in reset. Each reset but the
  // ray beat's ends IDLE_RESET_RAYS rays, one of them by a record at the first edge in reset.
  localparam int IDLE_RESET_LEADS = 32;
  localparam int IDLE_RESET_EDGES = 8;
  localparam int IDLE_RESET_RAYS = 3;

  task automatic reset_idle_reads();
    int busy_before;
    int idle_before;
    int records_before;
    watchdog_cycles = watchdog_cycles + 60000;
    idle_poll_stop();
    u_board.ready_low_percent = 0;
    records_before = u_board.reset_records;

    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    for (int lead = 0; lead < IDLE_RESET_LEADS; lead++) begin
      reset_read_in_flight(lead);
    end
    $display("idle, reads before a reset: %0d judged busy (answered from an access before the fall), %0d judged idle (access made again after the reset)",
             idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);
    if (idle_busy_reads + idle_handover_reads == busy_before || idle_idle_reads == idle_before) begin
      $display("BENCH FAIL idle, reads before a reset: the sweep judged no read busy or none idle");
      bench_stop();
    end

    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    for (int edges = 1; edges <= IDLE_RESET_EDGES; edges++) begin
      reset_read_raised_after(edges, 1'b0);
      reset_read_raised_after(edges, 1'b1);
    end
    $display("idle, reads after a fall of rst_n: %0d judged busy, %0d judged idle",
             idle_busy_reads + idle_handover_reads - busy_before, idle_idle_reads - idle_before);

    reset_split_ray();
    reset_clk_alone_read();
    $display("idle, reset: %0d records taken at the first edge in reset", u_board.reset_records - records_before);
    u_board.ready_low_percent = 20;
    idle_poll_on = 1'b1;
  endtask

  // Sends rays 0 to IDLE_RESET_RAYS - 1 with their records held at the hit link, and returns
  // once a record waits there.
  task automatic reset_fill();
    u_board.hold = 1'b1;
    u_board.rearm(0, IDLE_RESET_RAYS - 1);
    send_rays(0, IDLE_RESET_RAYS - 1, 0);
    while (hit_valid !== 1'b1) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
  endtask

  // Lets the waiting record go as rst_n falls, holds both domains in reset for four rclk
  // cycles and releases them, with clk stopped from before the release where stop_clk is
  // set. Check: the record transfers at the first edge in reset and the scoreboard counts it.
  // Returns the cycle of that edge.
  task automatic reset_with_record(input bit stop_clk, output longint fall);
    int records_before;
    records_before = u_board.reset_records;
    @(posedge clk);
    u_board.hold = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    fall = cycle;
    repeat (4) @(posedge rclk);
    if (stop_clk) begin
      clk_running = 1'b0;
      if (clk) begin
        @(negedge clk);
      end
      #1.0;
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    if (u_board.reset_records != records_before + 1 || u_board.reset_record_cycle != fall) begin
      $display("BENCH FAIL reset: no record counted at the first edge in reset, cycle %0d, with one offered and hit_ready high",
               fall);
      bench_stop();
    end
  endtask

  // Fails unless the last STATUS read was judged as expected: busy (idle 0) or idle (idle 1).
  task automatic expect_judged(input string what, input int busy_before, input int idle_before,
                               input bit idle);
    @(posedge clk);
    if (idle ? idle_idle_reads != idle_before + 1
             : idle_busy_reads + idle_handover_reads != busy_before + 1) begin
      $display("BENCH FAIL idle, %s: the STATUS read raised at cycle %0d, its access after the rclk edge of cycle %0d, gave %h and was not judged %s",
               what, u_regs.done_raise_cycle, u_regs.done_seen_cycle, u_regs.done_data, idle ? "idle" : "busy");
      bench_stop();
    end
  endtask

  // Sends the rays that the reset lost and waits for every record.
  task automatic reset_refill();
    send_unanswered_rays(0);
    wait_all_records();
  endtask

  // Case: rays in the block, one record waiting, and a STATUS read raised lead clk cycles
  // before rst_n falls, the record transferring at the first edge in reset. Check: the read
  // is judged busy where the block answered it from an access before the fall, and idle where
  // the access was made again after the reset.
  task automatic reset_read_in_flight(input int lead);
    int          busy_before;
    int          idle_before;
    longint      fall;
    logic [31:0] data;
    reset_fill();
    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    @(negedge rclk);
    u_regs.raise(1'b0, REG_STATUS, '0);
    fork
      u_regs.complete(u_regs.ack_timeout, data);
      begin
        repeat (lead) @(posedge clk);
        reset_with_record(1'b0, fall);
      end
    join
    expect_judged($sformatf("read %0d cycles before a reset", lead), busy_before, idle_before,
                  u_regs.done_seen_cycle > fall);
    reset_refill();
  endtask

  // Case: rays in the block, one record waiting that transfers at the first edge in reset,
  // and a STATUS read raised at the given rclk falling edge after rst_n falls, within the
  // reset or after its release; with_rays sends the lost rays again from the release on.
  // Check: the read is judged idle, or busy with rays sent.
  task automatic reset_read_raised_after(input int edges, input bit with_rays);
    int          busy_before;
    int          idle_before;
    longint      fall;
    logic [31:0] data;
    string       what;
    reset_fill();
    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    fork
      begin
        reset_with_record(1'b0, fall);
        if (with_rays) begin
          send_unanswered_rays(0);
        end
      end
      begin
        @(negedge rst_n);
        repeat (edges) @(negedge rclk);
        u_regs.raise(1'b0, REG_STATUS, '0);
        u_regs.complete(u_regs.ack_timeout, data);
      end
    join
    what = $sformatf("read raised at falling edge %0d of rclk after rst_n fell", edges);
    if (with_rays) begin
      what = {what, ", rays sent at the release"};
    end
    expect_judged(what, busy_before, idle_before, !with_rays);
    reset_refill();
  endtask

  // Case: a ray beat taken, rst_n falling before its triangle beat, which is sent once the
  // rclk domain has left reset. Check: the triangle beat is dropped with ERROR.protocol and
  // STATUS then reads idle 1, judged; the ray, sent whole, gets its record.
  task automatic reset_split_ray();
    int          busy_before;
    int          idle_before;
    logic [31:0] data;
    u_board.rearm(0, 0);
    u_requests.align();
    u_requests.send_beat(u_requests.beats[u_requests.ray_beat[0]], 0);
    repeat (20) @(posedge clk);
    pulse_reset();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge rclk);
    u_requests.align();
    u_requests.send_beat(u_requests.beats[u_requests.triangle_beat[0]], 0);
    repeat (8) @(posedge clk);
    u_regs.expect_read(REG_ERROR, ERROR_PROTOCOL, '1, "ERROR after a triangle beat that followed a reset");
    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    u_regs.read(REG_STATUS, data);
    expect_judged("triangle beat after a reset", busy_before, idle_before, 1'b1);
    u_regs.write(REG_ERROR, ERROR_PROTOCOL);
    send_rays(0, 0, 0);
    wait_all_records();
  endtask

  // Case: rays in the block, one record waiting that transfers at the first edge in reset,
  // clk stopped while rst_n rises and a STATUS read raised meanwhile, so that the block takes
  // it in the first clk cycle out of reset. Check: the read is judged idle.
  task automatic reset_clk_alone_read();
    int          busy_before;
    int          idle_before;
    longint      fall;
    logic [31:0] data;
    reset_fill();
    reset_with_record(1'b1, fall);
    busy_before = idle_busy_reads + idle_handover_reads;
    idle_before = idle_idle_reads;
    u_regs.raise(1'b0, REG_STATUS, '0);
    repeat (30) @(posedge rclk);
    clk_running = 1'b1;
    u_regs.complete(u_regs.ack_timeout, data);
    expect_judged("read raised with clk stopped as rst_n rose", busy_before, idle_before, 1'b1);
    reset_refill();
  endtask

  // registers, on the protocol run's rays. Case: every register after reset, STEP_LIMIT
  // writes, writes to read-only registers, unmapped offsets, and the counters after the rays
  // with their records first held back. Check: each read against the interface document;
  // STEPS not below the model's; the 4-phase order throughout (monitor of the register driver).
  task automatic run_registers();
    // reset values
    u_regs.expect_read(REG_ID, ID_BASE + 32'(lanes), '1, "ID");
    u_regs.expect_read(REG_CONTROL, 32'h0, '1, "CONTROL reads zero");
    u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "STATUS after reset");
    u_regs.expect_read(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET), '1, "STEP_LIMIT after reset");
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after reset");
    u_regs.expect_read(REG_RAYS_IN, 32'h0, '1, "RAYS_IN after reset");
    u_regs.expect_read(REG_RAYS_OUT, 32'h0, '1, "RAYS_OUT after reset");
    u_regs.expect_read(REG_STEPS, 32'h0, '1, "STEPS after reset");
    u_regs.expect_read(REG_L1_REQUESTS, 32'h0, '1, "L1_REQUESTS after reset");

    // STEP_LIMIT keeps bits [12:0]; a read right after a write sees it
    u_regs.write(REG_STEP_LIMIT, 32'hFFFF_FFFF);
    u_regs.expect_read(REG_STEP_LIMIT, STEP_LIMIT_MASK, '1, "STEP_LIMIT after writing all ones");
    u_regs.write(REG_STEP_LIMIT, 32'd3);
    u_regs.expect_read(REG_STEP_LIMIT, 32'd3, '1, "STEP_LIMIT after writing 3");
    u_regs.write(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET));
    u_regs.expect_read(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET), '1, "STEP_LIMIT after writing 4096");

    // writes to read-only registers change nothing and set no error; CONTROL of 0 starts nothing
    u_regs.write(REG_ID, 32'h0);
    u_regs.write(REG_STATUS, 32'hFFFF_FFFF);
    u_regs.write(REG_RAYS_IN, 32'hFFFF_FFFF);
    u_regs.write(REG_RAYS_OUT, 32'hFFFF_FFFF);
    u_regs.write(REG_STEPS, 32'hFFFF_FFFF);
    u_regs.write(REG_L1_REQUESTS, 32'hFFFF_FFFF);
    u_regs.write(REG_CONTROL, 32'h0);
    u_regs.expect_read(REG_ID, ID_BASE + 32'(lanes), '1, "ID after a write");
    u_regs.expect_read(REG_STATUS, STATUS_IDLE, '1, "STATUS after writes");
    u_regs.expect_read(REG_RAYS_IN, 32'h0, '1, "RAYS_IN after a write");
    u_regs.expect_read(REG_RAYS_OUT, 32'h0, '1, "RAYS_OUT after a write");
    u_regs.expect_read(REG_STEPS, 32'h0, '1, "STEPS after a write");
    u_regs.expect_read(REG_L1_REQUESTS, 32'h0, '1, "L1_REQUESTS after a write");
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after writes to read-only registers");

    // unmapped offsets read zero, change nothing and set ERROR.unmapped; ERROR is W1C
    u_regs.expect_read(12'h024, 32'h0, '1, "read of unmapped offset 024");
    u_regs.expect_read(REG_ERROR, ERROR_UNMAPPED, '1, "ERROR after an unmapped read");
    u_regs.write(REG_ERROR, 32'h0);
    u_regs.expect_read(REG_ERROR, ERROR_UNMAPPED, '1, "ERROR after writing 0");
    u_regs.write(REG_ERROR, ERROR_UNMAPPED);
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the W1C of unmapped");
    u_regs.write(12'hFFC, 32'hFFFF_FFFF);
    u_regs.expect_read(REG_ERROR, ERROR_UNMAPPED, '1, "ERROR after an unmapped write");
    u_regs.expect_read(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET), '1, "STEP_LIMIT after an unmapped write");
    u_regs.write(REG_ERROR, 32'hFFFF_FFFF);
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the W1C of all bits");
    u_regs.expect_read(12'h00E, 32'h0, '1, "read of unaligned offset 00E");
    u_regs.expect_read(REG_ERROR, ERROR_UNMAPPED, '1, "ERROR after an unaligned read");
    u_regs.write(REG_ERROR, ERROR_UNMAPPED);

    // counters with every record held back: rays in, none out, not idle
    if (rays > lanes * LANE_CONTEXTS) begin
      $display("BENCH FAIL registers: %0d rays do not fit in %0d contexts with their records held back",
               rays, lanes * LANE_CONTEXTS);
      bench_stop();
    end
    u_board.hold = 1'b1;
    u_l1.set_latency(20, 40);
    send_rays(0, rays - 1, 1);
    repeat (300) @(posedge clk);
    u_regs.expect_read(REG_RAYS_IN, 32'(rays), '1, "RAYS_IN with records held back");
    u_regs.expect_read(REG_RAYS_OUT, 32'h0, '1, "RAYS_OUT with records held back");
    u_regs.expect_read(REG_STATUS, 32'h0, STATUS_IDLE, "STATUS.idle with records held back");

    // counters after every record
    u_board.hold = 1'b0;
    u_board.ready_low_percent = 20;
    wait_all_records();
    u_regs.expect_read(REG_RAYS_IN, 32'(rays), '1, "RAYS_IN after the run");
    u_regs.expect_read(REG_RAYS_OUT, 32'(rays), '1, "RAYS_OUT after the run");
    u_regs.expect_read(REG_L1_REQUESTS, u_l1.requests_seen, '1, "L1_REQUESTS against the requests seen");
    expect_model_steps();
    u_regs.expect_read(REG_ERROR, 32'h0, '1, "ERROR after the run");
  endtask

  // +then=NAME: once every record of the run is back, the run goes on with the vector set and
  // case of run NAME (starve only), so that one simulation covers both; STEPS adds up.
  task automatic go_on_with(input string name);
    longint steps_before;
    if (!u_board.all_answered()) begin
      u_board.fail_missing({"end of run ", test_name});
    end
    steps_before = steps_expected;
    test_name = name;
    load_vectors(vector_set(name));
    watchdog_cycles = watchdog_cycles + 20000 + 20 * longint'(meta[META_STEPS]) + 40 * longint'(rays);
    case (name)
      "starve":    run_starve();
      "limitdrop": run_limitdrop();
      "frames":    run_frames();
      default: begin
        $display("BENCH FAIL unknown run %s after +then", name);
        bench_stop();
      end
    endcase
    // frames resets the block, so its STEPS count from that reset
    if (name != "frames" && steps_before >= 0 && steps_expected >= 0) begin
      steps_expected = steps_expected + steps_before;
    end
  endtask

  // frames (DMT specification, Setup queue and frame units). The vectors' group file names
  // each ray's case (0 to 7 for a to h, bits [15:8]) and its group within the case.
  // Cases, each after the records of the one before:
  //   a  runs of 2 and then of 1 ray, each on a new triangle, as fast as req_ready takes them;
  //      prints the rays accepted a cycle once the queue is full
  //   b  one ray each on A B A B ..., then C D C A (triangles older than the newest), then E
  //      E' E, one frame on two lines
  //   c  runs of 2 on good and degenerate triangles (det zero, an infinite vertex), bad rays
  //      among them; then one ray of each triangle alone in the block, twice, so that each
  //      frame engine forms every frame of the case
  //   d  two rounds: with hit_ready low, a pool of rays until the request link stops taking
  //      beats; the stuck beat is withdrawn and the ray beat of a new triangle offered in its
  //      place, then hit_ready rises; the pool's rays not taken follow
  //   e  three rounds: runs of 3 with hit_ready low until the link stops, held FRAMES_HELD
  //      cycles more with the queue and the frame registers full, then stepped by one record
  //      twice, then let go
  //   f  rst_n falls 12 cycles after a pair on a new triangle; from the release the newest
  //      lost ray is offered first, on the triangle whose frame the reset stopped
  //   g  CONTROL.flush written just after a pair on a new triangle, the rays still flowing
  //   h  on an empty cache with the L1's answers held, 48 rays that sleep in contexts 0 to 47;
  //      CONTROL.flush, which waits for their fills, and five rays that wait in setup's rows
  //      meanwhile; at the flush clear two of them are admitted in consecutive cycles
  // Check: every record; records of rays that never enter a lane in acceptance order; in the
  // passes of case c, each pair taken alone in its pass's parity and on a new triangle; at
  // each stop of case d, every context and the queue of eight full; in case h, every ray in
  // the block and the flush still running when the L1 answers; the first beat after
  // the reset taken within 4 clk edges; RAYS_IN and RAYS_OUT since the reset; STEPS not below
  // the model's steps of the rays accepted since the reset. +bad_record=ID alters the
  // expected record of ray ID, for the run's bad case.
  localparam int FRAMES_STALL = 400;
  localparam int FRAMES_HELD  = 4000;
  localparam int FRAMES_QUEUE = 8;
  localparam int FRAMES_TAKEN = 48;
  localparam int FRAMES_SETTLE = 300;
  localparam int FRAMES_RECORDS = 5000;

  logic [31:0]  ray_group [MAX_RAYS];
  bit           frames_stop = 1'b0;

  // the request link as the block pairs it, and the pairs on a new triangle
  bit           link_expects_triangle = 1'b0;
  int           link_ray_id = 0;
  logic [383:0] link_triangle = '0;
  bit           link_triangle_valid = 1'b0;
  int           new_triangle_pairs = 0;

  // acceptance cycle of the last record that came from setup itself
  bit           setup_order_on = 1'b0;
  longint       setup_order_cycle = -1;
  int           setup_order_id = -1;
  int           setup_records = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_expects_triangle = 1'b0;
      link_triangle_valid = 1'b0;
      setup_order_cycle = -1;
    end else begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (!link_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_RAY) begin
          link_expects_triangle = 1'b1;
          link_ray_id = beat_ray_id(req_data);
        end else if (link_expects_triangle && beat_type(req_data) == dmt_pkg::BEAT_TRIANGLE) begin
          link_expects_triangle = 1'b0;
          if (!link_triangle_valid || req_data[447:64] != link_triangle) begin
            new_triangle_pairs++;
          end
          link_triangle = req_data[447:64];
          link_triangle_valid = 1'b1;
        end
      end

      // bad rays, degenerate frames and range end in setup, which takes rays in acceptance order
      if (setup_order_on && hit_valid === 1'b1 && hit_ready === 1'b1
          && record_status(hit_data) inside {dmt_pkg::STATUS_BAD_RAY, dmt_pkg::STATUS_DEGENERATE,
                                             dmt_pkg::STATUS_RANGE}
          && int'(record_id(hit_data)) < rays) begin
        if (u_board.accept_cycle[record_id(hit_data)] < setup_order_cycle) begin
          $display("BENCH FAIL frames: record of ray %0d (status %0d, accepted at cycle %0d) at cycle %0d follows the record of ray %0d, accepted later at cycle %0d",
                   record_id(hit_data), record_status(hit_data), u_board.accept_cycle[record_id(hit_data)],
                   cycle, setup_order_id, setup_order_cycle);
          bench_stop();
        end
        setup_order_cycle = u_board.accept_cycle[record_id(hit_data)];
        setup_order_id = record_id(hit_data);
        setup_records++;
      end
    end
  end

  // First and last ray id of a case's group (group -1: the whole case); the rays of a
  // group are consecutive.
  task automatic frames_rays(input int phase, input int group, output int first, output int last);
    first = -1;
    last = -1;
    for (int id = 0; id < rays; id++) begin
      if (ray_group[id][15:8] == phase[7:0] && (group < 0 || ray_group[id][7:0] == group[7:0])) begin
        if (first < 0) begin
          first = id;
        end else if (last != id - 1) begin
          $display("BENCH FAIL frames: rays of case %0d group %0d are not consecutive at ray %0d", phase, group, id);
          bench_stop();
        end
        last = id;
      end
    end
    if (first < 0) begin
      $display("BENCH FAIL frames: the vectors hold no ray of case %0d group %0d", phase, group);
      bench_stop();
    end
  endtask

  // Waits, hit_ready held low, until one beat has been offered for FRAMES_STALL cycles in a
  // row without req_ready; fails when that takes more than limit cycles.
  task automatic wait_link_stopped(input string what, input longint limit);
    int     waiting;
    longint start;
    waiting = 0;
    start = cycle;
    while (waiting < FRAMES_STALL) begin
      @(posedge clk);
      waiting = (req_valid === 1'b1 && req_ready !== 1'b1) ? waiting + 1 : 0;
      if (cycle - start > limit) begin
        $display("BENCH FAIL %s: the request link did not stop within %0d cycles of hit_ready held low (%0d rays in the block)",
                 what, limit, u_board.in_flight);
        bench_stop();
      end
    end
  endtask

  // Sends the rays of [first, last] that the block has not taken, in id order.
  task automatic send_rays_not_taken(input int first, input int last);
    for (int id = first; id <= last; id++) begin
      if (!u_board.accepted[id] && !u_board.answered[id]) begin
        u_requests.send_ray(id, 0);
      end
    end
  endtask

  // Run lengths, oldest first, of the last count rays taken among [first, last]: once the
  // link has stopped, the rays in the queue and the held pair.
  function automatic string runs_of_last(input int first, input int last, input int count);
    string text;
    int    newest;
    int    length;
    newest = first - 1;
    for (int id = first; id <= last; id++) begin
      if (u_board.accepted[id]) begin
        newest = id;
      end
    end
    text = "";
    length = 0;
    for (int id = newest - count + 1; id <= newest; id++) begin
      if (id >= first) begin
        if (length > 0 && u_requests.beats[u_requests.triangle_beat[id]][447:64]
                          != u_requests.beats[u_requests.triangle_beat[id - 1]][447:64]) begin
          text = {text, $sformatf("%0d ", length)};
          length = 0;
        end
        length++;
      end
    end
    return {text, $sformatf("%0d", length)};
  endfunction

  // Lets exactly one record through the held hit link.
  task automatic pass_one_record();
    @(posedge clk);
    u_board.hold = 1'b0;
    do begin
      @(posedge clk);
    end while (!(hit_valid === 1'b1 && hit_ready === 1'b1));
    u_board.hold = 1'b1;
  endtask

  // Rate of acceptance over rays [first, last], from the tenth on, when the queue is full.
  function automatic real accepted_per_cycle(input int first, input int last);
    return real'(last - first - 9) / real'(u_board.accept_cycle[last] - u_board.accept_cycle[first + 9]);
  endfunction

  task automatic frames_new_triangles();
    int first;
    int last;
    int single_first;
    int single_last;
    frames_rays(0, 0, first, last);
    frames_rays(0, 1, single_first, single_last);
    $display("frames, case a: rays %0d to %0d in runs of 2 and %0d to %0d in runs of 1, each run on a new triangle, back to back",
             first, last, single_first, single_last);
    u_board.ready_low_percent = 0;
    send_rays(first, single_last, 0);
    wait_records(first, single_last);
    $display("FIGURE frames_runs_of_2_rays_per_cycle %0.4f", accepted_per_cycle(first, last));
    $display("FIGURE frames_runs_of_1_rays_per_cycle %0.4f", accepted_per_cycle(single_first, single_last));
  endtask

  task automatic frames_older_triangles();
    int first;
    int last;
    frames_rays(1, -1, first, last);
    $display("frames, case b: rays %0d to %0d, one each on A B A B ..., C D C A, then one frame on two lines", first, last);
    u_board.ready_low_percent = 20;
    send_rays(first, last, 0);
    wait_records(first, last);
  endtask

  task automatic frames_degenerate();
    int first;
    int last;
    int setup_before;
    frames_rays(2, -1, first, last);
    $display("frames, case c: rays %0d to %0d in runs of 2, degenerate and good frames and bad rays in the queue together", first, last);
    setup_before = setup_records;
    u_board.ready_low_percent = 20;
    send_rays(first, last, 0);
    wait_records(first, last);
    if (setup_records == setup_before) begin
      $display("BENCH FAIL frames, case c: no record from setup itself");
      bench_stop();
    end
    frames_both_engines(first, last);
  endtask

  // Case c once more, on each frame engine. In the run of the case the new triangles take
  // the engines in turn, so the engine of a given frame there depends on the parity of the
  // cycle in which the case began, which the register accesses of the run before it shift.
  // Here one ray of each triangle (not a bad ray) goes alone into an empty block, in two
  // passes. In the first its pair is taken an even number of cycles after the first pass
  // began, in the second an odd number. An empty block starts the frame a fixed time after
  // the pair, and the engines start on cycles of opposite parity, so the two sends of a
  // triangle reach different engines. Consecutive sends are on different triangles, so that
  // each forms a new frame.
  // Check: every record; each pair taken in its pass's parity and on a new triangle.
  task automatic frames_both_engines(input int first, input int last);
    int     ids [$];
    bit     skip;
    int     pairs;
    longint start;
    ids.delete();
    for (int id = first; id <= last; id++) begin
      skip = record_status(u_board.expected_first[id]) == dmt_pkg::STATUS_BAD_RAY;
      foreach (ids[k]) begin
        skip |= u_requests.beats[u_requests.triangle_beat[id]][447:64]
                == u_requests.beats[u_requests.triangle_beat[ids[k]]][447:64];
      end
      if (!skip) begin
        ids.push_back(id);
      end
    end
    if (ids.size() < 2) begin
      $display("BENCH FAIL frames, case c: %0d triangles to send alone, the passes need 2", ids.size());
      bench_stop();
    end

    // the block empty before every send
    start = cycle;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (ids[k]) begin
        wait_records(first, last);
        repeat (8) @(posedge clk);
        u_requests.align();
        if (((cycle + 1 - start) % 2) != pass) begin
          u_requests.align();
        end
        u_board.rearm(ids[k], ids[k]);
        pairs = new_triangle_pairs;
        u_requests.send_ray(ids[k], 0);
        if ((u_board.accept_cycle[ids[k]] - start) % 2 != pass || new_triangle_pairs != pairs + 1) begin
          $display("BENCH FAIL frames, case c: ray %0d alone taken at cycle %0d (pass %0d from cycle %0d), %0d new triangles",
                   ids[k], u_board.accept_cycle[ids[k]], pass, start, new_triangle_pairs - pairs);
          bench_stop();
        end
      end
    end
    wait_records(first, last);
    $display("frames, case c: %0d triangles sent alone twice, an odd number of cycles apart", ids.size());
  endtask

  // Case d, one round: pool rays until the link stops, then the new triangle's rays.
  task automatic frames_change_full(input int round);
    int    pool_first;
    int    pool_last;
    int    change_first;
    int    change_last;
    int    stopped_rays;
    bit    triangle_due;
    string withdrawn;
    int    offered;
    frames_rays(3, 2 * round, pool_first, pool_last);
    frames_rays(3, 2 * round + 1, change_first, change_last);
    $display("frames, case d, round %0d: rays %0d to %0d with hit_ready low until the request link stops, then the new triangle of rays %0d to %0d",
             round, pool_first, pool_last, change_first, change_last);
    u_board.ready_low_percent = 0;
    u_board.hold = 1'b1;
    frames_stop = 1'b0;
    u_requests.align();
    fork
      begin
        for (next_ray = pool_first; next_ray <= pool_last && !frames_stop; next_ray++) begin
          offered = next_ray;
          u_requests.send_ray(next_ray, 0);
        end
      end
      begin
        wait_link_stopped("frames, case d", 20000);
        frames_stop = 1'b1;
        u_requests.halt = 1'b1;
      end
    join
    u_requests.halt = 1'b0;
    stopped_rays = u_board.in_flight;
    triangle_due = link_expects_triangle;
    withdrawn = triangle_due ? "the triangle beat" : "the ray beat";
    $display("frames, case d, round %0d: the link stopped at cycle %0d with %0d rays in the block; %s of ray %0d withdrawn",
             round, cycle, stopped_rays, withdrawn, offered);
    if (stopped_rays < u_board.contexts_all + FRAMES_QUEUE) begin
      $display("BENCH FAIL frames, case d: the request link stopped with %0d rays in the block, below the %0d contexts and the queue of %0d",
               stopped_rays, u_board.contexts_all, FRAMES_QUEUE);
      bench_stop();
    end

    // the new triangle's ray beat waits at the stopped link, then hit_ready rises
    fork
      begin
        if (triangle_due) begin
          u_requests.send_beat(u_requests.beats[u_requests.triangle_beat[link_ray_id]], 0);
        end
        for (int id = change_first; id <= change_last; id++) begin
          u_requests.send_ray(id, 0);
        end
        send_rays_not_taken(pool_first, pool_last);
      end
      begin
        repeat (50) @(posedge clk);
        if (!triangle_due && !(req_valid === 1'b1 && beat_type(req_data) == dmt_pkg::BEAT_RAY
                               && int'(beat_ray_id(req_data)) == change_first && req_ready !== 1'b1)) begin
          $display("BENCH FAIL frames, case d: ray %0d of the new triangle is not waiting at the stopped link", change_first);
          bench_stop();
        end
        u_board.hold = 1'b0;
      end
    join
    wait_records(pool_first, change_last);
  endtask

  // Case e, one round: the link stopped and the hit link held for FRAMES_HELD cycles, then
  // twice one record let through and a quarter of that hold, so that the queue's eight rays
  // shift by one ray against the runs of 3 at each stop.
  task automatic frames_held(input int round);
    int first;
    int last;
    int taken;
    frames_rays(4, round, first, last);
    $display("frames, case e, round %0d: rays %0d to %0d in runs of 3 with hit_ready low until the link stops and %0d cycles more",
             round, first, last, FRAMES_HELD);
    u_board.ready_low_percent = 0;
    u_board.hold = 1'b1;
    fork
      send_rays(first, last, 0);
      begin
        for (int stop = 0; stop < 3; stop++) begin
          if (stop > 0) begin
            pass_one_record();
          end
          wait_link_stopped("frames, case e", 20000);
          taken = u_board.rays_accepted;
          $display("frames, case e, round %0d: the link stopped at cycle %0d with %0d rays in the block, the last %0d taken in runs of %s",
                   round, cycle, u_board.in_flight, FRAMES_QUEUE + 1, runs_of_last(first, last, FRAMES_QUEUE + 1));
          repeat (stop == 0 ? FRAMES_HELD : FRAMES_HELD / 4) @(posedge clk);
          if (u_board.rays_accepted != taken) begin
            $display("BENCH FAIL frames, case e: %0d rays taken while the link was stopped and hit_ready held low",
                     u_board.rays_accepted - taken);
            bench_stop();
          end
        end
        u_board.hold = 1'b0;
      end
    join
    wait_records(first, last);
  endtask

  // Case f: returns the cycle at which the clk domain's reset was released.
  task automatic frames_reset(output longint released);
    int     first;
    int     last;
    int     accepted_before;
    int     pairs;
    int     newest;
    int     edges;
    longint newest_cycle;
    frames_rays(5, -1, first, last);
    $display("frames, case f: rays %0d to %0d in runs of 2, rst_n low with frames in flight and rays queued", first, last);
    u_board.ready_low_percent = 20;
    accepted_before = u_board.rays_accepted;
    newest = -1;
    fork
      send_rays(first, last, 0);
      begin
        while (u_board.rays_accepted - accepted_before < 16) begin
          if (next_ray > last) begin
            $display("BENCH FAIL frames, case f: every ray sent before 16 were taken");
            bench_stop();
          end
          @(posedge clk);
        end
        pairs = new_triangle_pairs;
        while (new_triangle_pairs == pairs) begin
          if (next_ray > last) begin
            $display("BENCH FAIL frames: no pair on a new triangle after ray %0d", first + 15);
            bench_stop();
          end
          @(posedge clk);
        end
        repeat (12) @(posedge clk);
        @(negedge clk);
        newest_cycle = -1;
        for (int id = first; id <= last; id++) begin
          if (u_board.accepted[id] && !u_board.answered[id] && u_board.accept_cycle[id] > newest_cycle) begin
            newest = id;
            newest_cycle = u_board.accept_cycle[id];
          end
        end
        $display("frames, case f: reset at cycle %0d with %0d rays in the block, the newest (ray %0d) taken at cycle %0d",
                 cycle, u_board.in_flight, newest, newest_cycle);
        if (newest < 0) begin
          $display("BENCH FAIL frames, case f: no ray in the block at the reset");
          bench_stop();
        end
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        u_requests.halt = 1'b1;
      end
    join
    repeat (4) @(posedge rclk);
    u_requests.halt = 1'b0;

    // from the release: the newest lost ray, then the rest
    fork
      begin
        u_requests.align();
        u_requests.send_ray(newest, 0);
        send_rays_not_taken(first, last);
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
        edges = 0;
        while (!(req_valid === 1'b1 && req_ready === 1'b1)) begin
          @(posedge clk);
          edges++;
          if (edges > 4) begin
            $display("BENCH FAIL frames, case f: no beat taken within 4 clk edges of rst_n rising");
            bench_stop();
          end
        end
        $display("FIGURE frames_reset_first_accept_edge %0d", edges);
      end
    join
    wait_records(first, last);
  endtask

  task automatic frames_flush();
    int          first;
    int          last;
    int          accepted_before;
    int          pairs;
    int          polls;
    logic [31:0] data;
    frames_rays(6, -1, first, last);
    $display("frames, case g: rays %0d to %0d in runs of 2, CONTROL.flush with frames in flight and rays queued", first, last);
    u_board.ready_low_percent = 20;
    accepted_before = u_board.rays_accepted;
    fork
      send_rays(first, last, 0);
      begin
        while (u_board.rays_accepted - accepted_before < 16) begin
          if (next_ray > last) begin
            $display("BENCH FAIL frames, case g: every ray sent before 16 were taken");
            bench_stop();
          end
          @(posedge clk);
        end
        pairs = new_triangle_pairs;
        while (new_triangle_pairs == pairs) begin
          if (next_ray > last) begin
            $display("BENCH FAIL frames: no pair on a new triangle after ray %0d", first + 15);
            bench_stop();
          end
          @(posedge clk);
        end
        u_l1.tracking = 1'b0;
        u_l1.forget_lines();
        @(negedge rclk);
        u_regs.raise(1'b1, REG_CONTROL, CONTROL_FLUSH);
        $display("frames, case g: flush raised at cycle %0d with %0d rays in the block", cycle, u_board.in_flight);
        u_board.restart_ages();
        u_regs.complete(u_regs.ack_timeout, data);
        polls = 0;
        do begin
          u_regs.read(REG_STATUS, data);
          polls++;
          if (polls > 1000) begin
            $display("BENCH FAIL frames, case g: flush_busy still high after %0d STATUS reads", polls);
            bench_stop();
          end
        end while (data[0] !== 1'b0);
        u_l1.tracking = 1'b1;
        $display("frames, case g: flush_busy fell at cycle %0d, %0d rays still to send", cycle, last - next_ray + 1);
      end
    join
    wait_records(first, last);
  endtask

  // Polls STATUS until flush_busy falls.
  task automatic wait_flush_done(input string what);
    int          polls;
    logic [31:0] data;
    polls = 0;
    do begin
      u_regs.read(REG_STATUS, data);
      polls++;
      if (polls > 1000) begin
        $display("BENCH FAIL %s: flush_busy still high after %0d STATUS reads", what, polls);
        bench_stop();
      end
    end while (data[0] !== 1'b0);
  endtask

  // Case h. A flush holds the lanes only until the outstanding fills have landed, so the
  // L1's answers are held to keep it running while rays collect in setup. The pool's rays
  // are then asleep in contexts 0 to 47, and at the clear the lane has every slot free and
  // no ready context for two cycles, in which it admits the two oldest waiting rays into
  // contexts 48 and 49.
  task automatic frames_admissions();
    int          first;
    int          last;
    int          waiting_first;
    int          waiting_last;
    longint      answered_by;
    logic [31:0] data;
    frames_rays(7, 0, first, last);
    frames_rays(7, 1, waiting_first, waiting_last);
    $display("frames, case h: rays %0d to %0d on an empty cache with the L1 held, then rays %0d to %0d during CONTROL.flush",
             first, last, waiting_first, waiting_last);
    if (last - first + 1 != FRAMES_TAKEN) begin
      $display("BENCH FAIL frames, case h: the pool holds %0d rays, the case needs %0d", last - first + 1, FRAMES_TAKEN);
      bench_stop();
    end
    u_board.ready_low_percent = 0;

    // empty cache, so that every pool ray misses
    u_l1.tracking = 1'b0;
    u_l1.forget_lines();
    u_regs.write(REG_CONTROL, CONTROL_FLUSH);
    wait_flush_done("frames, case h");
    u_l1.tracking = 1'b1;

    u_l1.hold = 1'b1;
    send_rays(first, last, 0);
    repeat (FRAMES_SETTLE) @(posedge clk);
    if (u_l1.outstanding == 0) begin
      $display("BENCH FAIL frames, case h: no L1 request outstanding for the flush to wait on");
      bench_stop();
    end

    // flush with the fills held, and the waiting rays behind it
    u_l1.tracking = 1'b0;
    u_l1.forget_lines();
    @(negedge rclk);
    u_regs.raise(1'b1, REG_CONTROL, CONTROL_FLUSH);
    u_board.restart_ages();
    u_regs.complete(u_regs.ack_timeout, data);
    send_rays(waiting_first, waiting_last, 0);
    repeat (FRAMES_SETTLE) @(posedge clk);
    u_regs.read(REG_STATUS, data);
    $display("frames, case h: L1 answers from cycle %0d with %0d rays in the block and %0d requests outstanding",
             cycle, u_board.in_flight, u_l1.outstanding);
    if (data[0] !== 1'b1 || u_board.in_flight != waiting_last - first + 1) begin
      $display("BENCH FAIL frames, case h: flush_busy %b with %0d rays in the block before the L1 answers, expected 1 with %0d",
               data[0], u_board.in_flight, waiting_last - first + 1);
      bench_stop();
    end
    u_l1.hold = 1'b0;
    answered_by = cycle + FRAMES_RECORDS;
    wait_flush_done("frames, case h");
    u_l1.tracking = 1'b1;

    // a ray lost at the admissions would otherwise wait for the watchdog
    while (!u_board.ids_answered(first, waiting_last)) begin
      if (cycle > answered_by) begin
        u_board.fail_missing($sformatf("frames, case h, %0d cycles after the L1 answered", FRAMES_RECORDS));
      end
      @(posedge clk);
    end
  endtask

  task automatic run_frames();
    int     bad_record;
    int     since_reset;
    longint released;
    $readmemh({"tb/vectors/", vector_set(test_name), ".group.hex"}, ray_group);
    $readmemh({"tb/vectors/", vector_set(test_name), ".steps.hex"}, ray_steps);
    if (meta[META_RUN0] != 32'd8) begin
      $display("BENCH FAIL frames: the vectors hold %0d cases, the run has 8", meta[META_RUN0]);
      bench_stop();
    end
    if ($value$plusargs("bad_record=%d", bad_record)) begin
      if (bad_record < 0 || bad_record >= rays) begin
        $display("BENCH FAIL frames: +bad_record=%0d names no ray of the run", bad_record);
        bench_stop();
      end
      u_board.expected_first[bad_record][17] = !u_board.expected_first[bad_record][17];
      $display("frames: expected record of ray %0d altered (+bad_record)", bad_record);
    end
    watchdog_cycles = watchdog_cycles + 5 * FRAMES_HELD + 5 * 20000;
    u_l1.set_latency(20, 40);
    setup_order_on = 1'b1;

    frames_new_triangles();
    frames_older_triangles();
    frames_degenerate();
    for (int round = 0; round < 2; round++) begin
      frames_change_full(round);
    end
    for (int round = 0; round < 3; round++) begin
      frames_held(round);
    end
    frames_reset(released);
    frames_flush();
    frames_admissions();
    $display("frames: %0d records from setup itself, in acceptance order", setup_records);

    // counters and steps restart with the reset of case f
    since_reset = 0;
    steps_expected = 0;
    for (int id = 0; id < rays; id++) begin
      if (u_board.accept_cycle[id] >= released) begin
        since_reset++;
        steps_expected = steps_expected + longint'(ray_steps[id]);
      end
    end
    repeat (8) @(posedge clk);
    u_regs.expect_read(REG_RAYS_IN, 32'(since_reset), '1, "RAYS_IN since the reset");
    u_regs.expect_read(REG_RAYS_OUT, 32'(since_reset), '1, "RAYS_OUT since the reset");
  endtask

  // ------------------------------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("progress_bound=%d", bound_override));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));

    // clocks: clk from +period_ns, rclk at 4 ns from an unrelated phase
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk_running || clk) begin
          clk = ~clk;
        end
      end
      begin
        #0.3;
        forever begin
          #(rclk_period_ns / 2.0);
          if (rclk_running || rclk) begin
            rclk = ~rclk;
          end
        end
      end
    join_none

    load_vectors(vector_set(test_name));
    watchdog_cycles = 20000 + 20 * longint'(meta[META_STEPS]) + 40 * longint'(rays);

    // first reset: both domains, four rclk cycles
    #0.1;
    rst_n = 1'b0;
    repeat (4) @(posedge rclk);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    read_lanes();
    idle_poll_on = 1'b1;
    u_board.contexts_all = lanes * LANE_CONTEXTS;

    case (test_name)
      "workload":  run_rate("steps_per_lane_cycle", 1'b1);
      "single":    run_single();
      "steady": begin
        run_rate("steady_steps_per_lane_cycle", 1'b0);
        run_counter_rounds();
      end
      "misses":    run_misses();
      "flush":     run_flush();
      "steplimit": run_steplimit();
      "special": begin
        run_special();
        run_bad_ray_rounds();
        run_idle_cases();
      end
      "protocol":  run_protocol();
      "reset":     run_reset();
      "registers": run_registers();
      "sametri":   run_rate("same_triangle_steps_per_lane_cycle", 1'b0);
      "evict":     run_evict();
      "starve":    run_starve();
      "frames":    run_frames();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        bench_stop();
      end
    endcase
    if (then_name != "") begin
      go_on_with(then_name);
    end
    finish_run();
  end

endmodule
