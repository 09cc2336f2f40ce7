--- a/tests/io/regs_tb.sv
+++ b/tests/io/regs_tb.sv
@@ -8,6 +8,9 @@
 //   4-phase         reg_ack stays high until reg_req falls, then falls; reg_rdata is steady while reg_ack is high
 //   reset           reset in mid-access: no acknowledge rises while either domain is in reset; the held request
 //                   is served after it, with reset values
+//   idle            STATUS.idle of change 1.1: 0 with RAYS_IN ahead of RAYS_OUT, 1 once RAYS_OUT catches up; 0
+//                   with a ray held in the ingress, and with the ray-in entry register set while the counters
+//                   meet; reads around one ray's events against a cycle model of the next value
 `timescale 1ns/1ps
 module tb;
 
@@ -54,6 +57,7 @@
   logic             flush_busy = 1'b0;
   logic [12:0]      step_limit;
   logic [LANES-1:0] lane_idle = '1;
+  logic             ray_held = 1'b0;
   logic             event_ray_in = 1'b0;
   logic             event_ray_out = 1'b0;
   logic [LANES-1:0] event_step = '0;
@@ -61,32 +65,74 @@
   logic             event_l1_error = 1'b0;
   logic             event_protocol_error = 1'b0;
 
-  dmt_regs #(.LANES(LANES)) dut (
-    .rclk                 (rclk),
-    .rrst                 (rrst),
-    .reg_req              (reg_req),
-    .reg_we               (reg_we),
-    .reg_addr             (reg_addr),
-    .reg_wdata            (reg_wdata),
-    .reg_ack              (reg_ack),
-    .reg_rdata            (reg_rdata),
-    .clk                  (clk),
-    .rst                  (rst),
-    .flush_start          (flush_start),
-    .flush_busy           (flush_busy),
-    .step_limit           (step_limit),
-    .lane_idle            (lane_idle),
-    .event_ray_in         (event_ray_in),
-    .event_ray_out        (event_ray_out),
-    .event_step           (event_step),
-    .event_l1_request     (event_l1_request),
-    .event_l1_error       (event_l1_error),
-    .event_protocol_error (event_protocol_error)
-  );
+  // Ports by name, so that the bench also elaborates on release 1.0's unit, which has no
+  // ray_held input, for its bad case.
+  dmt_regs #(.LANES(LANES)) dut (.*);
 
   int errors = 0;
   int flush_pulses = 0;
 
+  // clk cycles
+  longint cycle = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  // STATUS.idle of change 1.1 as a cycle model of its next value: every lane idle, no ray
+  // held in the ingress, the ray-in entry register low, and RAYS_IN equal to RAYS_OUT's next
+  // value (RAYS_OUT plus the ray-out entry register). expected_idle_at keeps the value of each
+  // cycle.
+  logic        expected_idle;
+  logic        expected_ray_in;
+  logic        expected_ray_out;
+  logic [31:0] expected_rays_in;
+  logic [31:0] expected_rays_out;
+  bit          expected_idle_at [longint];
+
+  always @(posedge clk) begin
+    if (rst) begin
+      expected_idle     <= 1'b1;
+      expected_ray_in   <= 1'b0;
+      expected_ray_out  <= 1'b0;
+      expected_rays_in  <= '0;
+      expected_rays_out <= '0;
+    end else begin
+      expected_idle     <= (&lane_idle) && !ray_held && !expected_ray_in
+                           && expected_rays_in == expected_rays_out + 32'(expected_ray_out);
+      expected_ray_in   <= event_ray_in;
+      expected_ray_out  <= event_ray_out;
+      expected_rays_in  <= expected_rays_in + 32'(expected_ray_in);
+      expected_rays_out <= expected_rays_out + 32'(expected_ray_out);
+    end
+  end
+
+  always @(negedge clk) begin
+    expected_idle_at[cycle] = expected_idle;
+  end
+
+  // The clk side takes a request in the cycle after the second clk edge that follows the
+  // rclk edge at which the request level rises. No rclk edge meets a clk edge in this bench
+  // (rclk rises at 2.31 ns plus multiples of 4 ns, clk at odd multiples of 0.476 ns), so that
+  // cycle is exact.
+  longint access_cycle = -1;
+  bit     request_seen = 1'b0;
+
+  always @(posedge rclk) begin
+    if (rrst || !reg_req) begin
+      request_seen = 1'b0;
+    end else if (!request_seen) begin
+      request_seen = 1'b1;
+      fork
+        begin
+          repeat (2) @(posedge clk);
+          @(negedge clk);
+          access_cycle = cycle;
+        end
+      join_none
+    end
+  end
+
   task automatic check(input bit condition, input string what);
     if (!condition) begin
       errors++;
@@ -156,6 +202,42 @@
     access(1'b1, address, data, unused_value);
   endtask
 
+  // Reads STATUS and checks idle against the model in the cycle of the access.
+  int idle_reads_zero = 0;
+  int idle_reads_one = 0;
+
+  task automatic read_idle(input string what);
+    logic [31:0] value;
+    bit          expected;
+    access(1'b0, 12'h008, 32'd0, value);
+    expected = expected_idle_at[access_cycle];
+    if (expected) idle_reads_one++;
+    else idle_reads_zero++;
+    if (value[1] !== expected) begin
+      errors++;
+      $error("FAIL idle, %s: STATUS reads 0x%08h, its access in cycle %0d, where the next value gives idle %b",
+             what, value, access_cycle, expected);
+    end
+  endtask
+
+  // One ray as the register unit sees it, from a falling edge of clk in cycle start: held in
+  // the ingress (ray_held) for three cycles, its pair taken by setup in the third
+  // (event_ray_in), and its record's transfer reported five cycles after that (event_ray_out).
+  task automatic one_ray(output longint start);
+    @(negedge clk);
+    start    = cycle;
+    ray_held = 1'b1;
+    repeat (2) @(negedge clk);
+    event_ray_in = 1'b1;
+    @(negedge clk);
+    ray_held     = 1'b0;
+    event_ray_in = 1'b0;
+    repeat (4) @(negedge clk);
+    event_ray_out = 1'b1;
+    @(negedge clk);
+    event_ray_out = 1'b0;
+  endtask
+
   // event pulses, one clk cycle each
   task automatic pulse_events(input int cycles, input bit ray_in, input bit ray_out,
                               input logic [LANES-1:0] step, input bit l1_request,
@@ -284,6 +366,69 @@
     read_check(12'hFFC, 32'd0, "unmapped 0xFFC reads 0");
     read_check(12'h010, 32'h4, "ERROR.unmapped set by a high offset");
 
+    // idle with RAYS_IN two ahead of RAYS_OUT, as the counter checks leave them (65545 and
+    // 65543), until RAYS_OUT catches up
+    read_check(12'h008, 32'h0, "idle STATUS with RAYS_IN two ahead of RAYS_OUT");
+    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
+    read_check(12'h008, 32'h0, "idle STATUS with RAYS_IN one ahead of RAYS_OUT");
+    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
+    read_check(12'h008, 32'h2, "idle STATUS once RAYS_OUT has caught up");
+
+    // idle with a ray held in the ingress
+    ray_held = 1'b1;
+    read_check(12'h008, 32'h0, "idle STATUS with ray_held");
+    ray_held = 1'b0;
+    read_check(12'h008, 32'h2, "idle STATUS with ray_held low again");
+
+    // With RAYS_IN one ahead and both events held high, both counters step every cycle and
+    // RAYS_IN equals RAYS_OUT's next value throughout, so the ray-in entry register alone
+    // holds idle at 0.
+    pulse_events(1, 1'b1, 1'b0, 2'b00, 1'b0, 1'b0, 1'b0);
+    @(negedge clk);
+    event_ray_in  = 1'b1;
+    event_ray_out = 1'b1;
+    read_check(12'h008, 32'h0, "idle STATUS with both events held, RAYS_IN one ahead");
+    @(negedge clk);
+    event_ray_in  = 1'b0;
+    event_ray_out = 1'b0;
+    pulse_events(1, 1'b0, 1'b1, 2'b00, 1'b0, 1'b0, 1'b0);
+    read_check(12'h008, 32'h2, "idle STATUS after the held events, counters equal");
+
+    // One ray against a read, in two passes: the ray starts 0 to 23 clk cycles after a falling
+    // edge of rclk and the read is raised three rclk cycles after that edge, so that the
+    // access falls from after the ray's record to before it is held. The passes meet clk in
+    // other phases, so that together they place an access in every cycle of the ray.
+    begin
+      longint start;
+      bit     covered [longint];
+      int     missing;
+      for (int round = 0; round < 48; round++) begin
+        @(negedge rclk);
+        fork
+          begin
+            repeat (3) @(negedge rclk);
+            read_idle($sformatf("one ray started %0d clk cycles after a falling edge of rclk", round % 24));
+          end
+          begin
+            repeat (round % 24) @(negedge clk);
+            one_ray(start);
+          end
+        join
+        covered[access_cycle - start] = 1'b1;
+        repeat (4) @(negedge clk);
+      end
+      missing = 0;
+      for (longint offset = -1; offset <= 10; offset++) begin
+        if (!covered.exists(offset)) begin
+          missing++;
+        end
+      end
+      $display("idle: one ray against a read, %0d reads of idle 0 and %0d of idle 1, %0d of the cycles from one before the ray to ten after its start without an access",
+               idle_reads_zero, idle_reads_one, missing);
+      check(missing == 0 && idle_reads_zero > 0 && idle_reads_one > 0,
+            "idle reads around one ray, an access in every cycle from before it is held to after its record");
+    end
+
     // reset in mid-access: request raised, both domains reset before it is served
     @(negedge rclk);
     reg_we    = 1'b0;
