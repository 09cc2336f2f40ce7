// Unit bench of the crossbar, the four cache banks and the miss table, wired as in the block.
// Two lanes issue line requests; a model of the L1 answers requests in order with a line image.
// Directed cases: hit, miss, merging, bank conflict and rotation, one new entry a cycle, retry in the
// fill window, 16 outstanding and credits, back-to-back fills, LRU and victim hint, flush, reset with
// misses outstanding, unexpected response. A random run follows.
// Checks in every cycle: response four cycles after each request and never otherwise, hit data equal to
// the line the L1 sent, miss answers equal to the L1 request of that entry and generation, a wake for
// every answered miss, L1 request sequence and parity, at most 16 outstanding, no read beside a fill or
// during a flush hold, and flush_clear only with nothing outstanding.
`timescale 1ns/1ps
module tb;
  import dmt_pkg::*;

  localparam int LANES = 2;

  typedef logic [LINE_ADDR_W-1:0] line_t;
  typedef logic [LINE_BITS-1:0]   data_t;

  logic clk = 1'b0;
  logic rst;

  always #0.476 clk = ~clk;

  // lanes
  logic [LANES-1:0]                  bank_req_valid;
  logic [LANES-1:0][LINE_ADDR_W-1:0] bank_req_line;
  logic [LANES-1:0][5:0]             bank_req_context;
  logic [LANES-1:0]                  bank_rsp_valid;
  logic [LANES-1:0]                  bank_rsp_hit;
  logic [LANES-1:0]                  bank_rsp_retry;
  logic [LANES-1:0][3:0]             bank_rsp_entry;
  logic [LANES-1:0][1:0]             bank_rsp_generation;
  logic [LANES-1:0][LINE_BITS-1:0]   bank_rsp_data;

  // banks
  logic [BANKS-1:0]                  read_valid;
  logic [BANKS-1:0][SET_W-1:0]       read_set;
  logic [BANKS-1:0][TAG_W-1:0]       read_tag;
  logic [BANKS-1:0]                  bank_out_valid;
  logic [BANKS-1:0]                  bank_out_hit;
  logic [BANKS-1:0]                  bank_out_victim;
  logic [BANKS-1:0][LINE_BITS-1:0]   bank_out_data;

  // miss table
  logic [BANKS-1:0]                  lookup_valid;
  logic [BANKS-1:0][LINE_ADDR_W-1:0] lookup_line;
  logic [BANKS-1:0]                  lookup_victim;
  logic [BANKS-1:0][5:0]             lookup_context;
  logic [BANKS-1:0][3:0]             lookup_entry;
  logic [BANKS-1:0][1:0]             lookup_generation;
  logic [BANKS-1:0]                  lookup_retry;
  logic [BANKS-1:0]                  fill_valid;
  logic [SET_W-1:0]                  fill_set;
  logic [TAG_W-1:0]                  fill_tag;
  logic [LINE_BITS-1:0]              fill_data;
  logic [MISS_ENTRIES-1:0]           miss_pending;
  logic [MISS_ENTRIES-1:0][1:0]      miss_generation;
  logic                              wake_valid;
  logic [3:0]                        wake_entry;
  logic [1:0]                        wake_generation;
  logic                              l1_req_valid;
  logic [47:0]                       l1_req_data;
  logic                              l1_rsp_valid;
  logic [LINE_BITS-1:0]              l1_rsp_data;
  logic                              flush_start;
  logic                              flush_hold;
  logic                              flush_clear;
  logic                              flush_draining;
  logic                              event_l1_request;
  logic                              event_l1_error;

  dmt_xbar #(.LANES(LANES)) u_xbar (
    .clk                 (clk),
    .rst                 (rst),
    .flush_hold          (flush_hold),
    .bank_req_valid      (bank_req_valid),
    .bank_req_line       (bank_req_line),
    .bank_req_context    (bank_req_context),
    .bank_rsp_valid      (bank_rsp_valid),
    .bank_rsp_hit        (bank_rsp_hit),
    .bank_rsp_retry      (bank_rsp_retry),
    .bank_rsp_entry      (bank_rsp_entry),
    .bank_rsp_generation (bank_rsp_generation),
    .bank_rsp_data       (bank_rsp_data),
    .fill_busy           (fill_valid),
    .read_valid          (read_valid),
    .read_set            (read_set),
    .read_tag            (read_tag),
    .bank_out_valid      (bank_out_valid),
    .bank_out_hit        (bank_out_hit),
    .bank_out_victim     (bank_out_victim),
    .bank_out_data       (bank_out_data),
    .lookup_valid        (lookup_valid),
    .lookup_line         (lookup_line),
    .lookup_victim       (lookup_victim),
    .lookup_context      (lookup_context),
    .lookup_entry        (lookup_entry),
    .lookup_generation   (lookup_generation),
    .lookup_retry        (lookup_retry)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dmt_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .read_valid  (read_valid[bank]),
      .read_set    (read_set[bank]),
      .read_tag    (read_tag[bank]),
      .fill_valid  (fill_valid[bank]),
      .fill_set    (fill_set),
      .fill_tag    (fill_tag),
      .fill_data   (fill_data),
      .flush_clear (flush_clear),
      .out_valid   (bank_out_valid[bank]),
      .out_hit     (bank_out_hit[bank]),
      .out_victim  (bank_out_victim[bank]),
      .out_data    (bank_out_data[bank])
    );
  end

  dmt_miss u_miss (
    .clk               (clk),
    .rst               (rst),
    .lookup_valid      (lookup_valid),
    .lookup_line       (lookup_line),
    .lookup_victim     (lookup_victim),
    .lookup_context    (lookup_context),
    .lookup_entry      (lookup_entry),
    .lookup_generation (lookup_generation),
    .lookup_retry      (lookup_retry),
    .miss_pending      (miss_pending),
    .miss_generation   (miss_generation),
    .wake_valid        (wake_valid),
    .wake_entry        (wake_entry),
    .wake_generation   (wake_generation),
    .fill_valid        (fill_valid),
    .fill_set          (fill_set),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .l1_req_valid      (l1_req_valid),
    .l1_req_data       (l1_req_data),
    .l1_rsp_valid      (l1_rsp_valid),
    .l1_rsp_data       (l1_rsp_data),
    .flush_start       (flush_start),
    .flush_hold        (flush_hold),
    .flush_clear       (flush_clear),
    .flush_draining    (flush_draining),
    .event_l1_request  (event_l1_request),
    .event_l1_error    (event_l1_error)
  );

  // ---------------------------------------------------------------- bench state

  int errors = 0;
  int edge_count = 0;
  int image_version = 0;

  // response seen by a lane
  typedef struct {
    logic       hit;
    logic       retry;
    logic [3:0] entry;
    logic [1:0] generation;
    data_t      data;
    line_t      line;
  } response_t;

  response_t responses [LANES][$];

  // L1 model: requests in flight, in order, and the last line image sent for each line
  typedef struct {
    line_t      line;
    logic [3:0] sequence_number;
    logic       way;
    logic [5:0] context_id;
  } l1_request_t;

  l1_request_t l1_outstanding [$];
  l1_request_t l1_log [$];
  int          respond_pointer = 0;
  data_t       sent_data [line_t];
  line_t       entry_line_model [MISS_ENTRIES];
  logic [1:0]  entry_generation_model [MISS_ENTRIES];
  logic [3:0]  next_sequence = '0;
  int          answered_misses [MISS_ENTRIES][4];
  int          l1_requests = 0;
  int          l1_errors = 0;
  int          error_pulses = 0;
  int          wakes = 0;
  int          flush_clears = 0;

  // requests seen by the crossbar, three edges before their response
  logic [LANES-1:0] history_valid [3];
  line_t            history_line [3][LANES];

  // miss answers checked one edge later, when the L1 request register shows the new entry
  typedef struct {
    int         lane;
    line_t      line;
    logic [3:0] entry;
    logic [1:0] generation;
  } answer_t;

  answer_t deferred [$];

  function automatic line_t make_line(input int tag, input int set, input int bank);
    return {TAG_W'(tag), SET_W'(set), 2'(bank)};
  endfunction

  function automatic data_t line_image(input line_t line, input int version);
    data_t image;
    for (int word = 0; word < 16; word++) begin
      image[word*32 +: 32] = 32'(line * 34'h09E3779B1) ^ 32'(word * 32'h85EBCA6B) ^ 32'(version * 32'h27D4EB2F);
    end
    return image;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
  endfunction

  // ---------------------------------------------------------------- monitor

  always @(posedge clk) begin
    edge_count++;

    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        history_valid[stage] = '0;
      end
      deferred.delete();
      l1_outstanding.delete();
      l1_log.delete();
      next_sequence = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        entry_generation_model[entry] = '0;
        for (int generation = 0; generation < 4; generation++) begin
          answered_misses[entry][generation] = 0;
        end
      end
      if (l1_req_valid) begin
        fail("l1_req_valid high in reset");
      end
    end else begin
      // L1 request: sequence, parity, one entry more outstanding
      if (event_l1_request != l1_req_valid) begin
        fail("event_l1_request differs from l1_req_valid");
      end
      if (l1_req_valid) begin
        l1_request_t request;
        request.line            = l1_req_data[33:0];
        request.sequence_number = l1_req_data[37:34];
        request.way             = l1_req_data[38];
        request.context_id      = l1_req_data[44:39];
        if (l1_req_data[45] != ^l1_req_data[14:0] || l1_req_data[46] != ^l1_req_data[29:15] || l1_req_data[47] != ^l1_req_data[44:30]) begin
          fail("L1 request parity");
        end
        if (request.sequence_number != next_sequence) begin
          fail($sformatf("L1 sequence %0d, expected %0d", request.sequence_number, next_sequence));
        end
        next_sequence = next_sequence + 1'b1;
        entry_line_model[request.sequence_number]       = request.line;
        entry_generation_model[request.sequence_number] = entry_generation_model[request.sequence_number] + 1'b1;
        l1_outstanding.push_back(request);
        l1_log.push_back(request);
        l1_requests++;
        if (l1_outstanding.size() > MISS_ENTRIES) begin
          fail("more than 16 requests outstanding");
        end
      end

      // miss answers of the previous edge
      foreach (deferred[i]) begin
        answer_t answer;
        answer = deferred[i];
        if (entry_line_model[answer.entry] !== answer.line || entry_generation_model[answer.entry] != answer.generation) begin
          fail($sformatf("lane %0d miss on %h answered entry %0d generation %0d of line %h generation %0d",
                         answer.lane, answer.line, answer.entry, answer.generation,
                         entry_line_model[answer.entry], entry_generation_model[answer.entry]));
        end
        answered_misses[answer.entry][answer.generation]++;
      end
      deferred.delete();

      // lane responses: exactly three edges after the crossbar took the request
      for (int lane = 0; lane < LANES; lane++) begin
        if (bank_rsp_valid[lane] != history_valid[2][lane]) begin
          fail($sformatf("lane %0d response valid %0d, expected %0d", lane, bank_rsp_valid[lane], history_valid[2][lane]));
        end
        if (bank_rsp_valid[lane]) begin
          response_t response;
          response.hit        = bank_rsp_hit[lane];
          response.retry      = bank_rsp_retry[lane];
          response.entry      = bank_rsp_entry[lane];
          response.generation = bank_rsp_generation[lane];
          response.data       = bank_rsp_data[lane];
          response.line       = history_line[2][lane];
          if (response.hit && response.retry) begin
            fail("hit and retry together");
          end
          if (response.hit && (!sent_data.exists(response.line) || sent_data[response.line] !== response.data)) begin
            fail($sformatf("lane %0d hit on %h returns other data", lane, response.line));
          end
          if (!response.hit && !response.retry) begin
            answer_t answer;
            answer.lane       = lane;
            answer.line       = response.line;
            answer.entry      = response.entry;
            answer.generation = response.generation;
            deferred.push_back(answer);
          end
          responses[lane].push_back(response);
        end
      end

      // wake-up: the entry filled, and its pending bit is down
      if (wake_valid) begin
        wakes++;
        if (miss_pending[wake_entry]) begin
          fail("entry still pending at its wake-up");
        end
        if (wake_generation != entry_generation_model[wake_entry]) begin
          fail("wake-up generation");
        end
        answered_misses[wake_entry][wake_generation] = 0;
      end

      error_pulses += int'(event_l1_error);

      // fill: the oldest outstanding line, one bank at a time
      if ($countones(fill_valid) > 1) begin
        fail("fill to several banks");
      end

      // L1 response: fills the oldest outstanding request, or is dropped
      if (l1_rsp_valid) begin
        if (l1_outstanding.size() == 0) begin
          l1_errors++;
        end else begin
          l1_request_t request;
          request = l1_outstanding.pop_front();
          sent_data[request.line] = l1_rsp_data;
        end
      end

      // reads never beside a fill or during a flush hold
      if (|(read_valid & fill_valid)) begin
        fail("read and fill at one bank");
      end
      if (flush_hold && (|read_valid)) begin
        fail("read during flush hold");
      end
      if (flush_clear) begin
        flush_clears++;
        if (l1_outstanding.size() != 0 || (|miss_pending)) begin
          fail("flush clear with misses outstanding");
        end
        if (!flush_hold || !flush_draining) begin
          fail("flush clear outside the hold");
        end
      end

      // request history
      history_valid[2] = history_valid[1];
      history_valid[1] = history_valid[0];
      history_valid[0] = bank_req_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        history_line[2][lane] = history_line[1][lane];
        history_line[1][lane] = history_line[0][lane];
        history_line[0][lane] = bank_req_line[lane];
      end
    end
  end

  // ---------------------------------------------------------------- drivers

  // requests that the driver has not answered; the monitor's own queue pops at the edge that samples a response
  function automatic int unanswered();
    return l1_log.size() - respond_pointer;
  endfunction

  // one edge of inputs: lane requests, an L1 response of the oldest unanswered request, flush start
  task automatic step(input logic [LANES-1:0] valid = '0,
                      input line_t line0 = '0,
                      input line_t line1 = '0,
                      input logic respond = 1'b0,
                      input logic start_flush = 1'b0);
    bank_req_valid      <= valid;
    bank_req_line[0]    <= line0;
    bank_req_line[1]    <= line1;
    bank_req_context[0] <= 6'd8 + 6'(edge_count % 8);
    bank_req_context[1] <= 6'd40 + 6'(edge_count % 8);
    flush_start         <= start_flush;
    l1_rsp_valid        <= respond;
    if (respond) begin
      if (unanswered() > 0) begin
        l1_rsp_data <= line_image(l1_log[respond_pointer].line, image_version);
        respond_pointer++;
      end else begin
        l1_rsp_data <= line_image('0, image_version);
      end
    end
    @(posedge clk);
    bank_req_valid <= '0;
    flush_start    <= 1'b0;
    l1_rsp_valid   <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  // pops the response to the request issued three edges before
  task automatic take_response(input int lane, output response_t response);
    int waited;
    waited = 0;
    while (responses[lane].size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("lane %0d: no response", lane));
        response = '{default: '0};
        return;
      end
    end
    response = responses[lane].pop_front();
  endtask

  // a request from one lane, alone, and its response
  task automatic access(input int lane, input line_t line, output response_t response);
    if (lane == 0) begin
      step(2'b01, line, '0);
    end else begin
      step(2'b10, '0, line);
    end
    take_response(lane, response);
  endtask

  task automatic respond_all();
    idle(2);
    while (unanswered() > 0) begin
      step(.respond(1'b1));
    end
    idle(4);
  endtask

  task automatic expect_kind(input string name, input response_t response, input string kind);
    string seen;
    if (response.hit) begin
      seen = "hit";
    end else if (response.retry) begin
      seen = "retry";
    end else begin
      seen = "miss";
    end
    if (seen != kind) begin
      fail($sformatf("%s: %s, expected %s", name, seen, kind));
    end
  endtask

  task automatic clear_responses();
    for (int lane = 0; lane < LANES; lane++) begin
      responses[lane].delete();
    end
  endtask

  task automatic reset_units();
    rst <= 1'b1;
    idle(3);
    rst <= 1'b0;
    @(posedge clk);
    respond_pointer = 0;
    clear_responses();
  endtask

  // ---------------------------------------------------------------- cases

  // miss, L1 request fields, fill, wake, then hit
  task automatic case_miss_then_hit();
    response_t response;
    line_t     line;
    int        requests_before;
    line = make_line(26'h1234, 5, 2);
    requests_before = l1_requests;
    access(0, line, response);
    expect_kind("cold read", response, "miss");
    idle(2);
    if (l1_requests != requests_before + 1) begin
      fail("cold miss sent no single L1 request");
    end
    if (l1_outstanding.size() != 1 || l1_outstanding[0].line != line || l1_outstanding[0].way != 1'b0) begin
      fail("cold miss L1 request line or way hint");
    end
    if (l1_outstanding.size() == 1 && l1_outstanding[0].context_id[5:3] != 3'b001) begin
      fail("L1 request context is not the requesting lane's");
    end
    if (!miss_pending[response.entry] || miss_generation[response.entry] != response.generation) begin
      fail("answered entry is not pending with the answered generation");
    end
    respond_all();
    if (wakes == 0) begin
      fail("no wake-up after the fill");
    end
    access(1, line, response);
    expect_kind("read after fill", response, "hit");
  endtask

  // two lanes on one line are both served and merged into one request; a later miss joins the entry
  task automatic case_merge();
    response_t first;
    response_t second;
    response_t third;
    line_t     line;
    int        requests_before;
    line = make_line(26'h2001, 9, 1);
    requests_before = l1_requests;
    step(2'b11, line, line);
    take_response(0, first);
    take_response(1, second);
    expect_kind("merge lane 0", first, "miss");
    expect_kind("merge lane 1", second, "miss");
    if (first.entry != second.entry || first.generation != second.generation) begin
      fail("merged lanes got different entries");
    end
    access(0, line, third);
    expect_kind("miss on a pending line", third, "miss");
    if (third.entry != first.entry || third.generation != first.generation) begin
      fail("pending line answered another entry");
    end
    idle(2);
    if (l1_requests != requests_before + 1) begin
      fail($sformatf("merged misses sent %0d requests", l1_requests - requests_before));
    end
    respond_all();
    step(2'b11, line, line);
    take_response(0, first);
    take_response(1, second);
    expect_kind("merged hit lane 0", first, "hit");
    expect_kind("merged hit lane 1", second, "hit");
  endtask

  // two lines at one bank: one lane loses, and the priority rotates
  task automatic case_conflict();
    response_t first;
    response_t second;
    line_t     line_a;
    line_t     line_b;
    int        winner;
    line_a = make_line(26'h3001, 3, 0);
    line_b = make_line(26'h3002, 4, 0);
    step(2'b11, line_a, line_b);
    take_response(0, first);
    take_response(1, second);
    if (first.retry == second.retry) begin
      fail("bank conflict: not exactly one lane retried");
    end
    winner = first.retry ? 1 : 0;
    respond_all();
    step(2'b11, line_a, line_b);
    take_response(0, first);
    take_response(1, second);
    if ((winner == 0 && !first.retry) || (winner == 1 && !second.retry)) begin
      fail("bank priority did not rotate");
    end
    respond_all();
  endtask

  // misses at two banks in one cycle: one new entry a cycle, the other retries
  task automatic case_one_take_a_cycle();
    response_t first;
    response_t second;
    step(2'b11, make_line(26'h4001, 7, 0), make_line(26'h4002, 7, 3));
    take_response(0, first);
    take_response(1, second);
    if (first.hit || second.hit || (first.retry == second.retry)) begin
      fail("two new misses in one cycle: expected one miss and one retry");
    end
    respond_all();
  endtask

  // retry in the fill window: the response is driven at edge E; requests at E-2, E-1, E and E+1
  task automatic case_fill_window();
    response_t response;
    line_t     line;
    line = make_line(26'h5001, 12, 3);

    // E-2: the entry is still pending in stage 6
    access(0, line, response);
    expect_kind("first miss", response, "miss");
    idle(2);
    step(2'b01, line, '0);
    step();
    step(.respond(1'b1));
    take_response(0, response);
    expect_kind("miss in the fill cycle", response, "miss");
    idle(6);
    clear_responses();

    // E-1: stage 5 reads before the write, stage 6 meets the filled entry
    line = make_line(26'h5002, 13, 3);
    access(0, line, response);
    idle(2);
    step(2'b01, line, '0);
    step(.respond(1'b1));
    take_response(0, response);
    expect_kind("miss after the fill", response, "retry");
    idle(6);
    clear_responses();

    // E: the fill owns the bank in stage 4
    line = make_line(26'h5003, 14, 3);
    access(1, line, response);
    idle(2);
    step(2'b10, '0, line, 1'b1);
    take_response(1, response);
    expect_kind("read in the fill cycle", response, "retry");
    idle(6);
    clear_responses();

    // E+1: the read follows the write and hits
    line = make_line(26'h5004, 15, 3);
    access(1, line, response);
    idle(2);
    step(.respond(1'b1));
    step(2'b10, '0, line);
    take_response(1, response);
    expect_kind("read after the fill", response, "hit");
    idle(6);
    clear_responses();
  endtask

  // 16 outstanding misses, then no credit, then the sequence wraps after responses free entries
  task automatic case_credits();
    response_t response;
    logic [3:0] first_entry;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      access(i % 2, make_line(26'h6000 + i, i, i % 4), response);
      expect_kind("outstanding miss", response, "miss");
      if (i == 0) begin
        first_entry = response.entry;
      end else if (response.entry != 4'(first_entry + i)) begin
        fail("entries are not taken in order");
      end
    end
    idle(2);
    if (l1_outstanding.size() != MISS_ENTRIES || miss_pending != '1) begin
      fail("16 misses are not all outstanding");
    end
    access(0, make_line(26'h6100, 20, 1), response);
    expect_kind("miss without a credit", response, "retry");

    // one response returns one credit once the entry leaves its window
    step(.respond(1'b1));
    idle(4);
    access(0, make_line(26'h6100, 20, 1), response);
    expect_kind("miss with the returned credit", response, "miss");
    if (response.entry != first_entry) begin
      fail("the returned credit is not the oldest entry");
    end
    access(1, make_line(26'h6101, 21, 1), response);
    expect_kind("miss with no credit left", response, "retry");

    // back-to-back fills, every cycle
    respond_all();
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      access(i % 2, make_line(26'h6000 + i, i, i % 4), response);
      expect_kind("read after back-to-back fills", response, "hit");
    end
  endtask

  // LRU: two lines fill a set; a hit on the first makes the second the victim of a third
  task automatic case_lru();
    response_t response;
    line_t     line_x;
    line_t     line_y;
    line_t     line_z;
    line_x = make_line(26'h7001, 33, 1);
    line_y = make_line(26'h7002, 33, 1);
    line_z = make_line(26'h7003, 33, 1);
    access(0, line_x, response);
    respond_all();
    access(0, line_y, response);
    expect_kind("second line of the set", response, "miss");
    idle(2);
    if (l1_outstanding.size() != 1 || l1_outstanding[0].way != 1'b1) begin
      fail("victim hint with one way valid is not the invalid way 1");
    end
    respond_all();
    access(1, line_x, response);
    expect_kind("first line", response, "hit");
    access(1, line_z, response);
    expect_kind("third line", response, "miss");
    idle(2);
    if (l1_outstanding.size() != 1 || l1_outstanding[0].way != 1'b1) begin
      fail("victim hint is not the least recently used way 1");
    end
    respond_all();
    access(0, line_x, response);
    expect_kind("kept line", response, "hit");
    access(0, line_z, response);
    expect_kind("new line", response, "hit");
    access(0, line_y, response);
    expect_kind("replaced line", response, "miss");
    idle(2);
    if (l1_outstanding.size() != 1 || l1_outstanding[0].way != 1'b0) begin
      fail("victim hint after hits on ways 1 and 0 is not way 0");
    end
    respond_all();
    access(1, line_y, response);
    expect_kind("refilled line", response, "hit");
    access(1, line_x, response);
    expect_kind("line in the victim way", response, "miss");
    respond_all();
  endtask

  // flush with misses outstanding: hold, drain, one clear, then every line misses
  task automatic case_flush();
    response_t response;
    line_t     cached;
    line_t     waiting;
    int        clears_before;
    cached  = make_line(26'h8001, 40, 0);
    waiting = make_line(26'h8002, 41, 2);
    access(0, cached, response);
    respond_all();
    access(0, cached, response);
    expect_kind("cached before the flush", response, "hit");
    access(1, waiting, response);
    expect_kind("outstanding at the flush", response, "miss");
    idle(2);
    clears_before = flush_clears;
    step(.start_flush(1'b1));
    image_version++;
    @(posedge clk);
    if (!flush_hold || !flush_draining) begin
      fail("flush hold and draining do not follow the start");
    end

    // a request during the hold is retried
    access(0, cached, response);
    expect_kind("read during the hold", response, "retry");
    idle(10);
    if (!flush_hold || flush_clears != clears_before) begin
      fail("flush ended with a miss outstanding");
    end
    step(.respond(1'b1));
    for (int i = 0; i < 8 && flush_hold; i++) begin
      @(posedge clk);
    end
    if (flush_hold || flush_draining || flush_clears != clears_before + 1) begin
      fail("flush did not end with one clear after the last fill");
    end
    access(0, cached, response);
    expect_kind("cached line after the flush", response, "miss");
    access(1, waiting, response);
    expect_kind("filled line after the flush", response, "miss");
    respond_all();
    access(0, cached, response);
    expect_kind("refetched line", response, "hit");
  endtask

  // reset with misses outstanding: all clears, the late response is unexpected, sequence restarts
  task automatic case_reset();
    response_t response;
    int        errors_before;
    int        pulses_before;
    for (int i = 0; i < 3; i++) begin
      access(i % 2, make_line(26'h9000 + i, 50 + i, i), response);
    end
    @(posedge clk);
    reset_units();
    if (miss_pending != '0 || l1_req_valid) begin
      fail("reset left misses pending");
    end
    errors_before = l1_errors;
    pulses_before = error_pulses;
    step(.respond(1'b1));
    idle(3);
    if (error_pulses != pulses_before + 1 || l1_errors != errors_before + 1 || fill_valid != '0) begin
      fail("response after reset is not dropped with one error pulse");
    end
    access(0, make_line(26'h9000, 50, 0), response);
    expect_kind("line requested before reset", response, "miss");
    if (response.entry != 4'd0 || response.generation != 2'd1) begin
      fail("entry and generation do not restart after reset");
    end
    respond_all();
  endtask

  // random requests from both lanes over few sets; the L1 answers after random delays
  task automatic case_random(input int cycles);
    line_t pool [48];
    int    hits;
    int    misses;
    int    retries;
    int    delay;
    for (int i = 0; i < 48; i++) begin
      pool[i] = make_line(26'hA000 + (i / 16), (i / 4) % 4, i % 4);
    end
    hits    = 0;
    misses  = 0;
    retries = 0;
    delay   = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [LANES-1:0] valid;
      logic             respond;
      valid = 2'($urandom_range(0, 3));
      respond = 1'b0;
      if (unanswered() > 0) begin
        if (delay == 0) begin
          respond = 1'b1;
          delay   = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 12);
        end else begin
          delay--;
        end
      end
      step(valid, pool[$urandom_range(0, 47)], pool[$urandom_range(0, 47)], respond);
      for (int lane = 0; lane < LANES; lane++) begin
        while (responses[lane].size() > 0) begin
          response_t response;
          response = responses[lane].pop_front();
          hits    += int'(response.hit);
          retries += int'(response.retry);
          misses  += int'(!response.hit && !response.retry);
        end
      end
    end
    respond_all();
    idle(4);
    $display("random: %0d hits, %0d misses, %0d retries, %0d L1 requests", hits, misses, retries, l1_requests);
    if (hits == 0 || misses == 0 || retries == 0) begin
      fail("random run did not reach hits, misses and retries");
    end
  endtask

  // ---------------------------------------------------------------- sequence

  initial begin
    bank_req_valid   = '0;
    bank_req_line    = '0;
    bank_req_context = '0;
    l1_rsp_valid     = 1'b0;
    l1_rsp_data      = '0;
    flush_start      = 1'b0;
    rst              = 1'b1;
    idle(4);
    rst <= 1'b0;
    @(posedge clk);

    case_miss_then_hit();
    case_merge();
    case_conflict();
    case_one_take_a_cycle();
    case_fill_window();
    case_credits();
    case_lru();
    case_flush();
    case_reset();
    case_random(4000);

    // every answered miss was woken
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      for (int generation = 0; generation < 4; generation++) begin
        if (answered_misses[entry][generation] != 0) begin
          fail($sformatf("entry %0d generation %0d answered but never woken", entry, generation));
        end
      end
    end

    $display("%0d L1 requests, %0d wake-ups, %0d flush clears, %0d unexpected responses", l1_requests, wakes, flush_clears, l1_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    $error("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
