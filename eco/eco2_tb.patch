diff -ruN a/tb/guillemot_tb.sv b/tb/guillemot_tb.sv
--- a/tb/guillemot_tb.sv
+++ b/tb/guillemot_tb.sv
@@ -258,12 +258,17 @@
   longint previous_first_cycle = 0;
   int previous_first_index = -1;
   int figure_from_index = 0;
+  bit core_reset_caught = 0;
   longint period_sum = 0;
   int period_count = 0;
   int readout_max = 0;
   int latency_max = 0;
   int delivered_index [$];
 
+  // A core reset pulse shorter than a core cycle can fall between two
+  // edges, so its falling edge is caught as well.
+  always @(negedge core_rst_n) core_reset_caught = 1;
+
   always @(posedge clk_core) begin
     bit moved;
 
@@ -354,7 +359,8 @@
     if (core_rst_n === 1'b1 && power_up_edges > 0)
       powered_up = 1;
 
-    if (core_rst_n !== 1'b1) begin
+    if (core_rst_n !== 1'b1 || core_reset_caught) begin
+      core_reset_caught = 0;
       reset_hold = 3;
       beat = 0;
       current_index = -1;
@@ -1354,6 +1360,84 @@
                 $sformatf("SCRATCH reads 0x%08h after an hclk reset", rdata));
     wait_delivered(2, 40000);
     check_healthy();
+
+    // SHORT CORE RESETS AT A SCRATCH WRITE
+    // Each pulse starts in the address phase of the write, stepped by
+    // 0.25 ns over one hclk period, and ends before the request rises at the
+    // end of the first data-phase cycle. The request can then reach a core
+    // that has left its reset, while CORE_IN_RESET still rises in time to
+    // end the write with ERROR.
+    for (int k = 0; k < 16; k++) begin
+      real pulse_lengths [4] = '{0.2, 0.9, 1.7, 2.6};
+      real start, length;
+      bit [31:0] value;
+      start = 0.125 + 0.25 * k;
+      length = pulse_lengths[k % 4];
+      value = 32'h5C00_0000 + k;
+      @(posedge hclk);
+      fork
+        begin
+          #(DRIVE_DELAY);
+          master.transfer(1, SCRATCH, 3'd2, value, rdata, error, cycles, aborted);
+        end
+        begin
+          #(start);
+          core_rst_n = 0;
+          #(length);
+          core_rst_n = 1;
+        end
+      join
+      wait_bridge_ready();
+      read_register(SCRATCH, rdata);
+      bench_check(rdata == (error ? 32'h0 : value),
+                  $sformatf("SCRATCH reads 0x%08h after a write answered %s, with a %0.1f ns core reset from %0.3f ns after the edge that opens the address phase, expected 0x%08h",
+                            rdata, error ? "ERROR" : "OKAY", length, start, error ? 32'h0 : value));
+    end
+
+    // ACCESS AS CORE_IN_RESET FALLS
+    // After a long core reset a SCRATCH write follows at once when
+    // BRIDGE_STATUS, read back to back, shows the flag low. Then a write and
+    // a read are placed with their address phase at the fifth hclk edge
+    // after core_rst_n rises, the first at which the slave finds the flag
+    // low. A hold of the request edge detector that outlasts the flag would
+    // leave them unanswered, which the master reports as a transfer that
+    // never completed.
+    for (int k = 0; k < 3; k++) begin
+      bit [15:0] address;
+      bit [31:0] value;
+      int polls;
+      address = k < 2 ? SCRATCH : EVENT_COUNT;
+      value = 32'h5CA1_AB10 + k;
+      wait_core(20);
+      #($urandom_range(900) / 1000.0);
+      core_rst_n = 0;
+      wait_core(60);
+      @(posedge hclk);
+      #(0.5 + $urandom_range(3000) / 1000.0);
+      core_rst_n = 1;
+      if (k == 0) begin
+        polls = 0;
+        @(posedge hclk);
+        #(DRIVE_DELAY);
+        do begin
+          master.transfer(0, BRIDGE_STATUS, 3'd2, '0, rdata, error, cycles, aborted);
+          polls++;
+          bench_check(!error && polls < 20, "BRIDGE_STATUS.CORE_IN_RESET did not fall after a long core reset");
+        end while (rdata[0]);
+      end else begin
+        repeat (4) @(posedge hclk);
+        #(DRIVE_DELAY);
+      end
+      master.transfer(k < 2, address, 3'd2, value, rdata, error, cycles, aborted);
+      bench_check(!error, $sformatf("%s of 0x%04h as CORE_IN_RESET fell answered ERROR", k < 2 ? "write" : "read",
+                                    address));
+      master.check_access_time(address, cycles);
+      if (k < 2) expect_register(SCRATCH, '1, value);
+    end
+    write_register(ORBIT_LENGTH, ORBIT);
+    wait_delivered(2, 40000);
+    check_healthy();
+
     run_fault_resets();
   endtask
 
diff -ruN a/tb/reset_window_tb.sv b/tb/reset_window_tb.sv
--- a/tb/reset_window_tb.sv
+++ b/tb/reset_window_tb.sv
@@ -0,0 +1,443 @@
+`timescale 1ns/1ps
+
+module reset_window_tb;
+
+  import bench_report_pkg::*;
+
+  // REGISTER MAP
+  localparam bit [15:0] BRIDGE_STATUS = 16'h0004;
+  localparam bit [15:0] SCRATCH = 16'h001C;
+  localparam bit [31:0] SCRATCH_RESET = 32'h0;
+
+  // BUS LIMITS
+  localparam real DRIVE_DELAY = 0.5;
+  localparam int CORE_ACCESS_LIMIT = 12;      // data-phase cycles
+  localparam int HANG_LIMIT = 60;             // data-phase cycles
+  localparam int FLAG_EDGES = 4;              // CORE_IN_RESET high until this hclk edge after core_rst_n rises
+  localparam int POLL_LIMIT = 20;
+
+  // SWEEP
+  localparam int PHASES = 16;
+  localparam real FIRST_PHASE = 0.125;
+  localparam real PHASE_STEP = 0.25;
+  localparam int LENGTHS = 12;
+  localparam real LENGTH_NS [LENGTHS] = '{0.2, 0.5, 1.0, 1.5, 2.0, 3.0, 4.5, 6.0, 8.0, 12.0, 16.0, 100.0};
+
+  // RUN OPTIONS
+  string mode = "functional";
+  real core_period = 0.891;
+  real hclk_period = 4.0;
+  real rx_period;
+  real watchdog_us = 2000.0;
+
+  // CLOCKS
+  bit clocks_started = 0;
+  logic clk_core = 0;
+  logic hclk = 0;
+  logic [3:0] rx_clk = '0;
+
+  // RESETS
+  logic core_rst_n = 0;
+  logic hresetn = 0;
+  logic [3:0] rx_rst_n = '0;
+  logic test_mode = 0;
+
+  // PORTS
+  ahb_bus bus (.hclk(hclk), .hresetn(hresetn));
+  logic ring_valid;
+  logic [511:0] ring_data;
+  logic [5:0] ring_step;
+  logic ring_half;
+  logic ring_last;
+  logic [11:0] ring_crossing;
+  logic irq;
+  logic [59:0] scan_out;
+
+  // The links stay idle, because only the register path is swept.
+  guillemot_cti dut (
+    .clk_core      (clk_core),
+    .rx_clk_0      (rx_clk[0]),
+    .rx_clk_1      (rx_clk[1]),
+    .rx_clk_2      (rx_clk[2]),
+    .rx_clk_3      (rx_clk[3]),
+    .hclk          (hclk),
+    .core_rst_n    (core_rst_n),
+    .rx_rst_n_0    (rx_rst_n[0]),
+    .rx_rst_n_1    (rx_rst_n[1]),
+    .rx_rst_n_2    (rx_rst_n[2]),
+    .rx_rst_n_3    (rx_rst_n[3]),
+    .hresetn       (hresetn),
+    .rx_data_0     (264'd0),
+    .rx_data_1     (264'd0),
+    .rx_data_2     (264'd0),
+    .rx_data_3     (264'd0),
+    .ring_valid    (ring_valid),
+    .ring_ready    (1'b1),
+    .ring_data     (ring_data),
+    .ring_step     (ring_step),
+    .ring_half     (ring_half),
+    .ring_last     (ring_last),
+    .ring_crossing (ring_crossing),
+    .hsel          (bus.hsel),
+    .haddr         (bus.haddr),
+    .htrans        (bus.htrans),
+    .hwrite        (bus.hwrite),
+    .hsize         (bus.hsize),
+    .hwdata        (bus.hwdata),
+    .hready        (bus.hreadyout),
+    .hreadyout     (bus.hreadyout),
+    .hresp         (bus.hresp),
+    .hrdata        (bus.hrdata),
+    .irq           (irq),
+    .crossing_zero (1'b0),
+    .scan_en       (1'b0),
+    .test_mode     (test_mode),
+    .scan_in       (60'd0),
+    .scan_out      (scan_out)
+  );
+
+  // CLOCK GENERATION
+  // Edges are placed from absolute times, as in the top-level testbench.
+  initial begin
+    longint edges;
+    real start;
+    wait (clocks_started);
+    start = $realtime;
+    edges = 0;
+    forever begin
+      edges++;
+      #(start + edges * core_period / 2.0 - $realtime);
+      clk_core = ~clk_core;
+    end
+  end
+
+  initial begin
+    longint edges;
+    real start;
+    wait (clocks_started);
+    #(1.3);
+    start = $realtime;
+    edges = 0;
+    forever begin
+      edges++;
+      #(start + edges * hclk_period / 2.0 - $realtime);
+      hclk = ~hclk;
+    end
+  end
+
+  for (genvar q = 0; q < 4; q++) begin : g_quad
+    initial begin
+      longint edges;
+      real start;
+      wait (clocks_started);
+      #(0.37 * (q + 1));
+      start = $realtime;
+      edges = 0;
+      forever begin
+        edges++;
+        #(start + edges * rx_period / 2.0 - $realtime);
+        rx_clk[q] = ~rx_clk[q];
+      end
+    end
+  end
+
+  // BUS TRANSFER
+  // As the top-level testbench's master, but a hang or a broken response is
+  // returned to the caller, so that the sweep goes on and reports every
+  // failing point. The caller must be just after an hclk edge.
+  typedef enum {OKAY, ERROR, HANG, BROKEN} response_t;
+
+  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
+                          output bit [31:0] rdata, output response_t response, output int cycles);
+    bit error;
+    rdata = '0;
+    error = 0;
+    cycles = 0;
+    response = HANG;
+
+    // ADDRESS PHASE
+    bus.hsel = 1;
+    bus.htrans = 2'b10;
+    bus.haddr = address;
+    bus.hwrite = write;
+    bus.hsize = 3'd2;
+    @(posedge hclk);
+    if (!bus.hreadyout) response = BROKEN;
+    #(DRIVE_DELAY);
+    bus.hsel = 0;
+    bus.htrans = 2'b00;
+    bus.haddr = 16'($urandom);
+    bus.hwrite = 1'($urandom);
+    bus.hwdata = wdata;
+    if (response == BROKEN) return;
+
+    // DATA PHASE
+    while (cycles < HANG_LIMIT) begin
+      @(posedge hclk);
+      cycles++;
+      if (bus.hreadyout) begin
+        rdata = bus.hrdata;
+        response = bus.hresp != error ? BROKEN : error ? ERROR : OKAY;
+        break;
+      end
+      if (error) begin
+        response = BROKEN;
+        break;
+      end
+      error = bus.hresp;
+      if (cycles == 1) begin
+        #(DRIVE_DELAY);
+        bus.hwdata = ~wdata;
+      end
+    end
+    #(DRIVE_DELAY);
+  endtask
+
+  // After a hang both the slave and the core are reset, so that the next
+  // trial starts from a quiet bus.
+  task automatic recover();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 0;
+    core_rst_n = 0;
+    repeat (4) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1;
+    core_rst_n = 1;
+    repeat (2 * FLAG_EDGES) @(posedge hclk);
+    #(DRIVE_DELAY);
+  endtask
+
+  // ONE TRIAL
+  // The pulse starts phase ns after hclk edge 0, and the write has its
+  // address phase sampled at hclk edge address_edge. The marks are those
+  // printed with the table.
+  typedef struct {
+    byte mark;
+    bit accepted;
+    string note;
+  } trial_t;
+
+  int failures = 0;
+  int trials = 0;
+
+  function automatic bit failed(byte mark);
+    return !(mark inside {"e", "o"});
+  endfunction
+
+  task automatic trial(input real phase, input real length, input int address_edge, input bit [31:0] value,
+                       output trial_t result);
+    bit [31:0] rdata, status;
+    response_t response, check;
+    int cycles, check_cycles, polls;
+
+    trials++;
+    result.accepted = 0;
+    result.note = "";
+    repeat (2) @(posedge hclk);
+
+    // Edge 0 is the next hclk edge.
+    fork
+      begin
+        #(hclk_period + phase);
+        core_rst_n = 0;
+        #(length);
+        core_rst_n = 1;
+      end
+      begin
+        repeat (address_edge) @(posedge hclk);
+        #(DRIVE_DELAY);
+        transfer(1, SCRATCH, value, rdata, response, cycles);
+      end
+    join
+
+    if (response == HANG || response == BROKEN) begin
+      result.mark = response == HANG ? "H" : "x";
+      result.note = response == HANG ? $sformatf("never ended within %0d cycles", HANG_LIMIT)
+                                     : "broken response";
+      recover();
+      return;
+    end
+
+    // READ BACK
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    polls = 0;
+    do begin
+      transfer(0, BRIDGE_STATUS, '0, status, check, check_cycles);
+      polls++;
+    end while (check == OKAY && status[0] && polls < POLL_LIMIT);
+    if (check == OKAY && !status[0]) transfer(0, SCRATCH, '0, rdata, check, check_cycles);
+    if (check != OKAY) begin
+      result.mark = "x";
+      result.note = $sformatf("read back after the write answered %s", check.name());
+      recover();
+      return;
+    end
+
+    // Every write has a value of its own. In test mode a pulse that meets
+    // no clk_core edge leaves the core as it was, so SCRATCH can keep the
+    // value of an earlier write.
+    result.accepted = response == OKAY;
+    if (cycles > CORE_ACCESS_LIMIT)
+      result.mark = "x";
+    else if (response == OKAY)
+      result.mark = rdata == value ? "o" : "x";
+    else if (rdata == value)
+      result.mark = "P";
+    else
+      result.mark = rdata == SCRATCH_RESET || mode == "test" ? "e" : "x";
+    result.note = $sformatf("answered %s after %0d cycles, and SCRATCH then read 0x%08h", response.name(), cycles,
+                            rdata);
+  endtask
+
+  task automatic report(real phase, real length, int address_edge, trial_t result);
+    if (!failed(result.mark)) return;
+    failures++;
+    $display("point %0.1f ns at phase %0.3f ns fails: write at hclk edge %0d %s", length, phase, address_edge,
+             result.note);
+  endtask
+
+  // ONE POINT
+  // Edge 0 is the last hclk edge before the pulse. In functional mode the
+  // write at edge 1 is the lower end, the latest start for which the slave
+  // still raises a request, because the slave sees CORE_IN_RESET from
+  // edge 3 on. The write at edge 0 raises its request a cycle earlier.
+  //
+  // The upper end is found by moving a write one hclk edge at a time from
+  // the first edge after the pulse, each with a pulse of its own, until one
+  // is answered OKAY. CORE_IN_RESET stays high for four hclk cycles after
+  // core_rst_n rises, so a write must be taken by the fifth edge.
+  //
+  // In test mode the reset synchronizers are bypassed, and every write must
+  // behave as in release 1.0: it ends, a write answered OKAY is performed
+  // and one answered ERROR is not. A pulse with no hclk edge in it never
+  // raises CORE_IN_RESET, so the first write after it must be performed and
+  // answered OKAY. Test mode makes no write that the pulse overlaps, because
+  // release 1.0 itself loses the request of such a write when the pulse
+  // ends less than a core cycle before the request rises, and the bus hangs.
+  task automatic point(int length_index, int phase_index, output string entry);
+    real phase, length;
+    int first_after, last_edge, taken_edge;
+    byte lower [2];
+    byte upper;
+    trial_t result;
+
+    phase = FIRST_PHASE + PHASE_STEP * phase_index;
+    length = LENGTH_NS[length_index];
+    first_after = int'($floor((phase + length) / hclk_period)) + 1;
+    last_edge = first_after + FLAG_EDGES;
+    lower = '{"-", "-"};
+
+    // LOWER END
+    if (mode == "functional") begin
+      for (int edge_number = 0; edge_number < 2; edge_number++) begin
+        trial(phase, length, edge_number, 32'hA500_0000 | (length_index << 16) | (phase_index << 8) | edge_number,
+              result);
+        lower[edge_number] = result.mark;
+        report(phase, length, edge_number, result);
+      end
+    end
+
+    // UPPER END
+    taken_edge = -1;
+    upper = "-";
+    for (int edge_number = mode == "functional" && first_after < 2 ? 2 : first_after;
+         edge_number <= last_edge; edge_number++) begin
+      trial(phase, length, edge_number, 32'hA500_0000 | (length_index << 16) | (phase_index << 8) | edge_number,
+            result);
+      report(phase, length, edge_number, result);
+      if (failed(result.mark)) begin
+        upper = result.mark;
+        break;
+      end
+      if (mode == "test" && first_after == 1 && !result.accepted) begin
+        failures++;
+        upper = "x";
+        $display("point %0.1f ns at phase %0.3f ns fails: the first write after the pulse answered ERROR in test mode",
+                 length, phase);
+        break;
+      end
+      if (result.accepted) begin
+        taken_edge = edge_number;
+        break;
+      end
+    end
+    if (taken_edge >= 0) begin
+      upper = byte'("0") + byte'(taken_edge - first_after + 1);
+    end else if (upper == "-") begin
+      failures++;
+      $display("point %0.1f ns at phase %0.3f ns fails: no write taken up to hclk edge %0d", length, phase, last_edge);
+    end
+
+    entry = $sformatf("%c%c%c", lower[0], lower[1], upper);
+  endtask
+
+  // SWEEP
+  task automatic sweep();
+    string header, row, entry;
+
+    $display("reset window sweep, %s mode, clk_core %0.3f ns, hclk %0.1f ns", mode, core_period, hclk_period);
+    $display("Each entry gives the writes at hclk edges 0 and 1 (lower end), then the hclk edge after");
+    $display("core_rst_n rises at which the first write was taken (upper end). Marks are e for ERROR and");
+    $display("not performed, o for OKAY and performed, P for ERROR but performed, H for a hang, x for any");
+    $display("other failure and - for no write.");
+    header = "length ns | phase ns";
+    for (int p = 0; p < PHASES; p++) header = {header, $sformatf(" %5.3f", FIRST_PHASE + PHASE_STEP * p)};
+    $display("%s", header);
+    for (int l = 0; l < LENGTHS; l++) begin
+      row = $sformatf("%9.1f |         ", LENGTH_NS[l]);
+      for (int p = 0; p < PHASES; p++) begin
+        point(l, p, entry);
+        row = {row, $sformatf("   %s", entry)};
+      end
+      $display("%s", row);
+    end
+  endtask
+
+  // START-UP
+  task automatic reset_all();
+    core_rst_n = 0;
+    hresetn = 0;
+    rx_rst_n = '0;
+    clocks_started = 1;
+    #(30.0);
+    rx_rst_n = '1;
+    #(1.1);
+    hresetn = 1;
+    #(0.7);
+    core_rst_n = 1;
+    repeat (2 * FLAG_EDGES) @(posedge hclk);
+  endtask
+
+  // MAIN
+  initial begin
+    int unused;
+    if ($value$plusargs("mode=%s", mode)) ;
+    if ($value$plusargs("period_ns=%f", core_period)) ;
+    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
+    unused = $urandom(1);
+    rx_period = core_period * 28.0 / 10.0;
+    if (mode == "test") test_mode = 1;
+    else if (mode != "functional") bench_fail($sformatf("unknown mode %s", mode));
+
+    reset_all();
+    sweep();
+
+    $display("%0d trials, %0d failures", trials, failures);
+    if (failures > 0) begin
+      bench_fail($sformatf("%0d failures in the reset window sweep, %s mode", failures, mode));
+    end else begin
+      $display("BENCH PASS");
+      $finish;
+    end
+  end
+
+  // WATCHDOG
+  initial begin
+    #(1.0);
+    #(watchdog_us * 1000.0);
+    bench_fail($sformatf("watchdog after %0.1f us", watchdog_us));
+  end
+
+endmodule
