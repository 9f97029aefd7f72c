diff -ruN a/rtl/top/core_registers.v b/rtl/top/core_registers.v
--- a/rtl/top/core_registers.v
+++ b/rtl/top/core_registers.v
@@ -2,6 +2,7 @@
 module core_registers (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         test_mode,
 
     // From the hclk side, held while request is high
     input  wire         request,
@@ -70,8 +71,25 @@
         .q(request_level)
     );
 
+    // RESET HOLD
+    // Hold the edge detector at "already seen" for 15 cycles after release.
+    // At the mission clocks a request raised before the hclk side saw a short
+    // core reset arrives by edge 9, and the first access after CORE_IN_RESET
+    // falls arrives at edge 22 or later. The hold is off in test mode, where
+    // the reset flag is bypassed and a short pulse may never raise it.
+    reg  [3:0] reset_hold;         // cycles since release, stops at 15
+    wire       hold = (reset_hold != 4'd15) & ~test_mode;
+
     always @(posedge clk) begin
         if (!rst_n) begin
+            reset_hold <= 4'd0;
+        end else if (reset_hold != 4'd15) begin
+            reset_hold <= reset_hold + 4'd1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (!rst_n || hold) begin
             request_last <= 1'b1;
         end else begin
             request_last <= request_level;
diff -ruN a/rtl/top/guillemot_cti.v b/rtl/top/guillemot_cti.v
--- a/rtl/top/guillemot_cti.v
+++ b/rtl/top/guillemot_cti.v
@@ -424,6 +424,7 @@
     core_registers u_core_registers (
         .clk(clk_core),
         .rst_n(core_rst_n_sync),
+        .test_mode(test_mode),
         .request(request),
         .request_address(request_address),
         .request_write(request_write),
