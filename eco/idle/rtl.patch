diff -ru a/rtl/dmt.sv b/rtl/dmt.sv
--- a/rtl/dmt.sv
+++ b/rtl/dmt.sv
@@ -68,6 +68,7 @@
   logic [511:0] pair_triangle;
   logic         event_ray_in;
   logic         event_protocol_error;
+  logic         ray_held;
 
   // setup to lanes and egress
   logic [LANES-1:0] admit_valid;
@@ -168,7 +169,8 @@
     .pair_ray             (pair_ray),
     .pair_triangle        (pair_triangle),
     .event_ray_in         (event_ray_in),
-    .event_protocol_error (event_protocol_error)
+    .event_protocol_error (event_protocol_error),
+    .ray_held             (ray_held)
   );
 
   dmt_setup #(.LANES(LANES)) u_setup (
@@ -369,6 +371,7 @@
     .flush_busy           (flush_busy),
     .step_limit           (step_limit),
     .lane_idle            (lane_idle),
+    .ray_held             (ray_held),
     .event_ray_in         (event_ray_in),
     .event_ray_out        (event_ray_out),
     .event_step           (event_step),
diff -ru a/rtl/dmt_ingress.sv b/rtl/dmt_ingress.sv
--- a/rtl/dmt_ingress.sv
+++ b/rtl/dmt_ingress.sv
@@ -24,7 +24,10 @@
 
   // events to the registers
   output logic         event_ray_in,
-  output logic         event_protocol_error
+  output logic         event_protocol_error,
+
+  // a ray beat or a pair held, for STATUS.idle
+  output logic         ray_held
 );
 
   logic         expect_triangle;
@@ -88,6 +91,7 @@
 
   // events
   assign event_ray_in = pair_taken;
+  assign ray_held     = expect_triangle || pair_valid;
 
   // registered, since its decode starts at the link's input pins
   always_ff @(posedge clk) begin
diff -ru a/rtl/dmt_regs.sv b/rtl/dmt_regs.sv
--- a/rtl/dmt_regs.sv
+++ b/rtl/dmt_regs.sv
@@ -26,6 +26,7 @@
   input  logic                    flush_busy,
   output logic [STEP_LIMIT_W-1:0] step_limit,
   input  logic [LANES-1:0]        lane_idle,
+  input  logic                    ray_held,
 
   // events
   input  logic                    event_ray_in,
@@ -149,20 +150,6 @@
     end
   end
 
-  // STATUS sampled into a register, since its sources lie across the block
-  logic status_flush_busy;
-  logic status_idle;
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      status_flush_busy <= 1'b0;
-      status_idle       <= 1'b1;
-    end else begin
-      status_flush_busy <= flush_busy;
-      status_idle       <= &lane_idle;
-    end
-  end
-
   // STEP_LIMIT
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -234,6 +221,29 @@
     .count (l1_requests_count)
   );
 
+  // STATUS sampled into a register, since its sources lie across the block.
+  // Idle needs every accepted ray to have its record: a ray is held by the
+  // ingress, then by the ray-in entry register, then by RAYS_IN ahead of
+  // RAYS_OUT. Comparing with RAYS_OUT's next value lets idle rise three
+  // cycles after the last record's transfer rather than four.
+  logic        status_flush_busy;
+  logic        status_idle;
+  logic [31:0] rays_out_next;
+  logic        rays_all_out;
+
+  assign rays_out_next = rays_out_count + 32'(ray_out_pulse);
+  assign rays_all_out  = (rays_in_count == rays_out_next);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_flush_busy <= 1'b0;
+      status_idle       <= 1'b1;
+    end else begin
+      status_flush_busy <= flush_busy;
+      status_idle       <= (&lane_idle) && !ray_held && !ray_in_pulse && rays_all_out;
+    end
+  end
+
   // read mux; CONTROL reads zero, other offsets read zero and are unmapped
   always_comb begin
     read_value = '0;
