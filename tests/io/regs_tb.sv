// Unit bench of the register port (dmt_regs) across its two clocks.
// Cases and checks:
//   every register  a 4-phase access of each offset; ID, STATUS, reset values, counters and ERROR read as driven;
//                   counters carry past 16 bits
//   write then read STEP_LIMIT and ERROR see the previous write; read-only writes change nothing and set no error
//   control         a CONTROL write of 1 gives one flush_start pulse, none while flush_busy, none for 0
//   unmapped        reads return 0 and set ERROR.unmapped, writes change nothing
//   4-phase         reg_ack stays high until reg_req falls, then falls; reg_rdata is steady while reg_ack is high
//   reset           reset in mid-access: no acknowledge rises while either domain is in reset; the held request
//                   is served after it, with reset values
//   idle            STATUS.idle of change 1.1: 0 with RAYS_IN ahead of RAYS_OUT, 1 once RAYS_OUT catches up; 0
//                   with a ray held in the ingress, and with the ray-in entry register set while the counters
//                   meet; reads around one ray's events against a cycle model of the next value
`timescale 1ns/1ps
module tb;

  localparam int LANES = 2;

  // clocks: core 0.952 ns, register port 4 ns, unrelated phases
  logic clk = 1'b0;
  logic rclk = 1'b0;

  always #0.476 clk = ~clk;

  initial begin
    #0.31;
    forever #2.0 rclk = ~rclk;
  end

  // resets, as the top derives them
  logic rst_n;
  logic rst;
  logic rrst;

  dmt_reset_sync u_rst_sync_clk (
    .clk     (clk),
    .rst_n   (rst_n),
    .rst_out (rst)
  );

  dmt_reset_sync u_rst_sync_rclk (
    .clk     (rclk),
    .rst_n   (rst_n),
    .rst_out (rrst)
  );

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // core side
  logic             flush_start;
  logic             flush_busy = 1'b0;
  logic [12:0]      step_limit;
  logic [LANES-1:0] lane_idle = '1;
  logic             ray_held = 1'b0;
  logic             event_ray_in = 1'b0;
  logic             event_ray_out = 1'b0;
  logic [LANES-1:0] event_step = '0;
  logic             event_l1_request = 1'b0;
  logic             event_l1_error = 1'b0;
  logic             event_protocol_error = 1'b0;

  // Ports by name, so that the bench also elaborates on release 1.0's unit, which has no
  // ray_held input, for its bad case.
  dmt_regs #(.LANES(LANES)) dut (.*);

  int errors = 0;
  int flush_pulses = 0;

  // clk cycles
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STATUS.idle of change 1.1 as a cycle model of its next value: every lane idle, no ray
  // held in the ingress, the ray-in entry register low, and RAYS_IN equal to RAYS_OUT's next
  // value (RAYS_OUT plus the ray-out entry register). expected_idle_at keeps the value of each
  // cycle.
  logic        expected_idle;
  logic        expected_ray_in;
  logic        expected_ray_out;
  logic [31:0] expected_rays_in;
  logic [31:0] expected_rays_out;
  bit          expected_idle_at [longint];

  always @(posedge clk) begin
    if (rst) begin
      expected_idle     <= 1'b1;
      expected_ray_in   <= 1'b0;
      expected_ray_out  <= 1'b0;
      expected_rays_in  <= '0;
      expected_rays_out <= '0;
    end else begin
      expected_idle     <= (&lane_idle) && !ray_held && !expected_ray_in
                           && expected_rays_in == expected_rays_out + 32'(expected_ray_out);
      expected_ray_in   <= event_ray_in;
      expected_ray_out  <= event_ray_out;
      expected_rays_in  <= expected_rays_in + 32'(expected_ray_in);
      expected_rays_out <= expected_rays_out + 32'(expected_ray_out);
    end
  end

  always @(negedge clk) begin
    expected_idle_at[cycle] = expected_idle;
  end

  // The clk side takes a request in the cycle after the second clk edge that follows the
  // rclk edge at which the request level rises. No rclk edge meets a clk edge in this bench
  // (rclk rises at 2.31 ns plus multiples of 4 ns, clk at odd multiples of 0.476 ns), so that
  // cycle is exact.
  longint access_cycle = -1;
  bit     request_seen = 1'b0;

  always @(posedge rclk) begin
    if (rrst || !reg_req) begin
      request_seen = 1'b0;
    end else if (!request_seen) begin
      request_seen = 1'b1;
      fork
        begin
          repeat (2) @(posedge clk);
          @(negedge clk);
          access_cycle = cycle;
        end
      join_none
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %s", what);
    end
  endtask

  // flush_start pulses
  always @(posedge clk) begin
    if (flush_start) begin
      flush_pulses++;
    end
  end

  // No acknowledge rises while either domain is in reset, and the rclk reset
  // clears an acknowledge at its first edge (resets are synchronous).
  logic rrst_at_last_edge = 1'b0;

  always @(posedge reg_ack) begin
    if (rst || rrst) begin
      errors++;
      $error("FAIL reg_ack rose while a domain is in reset");
    end
  end

  always @(posedge rclk) begin
    if (rrst_at_last_edge && rrst && reg_ack) begin
      errors++;
      $error("FAIL reg_ack high after an rclk edge in reset");
    end
    rrst_at_last_edge <= rrst;
  end

  // one 4-phase access; fields change on the falling edge of rclk
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(negedge rclk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(negedge rclk); while (!reg_ack);
    read_data = reg_rdata;

    // acknowledge and read data hold while the request stands
    repeat (3) begin
      @(negedge rclk);
      check(reg_ack == 1'b1, "reg_ack holds until reg_req falls");
      check(reg_rdata == read_data, "reg_rdata steady while reg_ack is high");
    end
    reg_req  = 1'b0;
    reg_addr = 12'hFFF;
    do @(negedge rclk); while (reg_ack);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      errors++;
      $error("FAIL %s: read 0x%08h, expected 0x%08h", what, value, expected);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_value;
    access(1'b1, address, data, unused_value);
  endtask

  // Reads STATUS and checks idle against the model in the cycle of the access.
  int idle_reads_zero = 0;
  int idle_reads_one = 0;

  task automatic read_idle(input string what);
    logic [31:0] value;
    bit          expected;
    access(1'b0, 12'h008, 32'd0, value);
    expected = expected_idle_at[access_cycle];
    if (expected) idle_reads_one++;
    else idle_reads_zero++;
    if (value[1] !== expected) begin
      errors++;
      $error("FAIL idle, %s: STATUS reads 0x%08h, its access in cycle %0d, where the next value gives idle %b",
             what, value, access_cycle, expected);
    end
  endtask

  // One ray as the register unit sees it, from a falling edge of clk in cycle start: held in
  // the ingress (ray_held) for three cycles, its pair taken by setup in the third
  // (event_ray_in), and its record's transfer reported five cycles after that (event_ray_out).
  task automatic one_ray(output longint start);
    @(negedge clk);
    start    = cycle;
    ray_held = 1'b1;
    repeat (2) @(negedge clk);
    event_ray_in = 1'b1;
    @(negedge clk);
    ray_held     = 1'b0;
    event_ray_in = 1'b0;
    repeat (4) @(negedge clk);
    event_ray_out = 1'b1;
    @(negedge clk);
    event_ray_out = 1'b0;
  endtask

  // event pulses, one clk cycle each
  task automatic pulse_events(input int cycles, input bit ray_in, input bit ray_out,
                              input logic [LANES-1:0] step, input bit l1_request,
                              input bit l1_error, input bit protocol_error);
    repeat (cycles) begin
      @(negedge clk);
      event_ray_in         = ray_in;
      event_ray_out        = ray_out;
      event_step           = step;
      event_l1_request     = l1_request;
      event_l1_error       = l1_error;
      event_protocol_error = protocol_error;
    end
    @(negedge clk);
    event_ray_in         = 1'b0;
    event_ray_out        = 1'b0;
    event_step           = '0;
    event_l1_request     = 1'b0;
    event_l1_error       = 1'b0;
    event_protocol_error = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(negedge rclk);
    rst_n = 1'b1;
    repeat (3) @(negedge rclk);
  endtask

  initial begin
    int pulses_before;

    rst_n = 1'b1;
    #1;
    apply_reset();

    // reset values and constants
    read_check(12'h000, 32'h444D_5402, "ID");
    read_check(12'h004, 32'd0, "CONTROL reads 0");
    read_check(12'h008, 32'h2, "STATUS idle, no flush");
    read_check(12'h00C, 32'd4096, "STEP_LIMIT reset value");
    read_check(12'h010, 32'd0, "ERROR reset value");
    read_check(12'h014, 32'd0, "RAYS_IN reset value");
    read_check(12'h018, 32'd0, "RAYS_OUT reset value");
    read_check(12'h01C, 32'd0, "STEPS reset value");
    read_check(12'h020, 32'd0, "L1_REQUESTS reset value");

    // STATUS follows flush_busy and the lanes' idle
    flush_busy = 1'b1;
    lane_idle  = 2'b01;
    read_check(12'h008, 32'h1, "STATUS busy, one lane working");
    lane_idle  = 2'b11;
    read_check(12'h008, 32'h3, "STATUS busy and idle");
    flush_busy = 1'b0;

    // STEP_LIMIT: write then read, 13 bits kept
    write(12'h00C, 32'd3);
    check(step_limit == 13'd3, "step_limit output after write");
    read_check(12'h00C, 32'd3, "STEP_LIMIT after write of 3");
    write(12'h00C, 32'hFFFF_FFFF);
    read_check(12'h00C, 32'h1FFF, "STEP_LIMIT keeps 13 bits");

    // CONTROL: one pulse for a 1, none for a 0 or while busy
    pulses_before = flush_pulses;
    write(12'h004, 32'd1);
    check(flush_pulses == pulses_before + 1, "CONTROL write 1 gives one flush_start pulse");
    write(12'h004, 32'd0);
    check(flush_pulses == pulses_before + 1, "CONTROL write 0 gives no pulse");
    flush_busy = 1'b1;
    write(12'h004, 32'd1);
    check(flush_pulses == pulses_before + 1, "CONTROL write ignored while flush_busy");
    flush_busy = 1'b0;

    // counters
    pulse_events(5, 1'b1, 1'b0, 2'b00, 1'b0, 1'b0, 1'b0);
    pulse_events(3, 1'b0, 1'b1, 2'b11, 1'b1, 1'b0, 1'b0);
    pulse_events(4, 1'b1, 1'b1, 2'b10, 1'b0, 1'b0, 1'b0);
    read_check(12'h014, 32'd9, "RAYS_IN counts event_ray_in");
    read_check(12'h018, 32'd7, "RAYS_OUT counts event_ray_out");
    read_check(12'h01C, 32'd10, "STEPS adds every lane's step");
    read_check(12'h020, 32'd3, "L1_REQUESTS counts event_l1_request");

    // counters past 16 bits: the carry into the upper half, from an odd and an even low half
    pulse_events(1, 1'b0, 1'b0, 2'b01, 1'b0, 1'b0, 1'b0);
    pulse_events(65536, 1'b1, 1'b0, 2'b11, 1'b0, 1'b0, 1'b0);
    read_check(12'h014, 32'd65545, "RAYS_IN carries into bit 16");
    read_check(12'h01C, 32'd131083, "STEPS carries into bit 16 from an odd count");
    pulse_events(1, 1'b0, 1'b0, 2'b01, 1'b0, 1'b0, 1'b0);
    pulse_events(65536, 1'b0, 1'b1, 2'b11, 1'b1, 1'b0, 1'b0);
    read_check(12'h018, 32'd65543, "RAYS_OUT carries into bit 16");
    read_check(12'h01C, 32'd262156, "STEPS carries into bit 16 from an even count");
    read_check(12'h020, 32'd65539, "L1_REQUESTS carries into bit 16");

    // read-only writes change nothing and set no error
    write(12'h000, 32'h1234_5678);
    write(12'h008, 32'hFFFF_FFFF);
    write(12'h014, 32'hFFFF_FFFF);
    write(12'h018, 32'hFFFF_FFFF);
    write(12'h01C, 32'hFFFF_FFFF);
    write(12'h020, 32'hFFFF_FFFF);
    read_check(12'h000, 32'h444D_5402, "ID after write");
    read_check(12'h014, 32'd65545, "RAYS_IN after write");
    read_check(12'h018, 32'd65543, "RAYS_OUT after write");
    read_check(12'h01C, 32'd262156, "STEPS after write");
    read_check(12'h020, 32'd65539, "L1_REQUESTS after write");
    read_check(12'h010, 32'd0, "read-only writes set no error");

    // ERROR: set by events, cleared by writing 1
    pulse_events(1, 1'b0, 1'b0, 2'b00, 1'b0, 1'b0, 1'b1);
    read_check(12'h010, 32'h1, "ERROR.protocol set");
    pulse_events(1, 1'b0, 1'b0, 2'b00, 1'b0, 1'b1, 1'b0);
    read_check(12'h010, 32'h3, "ERROR.l1_unexpected set");

    // unmapped offsets: read zero, set ERROR.unmapped, change nothing
    read_check(12'h024, 32'd0, "unmapped 0x024 reads 0");
    read_check(12'h010, 32'h7, "ERROR.unmapped set by a read");
    write(12'h010, 32'h2);
    read_check(12'h010, 32'h5, "ERROR W1C clears only the written bit");
    write(12'h010, 32'h5);
    read_check(12'h010, 32'h0, "ERROR W1C clears all");
    write(12'h00D, 32'd7);
    read_check(12'h010, 32'h4, "ERROR.unmapped set by an unaligned write");
    read_check(12'h00C, 32'h1FFF, "unmapped write changes nothing");
    write(12'h010, 32'h4);
    read_check(12'hFFC, 32'd0, "unmapped 0xFFC reads 0");
    read_check(12'h010, 32'h4, "ERROR.unmapped set by a high offset");

    // idle with RAYS_IN two ahead of RAYS_OUT, as the counter checks leave them (65545 and
    // 65543), until RAYS_OUT catches up
    read_check(12'h008, 32'h0, "idle STATUS with RAYS_IN two ahead of RAYS_OUT");
    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
    read_check(12'h008, 32'h0, "idle STATUS with RAYS_IN one ahead of RAYS_OUT");
    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
    read_check(12'h008, 32'h2, "idle STATUS once RAYS_OUT has caught up");

    // idle with a ray held in the ingress
    ray_held = 1'b1;
    read_check(12'h008, 32'h0, "idle STATUS with ray_held");
    ray_held = 1'b0;
    read_check(12'h008, 32'h2, "idle STATUS with ray_held low again");

    // With RAYS_IN one ahead and both events held high, both counters step every cycle and
    // RAYS_IN equals RAYS_OUT's next value throughout, so the ray-in entry register alone
    // holds idle at 0.
    pulse_events(1, 1'b1, 1'b0, 2'b00, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    event_ray_in  = 1'b1;
    event_ray_out = 1'b1;
    read_check(12'h008, 32'h0, "idle STATUS with both events held, RAYS_IN one ahead");
    @(negedge clk);
    event_ray_in  = 1'b0;
    event_ray_out = 1'b0;
    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
    read_check(12'h008, 32'h2, "idle STATUS after the held events, counters equal");

    // One ray against a read, in two passes: the ray starts 0 to 23 clk cycles after a falling
    // edge of rclk and the read is raised three rclk cycles after that edge, so that the
    // access falls from after the ray's record to before it is held. The passes meet clk in
    // other phases, so that together they place an access in every cycle of the ray.
    begin
      longint start;
      bit     covered [longint];
      int     missing;
      for (int round = 0; round < 48; round++) begin
        @(negedge rclk);
        fork
          begin
            repeat (3) @(negedge rclk);
            read_idle($sformatf("one ray started %0d clk cycles after a falling edge of rclk", round % 24));
          end
          begin
            repeat (round % 24) @(negedge clk);
            one_ray(start);
          end
        join
        covered[access_cycle - start] = 1'b1;
        repeat (4) @(negedge clk);
      end
      missing = 0;
      for (longint offset = -1; offset <= 10; offset++) begin
        if (!covered.exists(offset)) begin
          missing++;
        end
      end
      $display("idle: one ray against a read, %0d reads of idle 0 and %0d of idle 1, %0d of the cycles from one before the ray to ten after its start without an access",
               idle_reads_zero, idle_reads_one, missing);
      check(missing == 0 && idle_reads_zero > 0 && idle_reads_one > 0,
            "idle reads around one ray, an access in every cycle from before it is held to after its record");
    end

    // reset in mid-access: request raised, both domains reset before it is served
    @(negedge rclk);
    reg_we    = 1'b0;
    reg_addr  = 12'h00C;
    reg_req   = 1'b1;
    @(negedge rclk);
    rst_n = 1'b0;
    repeat (4) @(negedge rclk);
    check(reg_ack == 1'b0, "no acknowledge in reset");
    rst_n = 1'b1;
    do @(negedge rclk); while (!reg_ack);
    check(reg_rdata == 32'd4096, "held request served after reset with reset values");
    reg_req = 1'b0;
    do @(negedge rclk); while (reg_ack);

    // reset after the acknowledge, before the request falls: the next access still works
    @(negedge rclk);
    reg_we    = 1'b1;
    reg_addr  = 12'h00C;
    reg_wdata = 32'd77;
    reg_req   = 1'b1;
    do @(negedge rclk); while (!reg_ack);
    rst_n = 1'b0;
    @(negedge rclk);
    reg_req = 1'b0;
    rst_n = 1'b1;
    repeat (6) @(negedge rclk);
    check(reg_ack == 1'b0, "acknowledge low after reset and a dropped request");
    read_check(12'h00C, 32'd4096, "STEP_LIMIT back to reset value");
    read_check(12'h014, 32'd0, "RAYS_IN back to reset value");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
