// Reset bench of the DMT register port, from power-up in a random start state, at its pins.
module dmt_reset_tb #(
  parameter int LANES = 1
);
  timeunit 1ns;
  timeprecision 1ps;
  import dmt_tb_pkg::*;

  // run selection: +case=A, B, Bwrite, C, C10 or Cheld, +seed=N
  string       case_name = "A";
  int          seed = 1;

  // clocks, each held low until its case starts it
  real         clk_period_ns = 0.952;
  real         rclk_period_ns = 4.0;
  real         rclk_phase_ns = 0.3;
  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  bit          clk_running = 1'b0;
  bit          rclk_running = 1'b0;

  // Low from power-up without an edge, so that the reset synchronisers keep their random
  // start values until a case makes the first fall.
  logic        rst_n = 1'b0;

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
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // scan, held in functional mode
  logic         scan_en = 1'b0;
  logic [59:0]  scan_in = '0;
  logic [59:0]  scan_out;

  // clk edges since power-up
  logic [63:0]  cycle = '0;
  logic         outputs_defined = 1'b0;

  // The L1 model and the scoreboard take the clk domain's reset as the bench sees it (below),
  // since in case A the clk domain is in reset with rst_n high and its flops hold their
  // power-up values until clk first ticks.
  logic         clk_domain_rst_n;

  // rclk cycles that an access may wait for each edge of reg_ack
  localparam int ACK_TIMEOUT = 64;

  // simulated time after which a run is hung, ns
  localparam real WATCHDOG_NS = 20000.0;

  dmt #(.LANES(LANES)) dut (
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
    .rst_n           (clk_domain_rst_n),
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
    .rst_n           (clk_domain_rst_n),
    .cycle           (cycle),
    .outputs_defined (outputs_defined),
    .l1_req_valid    (l1_req_valid),
    .l1_req_data     (l1_req_data),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_data     (l1_rsp_data)
  );

  // Failed checks, each printed once a reset as "BENCH FAIL <case>: <check>: ..."; falls
  // counts the falls of rst_n (below). The run ends with BENCH PASS or with $fatal.
  int          check_failures [string];
  int          failures = 0;
  int          falls = 0;

  function automatic void fail(input string check, input string detail);
    string key;
    key = $sformatf("%0d %s", falls, check);
    if (!check_failures.exists(key)) begin
      check_failures[key] = 0;
      $display("BENCH FAIL %s: %s: %s (reset %0d)", case_name, check, detail, falls);
    end
    check_failures[key]++;
    failures++;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // cycle count, and the block's outputs judged from the first clk edge in reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      outputs_defined <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------------------------
  // Reset of each domain as the bench sees it: from the fall of rst_n to the second edge of
  // the domain's clock after its rise. Checks start at the first fall.
  // ------------------------------------------------------------------------------------------

  bit          judging = 1'b0;
  bit          clk_in_reset = 1'b1;
  bit          rclk_in_reset = 1'b1;
  int          clk_edges_out = 0;
  int          rclk_edges_out = 0;

  assign clk_domain_rst_n = rst_n && !clk_in_reset;

  // set by each fall, cleared by the next rise of reg_ack
  bit          reset_since_rise = 1'b0;

  // reg_ack at the last rclk edge
  logic        ack_before = 1'b0;

  // reg_ack holds its power-up value until the first fall, which is no rise
  always @(negedge rst_n) begin
    if (!judging) begin
      ack_before = reg_ack;
    end
    judging = 1'b1;
    clk_in_reset = 1'b1;
    rclk_in_reset = 1'b1;
    clk_edges_out = 0;
    rclk_edges_out = 0;
    reset_since_rise = 1'b1;
    falls++;
    #0.05;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high right after rst_n fell", $sformatf("reg_ack %b at %s", reg_ack, now()));
    end
  end

  function automatic void check_ack_in_reset(input string edge_name);
    if (judging && reg_ack !== 1'b0 && rclk_in_reset) begin
      fail("reg_ack high while the rclk domain is in reset",
           $sformatf("reg_ack %b at the %s edge of %s", reg_ack, edge_name, now()));
    end else if (judging && reg_ack !== 1'b0 && clk_in_reset) begin
      fail("reg_ack high while the clk domain is in reset",
           $sformatf("reg_ack %b at the %s edge of %s", reg_ack, edge_name, now()));
    end
  endfunction

  always @(posedge clk) begin
    check_ack_in_reset("clk");
    if (rst_n === 1'b1 && clk_in_reset) begin
      clk_edges_out++;
      if (clk_edges_out >= 2) begin
        clk_in_reset = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // Requester and handshake monitor on rclk. A request is open from its raise to the rclk edge
  // that first sees reg_ack high, where the requester takes reg_rdata.
  // ------------------------------------------------------------------------------------------

  bit          request_open = 1'b0;
  bit          taken = 1'b0;
  logic [31:0] taken_data = '0;
  real         taken_ns = 0.0;
  int          acks_taken = 0;

  always @(posedge rclk) begin
    logic ack;
    ack = reg_ack;
    check_ack_in_reset("rclk");
    if (judging) begin
      if (ack === 1'b1 && ack_before !== 1'b1) begin
        if (request_open && reg_req === 1'b1) begin
          request_open = 1'b0;
          taken = 1'b1;
          taken_data = reg_rdata;
          taken_ns = $realtime;
          acks_taken++;
        end else begin
          fail("reg_ack rose with no request open", $sformatf("at the rclk edge of %s, reg_req %b", now(), reg_req));
        end
        reset_since_rise = 1'b0;
      end
      if (ack === 1'b0 && ack_before === 1'b1 && reg_req === 1'b1 && !reset_since_rise) begin
        fail("reg_ack fell while reg_req was high", $sformatf("at the rclk edge of %s", now()));
      end
    end
    ack_before = ack;

    if (rst_n === 1'b1 && rclk_in_reset) begin
      rclk_edges_out++;
      if (rclk_edges_out >= 2) begin
        rclk_in_reset = 1'b0;
      end
    end
  end

  // Moves to just after the next rclk edge, once the monitor has sampled it.
  task automatic after_rclk_edge();
    @(posedge rclk);
    #0.001;
  endtask

  // Raises a read at a falling edge of rclk once reg_ack is seen low.
  task automatic raise(input logic [11:0] address);
    int waited;
    @(negedge rclk);
    waited = 0;
    while (ack_before !== 1'b0 && waited <= ACK_TIMEOUT) begin
      @(negedge rclk);
      waited++;
    end
    if (ack_before !== 1'b0) begin
      fail("reg_ack high before a request", $sformatf("%0d rclk cycles at %s", ACK_TIMEOUT, now()));
    end
    reg_we       = 1'b0;
    reg_addr     = address;
    reg_wdata    = $urandom;
    reg_req      = 1'b1;
    request_open = 1'b1;
    taken        = 1'b0;
  endtask

  // Returns just after the rclk edge that takes the read, or after the timeout.
  task automatic wait_taken(input int timeout, input string what);
    int waited;
    waited = 0;
    while (!taken && waited < timeout) begin
      after_rclk_edge();
      waited++;
    end
    if (!taken) begin
      fail("no reg_ack for a request", $sformatf("%s, %0d rclk cycles to %s", what, timeout, now()));
    end
  endtask

  function automatic void check_data(input string what, input logic [31:0] expected);
    if (taken && taken_data !== expected) begin
      fail("read data", $sformatf("%s gives %h, expected %h, taken at %0.3f ns", what, taken_data, expected, taken_ns));
    end
  endfunction

  // Lowers reg_req at a falling edge of rclk and waits for reg_ack to fall.
  task automatic lower(input string what);
    int waited;
    @(negedge rclk);
    reg_req = 1'b0;
    request_open = 1'b0;
    waited = 0;
    do begin
      after_rclk_edge();
      waited++;
    end while (ack_before !== 1'b0 && waited < ACK_TIMEOUT);
    if (ack_before !== 1'b0) begin
      fail("reg_ack still high after reg_req fell", $sformatf("%s, %0d rclk cycles to %s", what, ACK_TIMEOUT, now()));
    end
  endtask

  // One whole read, checked against its expected value.
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    int acks_earlier;
    acks_earlier = acks_taken;
    raise(address);
    wait_taken(ACK_TIMEOUT, what);
    check_data(what, expected);
    lower(what);
    if (acks_taken != acks_earlier + 1) begin
      fail("acknowledges of one read", $sformatf("%s took %0d", what, acks_taken - acks_earlier));
    end
  endtask

  task automatic watch(input int rclk_cycles);
    repeat (rclk_cycles) @(posedge rclk);
  endtask

  // ------------------------------------------------------------------------------------------
  // Power-up: rst_n rises, falls for the given cycles of the running clock, and rises at one of
  // its falling edges. The fall comes before the first rising edge of either clock: the
  // block's assertions are disabled by the synchronised reset, which starts random.
  // ------------------------------------------------------------------------------------------

  task automatic power_up_reset(input bit on_rclk, input int low_cycles);
    #0.1;
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    if (on_rclk) begin
      repeat (low_cycles) @(posedge rclk);
      @(negedge rclk);
    end else begin
      repeat (low_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // delay drawn in ps from [low, high] ns
  function automatic real draw_ns(input real low, input real high);
    int span;
    span = int'((high - low) * 1000.0);
    return low + real'($urandom % (span + 1)) / 1000.0;
  endfunction

  // A pulse of rst_n from fall_ns after the last rclk edge, width_ns long.
  task automatic pulse(input real fall_ns, input real width_ns, output real fell_at);
    #(fall_ns - 0.001);
    rst_n = 1'b0;
    fell_at = $realtime;
    #width_ns;
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------------------------

  // A. Case: rclk runs from power-up and clk never toggles; after the reset an ID read is
  // raised once the rclk domain has left reset, and clk starts 100 rclk cycles later. Check:
  // no reg_ack while the clk domain is in reset; the read served once, with ID.
  task automatic case_clk_stopped();
    // hit_ready low, so that no power-up value of hit_valid counts as a record
    u_board.hold = 1'b1;
    rclk_running = 1'b1;
    power_up_reset(1'b1, 4);
    repeat (2) @(posedge rclk);
    raise(REG_ID);
    watch(100);
    if (acks_taken != 0) begin
      $display("case A: reg_ack taken at %0.3f ns with clk stopped, data %h", taken_ns, taken_data);
    end

    clk_running = 1'b1;
    wait_taken(ACK_TIMEOUT, "ID read after clk started");
    check_data("ID read after clk started", ID_BASE + 32'(LANES));
    lower("ID read after clk started");
    if (acks_taken != 1) begin
      fail("acknowledges of one read", $sformatf("the ID read took %0d", acks_taken));
    end
    watch(50);
    $display("case A: ID %h taken at %0.3f ns, clk started after the rclk domain left reset", taken_data, taken_ns);
  endtask

  // B. Case: clk runs from power-up and rclk never toggles; after the reset twenty rays of the
  // sametri set are sent, then rclk starts. Check: every record; no reg_ack with no request
  // open; ERROR 0, STEP_LIMIT at its reset value, RAYS_IN and RAYS_OUT 20.
  localparam int B_RAYS = 20;

  //
  // Bwrite. Case: as B, with the rclk side's flops set at power-up to a held write of
  // STEP_LIMIT: the request level high, the held write bit high, the held address
  // STEP_LIMIT's and the held data drawn above the reset value, so that the rays' records
  // are those of the reset limit either way. The same checks; the STEP_LIMIT read must
  // give the reset value, so that no write was made.
  task automatic case_rclk_stopped(input bit held_write_start);
    logic [31:0] meta [META_WORDS];
    int          lines;
    longint      waited;
    logic [dmt_pkg::STEP_LIMIT_W-1:0] start_data;
    if (held_write_start) begin
      start_data = dmt_pkg::STEP_LIMIT_W'(dmt_pkg::STEP_LIMIT_RESET + 1
                   + $urandom % ((1 << dmt_pkg::STEP_LIMIT_W) - 1 - dmt_pkg::STEP_LIMIT_RESET));
      dut.u_regs.u_port.request_level   = 1'b1;
      dut.u_regs.u_port.held_write      = 1'b1;
      dut.u_regs.u_port.held_address    = REG_STEP_LIMIT;
      dut.u_regs.u_port.held_write_data = start_data;
      $display("case Bwrite: rclk side starts with a held write of %0d to STEP_LIMIT", start_data);
    end
    $readmemh("tb/vectors/sametri.meta.hex", meta);
    u_requests.load("tb/vectors/sametri.req.hex", meta[META_BEATS], meta[META_RAYS]);
    u_board.load("tb/vectors/sametri.exp.hex", meta[META_RAYS]);
    u_l1.load_image("tb/vectors/sametri.mem.hex", lines);
    u_l1.set_latency(20, 40);

    clk_running = 1'b1;
    power_up_reset(1'b0, 8);

    // rays with the rclk domain in reset
    u_requests.align();
    for (int id = 0; id < B_RAYS; id++) begin
      u_requests.send_ray(id, 2);
    end
    waited = 0;
    while (!u_board.ids_answered(0, B_RAYS - 1) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    for (int id = 0; id < B_RAYS; id++) begin
      if (!u_board.answered[id]) begin
        fail("records", $sformatf("ray %0d has no record at %s", id, now()));
      end
    end
    repeat (50) @(posedge clk);
    $display("case B: %0d records at %s with rclk stopped", u_board.records, now());

    // rclk starts; nothing is open
    rclk_running = 1'b1;
    watch(12);
    read_expect(REG_ERROR, 32'h0, "ERROR read after rclk started");
    read_expect(REG_STEP_LIMIT, 32'(dmt_pkg::STEP_LIMIT_RESET), "STEP_LIMIT read after rclk started");
    read_expect(REG_RAYS_IN, 32'(B_RAYS), "RAYS_IN read after rclk started");
    read_expect(REG_RAYS_OUT, 32'(B_RAYS), "RAYS_OUT read after rclk started");
    watch(50);
  endtask

  // C and C10. Case: a STATUS read; the requester sees reg_ack at an rclk edge and keeps
  // reg_req high one more cycle, as a 4-phase requester may. rst_n falls 0.1 to 0.3 ns after
  // that edge and rises 0.3 to 1.0 ns later (C10: rclk at 10 ns, four clk cycles later),
  // before the next edge, where reg_req falls. Then an ID read. Check: reg_ack low right after
  // the fall and at the next edge; the old read not served again; the ID read served once.
  task automatic case_pulse_after_ack(input bit slow);
    real fall_ns;
    real width_ns;
    real fell_at;
    clk_running = 1'b1;
    rclk_running = 1'b1;
    power_up_reset(1'b1, 4);
    repeat (3) @(posedge rclk);

    raise(REG_STATUS);
    wait_taken(ACK_TIMEOUT, "STATUS read before the pulse");
    check_data("STATUS read before the pulse", STATUS_IDLE);
    fall_ns = draw_ns(0.1, 0.3);
    width_ns = slow ? 4.0 * clk_period_ns : draw_ns(0.3, 1.0);
    pulse(fall_ns, width_ns, fell_at);

    // the requester lowers reg_req at the next edge, which still samples it high
    @(posedge rclk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high at the edge after the pulse", $sformatf("reg_ack %b at %s", reg_ack, now()));
    end
    reg_req <= 1'b0;
    watch(50);
    $display("case %s: pulse from %0.3f ns, %0.3f ns long, %0.3f ns after the edge that took the read",
             case_name, fell_at, width_ns, fall_ns);

    // a new read after both domains left reset
    read_expect(REG_ID, ID_BASE + 32'(LANES), "ID read after the pulse");
    watch(50);
    if (acks_taken != 2) begin
      fail("acknowledges of the run", $sformatf("%0d, expected 2", acks_taken));
    end
  endtask

  // Cheld. Case: an ID read held high across two pulses of 0.3 to 1.0 ns, one 1 to 3 rclk
  // edges after its raise and one 0.1 to 0.3 ns after reg_ack rises, before the requester
  // sees it. Check: no reg_ack in either reset; the read served once, after the second.
  task automatic case_held();
    real fell_at;
    real fall_ns;
    int  waited;
    clk_running = 1'b1;
    rclk_running = 1'b1;
    power_up_reset(1'b1, 4);
    repeat (3) @(posedge rclk);

    raise(REG_ID);
    repeat (1 + $urandom % 3) @(posedge rclk);
    pulse(draw_ns(0.1, 0.3), draw_ns(0.3, 1.0), fell_at);
    $display("case Cheld: pulse during the access at %0.3f ns", fell_at);

    waited = 0;
    do begin
      after_rclk_edge();
      waited++;
    end while (!(reg_ack === 1'b1 && ack_before === 1'b0) && !taken && waited < ACK_TIMEOUT);
    if (reg_ack === 1'b1 && !taken) begin
      fall_ns = draw_ns(0.1, 0.3);
      pulse(fall_ns, draw_ns(0.3, 1.0), fell_at);
      $display("case Cheld: pulse %0.3f ns after reg_ack rose, at %0.3f ns", fall_ns, fell_at);
    end else begin
      fail("no reg_ack for a request", $sformatf("ID read held across a pulse, %0d rclk cycles to %s, taken %0d",
                                                 waited, now(), taken));
    end

    wait_taken(ACK_TIMEOUT, "ID read held across two pulses");
    check_data("ID read held across two pulses", ID_BASE + 32'(LANES));
    lower("ID read held across two pulses");
    watch(50);
    if (acks_taken != 1) begin
      fail("acknowledges of one read", $sformatf("the held ID read took %0d", acks_taken));
    end
    if (taken && taken_ns < fell_at) begin
      fail("read taken before the last reset", $sformatf("at %0.3f ns", taken_ns));
    end
    $display("case Cheld: ID %h taken at %0.3f ns", taken_data, taken_ns);
  endtask

  // ------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (case_name == "C10") begin
      rclk_period_ns = 10.0;
    end
    rclk_phase_ns = draw_ns(0.0, 1.0);

    // clocks
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (clk_running || clk) begin
          clk = ~clk;
        end
      end
      begin
        #rclk_phase_ns;
        forever begin
          #(rclk_period_ns / 2.0);
          if (rclk_running || rclk) begin
            rclk = ~rclk;
          end
        end
      end
      begin
        #WATCHDOG_NS;
        $display("BENCH FAIL watchdog: case %s still running at %s", case_name, now());
        $fatal(1, "reset bench hung");
      end
    join_none

    case (case_name)
      "A":      case_clk_stopped();
      "B":      case_rclk_stopped(1'b0);
      "Bwrite": case_rclk_stopped(1'b1);
      "C":      case_pulse_after_ack(1'b0);
      "C10":    case_pulse_after_ack(1'b1);
      "Cheld":  case_held();
      default: begin
        $display("BENCH FAIL unknown case %s", case_name);
        $fatal(1, "reset bench: unknown case");
      end
    endcase

    $display("case %s, LANES %0d, seed %0d: %0d resets, %0d reads taken, %0d failed checks",
             case_name, LANES, seed, falls, acks_taken, failures);
    if (failures != 0) begin
      $fatal(1, "reset bench: %0d failed checks", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
