diff -ruN a/rtl/top/align_controller.v b/rtl/top/align_controller.v
--- a/rtl/top/align_controller.v
+++ b/rtl/top/align_controller.v
@@ -215,7 +215,27 @@
         end
     end
 
-    wire wait_fail = in_wait & (cause | missed_cause | (all_aligned & ~markers_equal));
+    // ALIGNMENT TIME-OUT
+    // An alignment is given up 156 cycles (139 ns) after the first link
+    // aligned. Legal skew brings the last link within about 128 ns, and the
+    // links then arm again within about 170 ns of the first alignment, ahead
+    // of the next marker of a link that missed this one (an orbit of at
+    // least 299.4 ns, less 120 ns of skew).
+    localparam ALIGN_WAIT_CYCLES = 8'd156;
+
+    reg [7:0] align_wait;   // cycles since the first link aligned
+
+    always @(posedge clk) begin
+        if (!rst_n || !in_wait || link_aligned == 16'd0) begin
+            align_wait <= 8'd0;
+        end else if (align_wait != ALIGN_WAIT_CYCLES) begin
+            align_wait <= align_wait + 8'd1;
+        end
+    end
+
+    wire align_late = (align_wait == ALIGN_WAIT_CYCLES) & ~all_aligned;
+
+    wire wait_fail = in_wait & (cause | missed_cause | (all_aligned & ~markers_equal) | align_late);
     wire align_now = in_wait & ~wait_fail & aligned_ok;
     wire issue_now = in_run & event_open & available & ~abort;
     wire open_event = in_run & ~event_open & ~abort;
