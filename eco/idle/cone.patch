status_idle's next value without the ingress's terms, for the synthesis of the
ECO's cone alone: eco.tcl takes them in through a gate of their own at the last level.

diff -ru a/rtl/dmt_regs.sv b/rtl/dmt_regs.sv
--- a/rtl/dmt_regs.sv
+++ b/rtl/dmt_regs.sv
@@ -240,7 +240,7 @@
       status_idle       <= 1'b1;
     end else begin
       status_flush_busy <= flush_busy;
-      status_idle       <= (&lane_idle) && !ray_held && !ray_in_pulse && rays_all_out;
+      status_idle       <= (&lane_idle) && rays_all_out;
     end
   end
 
