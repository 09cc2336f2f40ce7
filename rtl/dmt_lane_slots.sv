// Issue ring of a lane: the slot counter modulo 13 that all lanes share, each slot's
// resident context and line, and the fill turn. Lanes fill free slots in turns of the ring
// by lane number, so that a fill always sees the other lanes' slots settled and two lanes
// never fill one slot in the same cycle. The slot that issues next cycle is looked up one
// cycle early, so that stage 1 starts from registers.
module dmt_lane_slots
  import dmt_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                                        clk,
  input  logic                                        rst,

  // stage 1: the slot of this cycle
  output logic [3:0]                                  issue_slot,
  output logic                                        issue_busy,
  output logic [5:0]                                  issue_context,
  output logic                                        fill_turn,

  // stage 1: a fill claims the free slot of this cycle
  input  logic                                        claim_valid,
  input  logic [5:0]                                  claim_context,

  // stage 2: a fill confirms its slot with the line, or gives it back
  input  logic                                        confirm_valid,
  input  logic                                        release_valid,
  input  logic [3:0]                                  fill_slot,
  input  logic [LINE_ADDR_W-1:0]                      fill_line,

  // stage 13: the resident context leaves its slot
  input  logic                                        leave_valid,
  input  logic [3:0]                                  leave_slot,

  // flush: every resident leaves
  input  logic                                        flush_clear,

  // slot fill rule: every lane's slots, and this lane's
  input  logic [LANES-1:0][SLOTS-1:0]                  slot_busy_all,
  input  logic [LANES-1:0][SLOTS-1:0][LINE_ADDR_W-1:0] slot_line_all,
  output logic [SLOTS-1:0]                            slot_busy,
  output logic [SLOTS-1:0][LINE_ADDR_W-1:0]           slot_line,

  // stage 2: the slot rule for the line of a fill in the slot of the last cycle
  input  logic [LINE_ADDR_W-1:0]                      rule_line,
  output logic                                        rule_pass
);

  localparam int TURN_W = (LANES > 1) ? $clog2(LANES) : 1;

  // slot counter and turn
  logic [3:0]        slot_next;
  logic [TURN_W-1:0] turn;

  assign slot_next = (issue_slot == 4'(SLOTS - 1)) ? 4'd0 : issue_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_slot <= '0;
      turn <= '0;
    end else begin
      issue_slot <= slot_next;
      if (issue_slot == 4'(SLOTS - 1)) begin
        turn <= (int'(turn) == LANES - 1) ? '0 : turn + 1'b1;
      end
    end
  end

  assign fill_turn = (LANES == 1) || (int'(turn) == LANE);

  // slot residents
  logic [SLOTS-1:0][5:0] slot_context;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst || flush_clear) begin
        slot_busy[s] <= 1'b0;
      end else if (claim_valid && issue_slot == 4'(s)) begin
        slot_busy[s] <= 1'b1;
      end else if (release_valid && fill_slot == 4'(s)) begin
        slot_busy[s] <= 1'b0;
      end else if (leave_valid && leave_slot == 4'(s)) begin
        slot_busy[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (claim_valid && issue_slot == 4'(s)) begin
        slot_context[s] <= claim_context;
      end
    end

    always_ff @(posedge clk) begin
      if (confirm_valid && fill_slot == 4'(s)) begin
        slot_line[s] <= fill_line;
      end
    end
  end

  // next cycle's slot: the commit of its last step is in stage 13 now
  logic next_leaves;

  assign next_leaves = leave_valid && leave_slot == slot_next;

  // slot look-ups by a one-hot select, since the counter never reaches 13 to 15
  logic [SLOTS-1:0] next_select;
  logic [SLOTS-1:0] now_select;
  logic             next_busy;
  logic [5:0]       next_context;

  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    assign next_select[s] = slot_next == 4'(s);
    assign now_select[s]  = issue_slot == 4'(s);
  end

  always_comb begin
    next_busy = 1'b0;
    next_context = '0;
    for (int s = 0; s < SLOTS; s++) begin
      next_busy |= next_select[s] & slot_busy[s];
      next_context |= {6{next_select[s]}} & slot_context[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
    end else begin
      issue_busy <= next_busy && !next_leaves && !flush_clear;
    end
  end

  always_ff @(posedge clk) begin
    issue_context <= next_context;
  end

  // Slot fill rule: each other lane's resident of this cycle's slot, registered for the
  // rule in stage 2, uses another bank or the same line. This lane's own slot is not read.
  logic [LANES-1:0] rule_block;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_other
    if (lane == LANE) begin : g_own
      assign rule_block[lane] = 1'b0;
    end else begin : g_lane
      logic                   now_busy;
      logic [LINE_ADDR_W-1:0] now_line;
      logic                   other_busy;
      logic [LINE_ADDR_W-1:0] other_line;

      always_comb begin
        now_busy = 1'b0;
        now_line = '0;
        for (int s = 0; s < SLOTS; s++) begin
          now_busy |= now_select[s] & slot_busy_all[lane][s];
          now_line |= {LINE_ADDR_W{now_select[s]}} & slot_line_all[lane][s];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          other_busy <= 1'b0;
        end else begin
          other_busy <= now_busy;
        end
      end

      always_ff @(posedge clk) begin
        other_line <= now_line;
      end

      assign rule_block[lane] = other_busy
                                && other_line[1:0] == rule_line[1:0]
                                && other_line != rule_line;
    end
  end

  assign rule_pass = !(|rule_block);

endmodule
