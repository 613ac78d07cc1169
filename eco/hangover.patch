diff --git a/rtl/eq_lane_ctrl.sv b/rtl/eq_lane_ctrl.sv
--- a/rtl/eq_lane_ctrl.sv
+++ b/rtl/eq_lane_ctrl.sv
@@ -270,6 +270,7 @@
   logic [3:0]               magnitude;
   logic [3:0]               guard;
   logic                     guard_skip;
+  logic                     hangover;
 
   assign abs_i = e_i < 0 ? 12'(-13'(e_i)) : e_i;
   assign abs_q = e_q < 0 ? 12'(-13'(e_q)) : e_q;
@@ -282,6 +283,7 @@
     if (!core_rst_n) begin
       magnitude <= '0;
       update_enable <= 1'b0;
+      hangover <= 1'b0;
     end else begin
       if (frame_step[22]) begin
         magnitude <= largest[11] ? 4'd15 : largest[10:7];
@@ -291,7 +293,13 @@
       if (burst_start) begin
         update_enable <= 1'b0;
       end else if (frame_step[23]) begin
-        update_enable <= ~guard_skip;
+        update_enable <= ~(guard_skip | hangover);
+      end
+      // a skipped symbol also holds the updates of the symbol after it
+      if (burst_start) begin
+        hangover <= 1'b0;
+      end else if (frame_step[23]) begin
+        hangover <= guard_skip;
       end
     end
   end
