// Unit bench of the hit link egress (dmt_egress) with two lanes and setup's direct records.
// Cases and checks:
//   reset     hit_valid is low while rst is high
//   fair      all three sources always valid, hit_ready high: one record a cycle, sources in turn 0, 1, 2
//   random    random source valids and random hit_ready: every record leaves once, in each source's order;
//             hit_valid and hit_data hold until the transfer; event_ray_out counts the transfers
//   ready     toggling hit_ready within a cycle never moves record_ready or direct_ready
`timescale 1ns/1ps
module tb;

  localparam int LANES   = 2;
  localparam int SOURCES = LANES + 1;

  logic clk = 1'b0;
  logic rst;

  always #0.476 clk = ~clk;

  logic [LANES-1:0]        record_valid;
  logic [LANES-1:0]        record_ready;
  logic [LANES-1:0][127:0] record_data;
  logic                    direct_valid;
  logic                    direct_ready;
  logic [127:0]            direct_record;
  logic                    hit_valid;
  logic                    hit_ready;
  logic [127:0]            hit_data;
  logic                    event_ray_out;

  dmt_egress #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data),
    .direct_valid  (direct_valid),
    .direct_ready  (direct_ready),
    .direct_record (direct_record),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_data      (hit_data),
    .event_ray_out (event_ray_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %s", what);
    end
  endtask

  // a record names its source in bits [127:120] and its number in [119:96]; the rest is random
  function automatic logic [127:0] make_record(input int source, input int number);
    return {8'(source), 24'(number), $urandom, $urandom, $urandom};
  endfunction

  // source side: valid holds until ready
  logic [SOURCES-1:0]        source_valid;
  logic [SOURCES-1:0][127:0] source_data;
  logic [SOURCES-1:0]        source_ready;
  int                        sent[SOURCES];
  int                        to_send[SOURCES];
  int                        valid_percent;

  assign record_valid  = source_valid[LANES-1:0];
  assign record_data   = source_data[LANES-1:0];
  assign direct_valid  = source_valid[LANES];
  assign direct_record = source_data[LANES];
  assign source_ready  = {direct_ready, record_ready};

  // records offered per source by number, next number due per source, and the link monitor
  logic [127:0] offered[SOURCES][400];
  int           next_due[SOURCES];
  int           received = 0;
  int           ray_out_events = 0;
  int           last_sources[$];
  bit           held = 1'b0;
  bit           reset_seen = 1'b0;
  logic [127:0] held_data;

  always @(posedge clk) begin
    if (rst) begin
      if (reset_seen) check(hit_valid == 1'b0, "hit_valid low in reset");
      reset_seen = 1'b1;
    end else begin
      if (held) begin
        check(hit_valid && hit_data == held_data, "hit record holds until taken");
      end
      held = hit_valid && !hit_ready;
      held_data = hit_data;
      if (hit_valid && hit_ready) begin
        int source;
        source = int'(hit_data[127:120]);
        received++;
        last_sources.push_back(source);
        if (source >= SOURCES || next_due[source] >= sent[source]) begin
          check(1'b0, "record from no expected source");
        end else begin
          check(hit_data == offered[source][next_due[source]], "record in its source's order");
          next_due[source]++;
        end
      end
      if (event_ray_out) ray_out_events++;
    end
  end

  // sources: offer on the falling edge, retire on a rising-edge handshake
  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (source_valid[source] && source_ready[source]) begin
        source_valid[source] <= 1'b0;
        sent[source]++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (!source_valid[source] && sent[source] < to_send[source]
            && ($urandom % 100) < valid_percent) begin
          logic [127:0] record;
          record = make_record(source, sent[source]);
          source_data[source] = record;
          source_valid[source] = 1'b1;
          offered[source][sent[source]] = record;
        end
      end
    end
  end

  // ready check: hit_ready changes mid-cycle, ready outputs must not follow
  task automatic check_ready_path();
    logic [SOURCES-1:0] ready_before;
    #0.2;
    ready_before = source_ready;
    hit_ready = !hit_ready;
    #0.01;
    check(source_ready == ready_before, "no path from hit_ready to the sources' ready");
    hit_ready = !hit_ready;
  endtask

  task automatic wait_drained();
    while (sent[0] < to_send[0] || sent[1] < to_send[1] || sent[2] < to_send[2]
           || hit_valid || received < to_send[0] + to_send[1] + to_send[2]) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    source_valid  = '0;
    source_data   = '0;
    hit_ready     = 1'b0;
    valid_percent = 100;
    for (int source = 0; source < SOURCES; source++) begin
      sent[source]     = 0;
      to_send[source]  = 0;
      next_due[source] = 0;
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // fair: every source always valid, link always ready
    hit_ready = 1'b1;
    for (int source = 0; source < SOURCES; source++) to_send[source] = 30;
    wait_drained();
    check(received == 90, "90 records in the fair case");
    for (int index = 0; index < 90; index++) begin
      check(last_sources[index] == index % SOURCES, "sources take turns 0, 1, 2");
    end

    // random traffic and random link stalls, with the ready-path check in each cycle
    valid_percent = 50;
    for (int source = 0; source < SOURCES; source++) to_send[source] = 330;
    fork
      begin
        wait_drained();
      end
      begin
        while (received < 990) begin
          @(negedge clk);
          hit_ready = ($urandom % 100) < 60;
          check_ready_path();
        end
      end
    join

    check(received == 990, "every record left once");
    check(ray_out_events == received, "one event_ray_out per transfer");
    $display("records %0d", received);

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
