diff -ruN a/tb/guillemot_model.sv b/tb/guillemot_model.sv
--- a/tb/guillemot_model.sv
+++ b/tb/guillemot_model.sv
@@ -152,4 +152,42 @@
 
   endclass
 
+  // FAULT_LINKS AND IRQ_STATUS.LINK_FAULT
+  // One call is one clk_core edge. A bit that is cleared and set at the same
+  // edge counts as going from 0 to 1, so it sets LINK_FAULT.
+  class fault_record;
+
+    bit [15:0] links = '0;
+    bit link_fault = 0;
+
+    function void clock_edge(bit [15:0] rises, bit [15:0] cleared_links = '0, bit clear_link_fault = 0);
+      bit [15:0] kept;
+      kept = links & ~cleared_links;
+      if (clear_link_fault) link_fault = 0;
+      if ((rises & ~kept) != 0) link_fault = 1;
+      links = kept | rises;
+    endfunction
+
+    // A clearing write and a rise, in the order of the edges at which they
+    // happen
+    function void write_and_rise(longint write_edge, longint rise_edge, bit [15:0] rises,
+                                 bit [15:0] cleared_links, bit clear_link_fault);
+      if (write_edge < rise_edge) begin
+        clock_edge('0, cleared_links, clear_link_fault);
+        clock_edge(rises);
+      end else if (write_edge == rise_edge) begin
+        clock_edge(rises, cleared_links, clear_link_fault);
+      end else begin
+        clock_edge(rises);
+        clock_edge('0, cleared_links, clear_link_fault);
+      end
+    endfunction
+
+    function void core_reset();
+      links = '0;
+      link_fault = 0;
+    endfunction
+
+  endclass
+
 endpackage
diff -ruN a/tb/guillemot_tb.sv b/tb/guillemot_tb.sv
--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -23,6 +23,7 @@
   localparam bit [15:0] IRQ_STATUS = 16'h0038;
   localparam bit [15:0] IRQ_ENABLE = 16'h003C;
   localparam bit [15:0] MARKER_EVENT = 16'h0040;
+  localparam bit [15:0] FAULT_LINKS = 16'h0044;
 
   localparam bit [15:0] LINK_STATUS = 16'h0;
   localparam bit [15:0] LINK_ERRORS = 16'h4;
@@ -931,7 +932,7 @@
   task automatic run_registers();
     bit [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0001};
     bit [15:0] counters [4] = '{EVENT_COUNT, SKIP_COUNT, DROP_COUNT, MARKER_EVENT};
-    bit [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0044, 16'h0100, 16'h0FFC, 16'h1008,
+    bit [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0048, 16'h0100, 16'h0FFC, 16'h1008,
                                  16'h100C, 16'h1050, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};
     bit [31:0] value, baseline;
     bit [31:0] rdata;
@@ -954,8 +955,9 @@
     expect_register(EVENT_COUNT, '1, 0);
     expect_register(SKIP_COUNT, '1, 0);
     expect_register(DROP_COUNT, '1, 0);
-    expect_register(IRQ_STATUS, 32'hD, 0);
-    expect_register(IRQ_ENABLE, 32'hF, 0);
+    expect_register(IRQ_STATUS, 32'h1D, 0);
+    expect_register(IRQ_ENABLE, 32'h1F, 0);
+    expect_register(FAULT_LINKS, '1, 0);
     expect_register(MARKER_EVENT, 32'hFFFF, 0);
     expect_register(ALIGN_INFO, 32'h0FFF_0FFF, 0);
     for (int p = 0; p < 4; p++) begin
@@ -979,10 +981,10 @@
     expect_register(ORBIT_LENGTH, 32'hFFF, 36);
     write_register(ORBIT_LENGTH, ORBIT);
     expect_register(ORBIT_LENGTH, 32'hFFF, ORBIT);
-    write_register(IRQ_ENABLE, 32'hA);
-    expect_register(IRQ_ENABLE, 32'hF, 32'hA);
+    write_register(IRQ_ENABLE, 32'h1A);
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h1A);
     write_register(IRQ_ENABLE, 32'h5);
-    expect_register(IRQ_ENABLE, 32'hF, 32'h5);
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h5);
     write_register(IRQ_ENABLE, 0);
     for (int p = 0; p < 4; p++) begin
       write_register(part_register(p, 0), 1);
@@ -1011,6 +1013,8 @@
     expect_register(STATUS, 32'hFFFF_0000, 0);
     write_register(ALIGN_INFO, '1);
     expect_register(ALIGN_INFO, 32'h0FFF_0FFF, 0);
+    write_register(FAULT_LINKS, '1);
+    expect_register(FAULT_LINKS, '1, 0);
     for (int p = 0; p < 4; p++) begin
       write_register(part_register(p, 4), '1);
       expect_register(part_register(p, 4), 32'hFFFF, 0);
@@ -1053,22 +1057,22 @@
 
     // FORCED REALIGNMENT AND INTERRUPTS
     wait_core(200);
-    write_register(IRQ_STATUS, 32'hF);
-    expect_register(IRQ_STATUS, 32'hF, 0);
+    write_register(IRQ_STATUS, 32'h1F);
+    expect_register(IRQ_STATUS, 32'h1F, 0);
     read_register(REALIGN_COUNT, baseline);
     write_register(CONTROL, 32'h11);
     expect_register(CONTROL, 32'h11, 32'h1);
     wait_core(300);
     expect_register(REALIGN_COUNT, '1, baseline + 1);
-    expect_register(IRQ_STATUS, 32'hF, 32'h2);
+    expect_register(IRQ_STATUS, 32'h1F, 32'h2);
     bench_check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
     write_register(IRQ_ENABLE, 32'h2);
     repeat (4) @(posedge hclk);
     bench_check(irq === 1'b1, "irq low with REALIGN pending and enabled");
-    write_register(IRQ_STATUS, 32'h1);
-    expect_register(IRQ_STATUS, 32'hF, 32'h2);
+    write_register(IRQ_STATUS, 32'h11);
+    expect_register(IRQ_STATUS, 32'h1F, 32'h2);
     write_register(IRQ_STATUS, 32'h2);
-    expect_register(IRQ_STATUS, 32'hF, 0);
+    expect_register(IRQ_STATUS, 32'h1F, 0);
     repeat (4) @(posedge hclk);
     bench_check(irq === 1'b0, "irq still high after its status bit was cleared");
     write_register(IRQ_ENABLE, 0);
@@ -1086,6 +1090,9 @@
     expect_error(0, SCRATCH, 3'd0);
     expect_error(0, ID, 3'd1);
     expect_error(0, SCRATCH, 3'd3);
+    expect_error(0, FAULT_LINKS + 16'd2, 3'd2);
+    expect_error(1, FAULT_LINKS, 3'd0);
+    expect_error(0, FAULT_LINKS, 3'd1);
     expect_register(SCRATCH, '1, 32'h0000_0001);
 
     // TRAFFIC
@@ -1748,6 +1755,808 @@
     wait_delivered(2, 40000);
   endtask
 
+  // FAULT COPY AND ACKNOWLEDGE PROBES
+  // The controller's copy of each link's FAULT flag and the core's register
+  // acknowledge are watched only for timing, to place accesses and resets
+  // at a rise and to time irq. Every result is judged at the ports.
+  localparam int EVENT_CYCLES = 168;
+  real core_edge_one = 0.0;
+  bit [15:0] fault_copy = '0;
+  bit [15:0] fault_rises [longint];           // by core cycle
+  longint fault_rise_cycle [LINKS];
+  bit acknowledge_high = 0;
+  longint acknowledge_cycle = -1;
+  real irq_rise_time = -1.0;
+  real irq_fall_time = -1.0;
+  real hclk_edge_time = 0.0;
+
+  initial foreach (fault_rise_cycle[l]) fault_rise_cycle[l] = -1;
+
+  always @(posedge clk_core) begin
+    bit [15:0] copy;
+    bit [15:0] rises;
+    #(0.02);
+    if (core_cycle == 1) core_edge_one = $realtime - 0.02;
+    for (int l = 0; l < LINKS; l++) copy[l] = dut.u_align_controller.link_fault[l] === 1'b1;
+    rises = copy & ~fault_copy;
+    if (rises != 0) fault_rises[core_cycle] = rises;
+    for (int l = 0; l < LINKS; l++) if (rises[l]) fault_rise_cycle[l] = core_cycle;
+    fault_copy = copy;
+    if (dut.u_core_registers.acknowledge === 1'b1 && !acknowledge_high) acknowledge_cycle = core_cycle;
+    acknowledge_high = dut.u_core_registers.acknowledge === 1'b1;
+  end
+
+  always @(posedge hclk) hclk_edge_time = $realtime;
+  always @(posedge irq) irq_rise_time = $realtime;
+  always @(negedge irq) irq_fall_time = $realtime;
+
+  function automatic real core_edge_time(longint cycle);
+    return core_edge_one + real'(cycle - 1) * core_period;
+  endfunction
+
+  // First core edge after time t. Ambiguous if an edge lies within 10 ps.
+  function automatic longint core_edge_after(real t, output bit ambiguous);
+    real edges;
+    edges = (t - core_edge_one) / core_period;
+    ambiguous = edges - $floor(edges) < 0.01 / core_period || $ceil(edges) - edges < 0.01 / core_period;
+    return longint'($floor(edges)) + 2;
+  endfunction
+
+  function automatic bit [15:0] rises_between(longint first, longint last);
+    bit [15:0] links;
+    links = '0;
+    foreach (fault_rises[cycle]) if (cycle >= first && cycle <= last) links |= fault_rises[cycle];
+    return links;
+  endfunction
+
+  function automatic int rise_edges_between(longint first, longint last);
+    int edges;
+    edges = 0;
+    foreach (fault_rises[cycle]) if (cycle >= first && cycle <= last) edges++;
+    return edges;
+  endfunction
+
+  // A rise sets FAULT_LINKS and LINK_FAULT at the edge after the one at
+  // which the copy rises, from a second register that follows the copy.
+  localparam int SET_DELAY = 1;
+
+  // Returns just after the core edge at which the copy of the link rises,
+  // with the edge of the rise that sets its bit
+  task automatic wait_fault_rise(int link, longint after_cycle, output longint rise_cycle,
+                                 input int timeout_cycles = 2000);
+    longint limit;
+    limit = core_cycle + timeout_cycles;
+    do begin
+      @(posedge clk_core);
+      #(0.05);
+      if (core_cycle > limit)
+        bench_fail($sformatf("the copy of link %0d FAULT never rose after core cycle %0d", link, after_cycle));
+    end while (fault_rise_cycle[link] <= after_cycle);
+    rise_cycle = fault_rise_cycle[link] + SET_DELAY;
+  endtask
+
+  // Rises of the copies between two cycles, on the given number of edges
+  // or, with edges 0, on any number
+  task automatic check_rises(longint first, longint last, bit [15:0] expected, string cause,
+                             int edges = 1);
+    bench_check(rises_between(first, last) == expected &&
+                (edges == 0 || rise_edges_between(first, last) == (expected == 0 ? 0 : edges)),
+                $sformatf("copies of links 0x%04h rose over %0d edges between core cycles %0d and %0d, expected 0x%04h %s",
+                          rises_between(first, last), rise_edges_between(first, last), first, last, expected, cause));
+  endtask
+
+  // Every rise seen between two cycles, into the record
+  function automatic void take_rises(fault_record record, longint first, longint last);
+    longint cycles [$];
+    foreach (fault_rises[cycle]) if (cycle >= first && cycle <= last) cycles.push_back(cycle);
+    cycles.sort();
+    foreach (cycles[k]) record.clock_edge(fault_rises[cycles[k]]);
+  endfunction
+
+  task automatic inject_mismatch(int link, int index);
+    injection_t injection;
+    injection = '{default: 0};
+    injection.event_add = 16'd5;
+    inject_at(link, index, 0, injection);
+  endtask
+
+  // The next event that is followed by a marker event, so that the
+  // realignment after a fault in its header ends on the next marker
+  task automatic event_before_marker(output int index);
+    wait_frame(1, 30, index);
+    index++;
+    while (!model.marker(index + 1)) index++;
+  endtask
+
+  // FAULT_LINKS, IRQ_STATUS.LINK_FAULT and irq against the record. The
+  // caller leaves four hclk cycles after the last change, so that irq has
+  // settled.
+  task automatic check_fault_record(fault_record record, bit link_fault_enabled, string when);
+    bit [31:0] value;
+    read_register(FAULT_LINKS, value);
+    bench_check(value == 32'(record.links),
+                $sformatf("FAULT_LINKS reads 0x%08h %s, expected 0x%08h", value, when, record.links));
+    read_register(IRQ_STATUS, value);
+    bench_check(value[4] == record.link_fault,
+                $sformatf("IRQ_STATUS.LINK_FAULT reads %0b %s, expected %0b", value[4], when, record.link_fault));
+    bench_check(irq === (record.link_fault & link_fault_enabled),
+                $sformatf("irq is %0b %s, with LINK_FAULT %0b and its enable %0b", irq, when, record.link_fault,
+                          link_fault_enabled));
+  endtask
+
+  // irq changes after the core registers the OR at the next edge, and the
+  // hclk side passes it through two synchronizer flops and its output
+  // register. One more hclk cycle is allowed for the synchronizer window.
+  task automatic check_irq_edge(longint change_cycle, bit level, string cause);
+    real registered, earliest, latest, seen;
+    registered = core_edge_time(change_cycle + 1);
+    earliest = registered + 2.0 * hclk_period - 0.01;
+    latest = registered + 4.0 * hclk_period + 0.01;
+    while ($realtime < latest) @(posedge hclk);
+    seen = level ? irq_rise_time : irq_fall_time;
+    bench_check(irq === level && seen >= earliest && seen <= latest,
+                $sformatf("irq is %0b and last %s at %0.3f ns %s at core edge %0d, expected between %0.3f and %0.3f ns",
+                          irq, level ? "rose" : "fell", seen, cause, change_cycle, earliest, latest));
+  endtask
+
+  // First core access accepted after a reset: the transfer is repeated
+  // back to back from the first hclk edge until it is not answered ERROR.
+  task automatic first_core_read(bit [15:0] address, output bit [31:0] value);
+    bit error, aborted;
+    int cycles, tries;
+    tries = 0;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    do begin
+      master.transfer(0, address, 3'd2, '0, value, error, cycles, aborted);
+      tries++;
+      bench_check(!aborted && tries < 40, $sformatf("no read of 0x%04h accepted after the core reset", address));
+    end while (error);
+  endtask
+
+  // ACCESS PLACEMENT
+  // The core performs an access at the 4th core edge after the hclk edge
+  // that raises its request, which ends the first data-phase cycle. The
+  // bus must have been idle long enough for the last acknowledgement to be
+  // seen low, and hclk edges within 10 ps of a core edge are not used.
+  localparam int PERFORM_EDGE = 4;
+
+  function automatic longint perform_edge(real start_time, output bit ambiguous);
+    return core_edge_after(start_time + 2.0 * hclk_period, ambiguous) + PERFORM_EDGE - 1;
+  endfunction
+
+  // Chooses an event whose mismatch rise on the link, predicted from a
+  // reference rise, lands the access offset core edges after the rise, and
+  // the hclk edge from which to drive its address phase.
+  task automatic place_access(int link, int offset, int reference_index, longint reference_cycle,
+                              output int index, output real start_time, output int planned);
+    real now;
+    int best_distance;
+    now = hclk_edge_time;
+    best_distance = 1000;
+    for (int candidate = tx[link].current_index() + 2; candidate < tx[link].current_index() + 14; candidate++) begin
+      longint rise;
+      real target_time;
+      longint first_hclk;
+      rise = reference_cycle + longint'(candidate - reference_index) * EVENT_CYCLES;
+      target_time = core_edge_time(rise + offset);
+      first_hclk = longint'($floor((target_time - 2.0 * hclk_period - real'(PERFORM_EDGE - 1) * core_period - now)
+                                   / hclk_period));
+      for (longint j = first_hclk - 1; j <= first_hclk + 2; j++) begin
+        real edge_time;
+        longint performed;
+        bit ambiguous;
+        edge_time = now + real'(j) * hclk_period;
+        if (j < 6) continue;
+        performed = perform_edge(edge_time, ambiguous);
+        if (ambiguous) continue;
+        if ((performed - rise - offset) * (performed - rise - offset) < best_distance) begin
+          best_distance = int'((performed - rise - offset) * (performed - rise - offset));
+          index = candidate;
+          start_time = edge_time;
+          planned = int'(performed - rise);
+        end
+      end
+      if (best_distance == 0) break;
+    end
+  endtask
+
+  typedef enum {CLEAR_LINKS, CLEAR_LINK_FAULT, READ_LINKS} race_access_t;
+
+  // FAULT RECORD RUNS
+  // A mismatch on link 5 is both the first cause and the one used to
+  // place accesses at a rise.
+  localparam int MISMATCH_LINK = 5;
+  localparam int LOCK_LINK = 14;
+  localparam int OVERFLOW_LINK = 2;
+  localparam int OVERFLOW_LEAD = 120;         // blocks
+
+  task automatic run_fault_links();
+    race_access_t race_kinds [8] = '{CLEAR_LINKS, CLEAR_LINKS, CLEAR_LINKS, CLEAR_LINKS,
+                                     CLEAR_LINK_FAULT, CLEAR_LINK_FAULT, READ_LINKS, READ_LINKS};
+    int race_offsets [8] = '{0, 1, -1, 0, 0, 1, 0, 1};
+    fault_record record;
+    bit [31:0] value;
+    longint start, rise, reference_cycle;
+    int index, first, reference_index;
+    bit enabled;
+    bit [6:0] covered;
+
+    build_links(0, 0, 0, 20);
+
+    // Links 8 and 9 share a bit offset, so that identical faults reach
+    // their copies at one edge
+    begin
+      int offset;
+      offset = $urandom_range(20);
+      tx[8] = new(8, model, offset, 0, 24);
+      tx[9] = new(9, model, offset, 0, 24);
+    end
+    bring_up();
+    wait_delivered(1);
+    record = new();
+    enabled = 0;
+
+    // BRING-UP
+    // A link that misses the first marker makes the others overflow, so the
+    // bring-up can leave bits set.
+    take_rises(record, 0, core_cycle);
+    check_fault_record(record, enabled, "after the bring-up");
+    write_register(FAULT_LINKS, '1);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '1, 1);
+    check_fault_record(record, enabled, "after FAULT_LINKS and LINK_FAULT were cleared");
+    write_register(IRQ_ENABLE, 32'h10);
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h10);
+    enabled = 1;
+    check_fault_record(record, enabled, "with LINK_FAULT enabled");
+
+    // EVENT NUMBER MISMATCH
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(MISMATCH_LINK, index);
+    wait_fault_rise(MISMATCH_LINK, start, rise);
+    record.clock_edge(16'(1) << MISMATCH_LINK);
+    check_irq_edge(rise, 1, "after the rise of link 5");
+    check_fault_record(record, enabled, "after an event number mismatch on link 5");
+    wait_realigned(index, first);
+    check_rises(start, core_cycle, 16'(1) << MISMATCH_LINK, "for a mismatch on link 5");
+    check_fault_record(record, enabled, "after the realignment that followed the mismatch on link 5");
+    expect_register(link_register(MISMATCH_LINK, LINK_STATUS), 32'h7, 32'h3);
+    reference_index = index;
+    reference_cycle = rise;
+
+    // RISE OF A LINK WHOSE BIT IS SET
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '0, 1);
+    check_irq_edge(acknowledge_cycle, 0, "after IRQ_STATUS bit 4 was written with 1");
+    check_fault_record(record, enabled, "after IRQ_STATUS bit 4 was written with 1");
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(MISMATCH_LINK, index);
+    wait_fault_rise(MISMATCH_LINK, start, rise);
+    record.clock_edge(16'(1) << MISMATCH_LINK);
+    bench_check(rise == reference_cycle + longint'(index - reference_index) * EVENT_CYCLES,
+                $sformatf("mismatch on link 5 rose at core cycle %0d, %0d cycles after the reference rise, not a whole number of events",
+                          rise, rise - reference_cycle));
+    wait_core(40);
+    check_fault_record(record, enabled, "after a second rise of link 5 with its bit set");
+    wait_realigned(index, first);
+    check_rises(start, core_cycle, 16'(1) << MISMATCH_LINK, "for a second mismatch on link 5");
+
+    // CLEARED BY A WRITE OF 1
+    write_register(FAULT_LINKS, 32'h0000_0000);
+    check_fault_record(record, enabled, "after FAULT_LINKS was written with 0");
+    write_register(FAULT_LINKS, 32'hFFFF_0000 | (32'(1) << MISMATCH_LINK));
+    record.clock_edge('0, 16'(1) << MISMATCH_LINK);
+    check_fault_record(record, enabled, "after FAULT_LINKS bit 5 was written with 1");
+
+    // LOSS OF LOCK
+    // The search for the block offset after the burst can last most of an
+    // orbit, so the next marker header goes without its marker flag on
+    // every link, and all links align together on the one after.
+    do wait_frame(1, 0, index); while (!model.marker(index));
+    start = core_cycle;
+    tx[LOCK_LINK].inject_sync_burst(tx[LOCK_LINK].block_of(index, 6), 32);
+    begin
+      injection_t injection;
+      injection = '{default: 0};
+      injection.marker_flip = 1;
+      for (int l = 0; l < LINKS; l++) inject_at(l, index + 4, 0, injection);
+    end
+    wait_fault_rise(LOCK_LINK, start, rise);
+    record.clock_edge(16'(1) << LOCK_LINK);
+    check_irq_edge(rise, 1, "after the rise of link 14");
+    check_fault_record(record, enabled, "after a loss of lock on link 14");
+    wait_realigned(index, first);
+    bench_check(first == index + 8, $sformatf("event index %0d first after the loss of lock, expected the marker at %0d",
+                                               first, index + 8));
+    check_rises(start, core_cycle, 16'(1) << LOCK_LINK, "for a loss of lock on link 14");
+    check_fault_record(record, enabled, "after the realignment that followed the loss of lock on link 14");
+    write_register(IRQ_STATUS, 32'h10);
+    write_register(FAULT_LINKS, 32'(1) << LOCK_LINK);
+    record.clock_edge('0, 16'(1) << LOCK_LINK, 1);
+    check_fault_record(record, enabled, "after LINK_FAULT and FAULT_LINKS bit 14 were cleared");
+
+    // OVERFLOW
+    // A forced realignment is made with link 2 running two events ahead. It
+    // aligns on its marker alone and fills its buffer while the controller
+    // waits for the others. The other links get no marker flag in the next
+    // marker header, so that after the realignment caused by the overflow
+    // they wait for the marker after it, and the lead is taken back before
+    // that one.
+    do wait_frame(1, 3, index); while (!model.marker(index));
+    start = core_cycle;
+    write_register(CONTROL, 32'h11);
+    tx[OVERFLOW_LINK].shift(tx[OVERFLOW_LINK].block_of(index, 58), OVERFLOW_LEAD);
+    begin
+      injection_t injection;
+      injection = '{default: 0};
+      injection.marker_flip = 1;
+      for (int l = 0; l < LINKS; l++) if (l != OVERFLOW_LINK) inject_at(l, index + 4, 0, injection);
+    end
+    wait_fault_rise(OVERFLOW_LINK, start, rise, 6 * EVENT_CYCLES);
+    record.clock_edge(16'(1) << OVERFLOW_LINK);
+    tx[OVERFLOW_LINK].shift(tx[OVERFLOW_LINK].block_of(index + 6, 30), -OVERFLOW_LEAD);
+    check_irq_edge(rise, 1, "after the rise of link 2");
+    check_fault_record(record, enabled, "after an overflow on link 2");
+    wait_realigned(index, first);
+    bench_check(first == index + 8, $sformatf("event index %0d first after the overflow, expected the marker at %0d",
+                                               first, index + 8));
+    check_rises(start, core_cycle, 16'(1) << OVERFLOW_LINK, "for an overflow on link 2");
+    check_fault_record(record, enabled, "after the realignment that followed the overflow on link 2");
+    write_register(FAULT_LINKS, 32'(1) << OVERFLOW_LINK);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, 16'(1) << OVERFLOW_LINK, 1);
+    check_fault_record(record, enabled, "after LINK_FAULT and FAULT_LINKS bit 2 were cleared");
+
+    // TWO LINKS AT ONE EDGE
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(8, index);
+    inject_mismatch(9, index);
+    wait_fault_rise(8, start, rise);
+    wait_core(10);
+    check_rises(start, core_cycle, 16'h0300, "for one mismatch on links 8 and 9");
+    record.clock_edge(16'h0300);
+    check_irq_edge(rise, 1, "after the rise of links 8 and 9");
+    check_fault_record(record, enabled, "after mismatches on links 8 and 9");
+
+    // INTERRUPT ENABLE
+    write_register(IRQ_ENABLE, 32'h0);
+    enabled = 0;
+    check_irq_edge(acknowledge_cycle, 0, "after IRQ_ENABLE bit 4 was cleared");
+    write_register(IRQ_ENABLE, 32'h10);
+    enabled = 1;
+    check_irq_edge(acknowledge_cycle, 1, "after IRQ_ENABLE bit 4 was set");
+
+    // PARTITION REGISTERS AT WORDS 0x11, 0x0E AND 0x0F
+    for (int p = 0; p < 4; p++) begin
+      write_register(part_register(p, 'h44), '1);
+      write_register(part_register(p, 'h38), 32'h10);
+      write_register(part_register(p, 'h3C), 32'h0);
+    end
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h10);
+    check_fault_record(record, enabled, "after writes to partition registers at words 0x11, 0x0E and 0x0F");
+
+    // CLEARED IN THE SOFTWARE ORDER
+    // Bit 8 alone is cleared between the read and the write back.
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '0, 1);
+    check_irq_edge(acknowledge_cycle, 0, "after IRQ_STATUS bit 4 was written with 1");
+    read_register(FAULT_LINKS, value);
+    bench_check(value == 32'h0000_0300, $sformatf("FAULT_LINKS reads 0x%08h after LINK_FAULT was cleared, expected 0x00000300",
+                                                  value));
+    write_register(FAULT_LINKS, 32'h0000_0100);
+    record.clock_edge('0, 16'h0100);
+    check_fault_record(record, enabled, "after FAULT_LINKS bit 8 was written with 1");
+    write_register(FAULT_LINKS, value);
+    record.clock_edge('0, value[15:0]);
+    check_fault_record(record, enabled, "after the value read was written back to FAULT_LINKS");
+    wait_realigned(index, first);
+    check_rises(start, core_cycle, 16'h0300, "for one mismatch on links 8 and 9");
+
+    // ACCESSES AT A RISE
+    // Accesses are placed at, just before or just after the edge at which a
+    // mismatch raises the copy of link 5. A write that clears bit 5 at the
+    // rise edge must leave the bit and LINK_FAULT set, even with the bit set
+    // and LINK_FAULT clear before. A write of IRQ_STATUS bit 4 at the edge
+    // at which bit 5 is set must leave LINK_FAULT set. A read returns the
+    // bits as they stood before its edge.
+    record.clock_edge(16'(1) << MISMATCH_LINK);
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(MISMATCH_LINK, index);
+    wait_fault_rise(MISMATCH_LINK, start, rise);
+    wait_realigned(index, first);
+    reference_index = index;
+    reference_cycle = rise;
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '0, 1);
+    check_fault_record(record, enabled, "before the accesses at a rise");
+    covered = '0;
+    foreach (race_kinds[k]) begin
+      real start_time;
+      int planned, offset;
+      string kind;
+      bit [15:0] address;
+      bit [31:0] wdata, rdata;
+      bit [15:0] links_before;
+      bit link_fault_before, error, aborted, ambiguous;
+      int cycles;
+      longint performed;
+
+      case (race_kinds[k])
+        CLEAR_LINKS: begin
+          kind = "write of FAULT_LINKS";
+          address = FAULT_LINKS;
+          wdata = 32'(1) << MISMATCH_LINK;
+        end
+        CLEAR_LINK_FAULT: begin
+          kind = "write of IRQ_STATUS";
+          address = IRQ_STATUS;
+          wdata = 32'h10;
+        end
+        default: begin
+          kind = "read of FAULT_LINKS";
+          address = FAULT_LINKS;
+          wdata = '0;
+        end
+      endcase
+      if (race_kinds[k] != CLEAR_LINKS && record.links[MISMATCH_LINK]) begin
+        write_register(FAULT_LINKS, 32'(1) << MISMATCH_LINK);
+        record.clock_edge('0, 16'(1) << MISMATCH_LINK);
+      end
+      place_access(MISMATCH_LINK, race_offsets[k], reference_index, reference_cycle, index, start_time, planned);
+      inject_mismatch(MISMATCH_LINK, index);
+      start = core_cycle;
+      links_before = record.links;
+      link_fault_before = record.link_fault;
+      while ($realtime < start_time - 0.01) @(posedge hclk);
+      #(DRIVE_DELAY);
+      master.transfer(race_kinds[k] != READ_LINKS, address, 3'd2, wdata, rdata, error, cycles, aborted);
+      performed = perform_edge(start_time, ambiguous);
+      bench_check(!error && !aborted, $sformatf("%s at a rise answered ERROR", kind));
+      wait_fault_rise(MISMATCH_LINK, start, rise);
+      offset = int'(performed - rise);
+      $display("%s performed %0d core edges after the rise of link 5 (planned %0d, event index %0d, acknowledge at %0d)",
+               kind, offset, planned, index, acknowledge_cycle - rise);
+      case (race_kinds[k])
+        CLEAR_LINKS: begin
+          record.write_and_rise(performed, rise, 16'(1) << MISMATCH_LINK, 16'(1) << MISMATCH_LINK, 0);
+          if (offset == 0 && links_before[MISMATCH_LINK] && !link_fault_before) covered[0] = 1;
+          if (offset > 0 && links_before[MISMATCH_LINK]) covered[1] = 1;
+          if (offset < 0) covered[2] = 1;
+        end
+        CLEAR_LINK_FAULT: begin
+          record.write_and_rise(performed, rise, 16'(1) << MISMATCH_LINK, '0, 1);
+          if (offset == 0) covered[3] = 1;
+          if (offset > 0) covered[4] = 1;
+        end
+        default: begin
+          bench_check(rdata == 32'(offset <= 0 ? links_before : links_before | (16'(1) << MISMATCH_LINK)),
+                      $sformatf("FAULT_LINKS read %0d edges after the rise of link 5 returned 0x%08h, bits before 0x%04h",
+                                offset, rdata, links_before));
+          record.clock_edge(16'(1) << MISMATCH_LINK);
+          if (offset == 0) covered[5] = 1;
+          if (offset > 0) covered[6] = 1;
+        end
+      endcase
+      wait_core(20);
+      check_fault_record(record, enabled, $sformatf("after a %s %0d core edges after the rise of link 5", kind, offset));
+      wait_realigned(index, first);
+      check_rises(start, core_cycle, 16'(1) << MISMATCH_LINK, "for a mismatch on link 5");
+      if (record.link_fault) begin
+        write_register(IRQ_STATUS, 32'h10);
+        record.clock_edge('0, '0, 1);
+      end
+    end
+    bench_check(covered == 7'h7F, $sformatf("accesses at a rise covered only cases 0x%02h of 0x7F", covered));
+    write_register(FAULT_LINKS, '1);
+    record.clock_edge('0, '1);
+    check_fault_record(record, enabled, "after the accesses at a rise");
+
+    // CONTROLLER DISABLED
+    // Reads stop and writes go on, so every aligned link overflows. The
+    // interrupt is masked first and the bits are cleared after ENABLE is set
+    // again, as software does.
+    write_register(IRQ_ENABLE, 32'h0);
+    enabled = 0;
+    start = core_cycle;
+    write_register(CONTROL, 32'h0);
+    wait_core(3 * EVENT_CYCLES);
+    record.clock_edge(16'hFFFF);
+    check_rises(start, core_cycle, 16'hFFFF, "with the controller disabled", 0);
+    check_fault_record(record, enabled, "with the controller disabled");
+    index = tx[0].current_index();
+    write_register(CONTROL, 32'h1);
+    wait_realigned(index, first);
+    write_register(FAULT_LINKS, '1);
+    write_register(IRQ_STATUS, 32'h10);
+    write_register(IRQ_ENABLE, 32'h10);
+    enabled = 1;
+    record.clock_edge('0, '1, 1);
+    wait_delivered(1);
+    check_rises(start, core_cycle, 16'hFFFF, "with the controller disabled", 0);
+    check_fault_record(record, enabled, "at the end");
+    check_healthy();
+  endtask
+
+  localparam int HELD_LINK = 10;
+  localparam int HCLK_RESET_LINK = 3;
+  localparam int RX_RESET_LINK = 6;
+  localparam int STOPPED_LINK = 13;
+
+  task automatic run_fault_resets();
+    fault_record record;
+    bit [31:0] value;
+    longint start, rise, reset_end, reference_cycle;
+    int index, first, reference_index;
+    bit enabled;
+
+    build_links(0, 0, 0, 20);
+    bring_up();
+    wait_delivered(1);
+    record = new();
+    take_rises(record, 0, core_cycle);
+    write_register(FAULT_LINKS, '1);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '1, 1);
+    check_fault_record(record, 0, "after the bring-up");
+    write_register(IRQ_ENABLE, 32'h10);
+    enabled = 1;
+
+    // FAULT HELD ACROSS A CORE RESET
+    // The core reset is asserted just after the copy of link 10 rises, before
+    // the realignment can clear the fault at the receiver. Accesses during
+    // the reset end with ERROR and are never performed.
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(HELD_LINK, index);
+    wait_fault_rise(HELD_LINK, start, rise);
+    core_rst_n = 0;
+    record.core_reset();
+    repeat (4) @(posedge hclk);
+    expect_register(BRIDGE_STATUS, 32'h1, 32'h1);
+    expect_error(0, FAULT_LINKS, 3'd2);
+    expect_error(1, FAULT_LINKS, 3'd2);
+    expect_error(0, IRQ_STATUS, 3'd2);
+    expect_error(1, IRQ_ENABLE, 3'd2);
+    wait_core(20);
+    #($urandom_range(800) / 1000.0);
+    core_rst_n = 1;
+    reset_end = core_cycle + 2;
+    first_core_read(FAULT_LINKS, value);
+    check_rises(rise + 1, core_cycle, 16'(1) << HELD_LINK, "for a fault held across the core reset");
+    bench_check(fault_rise_cycle[HELD_LINK] == reset_end + 4,
+                $sformatf("copy of the held fault of link 10 rose at core cycle %0d, the core reset ended at %0d",
+                          fault_rise_cycle[HELD_LINK], reset_end));
+    record.clock_edge(16'(1) << HELD_LINK);
+    bench_check(value == 32'(record.links),
+                $sformatf("first FAULT_LINKS read after the core reset returned 0x%08h, expected 0x%08h", value, record.links));
+    expect_register(IRQ_STATUS, 32'h10, 32'h10);
+    write_register(ORBIT_LENGTH, ORBIT);
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h0);
+    enabled = 0;
+    check_fault_record(record, enabled, "after the core reset with IRQ_ENABLE at its reset value");
+    write_register(IRQ_ENABLE, 32'h10);
+    enabled = 1;
+    check_irq_edge(acknowledge_cycle, 1, "after IRQ_ENABLE bit 4 was set");
+    wait_realigned(index, first);
+    check_fault_record(record, enabled, "after the realignment that followed the core reset");
+    expect_register(link_register(HELD_LINK, LINK_STATUS), 32'h7, 32'h3);
+
+    // CORE RESET WITH NO FAULT HELD
+    wait_core($urandom_range(20, 160));
+    #(0.1 + $urandom_range(700) / 1000.0);
+    start = core_cycle;
+    core_rst_n = 0;
+    record.core_reset();
+    repeat (4) @(posedge hclk);
+    expect_error(1, FAULT_LINKS, 3'd2);
+    expect_error(0, IRQ_STATUS, 3'd2);
+    wait_core(40);
+    #($urandom_range(800) / 1000.0);
+    core_rst_n = 1;
+    first_core_read(IRQ_STATUS, value);
+    bench_check(value[4] == 0, "first IRQ_STATUS read after the core reset returned LINK_FAULT set");
+    expect_register(FAULT_LINKS, '1, 0);
+    write_register(ORBIT_LENGTH, ORBIT);
+    write_register(IRQ_ENABLE, 32'h10);
+    wait_delivered(2, 40000);
+    check_rises(start, core_cycle, '0, "for a core reset without a fault");
+    check_fault_record(record, enabled, "after a core reset with no fault held");
+
+    // HCLK RESET
+    event_before_marker(index);
+    start = core_cycle;
+    inject_mismatch(HCLK_RESET_LINK, index);
+    wait_fault_rise(HCLK_RESET_LINK, start, rise);
+    record.clock_edge(16'(1) << HCLK_RESET_LINK);
+    check_irq_edge(rise, 1, "after the rise of link 3");
+    // The first reset comes with the bus idle, the second cuts a clearing
+    // write of bit 3, which the core completes. FAULT_LINKS and IRQ_STATUS
+    // take turns as the first access after the reset.
+    for (int k = 0; k < 2; k++) begin
+      bit [15:0] address;
+      bit [31:0] rdata;
+      bit error, aborted;
+      int cycles;
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      if (k == 0) begin
+        hresetn = 0;
+      end else begin
+        fork
+          master.transfer(1, FAULT_LINKS, 3'd2, 32'(1) << HCLK_RESET_LINK, rdata, error, cycles, aborted);
+          begin
+            repeat (3) @(posedge hclk);
+            #(0.3);
+            hresetn = 0;
+          end
+        join
+        record.clock_edge('0, 16'(1) << HCLK_RESET_LINK);
+      end
+      repeat (3) @(posedge hclk);
+      #(1.3);
+      hresetn = 1;
+      repeat (2) @(posedge hclk);
+      #(DRIVE_DELAY);
+      address = k == 0 ? FAULT_LINKS : IRQ_STATUS;
+      master.transfer(0, address, 3'd2, '0, value, error, cycles, aborted);
+      bench_check(!error && !aborted && (k == 0 ? value == 32'(record.links) : value[4] == record.link_fault),
+                  $sformatf("first read of 0x%04h after the hclk reset: 0x%08h, error %0b, expected FAULT_LINKS 0x%04h and LINK_FAULT %0b",
+                            address, value, error, record.links, record.link_fault));
+      repeat (4) @(posedge hclk);
+      check_fault_record(record, enabled, "after the hclk reset");
+    end
+    expect_register(IRQ_ENABLE, 32'h1F, 32'h10);
+    wait_realigned(index, first);
+    check_rises(start, core_cycle, 16'(1) << HCLK_RESET_LINK, "for a mismatch on link 3");
+
+    // RX RESET OF QUAD 1 AT A FAULT
+    // The rx reset is asserted just after the copy of link 6 rises and held
+    // over the next header. A mismatch on every link of the quad and a loss
+    // of lock on link 7 are sent while it is asserted, and none may set a
+    // bit. The bits set before stay.
+    do wait_frame(1, 0, index); while (!model.marker(index + 1));
+    index++;
+    start = core_cycle;
+    inject_mismatch(RX_RESET_LINK, index);
+    for (int l = 4; l < 8; l++) inject_mismatch(l, index + 1);
+    tx[7].inject_sync_burst(tx[7].block_of(index, 20), 32);
+    wait_fault_rise(RX_RESET_LINK, start, rise);
+    rx_rst_n[1] = 0;
+    record.clock_edge(16'(1) << RX_RESET_LINK);
+    while (tx[4].block_count < tx[4].block_of(index + 1, 8)) @(posedge rx_free[1]);
+    #(0.4);
+    rx_rst_n[1] = 1;
+    repeat (2) @(posedge rx_clk[1]);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    begin
+      bit error, aborted;
+      int cycles;
+      master.transfer(0, FAULT_LINKS, 3'd2, '0, value, error, cycles, aborted);
+      bench_check(!error && !aborted && value == 32'(record.links),
+                  $sformatf("first FAULT_LINKS read after the rx reset of quad 1: 0x%08h, error %0b, expected 0x%08h",
+                            value, error, record.links));
+    end
+    expect_register(IRQ_STATUS, 32'h10, 32'h10);
+    write_register(FAULT_LINKS, 32'(1) << RX_RESET_LINK);
+    record.clock_edge('0, 16'(1) << RX_RESET_LINK);
+    wait_realigned(index, first);
+    bench_check(first == index + 4, $sformatf("event index %0d first after the rx reset of quad 1, expected the marker at %0d",
+                                               first, index + 4));
+    check_rises(start, core_cycle, 16'(1) << RX_RESET_LINK, "for faults sent to quad 1 in its rx reset");
+    check_fault_record(record, enabled, "after the rx reset of quad 1");
+
+    // RX RESET AT THE EDGE THAT SETS A FAULT
+    // The rx reset of quad 1 is asserted just before, then just after, the
+    // rx_clk edge at which a mismatch sets the fault of link 6. That edge is
+    // the one 4 or 5 core edges before the copy rises, and the copy rises a
+    // whole number of events after its rise above. Only a fault set before
+    // the reset may give a rise.
+    reference_index = index;
+    reference_cycle = fault_rise_cycle[RX_RESET_LINK];
+    write_register(FAULT_LINKS, '1);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, '1, 1);
+    for (int k = 0; k < 2; k++) begin
+      longint predicted;
+      real setting_edge;
+      do wait_frame(1, 0, index); while (!model.marker(index + 1));
+      index++;
+      predicted = reference_cycle + longint'(index - reference_index) * EVENT_CYCLES;
+      start = core_cycle;
+      inject_mismatch(RX_RESET_LINK, index);
+      do @(posedge rx_clk[1]); while ($realtime + rx_period < core_edge_time(predicted - 5));
+      setting_edge = $realtime + rx_period;
+      bench_check(setting_edge < core_edge_time(predicted - 3),
+                  $sformatf("no rx_clk_1 edge 4 or 5 core edges before core cycle %0d", predicted));
+      if (k == 0) begin
+        #(rx_period - 0.3);
+      end else begin
+        @(posedge rx_clk[1]);
+        #(0.3);
+      end
+      rx_rst_n[1] = 0;
+      repeat (8) @(posedge rx_clk[1]);
+      #(0.4);
+      rx_rst_n[1] = 1;
+      if (k == 1) record.clock_edge(16'(1) << RX_RESET_LINK);
+      wait_realigned(index, first);
+      bench_check(first == index + 4, $sformatf("event index %0d first after the rx reset of quad 1, expected the marker at %0d",
+                                                 first, index + 4));
+      check_rises(start, core_cycle, k == 0 ? '0 : 16'(1) << RX_RESET_LINK,
+                  k == 0 ? "for a fault the rx reset came before" : "for a fault set just before the rx reset");
+      check_fault_record(record, enabled, k == 0 ? "after an rx reset just before a fault" :
+                                                   "after an rx reset just after a fault");
+      if (k == 1) begin
+        write_register(FAULT_LINKS, '1);
+        write_register(IRQ_STATUS, 32'h10);
+        record.clock_edge('0, '1, 1);
+      end
+    end
+
+    // RX_CLK_3 STOPPED AT A FAULT
+    // With its clock stopped the fault of link 13 holds while its quad is
+    // in rx reset. Cleared by software, its bit stays clear until a core
+    // reset gives the held fault a new rise. The next marker header goes
+    // without its marker flag, so that quad 3 has locked again when the
+    // links align.
+    do wait_frame(1, 0, index); while (!model.marker(index + 1));
+    index++;
+    start = core_cycle;
+    inject_mismatch(STOPPED_LINK, index);
+    begin
+      injection_t injection;
+      injection = '{default: 0};
+      injection.marker_flip = 1;
+      for (int l = 0; l < LINKS; l++) inject_at(l, index + 4, 0, injection);
+    end
+    wait_fault_rise(STOPPED_LINK, start, rise);
+    rx_run[3] = 0;
+    record.clock_edge(16'(1) << STOPPED_LINK);
+    wait_core(12);
+    rx_rst_n[3] = 0;
+    check_fault_record(record, enabled, "after link 13 faulted");
+    write_register(FAULT_LINKS, 32'(1) << STOPPED_LINK);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, 16'(1) << STOPPED_LINK, 1);
+    wait_core(40);
+    check_fault_record(record, enabled, "with rx_clk_3 stopped in reset");
+    #(0.1 + $urandom_range(700) / 1000.0);
+    core_rst_n = 0;
+    record.core_reset();
+    wait_core(20);
+    #($urandom_range(800) / 1000.0);
+    core_rst_n = 1;
+    first_core_read(FAULT_LINKS, value);
+    record.clock_edge(16'(1) << STOPPED_LINK);
+    bench_check(value == 32'(record.links),
+                $sformatf("first FAULT_LINKS read after a core reset with rx_clk_3 stopped returned 0x%08h, expected 0x%08h",
+                          value, record.links));
+    expect_register(IRQ_STATUS, 32'h10, 32'h10);
+    write_register(ORBIT_LENGTH, ORBIT);
+    write_register(IRQ_ENABLE, 32'h10);
+    write_register(FAULT_LINKS, 32'(1) << STOPPED_LINK);
+    write_register(IRQ_STATUS, 32'h10);
+    record.clock_edge('0, 16'(1) << STOPPED_LINK, 1);
+    wait_core(100);
+    check_fault_record(record, enabled, "after the core reset with rx_clk_3 stopped in reset");
+    rx_run[3] = 1;
+    repeat (3) @(posedge rx_clk[3]);
+    #(0.4);
+    rx_rst_n[3] = 1;
+    wait_realigned(index, first);
+    bench_check(first == index + 8, $sformatf("event index %0d first after rx_clk_3 stopped, expected the marker at %0d",
+                                               first, index + 8));
+    check_rises(start, core_cycle, 16'(1) << STOPPED_LINK, "with rx_clk_3 stopped in reset", 2);
+    check_fault_record(record, enabled, "after rx_clk_3 ran again");
+    check_healthy();
+  endtask
+
   // MAIN
   initial begin
     int unused;
@@ -1774,6 +2583,8 @@
       "leaders": run_leaders();
       "handshake": run_handshake();
       "test_mode": run_test_mode();
+      "fault_links": run_fault_links();
+      "fault_resets": run_fault_resets();
       default: bench_fail($sformatf("unknown run %s", test));
     endcase
 
