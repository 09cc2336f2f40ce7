// Per-context state of a lane: the flip-flops that a step needs every cycle, the state of
// each ray (free, ready, resident, sleeping, draining, ending, record) and the three
// candidates that the lane takes from them: the next ready context by rotating priority,
// the lowest free context and the next ending context. Events from the pipeline stages,
// the secant results, the miss table and the flush sequence move each context on. Each
// field has the read ports that the pipeline needs and one shared write value per cause;
// each context's fields sit behind clock gates by group, so that a context only decodes
// whether a write is its own.
module dmt_lane_contexts
  import dmt_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // stage 1: a fill takes the ready candidate, or the free candidate for a new ray
  input  logic                                claim_valid,
  input  logic                                claim_admit,
  input  logic [5:0]                          claim_context,

  // stage 2: a fill that fails the slot rule gives its context back
  input  logic                                release_valid,
  input  logic [5:0]                          release_context,

  // an admitted context whose row B write waits in the hold register (dmt_lane_row_b):
  // it is no ready candidate until the write is done
  input  logic                                unwritten_valid,
  input  logic [5:0]                          unwritten_context,

  // stage 2: a root step starts t_best at t_max; a result taken in the same cycle has the
  // one write of t_best, and the root step is then refused and squashed
  input  logic                                root_valid,
  input  logic [5:0]                          root_context,
  input  logic [31:0]                         root_t_max,
  output logic                                root_refused,

  // stage 12: leaves sent to the leaf queue
  input  logic                                leaves_valid,
  input  logic [5:0]                          leaves_context,
  input  logic [CONTEXTS-1:0]                 leaves_select,
  input  logic [2:0]                          leaves_count,

  // stage 13: a committed step, or a step that missed; the context comes decoded
  input  logic                                commit_valid,
  input  logic [CONTEXTS-1:0]                 commit_select,
  input  logic [3:0]                          commit_stack_pointer,
  input  logic [STEP_LIMIT_W-1:0]             commit_step_count,
  input  logic                                commit_leave,
  input  logic                                commit_limit,
  input  logic                                miss_valid,
  input  logic                                miss_sleep,
  input  logic [3:0]                          miss_entry,
  input  logic [1:0]                          miss_generation_in,

  // secant results: the context of the next result, for the look-up of its best hit,
  // and the result itself a cycle later
  input  logic [5:0]                          lookup_context,
  input  logic                                result_valid,
  input  logic [5:0]                          result_context,
  input  logic                                result_hit,
  input  logic [31:0]                         result_t,
  input  logic [5:0]                          result_leaf,
  output logic                                result_take,

  // miss table wake-ups
  input  logic                                wake_valid,
  input  logic [3:0]                          wake_entry,
  input  logic [1:0]                          wake_generation,

  // flush
  input  logic                                flush_clear,
  output logic                                restart_pending,

  // records; the ending candidate is passed over while a read of it may be under way
  input  logic                                record_skip,
  input  logic                                record_pick,
  input  logic [5:0]                          record_pick_context,
  input  logic                                record_done,
  input  logic [5:0]                          record_done_context,

  // stage 1 read: root-step flag and stack pointer of the issuing context
  input  logic [5:0]                          issue_context,
  output logic                                issue_root,
  output logic [3:0]                          issue_stack_pointer,

  // stage 2 read: t_best of the stepping context
  input  logic [5:0]                          step_context,
  output logic [31:0]                         step_t_best,

  // stage 12 read: step count of the committing context
  input  logic [5:0]                          count_context,
  output logic [STEP_LIMIT_W-1:0]             count_read,

  // flags of the ending candidate
  output logic                                ending_hit,
  output logic                                ending_limit,

  // candidates
  output logic                                ready_valid,
  output logic [5:0]                          ready_context,
  output logic                                free_valid,
  output logic [5:0]                          free_context,
  output logic                                ending_valid,
  output logic [5:0]                          ending_context,
  output logic                                idle
);

  typedef enum logic [2:0] {
    FREE,
    READY,
    RESIDENT,
    SLEEPING,
    DRAINING,
    ENDING,
    RECORD
  } context_state_t;

  context_state_t [CONTEXTS-1:0]          state;
  logic [CONTEXTS-1:0]                    mark;
  logic [CONTEXTS-1:0][5:0]               outstanding;
  logic [CONTEXTS-1:0][3:0]               sleep_entry;
  logic [CONTEXTS-1:0][1:0]               sleep_generation;
  logic [CONTEXTS-1:0][3:0]               stack_pointer;
  logic [CONTEXTS-1:0][STEP_LIMIT_W-1:0]  step_count;
  logic [CONTEXTS-1:0]                    root;
  logic [CONTEXTS-1:0]                    limit;
  logic [CONTEXTS-1:0]                    hit;
  logic [CONTEXTS-1:0][30:0]              t_best;
  logic [CONTEXTS-1:0][5:0]               best_leaf;

  // root write of t_best waiting for the write port (see the t_best write below)
  logic        pending_valid;
  logic [5:0]  pending_context;
  logic [31:0] pending_t_max;

  // read ports
  assign issue_root          = root[issue_context];
  assign issue_stack_pointer = stack_pointer[issue_context];
  assign step_t_best         = (pending_valid && step_context == pending_context)
                               ? pending_t_max
                               : {1'b0, t_best[step_context]};
  assign count_read          = step_count[count_context];
  assign ending_hit          = hit[ending_context];
  assign ending_limit        = limit[ending_context];

  // Best hit of the next result's context, looked up a cycle ahead of its decision. A
  // hit taken now for the same context is passed on in place of the flops.
  logic [31:0] current_best;
  logic        current_hit;
  logic [5:0]  current_leaf;
  logic        forward;

  assign forward = result_take && result_context == lookup_context;

  always_ff @(posedge clk) begin
    current_best <= forward ? result_t : {1'b0, t_best[lookup_context]};
    current_hit  <= forward ? 1'b1 : hit[lookup_context];
    current_leaf <= forward ? result_leaf : best_leaf[lookup_context];
  end

  // result acceptance: FP32 values are non-negative, so they compare as integers
  always_comb begin
    result_take = 1'b0;
    if (result_valid && result_hit) begin
      if (!current_hit && result_t <= current_best) begin
        result_take = 1'b1;
      end
      if (result_t < current_best) begin
        result_take = 1'b1;
      end
      if (current_hit && result_t == current_best && result_leaf < current_leaf) begin
        result_take = 1'b1;
      end
    end
  end

  // t_best write: a take, else a root step's t_max. A root write that meets a take waits
  // one cycle in the pending register, since results never come in consecutive cycles;
  // a pending write goes first, and a root step that finds the pending register waiting
  // on a second take is refused as before.
  logic        pending_write;
  logic        t_write_root;
  logic [31:0] t_write_value;

  assign pending_write = pending_valid && !result_take;
  assign root_refused  = root_valid && result_take && pending_valid;
  assign t_write_root  = root_valid && !result_take && !pending_valid;
  assign t_write_value = result_take ? result_t : (pending_valid ? pending_t_max : root_t_max);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (pending_write || !pending_valid) begin
      pending_valid <= root_valid && (pending_valid || result_take);
    end
  end

  always_ff @(posedge clk) begin
    if (root_valid && !root_refused) begin
      pending_context <= root_context;
      pending_t_max   <= root_t_max;
    end
  end

  // a root context has no leaf out, so no result reaches it while its write waits
  assert property (@(posedge clk) disable iff (rst)
                   !(pending_valid && result_valid && result_context == pending_context));

  // t_max and accepted hits are never below zero. A legal t_max may be a negative zero
  // or subnormal, which reads as zero; t_best keeps bits 30:0, so it is stored as zero
  // or a positive subnormal.
  assert property (@(posedge clk) disable iff (rst)
                   result_take || t_write_root || pending_write
                   |-> !t_write_value[31] || t_write_value[30:23] == 8'd0);

  // outstanding leaves of the two contexts that change: one gets leaves, one a result
  logic [5:0] outstanding_leaves;
  logic [5:0] outstanding_result;

  assign outstanding_leaves = outstanding[leaves_context] + 6'(leaves_count)
                              - ((result_valid && result_context == leaves_context) ? 6'd1 : 6'd0);
  assign outstanding_result = outstanding[result_context] - 6'd1;

  // candidate masks
  logic [CONTEXTS-1:0] ready_mask;
  logic [CONTEXTS-1:0] free_mask;
  logic [CONTEXTS-1:0] ending_mask;

  // per-context transitions
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic claimed;
    logic released;
    logic rooted;
    logic leaves_in;
    logic committed;
    logic missed;
    logic result_in;
    logic taken;
    logic woken;
    logic marked_now;
    logic restart;
    logic started;
    logic picked;
    logic done;

    assign claimed    = claim_valid && claim_context == 6'(c);
    assign released   = release_valid && release_context == 6'(c);
    assign rooted     = root_valid && root_context == 6'(c);
    assign leaves_in  = leaves_valid && leaves_select[c];
    assign committed  = commit_valid && commit_select[c];
    assign missed     = miss_valid && commit_select[c];
    assign result_in  = result_valid && result_context == 6'(c);
    assign taken      = result_take && result_context == 6'(c);
    assign woken      = wake_valid && state[c] == SLEEPING
                        && sleep_entry[c] == wake_entry && sleep_generation[c] == wake_generation;
    assign marked_now = flush_clear
                        && (state[c] == READY || state[c] == RESIDENT
                            || state[c] == SLEEPING || state[c] == DRAINING);
    assign restart    = mark[c] && outstanding[c] == 6'd0;
    assign started    = restart || (claimed && claim_admit);
    assign picked     = record_pick && record_pick_context == 6'(c);
    assign done       = record_done && record_done_context == 6'(c);

    // Candidate masks; the candidate taken in this cycle is left out. A fill claims the ready
    // candidate, an admission the free one; both are decoded from their registers, which
    // settle early in the cycle. A context whose admission write of row B still waits is
    // left out too: its step would read the row before the write.
    assign ready_mask[c]  = state[c] == READY && !mark[c]
                            && !(claim_valid && !claim_admit && ready_context == 6'(c))
                            && !(unwritten_valid && unwritten_context == 6'(c));
    assign free_mask[c]   = state[c] == FREE && !(claim_valid && claim_admit && free_context == 6'(c));
    assign ending_mask[c] = state[c] == ENDING && !(record_skip && record_pick_context == 6'(c));

    // state: a flush mark wins over every other event, since the ray starts again
    always_ff @(posedge clk) begin
      if (rst) begin
        state[c] <= FREE;
      end else if (marked_now) begin
        state[c] <= READY;
      end else if (claimed) begin
        state[c] <= RESIDENT;
      end else if (released) begin
        state[c] <= READY;
      end else if (committed && commit_leave) begin
        state[c] <= DRAINING;
      end else if (missed) begin
        state[c] <= miss_sleep ? SLEEPING : READY;
      end else if (woken) begin
        state[c] <= READY;
      end else if (state[c] == DRAINING && outstanding[c] == 6'd0) begin
        state[c] <= ENDING;
      end else if (picked) begin
        state[c] <= RECORD;
      end else if (done) begin
        state[c] <= FREE;
      end
    end

    // restart mark: taken once the ray's leaves are back
    always_ff @(posedge clk) begin
      if (rst) begin
        mark[c] <= 1'b0;
      end else if (marked_now) begin
        mark[c] <= 1'b1;
      end else if (restart) begin
        mark[c] <= 1'b0;
      end
    end

    // Stack pointer, step count, limit flag and root-step flag. A start only sets the root
    // flag: the root step reads neither pointer nor count, and its commit writes all four.
    logic commit_clk;

    dmt_clock_gate u_commit_gate (
      .clk       (clk),
      .enable    (started || committed || rst),
      .scan_en   (scan_en),
      .gated_clk (commit_clk)
    );

    // each gated group is a variable of its own context, so that no variable has two clocks
    logic [3:0]              stack_pointer_q;
    logic [STEP_LIMIT_W-1:0] step_count_q;
    logic                    limit_q;
    logic                    root_q;

    always_ff @(posedge commit_clk) begin
      stack_pointer_q <= commit_stack_pointer;
      step_count_q    <= commit_step_count;
      limit_q         <= commit_limit;
      root_q          <= started;
    end

    assign stack_pointer[c] = stack_pointer_q;
    assign step_count[c]    = step_count_q;
    assign limit[c]         = limit_q;
    assign root[c]          = root_q;

    // Best hit. A start clears the hit flag and loads no value of its own: the root step's
    // write of t_best follows, and best_leaf is read only under the hit flag. t_best is
    // never negative, so its sign bit is not stored.
    logic best_clk;

    dmt_clock_gate u_best_gate (
      .clk       (clk),
      .enable    (started || taken || (rooted && t_write_root)
                  || (pending_write && pending_context == 6'(c)) || rst),
      .scan_en   (scan_en),
      .gated_clk (best_clk)
    );

    logic [30:0] t_best_q;
    logic [5:0]  best_leaf_q;
    logic        hit_q;

    always_ff @(posedge best_clk) begin
      t_best_q    <= t_write_value[30:0];
      best_leaf_q <= result_leaf;
      hit_q       <= taken;
    end

    assign t_best[c]    = t_best_q;
    assign best_leaf[c] = best_leaf_q;
    assign hit[c]       = hit_q;

    // Outstanding leaves. The gate opens without an event only in reset, which clears the
    // count; the gated register reads no reset of its own.
    logic outstanding_clk;

    dmt_clock_gate u_outstanding_gate (
      .clk       (clk),
      .enable    (leaves_in || result_in || rst),
      .scan_en   (scan_en),
      .gated_clk (outstanding_clk)
    );

    logic [5:0] outstanding_q;

    always_ff @(posedge outstanding_clk) begin
      if (leaves_in) begin
        outstanding_q <= outstanding_leaves;
      end else if (result_in) begin
        outstanding_q <= outstanding_result;
      end else begin
        outstanding_q <= '0;
      end
    end

    assign outstanding[c] = outstanding_q;

    // miss entry and generation that a sleeper waits on
    logic sleep_clk;

    dmt_clock_gate u_sleep_gate (
      .clk       (clk),
      .enable    (missed || rst),
      .scan_en   (scan_en),
      .gated_clk (sleep_clk)
    );

    logic [3:0] sleep_entry_q;
    logic [1:0] sleep_generation_q;

    always_ff @(posedge sleep_clk) begin
      sleep_entry_q      <= miss_entry;
      sleep_generation_q <= miss_generation_in;
    end

    assign sleep_entry[c]      = sleep_entry_q;
    assign sleep_generation[c] = sleep_generation_q;
  end

  // lowest set bit of a context mask, by a tree of six levels
  function automatic logic [6:0] lowest(input logic [CONTEXTS-1:0] mask);
    logic [CONTEXTS-1:0]      found [7];
    logic [CONTEXTS-1:0][5:0] index [7];
    found[0] = mask;
    index[0] = '0;
    for (int level = 0; level < 6; level++) begin
      found[level + 1] = '0;
      index[level + 1] = '0;
      for (int group = 0; group < (CONTEXTS >> (level + 1)); group++) begin
        found[level + 1][group] = found[level][2 * group] | found[level][2 * group + 1];
        if (found[level][2 * group]) begin
          index[level + 1][group] = index[level][2 * group];
        end else begin
          index[level + 1][group] = index[level][2 * group + 1] | 6'(1 << level);
        end
      end
    end
    return {found[6][0], index[6][0]};
  endfunction


  // ready candidate: the first ready context at or after the rotating pointer
  logic [5:0] ready_pointer;
  logic [6:0] ready_any;
  logic [6:0] ready_after;

  assign ready_any   = lowest(ready_mask);
  assign ready_after = lowest(ready_mask & ({CONTEXTS{1'b1}} << ready_pointer));

  // the pointer moves past each ready context that a fill claims
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_pointer <= '0;
    end else if (claim_valid && !claim_admit) begin
      ready_pointer <= claim_context + 1'b1;
    end
  end

  logic ready_held;
  logic clear_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_held <= 1'b0;
      clear_last <= 1'b0;
    end else begin
      ready_held <= ready_any[6];
      clear_last <= flush_clear;
    end
  end

  always_ff @(posedge clk) begin
    ready_context <= ready_after[6] ? ready_after[5:0] : ready_any[5:0];
  end

  // a flush clear marks every ready context, so the candidate held across it is void
  assign ready_valid = ready_held && !clear_last;

  // free candidate: the lowest free context
  logic [6:0] free_next;

  assign free_next = lowest(free_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_next[6];
    end
  end

  always_ff @(posedge clk) begin
    free_context <= free_next[5:0];
  end

  // ending candidate: the lowest ending context
  logic [6:0] ending_next;

  assign ending_next = lowest(ending_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      ending_valid <= 1'b0;
    end else begin
      ending_valid <= ending_next[6];
    end
  end

  always_ff @(posedge clk) begin
    ending_context <= ending_next[5:0];
  end

  // lane status
  logic [CONTEXTS-1:0] busy;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_busy
    assign busy[c] = state[c] != FREE;
  end

  assign restart_pending = |mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|busy);
    end
  end

  // an outstanding count never wraps
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_outstanding_check
    assert property (@(posedge clk) disable iff (rst)
                     !(outstanding[c] == 6'd63 && leaves_valid && leaves_context == 6'(c)
                       && leaves_count != 3'd0));
    assert property (@(posedge clk) disable iff (rst)
                     !(outstanding[c] == 6'd0 && result_valid && result_context == 6'(c)));
  end

endmodule
