diff -ruN a/tb/guillemot_tb.sv b/tb/guillemot_tb.sv
--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -1357,6 +1357,100 @@
     run_fault_resets();
   endtask
 
+  // SHORT ORBIT WITH A LATE GROUP
+  localparam int SHORT_ORBIT = 12;                           // two events an orbit
+  localparam int SHORT_ORBIT_BLOCKS = SHORT_ORBIT / 6 * EVENT_BLOCKS;
+  localparam int SHORT_LEAD = 144;                           // blocks before event 0
+  localparam int LATE_LINK = 8;                              // first link of the late group
+  localparam int LATE_SKEW_MIN = 44;                         // blocks
+  localparam int LATE_SKEW_MAX = 47;
+  localparam int FORCE_SLOTS = 10;
+
+  // Bounds in core cycles from the start of the CONTROL write. The write is
+  // performed within 13 hclk cycles (59), and the handshake and the arming
+  // take about 35, allowed 60. Links that arm just after the early group's
+  // marker see the late group align alone within the skew (48 blocks, 135).
+  // Once the controller has given that up, all of them align on the late
+  // group's next marker, an orbit (336) on. Every other phase aligns
+  // sooner. RUNNING is then read back within one more STATUS read (59),
+  // 649 in all. The event after the marker event has left the ring port
+  // 116 blocks (325), 24 cycles of latency and 112 beats after the late
+  // group's marker, 1051 in all.
+  localparam int RUNNING_LIMIT = 700;
+  localparam int RECOVERY_LIMIT = 1100;
+
+  // The first marker comes at least SHORT_LEAD blocks after the
+  // transmitters start, when every link has locked, so the first alignment
+  // leaves no group behind.
+  task automatic build_groups();
+    model = new();
+    model.orbit_length = SHORT_ORBIT;
+    model.first_event_number = 16'($urandom);
+    model.first_crossing = 6 * $urandom_range(SHORT_ORBIT / 6 - 1);
+    for (int l = 0; l < LINKS; l++)
+      tx[l] = new(l, model, 0, l < LATE_LINK ? 0 : $urandom_range(LATE_SKEW_MIN, LATE_SKEW_MAX), SHORT_LEAD);
+    $display("links: first event 0x%04h, first crossing %0d, orbit of %0d crossings, links %0d to 15 %0d to %0d blocks late",
+             model.first_event_number, model.first_crossing, SHORT_ORBIT, LATE_LINK, LATE_SKEW_MIN, LATE_SKEW_MAX);
+  endtask
+
+  // One forced realignment in each tenth of the orbit, in random order. Each
+  // is placed by the blocks that link 0 has sent since its marker header.
+  task automatic force_across_orbit();
+    int offsets [$];
+    int twice, slowest_running, slowest_recovery;
+    twice = 0;
+    slowest_running = 0;
+    slowest_recovery = 0;
+    for (int k = 0; k < FORCE_SLOTS; k++)
+      offsets.push_back(k * SHORT_ORBIT_BLOCKS / FORCE_SLOTS + $urandom_range(SHORT_ORBIT_BLOCKS / FORCE_SLOTS - 1));
+    offsets.shuffle();
+
+    foreach (offsets[k]) begin
+      bit [31:0] count_before, count_after, status;
+      longint start;
+      int marker_index, force_index, first, running, recovery, rises;
+
+      marker_index = tx[0].current_index() + 1;
+      while (!model.marker(marker_index)) marker_index++;
+      read_register(REALIGN_COUNT, count_before);
+      while (tx[0].block_count < tx[0].block_of(marker_index, offsets[k])) @(posedge rx_free[0]);
+      force_index = tx[0].current_index();
+      start = core_cycle;
+      write_register(CONTROL, 32'h11);
+
+      // RUNNING AGAIN
+      read_register(STATUS, status);
+      bench_check(!status[0], $sformatf("STATUS reads 0x%08h right after FORCE_REALIGN", status));
+      while (!status[0] && core_cycle - start <= RUNNING_LIMIT) read_register(STATUS, status);
+      running = int'(core_cycle - start);
+      bench_check(status[0] && running <= RUNNING_LIMIT,
+                  $sformatf("STATUS shows no RUNNING %0d core cycles after FORCE_REALIGN at block %0d of the orbit",
+                            running, offsets[k]));
+
+      // EVENTS AGAIN
+      wait_realigned(force_index, first, RECOVERY_LIMIT);
+      wait_delivered(1, RECOVERY_LIMIT);
+      recovery = int'(core_cycle - start);
+      read_register(REALIGN_COUNT, count_after);
+      rises = int'(count_after - count_before);
+      bench_check(model.marker(first),
+                  $sformatf("event index %0d, first after FORCE_REALIGN at block %0d of the orbit, is not a marker event",
+                            first, offsets[k]));
+      bench_check(recovery <= RECOVERY_LIMIT,
+                  $sformatf("two events delivered %0d core cycles after FORCE_REALIGN at block %0d of the orbit",
+                            recovery, offsets[k]));
+      bench_check(rises inside {[1:2]},
+                  $sformatf("REALIGN_COUNT rose by %0d for FORCE_REALIGN at block %0d of the orbit", rises, offsets[k]));
+      if (rises == 2) twice++;
+      if (running > slowest_running) slowest_running = running;
+      if (recovery > slowest_recovery) slowest_recovery = recovery;
+      $display("FORCE_REALIGN at block %0d of the orbit: REALIGN_COUNT +%0d, RUNNING after %0d and two events after %0d core cycles",
+               offsets[k], rises, running, recovery);
+    end
+    $display("%0d forced realignments, %0d of them realigned twice, RUNNING within %0d and two events within %0d core cycles",
+             FORCE_SLOTS, twice, slowest_running, slowest_recovery);
+  endtask
+
   task automatic run_realign();
     counters_t baseline, after;
     injection_t injection;
@@ -1404,6 +1498,33 @@
     bench_check(after.realigns - baseline.realigns >= 2,
                 $sformatf("%0d realignments for a marker on two events", after.realigns - baseline.realigns));
     check_healthy();
+
+    // SHORT ORBIT
+    // Every domain is reset while the links are rebuilt, so no word of the
+    // old streams can reach the ring port, and the monitor starts its order
+    // checks again.
+    core_rst_n = 0;
+    rx_rst_n = '0;
+    wait_core(4);
+    build_groups();
+    first_index = -1;
+    last_index = -1;
+    previous_first_index = -1;
+    delivered_index.delete();
+    reset_all();
+    wait_bridge_ready();
+    write_register(ORBIT_LENGTH, SHORT_ORBIT);
+    index = 0;
+    while (!model.marker(index)) index++;
+    for (int l = 0; l < LINKS; l++)
+      bench_check(tx[l].block_count < tx[l].block_of(index, 0),
+                  $sformatf("ORBIT_LENGTH written after link %0d sent its first marker header", l));
+    wait_delivered(1, 30000);
+    bench_check(model.marker(first_index),
+                $sformatf("first event on the short orbit (index %0d) is not an orbit-marker event", first_index));
+    force_across_orbit();
+    expect_register(FAULT_LINKS, '1, 0);
+    check_healthy();
   endtask
 
   task automatic run_faults();
@@ -1862,6 +1983,23 @@
     performed = perform_edges(start_time);
   endtask
 
+  // A core register read whose perform edge is the given one or up to six
+  // edges later
+  task automatic read_from_edge(input bit [15:0] address, input longint edge_number, output bit [31:0] rdata,
+                                output edge_range_t performed);
+    bit error, aborted;
+    int cycles;
+    repeat (4) @(posedge hclk);
+    while (perform_edges($realtime).first < edge_number) @(posedge hclk);
+    performed = perform_edges($realtime);
+    bench_check(performed.last <= edge_number + 6,
+                $sformatf("read of 0x%04h placed %0d core edges after edge %0d", address, performed.last - edge_number,
+                          edge_number));
+    #(DRIVE_DELAY);
+    master.transfer(0, address, 3'd2, '0, rdata, error, cycles, aborted);
+    bench_check(!error && !aborted, $sformatf("read of 0x%04h answered ERROR", address));
+  endtask
+
   task automatic inject_mismatch(int link, int index);
     injection_t injection;
     injection = '{default: 0};
@@ -2050,6 +2188,8 @@
   localparam int LOCK_LINK = 14;
   localparam int OVERFLOW_LINK = 2;
   localparam int OVERFLOW_LEAD = 120;         // blocks
+  localparam int ALONE_KEPT = 130;            // core edges after the header's decode
+  localparam int ALONE_GIVEN_UP = 176;
 
   task automatic run_fault_links();
     race_t races [8] = '{'{READ_LINKS, -1, 0}, '{CLEAR_LINKS, -1, 1}, '{CLEAR_LINKS, 2, 1}, '{READ_LINKS, 2, 0},
@@ -2059,6 +2199,7 @@
     edge_range_t performed, rise, second;
     bit [31:0] value, baseline;
     real irq_before;
+    longint aligned;
     int index, first;
     bit enabled;
 
@@ -2135,16 +2276,21 @@
     record.clock_edge('0, 16'(1) << LOCK_LINK, 1);
     check_fault_record(record, enabled, "after LINK_FAULT and FAULT_LINKS bit 14 were cleared");
 
-    // OVERFLOW
-    // A forced realignment is made with link 2 running two events ahead. It
-    // aligns on its marker alone and fills its buffer while the controller
-    // waits for the others. The other links get no marker flag in the next
-    // marker header, so that after the realignment caused by the overflow
-    // they wait for the marker after it, and the lead is taken back before
-    // that one. The overflow is not timed, so irq must rise after the
-    // forced realignment and before the lead is taken back.
+    // LINK ALIGNED ALONE
+    // A forced realignment is made with link 2 running two events ahead, far
+    // beyond legal skew, so that it aligns on its marker alone. The
+    // controller must give that alignment up 156 core cycles later, before
+    // link 2 writes its 65th word 69 blocks (193 core cycles) after the
+    // header and overflows. REALIGN_COUNT then rises by two in all, and
+    // link 2 neither faults nor sets LINK_FAULT. The two reads of
+    // REALIGN_COUNT leave room for the status synchronizer on either side
+    // of the time-out. The other links get no marker flag in the next marker
+    // header, so that they wait for the marker after it, and the lead is
+    // taken back before that one.
+    read_register(REALIGN_COUNT, baseline);
+    irq_before = irq_rise_time;
     do wait_frame(1, 3, index); while (!model.marker(index));
-    timed_access(1, CONTROL, 32'h11, value, performed);
+    write_register(CONTROL, 32'h11);
     tx[OVERFLOW_LINK].shift(tx[OVERFLOW_LINK].block_of(index, 58), OVERFLOW_LEAD);
     begin
       injection_t injection;
@@ -2154,20 +2300,52 @@
     end
     while (tx[OVERFLOW_LINK].shift_blocks != 0) @(posedge rx_free[0]);
     tx[OVERFLOW_LINK].shift(tx[OVERFLOW_LINK].block_of(index + 6, 30), -OVERFLOW_LEAD);
+    aligned = core_edge_after(decode_time(OVERFLOW_LINK, index + 4));
+    read_from_edge(REALIGN_COUNT, aligned + ALONE_KEPT, value, performed);
+    bench_check(value == baseline + 1,
+                $sformatf("REALIGN_COUNT reads %0d from %0d core edges after link 2 aligned alone, expected %0d",
+                          value, performed.first - aligned, baseline + 1));
+    read_from_edge(REALIGN_COUNT, aligned + ALONE_GIVEN_UP, value, performed);
+    bench_check(value == baseline + 2,
+                $sformatf("REALIGN_COUNT reads %0d from %0d core edges after link 2 aligned alone, expected %0d",
+                          value, performed.first - aligned, baseline + 2));
     while (tx[OVERFLOW_LINK].shift_blocks != 0) @(posedge rx_free[0]);
-    record.clock_edge(16'(1) << OVERFLOW_LINK);
+    bench_check(irq === 1'b0 && irq_rise_time == irq_before,
+                $sformatf("irq is %0b and last rose at %0.3f ns, after link 2 aligned alone", irq, irq_rise_time));
+    check_fault_record(record, enabled, "after link 2 aligned alone");
+    wait_realigned(index, first);
+    bench_check(first == index + 8, $sformatf("event index %0d first after link 2 aligned alone, expected the marker at %0d",
+                                               first, index + 8));
+    expect_register(REALIGN_COUNT, '1, baseline + 2);
+    check_fault_record(record, enabled, "after the realignment that followed link 2 aligned alone");
+
+    // OVERFLOW WITH THE READS STOPPED
+    // ENABLE is cleared and quads 1 to 3 are held in rx reset, so only the
+    // four links of quad 0 go on writing. They overflow about 64 blocks
+    // later, set their bits and LINK_FAULT, and show OVERFLOW as the cause.
+    // The interrupt stays enabled. ENABLE is set again once the other quads
+    // have locked.
+    timed_access(1, CONTROL, 32'h0, value, performed);
+    rx_rst_n[3:1] = '0;
+    wait_core(3 * EVENT_CYCLES);
+    record.clock_edge(16'h000F);
     bench_check(irq === 1'b1 && irq_rise_time > core_edge_time(performed.first),
-                $sformatf("irq is %0b and last rose at %0.3f ns, expected high after an overflow on link 2", irq,
+                $sformatf("irq is %0b and last rose at %0.3f ns, expected high after an overflow of quad 0", irq,
                           irq_rise_time));
-    check_fault_record(record, enabled, "after an overflow on link 2");
+    check_fault_record(record, enabled, "after quad 0 overflowed with the controller disabled");
+    for (int l = 0; l < 4; l++) expect_register(link_register(l, LINK_STATUS), 32'h7F, 32'h15);
+    rx_rst_n = '1;
+    wait_core(900);
+    index = tx[0].current_index();
+    write_register(CONTROL, 32'h1);
     wait_realigned(index, first);
-    bench_check(first == index + 8, $sformatf("event index %0d first after the overflow, expected the marker at %0d",
-                                               first, index + 8));
-    check_fault_record(record, enabled, "after the realignment that followed the overflow on link 2");
-    write_register(FAULT_LINKS, 32'(1) << OVERFLOW_LINK);
+    bench_check(model.marker(first), $sformatf("event index %0d first after the overflow of quad 0 is not a marker event",
+                                                first));
+    check_fault_record(record, enabled, "after the realignment that followed the overflow of quad 0");
+    write_register(FAULT_LINKS, 32'h0000_000F);
     write_register(IRQ_STATUS, 32'h10);
-    record.clock_edge('0, 16'(1) << OVERFLOW_LINK, 1);
-    check_fault_record(record, enabled, "after LINK_FAULT and FAULT_LINKS bit 2 were cleared");
+    record.clock_edge('0, 16'h000F, 1);
+    check_fault_record(record, enabled, "after LINK_FAULT and FAULT_LINKS bits 0 to 3 were cleared");
 
     // TWO LINKS IN ONE HEADER
     event_before_marker(index);
