// Request and return crossbar between the lanes and the four cache banks.
// Stage 3 registers each lane's request. In stage 4 each bank serves the line of the lane
// that its rotating priority picks and every other lane asking for the same line; no lane is
// served at a bank that a fill owns or during a flush hold. In stage 6 each lane that asked
// takes its bank's hit and line, a retry for a lost pick, or the miss table's answer for the
// line; each lane whose context the answer makes wait on an entry is named to the miss table.
module dmt_xbar
  import dmt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush_hold,

  // lane requests, stage 2 registers
  input  logic [LANES-1:0]                     bank_req_valid,
  input  logic [LANES-1:0][LINE_ADDR_W-1:0]    bank_req_line,
  input  logic [LANES-1:0][5:0]                bank_req_context,

  // lane responses, into the stage 6 registers
  output logic [LANES-1:0]                     bank_rsp_valid,
  output logic [LANES-1:0]                     bank_rsp_hit,
  output logic [LANES-1:0]                     bank_rsp_retry,
  output logic [LANES-1:0][3:0]                bank_rsp_entry,
  output logic [LANES-1:0][1:0]                bank_rsp_generation,
  output logic [LANES-1:0][LINE_BITS-1:0]      bank_rsp_data,

  // bank reads, stage 4
  input  logic [BANKS-1:0]                     fill_busy,
  output logic [BANKS-1:0]                     read_valid,
  output logic [BANKS-1:0][SET_W-1:0]          read_set,
  output logic [BANKS-1:0][TAG_W-1:0]          read_tag,

  // bank results, stage 5 registers
  input  logic [BANKS-1:0]                     bank_out_valid,
  input  logic [BANKS-1:0]                     bank_out_hit,
  input  logic [BANKS-1:0]                     bank_out_victim,
  input  logic [BANKS-1:0][LINE_BITS-1:0]      bank_out_data,

  // miss table lookups, stage 6
  output logic [BANKS-1:0]                     lookup_valid,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]    lookup_line,
  output logic [BANKS-1:0]                     lookup_victim,
  output logic [BANKS-1:0][5:0]                lookup_context,
  input  logic [BANKS-1:0][3:0]                lookup_entry,
  input  logic [BANKS-1:0][1:0]                lookup_generation,
  input  logic [BANKS-1:0]                     lookup_retry,
  input  logic [BANKS-1:0]                     lookup_bounce,

  // contexts that wait on a miss entry, stage 6
  output logic [LANES-1:0]                     waiter_valid,
  output logic [LANES-1:0][5:0]                waiter_context,
  output logic [LANES-1:0][3:0]                waiter_entry
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int BANK_W = $clog2(BANKS);
  localparam int HIGH_W = LINE_ADDR_W - BANK_W;   // set and tag

  // stage 3: bank-side request register
  logic [LANES-1:0]                  side_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0] side_line;
  logic [LANES-1:0][5:0]             side_context;
  logic [LANES-1:0][BANK_W-1:0]      side_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= '0;
    end else begin
      side_valid <= bank_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_line    <= bank_req_line;
    side_context <= bank_req_context;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_side_bank
    assign side_bank[lane] = side_line[lane][BANK_W-1:0];
  end

  // stage 4: rotating pick per bank
  logic [BANKS-1:0][LANE_W-1:0]      priority_lane;
  logic [BANKS-1:0][LANE_W-1:0]      picked_lane;
  logic [BANKS-1:0]                  bank_asked;
  logic [BANKS-1:0]                  bank_blocked;
  logic [BANKS-1:0][HIGH_W-1:0]      picked_high;
  logic [BANKS-1:0][5:0]             picked_context;

  // the first asking lane at or after the priority lane, else the first asking lane
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic              found_after;
      logic [LANE_W-1:0] first_after;
      logic [LANE_W-1:0] first_any;
      bank_asked[bank] = 1'b0;
      found_after      = 1'b0;
      first_after      = '0;
      first_any        = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (side_valid[lane] && side_bank[lane] == BANK_W'(bank)) begin
          if (!bank_asked[bank]) begin
            first_any = LANE_W'(lane);
          end
          if (!found_after && LANE_W'(lane) >= priority_lane[bank]) begin
            found_after = 1'b1;
            first_after = LANE_W'(lane);
          end
          bank_asked[bank] = 1'b1;
        end
      end
      picked_lane[bank] = found_after ? first_after : first_any;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick
    assign bank_blocked[bank]   = fill_busy[bank] || flush_hold;
    assign picked_high[bank]    = side_line[picked_lane[bank]][LINE_ADDR_W-1:BANK_W];
    assign picked_context[bank] = side_context[picked_lane[bank]];
    assign read_valid[bank]     = bank_asked[bank] && !bank_blocked[bank];
    assign read_set[bank]       = picked_high[bank][SET_W-1:0];
    assign read_tag[bank]       = picked_high[bank][HIGH_W-1:SET_W];
  end

  // priority moves past the lane served last
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_priority
    always_ff @(posedge clk) begin
      if (rst) begin
        priority_lane[bank] <= '0;
      end else if (read_valid[bank]) begin
        if (int'(picked_lane[bank]) == LANES - 1) begin
          priority_lane[bank] <= '0;
        end else begin
          priority_lane[bank] <= picked_lane[bank] + 1'b1;
        end
      end
    end
  end

  // stage 4: every lane asking for the picked line at an open bank is served
  logic [LANES-1:0] served;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_served
    assign served[lane] = side_valid[lane]
                       && !bank_blocked[side_bank[lane]]
                       && side_line[lane][LINE_ADDR_W-1:BANK_W] == picked_high[side_bank[lane]];
  end

  // stage 4 to 5, and 5 to 6: lane outcome and the line read at each bank
  logic [LANES-1:0]             stage5_request;
  logic [LANES-1:0]             stage5_served;
  logic [LANES-1:0][BANK_W-1:0] stage5_bank;
  logic [LANES-1:0][5:0]        stage5_lane_context;
  logic [LANES-1:0][5:0]        stage6_lane_context;
  logic [BANKS-1:0][HIGH_W-1:0] stage5_high;
  logic [BANKS-1:0][5:0]        stage5_context;
  logic [LANES-1:0]             stage6_request;
  logic [LANES-1:0]             stage6_served;
  logic [LANES-1:0][BANK_W-1:0] stage6_bank;
  logic [BANKS-1:0][HIGH_W-1:0] stage6_high;
  logic [BANKS-1:0][5:0]        stage6_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_request <= '0;
      stage5_served  <= '0;
      stage6_request <= '0;
      stage6_served  <= '0;
    end else begin
      stage5_request <= side_valid;
      stage5_served  <= served;
      stage6_request <= stage5_request;
      stage6_served  <= stage5_served;
    end
  end

  always_ff @(posedge clk) begin
    stage5_bank    <= side_bank;
    stage5_lane_context <= side_context;
    stage6_lane_context <= stage5_lane_context;
    stage5_high    <= picked_high;
    stage5_context <= picked_context;
    stage6_bank    <= stage5_bank;
    stage6_high    <= stage5_high;
    stage6_context <= stage5_context;
  end

  // stage 6: a bank read that missed asks the miss table
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lookup
    assign lookup_valid[bank]   = bank_out_valid[bank] && !bank_out_hit[bank];
    assign lookup_line[bank]    = {stage6_high[bank], BANK_W'(bank)};
    assign lookup_victim[bank]  = bank_out_victim[bank];
    assign lookup_context[bank] = stage6_context[bank];
  end

  // stage 6: return to each lane that asked
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic [BANK_W-1:0] bank;
    logic              hit;

    assign bank = stage6_bank[lane];
    assign hit  = bank_out_hit[bank];

    assign bank_rsp_valid[lane]      = stage6_request[lane];
    assign bank_rsp_hit[lane]        = stage6_served[lane] && hit;
    assign bank_rsp_retry[lane]      = stage6_request[lane] && !(stage6_served[lane] && (hit || !lookup_retry[bank]));
    assign bank_rsp_entry[lane]      = lookup_entry[bank];
    assign bank_rsp_generation[lane] = lookup_generation[bank];
    assign bank_rsp_data[lane]       = bank_out_data[bank];

    // a served miss that is neither retried nor bounced waits on the answer's entry
    assign waiter_valid[lane]   = stage6_served[lane] && !hit && !lookup_retry[bank] && !lookup_bounce[bank];
    assign waiter_context[lane] = stage6_lane_context[lane];
    assign waiter_entry[lane]   = lookup_entry[bank];
  end

endmodule
