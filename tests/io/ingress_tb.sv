// Unit bench of the request link ingress (dmt_ingress).
// Cases and checks:
//   reset     req_ready is low while rst is high
//   rate      back-to-back beats with setup taking at once: 40 pairs, one every two cycles
//   random    random gaps, random setup stalls, random reserved bits and wrong beats (a triangle first,
//             a second ray, types 0 and 3 to 15): every pair reaches setup in order with reserved bits zero,
//             the pair holds while setup stalls, event_protocol_error counts the wrong beats and
//             event_ray_in counts the pairs
`timescale 1ns/1ps
module tb;

  import dmt_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #0.476 clk = ~clk;

  logic         req_valid;
  logic         req_ready;
  logic [511:0] req_data;
  logic         pair_valid;
  logic         pair_ready;
  logic [511:0] pair_ray;
  logic [511:0] pair_triangle;
  logic         event_ray_in;
  logic         event_protocol_error;

  dmt_ingress dut (
    .clk                  (clk),
    .rst                  (rst),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_ray             (pair_ray),
    .pair_triangle        (pair_triangle),
    .event_ray_in         (event_ray_in),
    .event_protocol_error (event_protocol_error)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %s", what);
    end
  endtask

  // reserved bits zero, as setup sees the pair
  localparam logic [511:0] RAY_FIELDS      = {224'd0, {256{1'b1}}, 12'd0, {16{1'b1}}, 4'hF};
  localparam logic [511:0] TRIANGLE_FIELDS = {30'd0, {418{1'b1}}, 60'd0, 4'hF};

  function automatic logic [511:0] random_beat(input logic [3:0] beat_type);
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = $urandom;
    end
    beat[3:0] = beat_type;
    return beat;
  endfunction

  function automatic logic [3:0] wrong_type(input logic [3:0] expected);
    logic [3:0] beat_type;
    do beat_type = 4'($urandom); while (beat_type == expected);
    return beat_type;
  endfunction

  // beats to send and pairs expected
  logic [511:0] beats[$];
  logic [511:0] expected_rays[$];
  logic [511:0] expected_triangles[$];
  int           wrong_beats = 0;

  // monitor: pairs, stalls and events
  int  pairs_seen = 0;
  int  cycle = 0;
  int  first_pair_cycle;
  int  last_pair_cycle;
  int  ray_in_events = 0;
  int  protocol_events = 0;
  bit  stalled = 1'b0;
  logic [511:0] stalled_ray;
  logic [511:0] stalled_triangle;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (stalled) begin
        check(pair_valid && pair_ray == stalled_ray && pair_triangle == stalled_triangle,
              "pair holds while setup stalls");
      end
      stalled = pair_valid && !pair_ready;
      stalled_ray = pair_ray;
      stalled_triangle = pair_triangle;
      if (pair_valid && pair_ready) begin
        pairs_seen++;
        if (pairs_seen == 1) first_pair_cycle = cycle;
        last_pair_cycle = cycle;
        if (expected_rays.size() == 0) begin
          check(1'b0, "pair with none expected");
        end else begin
          check(pair_ray == expected_rays.pop_front(), "pair ray equals the ray beat, reserved bits zero");
          check(pair_triangle == expected_triangles.pop_front(),
                "pair triangle equals the triangle beat, reserved bits zero");
        end
      end
      if (event_ray_in) ray_in_events++;
      if (event_protocol_error) protocol_events++;
    end
  end

  // driver: the sender holds a beat until it is taken
  task automatic send_all(input int gap_percent, input int stall_percent);
    while (beats.size() != 0) begin
      @(negedge clk);
      pair_ready = ($urandom % 100) >= stall_percent;
      if (!req_valid && ($urandom % 100) < gap_percent) begin
        continue;
      end
      req_valid = 1'b1;
      req_data  = beats[0];
      @(posedge clk);
      if (req_ready) begin
        void'(beats.pop_front());
        #0.1 req_valid = 1'b0;
      end
    end
    @(negedge clk);
    req_valid  = 1'b0;
    pair_ready = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  task automatic add_pair(input bit with_wrong_beats);
    logic [511:0] ray;
    logic [511:0] triangle;
    ray      = random_beat(BEAT_RAY);
    triangle = random_beat(BEAT_TRIANGLE);
    if (with_wrong_beats && ($urandom % 3) == 0) begin
      beats.push_back(random_beat(wrong_type(BEAT_RAY)));
      wrong_beats++;
    end
    beats.push_back(ray);
    if (with_wrong_beats && ($urandom % 3) == 0) begin
      beats.push_back(random_beat(wrong_type(BEAT_TRIANGLE)));
      wrong_beats++;
    end
    beats.push_back(triangle);
    expected_rays.push_back(ray & RAY_FIELDS | 512'(BEAT_RAY));
    expected_triangles.push_back(triangle & TRIANGLE_FIELDS | 512'(BEAT_TRIANGLE));
  endtask

  initial begin
    req_valid  = 1'b0;
    req_data   = '0;
    pair_ready = 1'b1;
    rst        = 1'b1;
    repeat (3) @(negedge clk);
    check(req_ready == 1'b0, "req_ready low in reset");
    req_valid = 1'b1;
    req_data  = random_beat(BEAT_RAY);
    @(negedge clk);
    check(req_ready == 1'b0, "req_ready low in reset with a beat waiting");
    req_valid = 1'b0;
    rst = 1'b0;

    // rate: back-to-back, setup takes at once
    for (int pair = 0; pair < 40; pair++) add_pair(1'b0);
    send_all(0, 0);
    check(pairs_seen == 40, "40 pairs back to back");
    check(last_pair_cycle - first_pair_cycle == 78, "one pair every two cycles");

    // random traffic with wrong beats
    for (int pair = 0; pair < 400; pair++) add_pair(1'b1);
    send_all(30, 40);

    check(expected_rays.size() == 0, "every pair reached setup");
    check(protocol_events == wrong_beats, "one protocol error per wrong beat");
    check(ray_in_events == pairs_seen, "one event_ray_in per pair");
    $display("pairs %0d, wrong beats %0d", pairs_seen, wrong_beats);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
