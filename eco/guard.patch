diff --git a/rtl/eq_lane_ctrl.sv b/rtl/eq_lane_ctrl.sv
index 1a83d17..074ed0d 100644
--- a/rtl/eq_lane_ctrl.sv
+++ b/rtl/eq_lane_ctrl.sv
@@ -268,11 +268,16 @@ module eq_lane_ctrl (
   logic [11:0]              abs_q;
   logic [11:0]              largest;
   logic [3:0]               magnitude;
+  logic [3:0]               guard;
+  logic                     guard_skip;
 
   assign abs_i = e_i < 0 ? 12'(-13'(e_i)) : e_i;
   assign abs_q = e_q < 0 ? 12'(-13'(e_q)) : e_q;
   assign largest = abs_i > abs_q ? abs_i : abs_q;
 
+  // impulse-noise guard: a zero threshold never skips
+  assign guard_skip = (guard != 4'd0) & (magnitude > guard);
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       magnitude <= '0;
@@ -286,7 +291,7 @@ module eq_lane_ctrl (
       if (burst_start) begin
         update_enable <= 1'b0;
       end else if (frame_step[23]) begin
-        update_enable <= 1'b1;
+        update_enable <= ~guard_skip;
       end
     end
   end
@@ -347,8 +352,9 @@ module eq_lane_ctrl (
   assign load_request = burst_start;
   assign load_sid = in_sid;
 
-  // burst copies of the step sizes and modulation
+  // burst copies of the step sizes, guard threshold and modulation
   logic [11:0]              step_sizes;
+  logic [3:0]               guard_written;
   logic [31:0]              notch_written;
   logic                     notch_pending;
 
@@ -358,8 +364,10 @@ module eq_lane_ctrl (
       mu_ffe <= '0;
       mu_dfe <= '0;
       mu_notch <= '0;
+      guard <= '0;
     end else if (burst_start) begin
       modulation <= in_mod > 3'd3 ? 2'd3 : in_mod[1:0];
+      guard <= guard_written;
       mu_ffe <= step_sizes[3:0];
       mu_dfe <= step_sizes[7:4];
       mu_notch <= step_sizes[11:8];
@@ -407,6 +415,7 @@ module eq_lane_ctrl (
       11'h002: page_value = {16'd0, error_count, 7'd0, status_active};
       11'h003: page_value = {12'd0, errsum};
       11'h004: page_value = {16'd0, symcnt};
+      11'h005: page_value = {28'd0, guard_written};
       default: page_value = '0;
     endcase
   end
@@ -414,12 +423,16 @@ module eq_lane_ctrl (
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       step_sizes <= 12'h066;
+      guard_written <= '0;
       notch_written <= '0;
       notch_pending <= 1'b0;
     end else begin
       if (page_access && request_write && request_addr[10:0] == 11'h000) begin
         step_sizes <= request_data[11:0];
       end
+      if (page_access && request_write && request_addr[10:0] == 11'h005) begin
+        guard_written <= request_data[3:0];
+      end
       if (page_access && request_write && request_addr[10:0] == 11'h001) begin
         notch_written <= request_data;
         notch_pending <= 1'b1;
