diff -ruN a/tb/guillemot_tb.sv b/tb/guillemot_tb.sv
--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -505,19 +505,35 @@
   endtask
 
   // SETUP
+  int early_link, late_link;
+
+  // With full_skew the earliest and latest links share a quad and send with
+  // no bit offset, so they are exactly max_skew_blocks rx periods apart. The
+  // other links stay at least one block inside that span, because a bit
+  // offset and a quad phase can each add up to one period.
   task automatic build_links(int max_skew_blocks, bit full_skew, bit near_wrap = 0, int max_bit_offset = 65);
-    int early, late;
     model = new();
     model.orbit_length = ORBIT;
     model.first_event_number = near_wrap ? 16'hFFF8 : 16'($urandom);
     model.first_crossing = 6 * $urandom_range(ORBIT / 6 - 1);
-    early = $urandom_range(LINKS - 1);
-    late = (early + 1 + $urandom_range(LINKS - 2)) % LINKS;
+    early_link = $urandom_range(LINKS - 1);
+    late_link = (early_link + 1 + $urandom_range(LINKS - 2)) % LINKS;
+    if (full_skew) late_link = 4 * (early_link / 4) + (early_link + 1 + late_link % 3) % 4;
+
+    // The bit offset stays an argument of new(). The simulator takes the
+    // object's own draw before the arguments, so a draw moved ahead of the
+    // call would change the links of every run.
     for (int l = 0; l < LINKS; l++) begin
       int skew;
-      skew = max_skew_blocks == 0 ? 0 : $urandom_range(max_skew_blocks);
-      if (full_skew) skew = l == early ? 0 : l == late ? max_skew_blocks : skew;
-      tx[l] = new(l, model, $urandom_range(max_bit_offset), skew, 24);
+      if (!full_skew) begin
+        skew = max_skew_blocks == 0 ? 0 : $urandom_range(max_skew_blocks);
+        tx[l] = new(l, model, $urandom_range(max_bit_offset), skew, 24);
+      end else if (l == early_link || l == late_link) begin
+        tx[l] = new(l, model, 0, l == early_link ? 0 : max_skew_blocks, 24);
+      end else begin
+        skew = $urandom_range(1, max_skew_blocks - 2);
+        tx[l] = new(l, model, $urandom_range(max_bit_offset), skew, 24);
+      end
     end
     for (int q = 0; q < 4; q++) rx_phase[q] = rx_period * real'($urandom_range(999)) / 1000.0;
     $display("links: first event 0x%04h, first crossing %0d, skew up to %0d blocks",
@@ -643,12 +659,18 @@
     check_healthy();
   endtask
 
+  localparam int SKEW_BLOCKS = 52;
+
   task automatic run_skew();
     counters_t baseline;
     int gaps_before;
     int before_stall;
+    int blocks;
 
-    build_links(47, 1);
+    build_links(SKEW_BLOCKS, 1);
+    blocks = int'(tx[late_link].start_block - tx[early_link].start_block);
+    $display("skew: links %0d and %0d in quad %0d, %0d blocks, %0.1f ns", early_link, late_link, early_link / 4,
+             blocks, real'(blocks) * rx_period);
     bring_up();
     wait_delivered(2);
     check_healthy();
