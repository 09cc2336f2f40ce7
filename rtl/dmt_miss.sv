// Miss table: 16 entries taken in request order, so that the entry number is the L1 sequence
// number and the free entries are the credits. Each bank's missed line is looked up against
// the entries in stage 6; one new entry a cycle sends its L1 request from a register.
// Forward progress (DMT specification, Cache and misses): a new entry reserves the way that
// its fill will write, and the entry stays held, with that way kept, from its request until
// every context that waited on it has committed a hit. A miss in a set whose two ways are both
// kept, or with no credit, is bounced: its context leaves the slot and is ready again, so
// that a full table never holds the slots that the waiters need. A response fills the oldest
// pending entry's line into its way, wakes the entry's sleepers and keeps the entry matchable
// for two more cycles. The flush sequence holds the banks until no entry is pending, then
// clears them and every wait.
module dmt_miss
  import dmt_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // lookups from the crossbar, one a bank, stage 6
  input  logic [BANKS-1:0]                     lookup_valid,
  input  logic [BANKS-1:0][LINE_ADDR_W-1:0]    lookup_line,
  input  logic [BANKS-1:0]                     lookup_victim,
  input  logic [BANKS-1:0][5:0]                lookup_context,
  output logic [BANKS-1:0][3:0]                lookup_entry,
  output logic [BANKS-1:0][1:0]                lookup_generation,
  output logic [BANKS-1:0]                     lookup_retry,
  output logic [BANKS-1:0]                     lookup_bounce,

  // waits and hit commits of the lanes' contexts: a miss answered with an entry in stage 6,
  // a committed hit in stage 13
  input  logic [LANES-1:0]                     waiter_valid,
  input  logic [LANES-1:0][5:0]                waiter_context,
  input  logic [LANES-1:0][3:0]                waiter_entry,
  input  logic [LANES-1:0]                     commit_valid,
  input  logic [LANES-1:0][5:0]                commit_context,

  // entry state and wake-ups to the lanes
  output logic [MISS_ENTRIES-1:0]              miss_pending,
  output logic [MISS_ENTRIES-1:0][1:0]         miss_generation,
  output logic                                 wake_valid,
  output logic [3:0]                           wake_entry,
  output logic [1:0]                           wake_generation,

  // fills to the banks
  output logic [BANKS-1:0]                     fill_valid,
  output logic                                 fill_way,
  output logic [SET_W-1:0]                     fill_set,
  output logic [TAG_W-1:0]                     fill_tag,
  output logic [LINE_BITS-1:0]                 fill_data,

  // L1 link
  output logic                                 l1_req_valid,
  output logic [47:0]                          l1_req_data,
  input  logic                                 l1_rsp_valid,
  input  logic [LINE_BITS-1:0]                 l1_rsp_data,

  // flush sequence
  input  logic                                 flush_start,
  output logic                                 flush_hold,
  output logic                                 flush_clear,
  output logic                                 flush_draining,

  // events
  output logic                                 event_l1_request,
  output logic                                 event_l1_error
);

  localparam int ENTRY_W   = $clog2(MISS_ENTRIES);
  localparam int BANK_W    = $clog2(BANKS);
  localparam int WAITERS   = LANES * 64;
  localparam int WAITER_W  = $clog2(WAITERS);
  localparam int SETBANK_W = BANK_W + SET_W;

  // entries: pending waits for its response; recent has filled in the last two cycles; owed
  // has a waiter that has not yet committed a hit; way is the way that its fill writes
  logic [MISS_ENTRIES-1:0]                  pending;
  logic [MISS_ENTRIES-1:0]                  recent;
  logic [MISS_ENTRIES-1:0]                  recent_second;
  logic [MISS_ENTRIES-1:0]                  owed;
  logic [MISS_ENTRIES-1:0]                  held;
  logic [MISS_ENTRIES-1:0]                  entry_way;
  logic [MISS_ENTRIES-1:0][LINE_ADDR_W-1:0] entry_line;
  logic [MISS_ENTRIES-1:0][1:0]             generation;
  logic [ENTRY_W-1:0]                       take_pointer;
  logic [ENTRY_W-1:0]                       fill_pointer;
  logic                                     credit;

  // an entry is taken again only once it is neither pending, recent nor owed
  assign held   = pending | recent | owed;
  assign credit = !held[take_pointer];

  // line match against pending and recent entries
  logic [BANKS-1:0]          pending_match;
  logic [BANKS-1:0]          recent_match;
  logic [BANKS-1:0][3:0]     match_entry;
  logic [BANKS-1:0][1:0]     match_generation;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pending_match[bank]    = 1'b0;
      recent_match[bank]     = 1'b0;
      match_entry[bank]      = '0;
      match_generation[bank] = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (entry_line[entry] == lookup_line[bank]) begin
          // at most one pending entry holds a line, so the matches OR together
          if (pending[entry]) begin
            pending_match[bank]    = 1'b1;
            match_entry[bank]      = match_entry[bank] | 4'(entry);
            match_generation[bank] = match_generation[bank] | generation[entry];
          end
          if (recent[entry]) begin
            recent_match[bank] = 1'b1;
          end
        end
      end
    end
  end

  // ways that held entries keep in each lookup's set; the bank's victim (an invalid way,
  // else the least recently used) gives way to the other way where it is kept
  logic [BANKS-1:0][1:0] kept_way;
  logic [BANKS-1:0]      set_full;
  logic [BANKS-1:0]      take_way;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      kept_way[bank] = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (held[entry] && entry_line[entry][SETBANK_W-1:0] == lookup_line[bank][SETBANK_W-1:0]) begin
          kept_way[bank][entry_way[entry]] = 1'b1;
        end
      end
      set_full[bank] = &kept_way[bank];
      take_way[bank] = kept_way[bank][lookup_victim[bank]] ? !lookup_victim[bank] : lookup_victim[bank];
    end
  end

  // one new entry a cycle: rotating priority over the banks that need one
  logic [BANKS-1:0]  take_wanted;
  logic [BANKS-1:0]  bounce;
  logic [BANK_W-1:0] take_priority;
  logic [BANK_W-1:0] take_bank;
  logic              take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_wanted
    assign take_wanted[bank] = lookup_valid[bank] && !pending_match[bank] && !recent_match[bank];
    assign bounce[bank]      = take_wanted[bank] && (set_full[bank] || !credit);
  end

  always_comb begin
    take      = 1'b0;
    take_bank = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      logic [BANK_W-1:0] candidate;
      candidate = take_priority + BANK_W'(offset);
      if (!take && take_wanted[candidate] && !bounce[candidate]) begin
        take      = 1'b1;
        take_bank = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_priority <= '0;
    end else if (take) begin
      take_priority <= take_bank + 1'b1;
    end
  end

  // answers: the pending entry, else the new one, else a bounce, else retry. A bounce names
  // the entry under the take pointer two generations on, which no entry holds within a
  // step's life (16 takes come between two takes of one entry), so the context is ready
  // at commit and does not sleep.
  logic [1:0] take_generation;
  logic [1:0] bounce_generation;

  assign take_generation   = generation[take_pointer] + 1'b1;
  assign bounce_generation = generation[take_pointer] + 2'd2;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_answer
    logic granted;

    assign granted = take && take_bank == BANK_W'(bank);

    assign lookup_entry[bank]      = pending_match[bank] ? match_entry[bank] : take_pointer;
    assign lookup_generation[bank] = pending_match[bank] ? match_generation[bank]
                                   : bounce[bank]        ? bounce_generation
                                   :                       take_generation;
    assign lookup_bounce[bank]     = bounce[bank];
    assign lookup_retry[bank]      = !pending_match[bank] && !granted && !bounce[bank];
  end

  // L1 request register; each bank's word and parity form ahead of the pick
  logic [BANKS-1:0][47:0] request_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request_word
    logic [44:0] fields;

    assign fields             = {lookup_context[bank], take_way[bank], take_pointer, lookup_line[bank]};
    assign request_word[bank] = {^fields[44:30], ^fields[29:15], ^fields[14:0], fields};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= take;
    end
  end

  // loads on any lookup, so that the enable does not wait for the pick
  always_ff @(posedge clk) begin
    if (|lookup_valid) begin
      l1_req_data <= request_word[take_bank];
    end
  end

  assign event_l1_request = l1_req_valid;

  // response register: the oldest pending entry's line goes to its bank
  logic                outstanding;
  logic                fill_active;
  logic [ENTRY_W-1:0]  fill_entry;
  logic                response_error;

  assign outstanding = pending[fill_pointer];
  assign fill_active = |fill_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid     <= '0;
      response_error <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_valid[bank] <= l1_rsp_valid && outstanding && entry_line[fill_pointer][BANK_W-1:0] == BANK_W'(bank);
      end
      response_error <= l1_rsp_valid && !outstanding;
    end
  end

  // the line register loads every cycle: it is read only beside fill_valid
  always_ff @(posedge clk) begin
    fill_data  <= l1_rsp_data;
    fill_way   <= entry_way[fill_pointer];
    fill_set   <= entry_line[fill_pointer][BANK_W+SET_W-1:BANK_W];
    fill_tag   <= entry_line[fill_pointer][LINE_ADDR_W-1:BANK_W+SET_W];
    fill_entry <= fill_pointer;
  end

  assign event_l1_error = response_error;

  // wake-up pulse the cycle after the fill
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= fill_active;
    end
  end

  always_ff @(posedge clk) begin
    wake_entry      <= fill_entry;
    wake_generation <= generation[fill_entry];
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      take_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      if (take) begin
        take_pointer <= take_pointer + 1'b1;
      end
      if (l1_rsp_valid && outstanding) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
    end
  end

  // entry life: taken, pending until its fill, recent for two cycles, free
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic taken;
    logic filled;

    assign taken  = take && take_pointer == ENTRY_W'(entry);
    assign filled = fill_active && fill_entry == ENTRY_W'(entry);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[entry]       <= 1'b0;
        recent[entry]        <= 1'b0;
        recent_second[entry] <= 1'b0;
        generation[entry]    <= '0;
      end else begin
        if (taken) begin
          pending[entry]    <= 1'b1;
          generation[entry] <= take_generation;
        end else if (filled) begin
          pending[entry] <= 1'b0;
        end
        recent[entry]        <= filled || (recent[entry] && !recent_second[entry]);
        recent_second[entry] <= recent[entry] && !recent_second[entry];
      end
    end

    // a free entry under the take pointer loads every lookup; only a take makes it pending
    always_ff @(posedge clk) begin
      if (credit && take_pointer == ENTRY_W'(entry)) begin
        entry_line[entry] <= lookup_line[take_bank];
        entry_way[entry]  <= take_way[take_bank];
      end
    end
  end

  // Waits: a context that a miss answer names waits on the entry until it commits a hit
  // (the first after the fill, since the entry keeps its way till then); a flush clears every
  // wait. Starts, ends and the flush clear reach the waits from registers, one cycle after
  // the answer, the commit or the clear, so that the 64 waits' enables and resets load
  // neither the late stage-6 answer nor flush_clear, which lies on the lanes' admission path
  // to req_ready. The owed flags follow the waits one cycle later still, two cycles after
  // the answer: until then the entry is held as pending, and a fill in the answer's cycle
  // leaves it recent for the next two. A context's miss answer in stage 6 and its own
  // commit in stage 13 are at least six cycles apart, so its start and end never meet. No
  // wait starts and no commit ends in the cycle after the clear: the banks are held until
  // the clear and a lookup takes five cycles to reach stage 6, and a commit there only
  // ends a wait that the clear ends too.
  logic clear_waits;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_waits <= 1'b0;
    end else begin
      clear_waits <= flush_clear;
    end
  end

  logic [LANES-1:0]      start_valid;
  logic [LANES-1:0][5:0] start_context;
  logic [LANES-1:0][3:0] start_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= '0;
    end else begin
      start_valid <= waiter_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_context <= waiter_context;
    start_entry   <= waiter_entry;
  end

  logic [LANES-1:0]      end_valid;
  logic [LANES-1:0][5:0] end_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= '0;
    end else begin
      end_valid <= commit_valid;
    end
  end

  always_ff @(posedge clk) begin
    end_context <= commit_context;
  end

  logic [WAITERS-1:0]              waiting;
  logic [WAITERS-1:0][ENTRY_W-1:0] waiting_entry;

  for (genvar waiter = 0; waiter < WAITERS; waiter++) begin : g_waiter
    localparam int LANE    = waiter / 64;
    localparam int CONTEXT = waiter % 64;

    logic starts;
    logic ends;

    assign starts = start_valid[LANE] && start_context[LANE] == 6'(CONTEXT);
    assign ends   = end_valid[LANE] && end_context[LANE] == 6'(CONTEXT);

    always_ff @(posedge clk) begin
      if (rst || clear_waits) begin
        waiting[waiter] <= 1'b0;
      end else if (starts) begin
        waiting[waiter] <= 1'b1;
      end else if (ends) begin
        waiting[waiter] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (starts) begin
        waiting_entry[waiter] <= start_entry[LANE];
      end
    end

    // the entry that a context waits on is held in every cycle of the wait, also in the
    // cycles before its owed flag follows
    assert property (@(posedge clk) disable iff (rst)
                     waiting[waiter] |-> held[waiting_entry[waiter]]);
  end

  // An entry is owed while any wait names it: one OR over the 64 waits for each entry.
  // Written as updates of owed_next at the index of each wait, the same function built a
  // chain of 64 steps, which put the clock out of reach in synthesis.
  logic [MISS_ENTRIES-1:0] owed_next;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_owed
    logic [WAITERS-1:0] owes;

    for (genvar waiter = 0; waiter < WAITERS; waiter++) begin : g_owes
      assign owes[waiter] = waiting[waiter] && waiting_entry[waiter] == ENTRY_W'(entry);
    end

    assign owed_next[entry] = |owes;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_waits) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  assign miss_pending    = pending;
  assign miss_generation = generation;

  // flush: settle two cycles for reads already past stage 4, drain the pending fills, clear
  // once; the clear ends every wait, since no context commits while the banks are held
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SETTLE,
    FLUSH_SETTLE_LAST,
    FLUSH_DRAIN,
    FLUSH_CLEAR
  } flush_state_t;

  flush_state_t flush_state;
  logic         all_free;

  assign all_free = !(|pending) && !(|recent);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          flush_state <= FLUSH_SETTLE_LAST;
        end
        FLUSH_SETTLE_LAST: begin
          flush_state <= FLUSH_DRAIN;
        end
        FLUSH_DRAIN: begin
          if (all_free) begin
            flush_state <= FLUSH_CLEAR;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_hold     = flush_state != FLUSH_IDLE;
  assign flush_draining = flush_state != FLUSH_IDLE;
  assign flush_clear    = flush_state == FLUSH_CLEAR;

endmodule
