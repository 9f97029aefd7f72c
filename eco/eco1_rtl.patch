diff -ruN a/rtl/top/ahb_slave.v b/rtl/top/ahb_slave.v
--- a/rtl/top/ahb_slave.v
+++ b/rtl/top/ahb_slave.v
@@ -76,7 +76,7 @@
 
     wire [7:0] offset = haddr[7:0];
     wire is_bridge = (haddr[15:3] == 13'd0);
-    wire is_core = (haddr[15:7] == 9'd0) && (haddr[6:0] >= 7'h10) && (haddr[6:0] <= 7'h40);
+    wire is_core = (haddr[15:7] == 9'd0) && (haddr[6:0] >= 7'h10) && (haddr[6:0] <= 7'h44);
     wire is_partition = (haddr[15:10] == 6'b000100)
                         && ((offset == 8'h00) || (offset == 8'h04) || ((offset >= 8'h10) && (offset <= 8'h4C)));
     wire is_mapped = is_bridge | is_core | is_partition;
diff -ruN a/rtl/top/align_controller.v b/rtl/top/align_controller.v
--- a/rtl/top/align_controller.v
+++ b/rtl/top/align_controller.v
@@ -39,7 +39,8 @@
     output reg  [15:0]  marker_event,
     output wire         running,
     output wire         realigning,
-    output reg  [15:0]  link_aligned
+    output reg  [15:0]  link_aligned,
+    output wire [15:0]  fault_rise        // copy of a link's fault flag rose at the last edge
 );
 
     localparam IDLE       = 3'd0;
@@ -84,6 +85,17 @@
         end
     end
 
+    // FAULT RISES
+    // Taken from the registered copy and a second register behind it, since
+    // the copy's own input comes over the long wires from the partitions.
+    reg [15:0] fault_last;
+
+    always @(posedge clk) begin
+        fault_last <= link_fault;
+    end
+
+    assign fault_rise = link_fault & ~fault_last;
+
     // LINK SUMMARY
 
     reg all_aligned;
diff -ruN a/rtl/top/core_registers.v b/rtl/top/core_registers.v
--- a/rtl/top/core_registers.v
+++ b/rtl/top/core_registers.v
@@ -23,6 +23,7 @@
     input  wire [11:0]  marker_crossing,
     input  wire [15:0]  marker_event,
     input  wire [11:0]  local_crossing,
+    input  wire [15:0]  fault_rise,
     output reg          enable,
     output reg          force_realign,
     output reg  [11:0]  orbit_length,
@@ -50,6 +51,7 @@
     localparam IRQ_STATUS    = 5'h0E;
     localparam IRQ_ENABLE    = 5'h0F;
     localparam MARKER_EVENT  = 5'h10;
+    localparam FAULT_LINKS   = 5'h11;
 
     // REQUEST SYNCHRONIZER
 
@@ -141,9 +143,16 @@
     // WRITABLE REGISTERS
 
     reg [31:0] scratch;
-    reg [3:0]  irq_status;
-    reg [3:0]  irq_enable;
-    wire [3:0] irq_set = {event_drop, skip_pulse, realign_start, aligned_pulse};
+    reg [4:0]  irq_status;
+    reg [4:0]  irq_enable;
+    reg [15:0] fault_links;
+
+    // A rise in the cycle of a clearing write leaves its bit set, and counts
+    // as a bit going from 0 to 1 for LINK_FAULT.
+    wire [15:0] fault_clear = (local_write && index == FAULT_LINKS) ? wdata[15:0] : 16'd0;
+    wire [15:0] fault_kept = fault_links & ~fault_clear;
+    wire        link_fault_set = |(fault_rise & ~fault_kept);
+    wire [4:0]  irq_set = {link_fault_set, event_drop, skip_pulse, realign_start, aligned_pulse};
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -151,20 +160,22 @@
             force_realign <= 1'b0;
             orbit_length <= 12'd3564;
             scratch <= 32'd0;
-            irq_status <= 4'd0;
-            irq_enable <= 4'd0;
+            irq_status <= 5'd0;
+            irq_enable <= 5'd0;
+            fault_links <= 16'd0;
             irq_core <= 1'b0;
         end else begin
             force_realign <= local_write & (index == CONTROL) & wdata[4];
             if (local_write && index == CONTROL) enable <= wdata[0];
             if (local_write && index == ORBIT_LENGTH) orbit_length <= wdata[11:0];
             if (local_write && index == SCRATCH) scratch <= wdata;
-            if (local_write && index == IRQ_ENABLE) irq_enable <= wdata[3:0];
+            if (local_write && index == IRQ_ENABLE) irq_enable <= wdata[4:0];
             if (local_write && index == IRQ_STATUS) begin
-                irq_status <= (irq_status & ~wdata[3:0]) | irq_set;
+                irq_status <= (irq_status & ~wdata[4:0]) | irq_set;
             end else begin
                 irq_status <= irq_status | irq_set;
             end
+            fault_links <= fault_kept | fault_rise;
             irq_core <= |(irq_status & irq_enable);
         end
     end
@@ -229,9 +240,10 @@
             REALIGN_COUNT: register_value = realign_count;
             CROSSING:      register_value = {20'd0, local_crossing};
             ALIGN_INFO:    register_value = {4'd0, align_crossing, 4'd0, marker_crossing};
-            IRQ_STATUS:    register_value = {28'd0, irq_status};
-            IRQ_ENABLE:    register_value = {28'd0, irq_enable};
+            IRQ_STATUS:    register_value = {27'd0, irq_status};
+            IRQ_ENABLE:    register_value = {27'd0, irq_enable};
             MARKER_EVENT:  register_value = {16'd0, marker_event};
+            FAULT_LINKS:   register_value = {16'd0, fault_links};
             default:       register_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/top/guillemot_cti.v b/rtl/top/guillemot_cti.v
--- a/rtl/top/guillemot_cti.v
+++ b/rtl/top/guillemot_cti.v
@@ -223,6 +223,7 @@
     wire        running;
     wire        realigning;
     wire [15:0] link_aligned;
+    wire [15:0] fault_rise;
 
     align_controller u_align_controller (
         .clk(clk_core),
@@ -252,7 +253,8 @@
         .marker_event(marker_event),
         .running(running),
         .realigning(realigning),
-        .link_aligned(link_aligned)
+        .link_aligned(link_aligned),
+        .fault_rise(fault_rise)
     );
 
     // WRITE PATH
@@ -439,6 +441,7 @@
         .marker_crossing(marker_crossing),
         .marker_event(marker_event),
         .local_crossing(local_crossing),
+        .fault_rise(fault_rise),
         .enable(enable),
         .force_realign(force_realign),
         .orbit_length(orbit_length),
