// One lane: 64 ray contexts issue bisection steps through a ring of 13 slots, one step a
// cycle. Stages 1 and 2 read the ray state, the stack and the request for the block line;
// stages 3 to 6 carry the step through the crossbar and the bank; dmt_step computes the
// children in stages 7 to 11; stage 11 reads row B again for a step whose children are
// leaves, stage 12 sends the leaves to the leaf queue and forms the stack entries, and
// stage 13 pushes them and commits. Secant results update each ray's best hit, and an
// ending ray's record leaves through the record port.
module dmt_lane
  import dmt_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // admission from setup
  input  logic                                        admit_valid,
  output logic                                        admit_ready,
  input  logic [255:0]                                admit_state_a,
  input  logic [255:0]                                admit_state_b,

  // slot fill rule
  input  logic [LANES-1:0][SLOTS-1:0]                  slot_busy_all,
  input  logic [LANES-1:0][SLOTS-1:0][LINE_ADDR_W-1:0] slot_line_all,
  output logic [SLOTS-1:0]                            slot_busy,
  output logic [SLOTS-1:0][LINE_ADDR_W-1:0]           slot_line,

  // crossbar request, stage 2 register
  output logic                                        bank_req_valid,
  output logic [LINE_ADDR_W-1:0]                      bank_req_line,
  output logic [5:0]                                  bank_req_context,

  // crossbar return, into the stage 6 register
  input  logic                                        bank_rsp_valid,
  input  logic                                        bank_rsp_hit,
  input  logic                                        bank_rsp_retry,
  input  logic [3:0]                                  bank_rsp_entry,
  input  logic [1:0]                                  bank_rsp_generation,
  input  logic [LINE_BITS-1:0]                        bank_rsp_data,

  // miss table
  input  logic [MISS_ENTRIES-1:0]                     miss_pending,
  input  logic [MISS_ENTRIES-1:0][1:0]                miss_generation,
  input  logic                                        wake_valid,
  input  logic [3:0]                                  wake_entry,
  input  logic [1:0]                                  wake_generation,

  // flush
  input  logic                                        flush_hold,
  input  logic                                        flush_clear,
  output logic                                        restart_pending,

  // control
  input  logic [STEP_LIMIT_W-1:0]                     step_limit,

  // leaves to the secant unit
  output logic                                        leaf_valid,
  input  logic                                        leaf_ready,
  output logic [LEAF_W-1:0]                           leaf_data,

  // secant results
  input  logic                                        result_valid,
  input  logic [RES_CTX_W-1:0]                        result_context,
  input  logic [RES_W-1:0]                            result_data,

  // records to the egress
  output logic                                        record_valid,
  input  logic                                        record_ready,
  output logic [127:0]                                record_data,

  // events and status
  output logic                                        event_step,
  output logic [5:0]                                  commit_context,
  output logic                                        idle
);

  // control of a step, from stage 2 on
  typedef struct packed {
    logic [5:0] context_index;
    logic [3:0] slot;
    logic       root;
    logic [3:0] pointer;
    logic [1:0] level;
    logic       squashed;
  } step_t;

  // path and corner heights of a popped node
  typedef struct packed {
    logic [5:0]          path;
    logic [HEIGHT_W-1:0] h0;
    logic [HEIGHT_W-1:0] h1;
    logic [HEIGHT_W-1:0] h2;
  } node_t;

  // bank answer
  typedef struct packed {
    logic       hit;
    logic       miss;
    logic [3:0] entry;
    logic [1:0] generation;
  } answer_t;

  localparam int STATE_A_W = A_ID_LSB + 16;   // coefficients, E and id

  // ---------------------------------------------------------------------------------------
  // Contexts and slots
  // ---------------------------------------------------------------------------------------

  // stage 1 issue
  logic       issue_valid;
  logic       issue_fill;
  logic       issue_admit;
  logic [5:0] issue_context;
  logic       issue_root;
  logic [3:0] issue_pointer;

  // stage 2 fill outcome and root start
  logic       fill_confirm;
  logic       fill_release;
  logic       root_start;
  logic [31:0] root_t_max;
  logic       root_refused;

  // stage 12 leaves and stage 13 commit
  logic       leaves_send;
  logic [2:0] leaves_count;
  logic [5:0] leaves_context;
  logic       commit_valid;
  logic       miss_valid;
  logic       miss_sleep;
  logic       leave_valid;

  // Secant result, registered once: the context's best hit is looked up from the port as
  // the result arrives, and the decision follows on the registered result.
  logic             result_late;
  logic [5:0]       result_late_context;
  logic [RES_W-1:0] result_late_data;
  logic             result_take;

  // record port
  logic       record_skip;
  logic       record_pick;
  logic       record_done;
  logic [5:0] record_done_context;
  logic       admit_held;

  // context state reads
  logic                                  context_root;
  logic [3:0]                            context_stack_pointer;
  logic [31:0]                           context_t_best;
  logic [STEP_LIMIT_W-1:0]               context_step_count;
  logic                                  ending_hit;
  logic                                  ending_limit;
  logic                                  ready_valid;
  logic [5:0]                            ready_context;
  logic                                  free_valid;
  logic [5:0]                            free_context;
  logic                                  ending_valid;
  logic [5:0]                            ending_context;

  // slot ring
  logic [3:0]             issue_slot;
  logic                   slot_resident;
  logic [5:0]             slot_context;
  logic                   fill_turn;
  logic                   rule_pass;
  logic [LINE_ADDR_W-1:0] stage2_line;

  // stage 12 and 13 registers used by the contexts
  logic [CONTEXTS-1:0] step12_select;
  logic [CONTEXTS-1:0] stage12_select;
  logic [3:0]  stage12_slot;
  logic [3:0]  stage12_stack_pointer;
  logic [STEP_LIMIT_W-1:0] stage12_step_count;
  logic        stage12_leave;
  logic        stage12_limit;
  logic        stage12_commit;
  logic [5:0]  stage12_context;
  logic        stage12_miss;
  logic        stage12_valid;
  logic [3:0]  stage12_entry;
  logic [1:0]  stage12_generation;
  logic        stage12_pending;

  // stage 7 to 11 control carry, read by the late row B read in stage 11, and stage 12
  logic    [4:0]  carry_valid;
  step_t          carry_step [5];
  answer_t        carry_answer [5];
  step_t          step12;

  // late row B read
  logic           late_read;
  logic [5:0]     late_context;
  logic           port_lost;
  logic           row_b_held;
  logic [5:0]     row_b_held_context;

  // stage 1 registers used by stage 2
  logic        stage1_valid;
  logic        stage1_fill;
  logic        stage1_admit;
  step_t       stage1_step;
  logic [5:0]  stage1_context;

  dmt_lane_contexts u_contexts (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .claim_valid          (issue_valid && issue_fill),
    .claim_admit          (issue_admit),
    .claim_context        (issue_context),
    .release_valid        (fill_release),
    .release_context      (stage1_context),
    .unwritten_valid      (row_b_held),
    .unwritten_context    (row_b_held_context),
    .root_valid           (root_start),
    .root_context         (stage1_context),
    .root_t_max           (root_t_max),
    .root_refused         (root_refused),
    .leaves_valid         (leaves_send),
    .leaves_context       (leaves_context),
    .leaves_select        (step12_select),
    .leaves_count         (leaves_count),
    .commit_valid         (commit_valid),
    .commit_select        (stage12_select),
    .commit_stack_pointer (stage12_stack_pointer),
    .commit_step_count    (stage12_step_count),
    .commit_leave         (stage12_leave),
    .commit_limit         (stage12_limit),
    .miss_valid           (miss_valid),
    .miss_sleep           (miss_sleep),
    .miss_entry           (stage12_entry),
    .miss_generation_in   (stage12_generation),
    .lookup_context       (result_context),
    .result_valid         (result_late),
    .result_context       (result_late_context),
    .result_hit           (result_late_data[R_HIT]),
    .result_t             (result_late_data[R_T_LSB +: 32]),
    .result_leaf          (result_late_data[R_LEAF_LSB +: 6]),
    .result_take          (result_take),
    .wake_valid           (wake_valid),
    .wake_entry           (wake_entry),
    .wake_generation      (wake_generation),
    .flush_clear          (flush_clear),
    .restart_pending      (restart_pending),
    .record_skip          (record_skip),
    .record_pick          (record_pick),
    .record_pick_context  (ending_context),
    .record_done          (record_done),
    .record_done_context  (record_done_context),
    .issue_context        (issue_context),
    .issue_root           (context_root),
    .issue_stack_pointer  (context_stack_pointer),
    .step_context         (stage1_context),
    .step_t_best          (context_t_best),
    .count_context        (step12.context_index),
    .count_read           (context_step_count),
    .ending_hit           (ending_hit),
    .ending_limit         (ending_limit),
    .ready_valid          (ready_valid),
    .ready_context        (ready_context),
    .free_valid           (free_valid),
    .free_context         (free_context),
    .ending_valid         (ending_valid),
    .ending_context       (ending_context),
    .idle                 (idle)
  );

  dmt_lane_slots #(.LANES(LANES), .LANE(LANE)) u_slots (
    .clk            (clk),
    .rst            (rst),
    .issue_slot     (issue_slot),
    .issue_busy     (slot_resident),
    .issue_context  (slot_context),
    .fill_turn      (fill_turn),
    .claim_valid    (issue_valid && issue_fill),
    .claim_context  (issue_context),
    .confirm_valid  (fill_confirm),
    .release_valid  (fill_release),
    .fill_slot      (stage1_step.slot),
    .fill_line      (stage2_line),
    .leave_valid    (leave_valid),
    .leave_slot     (stage12_slot),
    .flush_clear    (flush_clear),
    .slot_busy_all  (slot_busy_all),
    .slot_line_all  (slot_line_all),
    .slot_busy      (slot_busy),
    .slot_line      (slot_line),
    .rule_line      (stage2_line),
    .rule_pass      (rule_pass)
  );

  // ---------------------------------------------------------------------------------------
  // Stage 1: the slot's resident issues; a free slot takes a ready context, else a new ray
  // ---------------------------------------------------------------------------------------

  logic hold;
  logic resident_issue;
  logic fill_open;
  logic probe;

  assign hold           = flush_hold || flush_clear;
  assign resident_issue = slot_resident && !hold;
  assign fill_open      = !slot_resident && fill_turn && !hold;
  assign probe          = fill_open && ready_valid;
  assign admit_ready    = fill_open && !ready_valid && free_valid && !admit_held && !row_b_held;
  assign issue_admit    = admit_ready && admit_valid;
  assign issue_valid    = resident_issue || probe || issue_admit;
  assign issue_fill     = probe || issue_admit;

  always_comb begin
    if (resident_issue) begin
      issue_context = slot_context;
    end else if (probe) begin
      issue_context = ready_context;
    end else begin
      issue_context = free_context;
    end
  end

  assign issue_root    = issue_admit || context_root;
  assign issue_pointer = issue_root ? 4'd0 : context_stack_pointer;

  // Row B serves an admission's write and two reads: t_min and t_max of a root step in
  // stage 1, and the leaf fields of a level-2 step in stage 11, whose data goes to the leaf
  // queue in stage 12. The late read goes first; an admission that meets it is held one
  // write deep (dmt_lane_row_b), and a root step that loses the port is squashed and
  // issues again in its slot next turn.
  assign late_read    = carry_valid[3] && carry_step[3].level == 2'd2 && carry_answer[3].hit;
  assign late_context = carry_step[3].context_index;

  // ray state macros: an admission writes rows A and B; row A is read by every issue
  logic [255:0] state_a_read;
  logic [255:0] state_b_read;

  dmt_sram_64x256 u_state_a (
    .clk          (clk),
    .chip_enable  (issue_valid),
    .write_enable (issue_admit),
    .address      (issue_context),
    .write_data   (admit_state_a),
    .read_data    (state_a_read)
  );

  dmt_lane_row_b u_row_b (
    .clk                (clk),
    .rst                (rst),
    .late_read          (late_read),
    .late_context       (late_context),
    .issue_valid        (issue_valid),
    .issue_root         (issue_root),
    .issue_admit        (issue_admit),
    .issue_context      (issue_context),
    .admit_row          (admit_state_b),
    .admit_held         (row_b_held),
    .admit_held_context (row_b_held_context),
    .root_lost          (port_lost),
    .read_data          (state_b_read)
  );

  // stack: a root step reads nothing
  logic             stack_read_valid;
  logic [63:0]      stack_read;
  logic             push_clk;
  logic             push_valid;
  logic [2:0]       push_count;
  logic [3:0]       push_base;
  logic [3:0][63:0] push_entry;

  assign stack_read_valid = issue_valid && !issue_root;

  dmt_lane_stack u_stack (
    .clk          (clk),
    .read_valid   (stack_read_valid),
    .read_context (issue_context),
    .read_pointer (issue_pointer),
    .read_entry   (stack_read),
    .clk_push     (push_clk),
    .push_valid   (push_valid),
    .push_context (step12.context_index),
    .push_base    (push_base),
    .push_count   (push_count),
    .push_entry   (push_entry)
  );

  // stage 1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_fill                <= issue_fill;
    stage1_admit               <= issue_admit;
    stage1_step.context_index  <= issue_context;
    stage1_step.slot           <= issue_slot;
    stage1_step.root           <= issue_root;
    stage1_step.pointer        <= issue_pointer;
    stage1_step.level          <= '0;
    stage1_step.squashed       <= port_lost;
  end

  assign stage1_context = stage1_step.context_index;

  // admitted row A and ray interval, passed on to stage 2 in place of the macros' read data
  logic                 admit_clk;
  logic [STATE_A_W-1:0] admit_row_a;
  logic [63:0]          admit_interval;
  logic [LINE_ADDR_W-1:0] admit_line;

  dmt_clock_gate u_admit_gate (
    .clk       (clk),
    .enable    (issue_admit || rst),
    .scan_en   (scan_en),
    .gated_clk (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    admit_row_a    <= admit_state_a[STATE_A_W-1:0];
    admit_interval <= admit_state_b[B_TMIN_LSB +: 64];
    admit_line     <= admit_state_a[A_LINE_LSB +: LINE_ADDR_W];
  end

  // ---------------------------------------------------------------------------------------
  // Stage 2: state and stack data, slot rule for a fill, request register
  // ---------------------------------------------------------------------------------------

  logic [STATE_A_W-1:0] row_a;
  logic [63:0]          interval;
  logic                 stage2_go;
  step_t                stage2_step;
  logic [31:0]          stage2_t_best;

  assign row_a       = stage1_admit ? admit_row_a : state_a_read[STATE_A_W-1:0];
  assign interval    = stage1_admit ? admit_interval : state_b_read[B_TMIN_LSB +: 64];
  assign stage2_line = stage1_admit ? admit_line : state_a_read[A_LINE_LSB +: LINE_ADDR_W];

  // a fill goes on only where the slot rule passes; a flush clear stops every step
  assign stage2_go    = stage1_valid && (!stage1_fill || rule_pass) && !flush_clear;
  assign fill_confirm = stage1_valid && stage1_fill && stage2_go;
  assign fill_release = stage1_valid && stage1_fill && !stage2_go;

  // A root step starts t_best at t_max, unless it lost row B to the late read. A result
  // taken in this cycle refuses the write, and the step is squashed.
  assign root_t_max    = interval[B_TMAX_LSB - B_TMIN_LSB +: 32];
  assign root_start    = stage2_go && stage1_step.root && !stage1_step.squashed;
  assign stage2_t_best = stage1_step.root ? root_t_max : context_t_best;

  // a root step reads no stack entry: its node is path 0
  always_comb begin
    stage2_step = stage1_step;
    stage2_step.level = stage1_step.root ? 2'd0 : stack_read[S_LEVEL_LSB +: 2];
    stage2_step.squashed = stage1_step.squashed || root_refused;
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_req_valid <= 1'b0;
    end else begin
      bank_req_valid <= stage2_go;
    end
  end

  always_ff @(posedge clk) begin
    bank_req_line    <= stage2_line;
    bank_req_context <= stage1_context;
  end

  // stage 2 register
  logic                 stage2_valid;
  logic                 stage2_clk;
  step_t                stage2_step_q;
  logic [31:0]          stage2_t_min;
  logic [STATE_A_W-1:0] stage2_row_a;
  logic [S_PATH_LSB+5:0] stage2_node;
  logic [31:0]          stage2_t_best_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage2_go;
    end
  end

  dmt_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_go || rst),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_step_q   <= stage2_step;
    stage2_t_min    <= interval[31:0];
    stage2_row_a    <= row_a;
    stage2_node     <= stage1_step.root ? '0 : stack_read[S_PATH_LSB + 5 : 0];
    stage2_t_best_q <= stage2_t_best;
  end

  // ---------------------------------------------------------------------------------------
  // Stage 3: t_near and t_best in the ray's fixed point
  // ---------------------------------------------------------------------------------------

  logic signed [7:0]     exponent;
  logic signed [T_W-1:0] t_min_fixed;
  logic signed [T_W-1:0] t_best_fixed;
  logic signed [T_W-1:0] t_near_stacked;
  logic signed [T_W-1:0] t_near_fixed;

  assign exponent = stage2_row_a[A_EXP_LSB +: 8];

  dmt_fixed_from_fp #(.WIDTH(T_W)) u_t_min_fixed (
    .value    (stage2_t_min),
    .exponent (exponent),
    .round_up (1'b0),
    .fixed    (t_min_fixed)
  );

  dmt_fixed_from_fp #(.WIDTH(T_W)) u_t_best_fixed (
    .value    (stage2_t_best_q),
    .exponent (exponent),
    .round_up (1'b1),
    .fixed    (t_best_fixed)
  );

  // stacked float back to fixed point
  logic [4:0]  stacked_exponent;
  logic [17:0] stacked_mantissa;

  assign stacked_exponent = stage2_node[S_TNEAR_LSB + 18 +: 5];
  assign stacked_mantissa = stage2_node[S_TNEAR_LSB +: 18];
  assign t_near_stacked   = (stacked_exponent == 5'd0)
                            ? T_W'(stacked_mantissa)
                            : T_W'({1'b1, stacked_mantissa}) << (stacked_exponent - 5'd1);
  assign t_near_fixed     = stage2_step_q.root ? t_min_fixed : t_near_stacked;

  // stage 3 register
  logic                  stage3_valid;
  logic                  stage3_clk;
  step_t                 stage3_step;
  logic [STATE_A_W-1:0]  stage3_row_a;
  node_t                 stage3_node;
  logic signed [T_W-1:0] stage3_t_near;
  logic signed [T_W-1:0] stage3_t_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !flush_clear;
    end
  end

  dmt_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_step   <= stage2_step_q;
    stage3_row_a  <= stage2_row_a;
    stage3_node   <= stage2_node[S_PATH_LSB + 5 : S_H2_LSB];
    stage3_t_near <= t_near_fixed;
    stage3_t_best <= t_best_fixed;
  end

  // ---------------------------------------------------------------------------------------
  // Stages 4 and 5: carried beside the bank access
  // ---------------------------------------------------------------------------------------

  logic                  stage4_valid;
  logic                  stage4_clk;
  step_t                 stage4_step;
  logic [STATE_A_W-1:0]  stage4_row_a;
  node_t                 stage4_node;
  logic signed [T_W-1:0] stage4_t_near;
  logic signed [T_W-1:0] stage4_t_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !flush_clear;
    end
  end

  dmt_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_step   <= stage3_step;
    stage4_row_a  <= stage3_row_a;
    stage4_node   <= stage3_node;
    stage4_t_near <= stage3_t_near;
    stage4_t_best <= stage3_t_best;
  end

  logic                  stage5_valid;
  logic                  stage5_clk;
  step_t                 stage5_step;
  logic [STATE_A_W-1:0]  stage5_row_a;
  node_t                 stage5_node;
  logic signed [T_W-1:0] stage5_t_near;
  logic signed [T_W-1:0] stage5_t_best;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid && !flush_clear;
    end
  end

  dmt_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_step   <= stage4_step;
    stage5_row_a  <= stage4_row_a;
    stage5_node   <= stage4_node;
    stage5_t_near <= stage4_t_near;
    stage5_t_best <= stage4_t_best;
  end

  // ---------------------------------------------------------------------------------------
  // Stage 6: the bank's answer and line
  // ---------------------------------------------------------------------------------------

  answer_t answer;

  assign answer.hit        = bank_rsp_valid && bank_rsp_hit;
  assign answer.miss       = bank_rsp_valid && !bank_rsp_hit && !bank_rsp_retry;
  assign answer.entry      = bank_rsp_entry;
  assign answer.generation = bank_rsp_generation;

  logic                  stage6_valid;
  logic                  stage6_clk;
  answer_t               stage6_answer;
  step_t                 stage6_step;
  logic [STATE_A_W-1:0]  stage6_row_a;
  node_t                 stage6_node;
  logic signed [T_W-1:0] stage6_t_near;
  logic signed [T_W-1:0] stage6_t_best;
  logic [LINE_BITS-1:0]  stage6_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid && !flush_clear;
    end
  end

  dmt_clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_answer <= answer;
    stage6_step   <= stage5_step;
    stage6_row_a  <= stage5_row_a;
    stage6_node   <= stage5_node;
    stage6_t_near <= stage5_t_near;
    stage6_t_best <= stage5_t_best;
    stage6_line   <= bank_rsp_data;
  end

  // ---------------------------------------------------------------------------------------
  // Stages 7 to 11: the step datapath, with the control and ray carried beside it
  // ---------------------------------------------------------------------------------------

  logic [2:0]                    step_count_out;
  logic [3:0][1:0]               step_child;
  logic [3:0][2:0][HEIGHT_W-1:0] step_height;
  logic [3:0][5:0]               step_path;
  logic [3:0][1:0]               step_level;
  logic signed [3:0][T_W-1:0]    step_start;
  logic                          step_valid;
  logic [2:0][HEIGHT_W-1:0]      node_height;

  assign node_height[0] = stage6_node.h0;
  assign node_height[1] = stage6_node.h1;
  assign node_height[2] = stage6_node.h2;

  dmt_step u_step (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (stage6_valid && stage6_answer.hit),
    .in_root    (stage6_step.root),
    .in_level   (stage6_step.level),
    .in_path    (stage6_node.path),
    .in_height  (node_height),
    .in_t_near  (stage6_t_near),
    .in_t_best  (stage6_t_best),
    .in_line    (stage6_line),
    .in_state_a (256'(stage6_row_a)),
    .out_valid  (step_valid),
    .out_count  (step_count_out),
    .out_child  (step_child),
    .out_height (step_height),
    .out_path   (step_path),
    .out_level  (step_level),
    .out_start  (step_start)
  );

  // control carry: the ends of stages 7 to 11
  logic    [4:0]  carry_clk;
  logic    [4:0]  carry_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[3:0], stage6_valid} & {5{!flush_clear}};
    end
  end

  always_ff @(posedge clk) begin
    carry_step[0]   <= stage6_step;
    carry_answer[0] <= stage6_answer;
    for (int k = 1; k < 5; k++) begin
      carry_step[k]   <= carry_step[k-1];
      carry_answer[k] <= carry_answer[k-1];
    end
  end

  // the ray id is needed only by steps on level-2 nodes
  assign carry_enable[0] = stage6_valid && stage6_step.level == 2'd2;
  for (genvar k = 1; k < 5; k++) begin : g_carry_enable
    assign carry_enable[k] = carry_valid[k-1] && carry_step[k-1].level == 2'd2;
  end

  for (genvar k = 0; k < 5; k++) begin : g_carry_gate
    dmt_clock_gate u_gate (
      .clk       (clk),
      .enable    (carry_enable[k] || rst),
      .scan_en   (scan_en),
      .gated_clk (carry_clk[k])
    );
  end

  logic [4:0][15:0] carry_id;

  always_ff @(posedge carry_clk[0]) begin
    carry_id[0] <= stage6_row_a[A_ID_LSB +: 16];
  end

  always_ff @(posedge carry_clk[1]) begin
    carry_id[1] <= carry_id[0];
  end

  always_ff @(posedge carry_clk[2]) begin
    carry_id[2] <= carry_id[1];
  end

  always_ff @(posedge carry_clk[3]) begin
    carry_id[3] <= carry_id[2];
  end

  always_ff @(posedge carry_clk[4]) begin
    carry_id[4] <= carry_id[3];
  end

  // ---------------------------------------------------------------------------------------
  // Stage 12: leaves to the queue, stack entries, outcome of the step
  // ---------------------------------------------------------------------------------------

  answer_t answer12;
  logic    valid12;

  assign step12   = carry_step[4];
  assign answer12 = carry_answer[4];
  assign valid12  = carry_valid[4] && !flush_clear;

  // Leaves: children of a level-2 node. The step is squashed when the queue has no room;
  // a root step that lost row B or its t_best write is squashed too. The late read that
  // gives the leaves their ray always has the port (dmt_lane_row_b).
  logic       leaf_step;
  logic       leaf_room;
  logic       leaves_fit;
  logic       squash12;
  logic       commit12;
  logic       miss12;

  assign leaf_step  = step12.level == 2'd2;
  assign leaves_fit = !leaf_step || step_count_out == 3'd0 || leaf_room;
  assign squash12   = step12.squashed && !(leaf_step && step_count_out == 3'd0);
  assign commit12   = valid12 && answer12.hit && leaves_fit && !squash12;
  assign miss12     = valid12 && answer12.miss;

  assign leaves_send    = commit12 && leaf_step && step_count_out != 3'd0;
  assign leaves_count   = step_count_out;
  assign leaves_context = step12.context_index;
  assign step12_select  = CONTEXTS'(1) << step12.context_index;

  // a leaf's path and heights, and the ray's fields from the late row B read
  logic [3:0][L_ID_LSB-L_H2_LSB-1:0] leaf_label;
  logic [L_H2_LSB-1:0]               leaf_ray;

  for (genvar i = 0; i < 4; i++) begin : g_leaf_label
    assign leaf_label[i] = {step_path[i], step_height[i][0], step_height[i][1], step_height[i][2]};
  end

  assign leaf_ray = {state_b_read[B_OU_LSB +: 32],
                     state_b_read[B_OV_LSB +: 32],
                     state_b_read[B_OH_LSB +: 32],
                     state_b_read[B_DU_LSB +: 32],
                     state_b_read[B_DV_LSB +: 32],
                     state_b_read[B_DH_LSB +: 32],
                     state_b_read[B_TMIN_LSB +: 32]};

  dmt_lane_leaves u_leaves (
    .clk         (clk),
    .rst         (rst),
    .write_valid (leaves_send),
    .write_count (step_count_out),
    .write_label (leaf_label),
    .write_ray   (leaf_ray),
    .write_owner ({step12.context_index, carry_id[4]}),
    .write_room  (leaf_room),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data)
  );

  // pushes: every survivor of a level-0 or level-1 node, from the popped entry up
  logic [3:0] pointer_after;
  logic       last_step;
  logic [STEP_LIMIT_W:0] count_after;

  assign push_count    = leaf_step ? 3'd0 : step_count_out;
  assign push_base     = step12.root ? 4'd0 : step12.pointer - 1'b1;
  assign pointer_after = push_base + 4'(push_count);
  assign count_after   = (step12.root ? '0 : {1'b0, context_step_count}) + 1'b1;
  assign last_step     = count_after >= {1'b0, step_limit};

  logic [3:0][TF_W-1:0] start_stacked;

  for (genvar i = 0; i < 4; i++) begin : g_push_entry
    dmt_lane_stacked_float u_stacked (
      .value   (step_start[i]),
      .encoded (start_stacked[i])
    );

    assign push_entry[i] = {step_level[i],
                            step_path[i],
                            step_height[i][0],
                            step_height[i][1],
                            step_height[i][2],
                            start_stacked[i]};
  end

  // stage 12 register; the pushes are registered in the stack
  assign push_valid = commit12 && push_count != 3'd0;

  dmt_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (push_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage12_valid  <= 1'b0;
      stage12_commit <= 1'b0;
      stage12_miss   <= 1'b0;
    end else begin
      stage12_valid  <= valid12;
      stage12_commit <= commit12;
      stage12_miss   <= miss12;
    end
  end

  always_ff @(posedge clk) begin
    stage12_slot          <= step12.slot;
    stage12_stack_pointer <= pointer_after;
    stage12_step_count    <= count_after[STEP_LIMIT_W-1:0];
    stage12_leave         <= pointer_after == 4'd0 || last_step;
    stage12_limit         <= pointer_after != 4'd0 && last_step;
    stage12_entry         <= answer12.entry;
    stage12_generation    <= answer12.generation;
    stage12_pending       <= miss_pending[answer12.entry]
                             && miss_generation[answer12.entry] == answer12.generation;
    stage12_select        <= step12_select;
    stage12_context       <= step12.context_index;
  end

  // ---------------------------------------------------------------------------------------
  // Stage 13: pushes and commit
  // ---------------------------------------------------------------------------------------

  assign commit_valid = stage12_commit;
  assign miss_valid   = stage12_miss;
  assign leave_valid  = (stage12_commit && stage12_leave) || stage12_miss;
  assign event_step   = stage12_commit;

  // the committing context, for the miss table's waits (a commit is a hit on the ray's line)
  assign commit_context = stage12_context;

  // A miss sleeps only while its entry and generation are still pending. The check is
  // made in stage 12; a fill in that cycle wakes its sleepers in this one.
  logic wake_now;

  assign wake_now   = wake_valid && wake_entry == stage12_entry && wake_generation == stage12_generation;
  assign miss_sleep = stage12_pending && !wake_now;

  // ---------------------------------------------------------------------------------------
  // Secant results and records
  // ---------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result_late <= 1'b0;
    end else begin
      result_late <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_late_context <= result_context;
      result_late_data    <= result_data;
    end
  end

  dmt_lane_record u_record (
    .clk            (clk),
    .rst            (rst),
    .hit_possible   (result_late),
    .hit_write      (result_take),
    .hit_context    (result_late_context),
    .hit_id         (result_late_data[R_ID_LSB +: 16]),
    .hit_t          (result_late_data[R_T_LSB +: 32]),
    .hit_u          (result_late_data[R_U_LSB +: 32]),
    .hit_v          (result_late_data[R_V_LSB +: 32]),
    .hit_leaf       (result_late_data[R_LEAF_LSB +: 6]),
    .admit_write    (issue_admit),
    .admit_context  (issue_context),
    .admit_id       (admit_state_a[A_ID_LSB +: 16]),
    .admit_held     (admit_held),
    .ending_valid   (ending_valid),
    .ending_context (ending_context),
    .ending_hit     (ending_hit),
    .ending_limit   (ending_limit),
    .skip           (record_skip),
    .pick           (record_pick),
    .done           (record_done),
    .done_context   (record_done_context),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data)
  );

  // ---------------------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------------------

  // every step that hits comes out of the step datapath
  assert property (@(posedge clk) disable iff (rst)
                   carry_valid[4] && answer12.hit |-> step_valid);

  // a resident context that stays in its slot issues again 13 cycles after its last issue
  logic stays_resident;

  assign stays_resident = stage12_valid && !stage12_miss && !(stage12_commit && stage12_leave);

  assert property (@(posedge clk) disable iff (rst)
                   stays_resident && !flush_clear |=>
                   flush_hold || flush_clear
                   || (issue_valid && !issue_fill && $past(stage12_select) == CONTEXTS'(1) << issue_context));

  // Only a root step is squashed before stage 12 (row B's port, the t_best write), so a
  // squashed step never sends leaves: squash12's leaf term decides nothing.
  assert property (@(posedge clk) disable iff (rst)
                   carry_valid[4] && step12.squashed |-> step12.root && step12.level == 2'd0);

  // leaves leave with the row B that the late read of the cycle before brought
  assert property (@(posedge clk) disable iff (rst)
                   leaves_send |-> $past(late_read) && $past(late_context) == step12.context_index);

  // the stack holds at most seven entries after a commit, and no push goes past eight
  assert property (@(posedge clk) disable iff (rst)
                   stage12_commit |-> stage12_stack_pointer <= 4'd7);

  assert property (@(posedge clk) disable iff (rst)
                   commit12 |-> 5'(push_base) + 5'(push_count) <= 5'd8);

endmodule
