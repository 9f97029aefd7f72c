`timescale 1ns/1ps

module guillemot_tb;

  import guillemot_model_pkg::*;
  import link_transmitter_pkg::*;
  import bench_report_pkg::*;
  import ahb_master_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] BRIDGE_STATUS = 16'h0004;
  localparam bit [15:0] CONTROL = 16'h0010;
  localparam bit [15:0] ORBIT_LENGTH = 16'h0014;
  localparam bit [15:0] STATUS = 16'h0018;
  localparam bit [15:0] SCRATCH = 16'h001C;
  localparam bit [15:0] EVENT_COUNT = 16'h0020;
  localparam bit [15:0] SKIP_COUNT = 16'h0024;
  localparam bit [15:0] DROP_COUNT = 16'h0028;
  localparam bit [15:0] REALIGN_COUNT = 16'h002C;
  localparam bit [15:0] CROSSING = 16'h0030;
  localparam bit [15:0] ALIGN_INFO = 16'h0034;
  localparam bit [15:0] IRQ_STATUS = 16'h0038;
  localparam bit [15:0] IRQ_ENABLE = 16'h003C;
  localparam bit [15:0] MARKER_EVENT = 16'h0040;

  localparam bit [15:0] LINK_STATUS = 16'h0;
  localparam bit [15:0] LINK_ERRORS = 16'h4;
  localparam bit [15:0] LINK_PRBS = 16'h8;
  localparam bit [15:0] LINK_EVENTS = 16'hC;

  localparam bit [31:0] ID_VALUE = 32'h4743_5449;
  localparam int ORBIT_RESET = 3564;
  localparam int ORBIT = 24;                  // four events an orbit
  localparam int CROSSING_CYCLES = 28;

  function automatic bit [15:0] part_register(int partition, int offset);
    return 16'h1000 + 16'(partition * 'h100 + offset);
  endfunction

  function automatic bit [15:0] link_register(int link, bit [15:0] offset);
    return 16'h1010 + 16'((link / 4) * 'h100 + (link % 4) * 'h10) + offset;
  endfunction

  // RUN OPTIONS
  string test = "workload";
  int seed = 1;
  real core_period = 0.891;
  real rx_period;
  real hclk_period = 4.0;
  real watchdog_us = 60.0;
  int stall_skew_blocks = 47;

  // CLOCKS
  bit clocks_started = 0;
  logic clk_core = 0;
  logic hclk = 0;
  logic [3:0] rx_free = '0;
  logic [3:0] rx_run = '1;
  logic [3:0] rx_gate = '1;
  real rx_phase [4];
  wire [3:0] rx_clk = rx_free & rx_gate;

  // RESETS
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic [3:0] rx_rst_n = '0;

  // LINKS
  guillemot_model model;
  link_transmitter tx [LINKS];
  logic [263:0] rx_data [4];

  // RING PORT
  logic ring_valid;
  logic ring_ready = 0;
  logic [511:0] ring_data;
  logic [5:0] ring_step;
  logic ring_half;
  logic ring_last;
  logic [11:0] ring_crossing;

  // AHB
  ahb_bus bus (.hclk(hclk), .hresetn(hresetn));
  ahb_master master;
  logic irq;

  // OTHER PORTS
  logic crossing_zero = 0;
  logic [59:0] scan_out;

  guillemot_cti dut (
    .clk_core      (clk_core),
    .rx_clk_0      (rx_clk[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_clk_3      (rx_clk[3]),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .hresetn       (hresetn),
    .rx_data_0     (rx_data[0]),
    .rx_data_1     (rx_data[1]),
    .rx_data_2     (rx_data[2]),
    .rx_data_3     (rx_data[3]),
    .ring_valid    (ring_valid),
    .ring_ready    (ring_ready),
    .ring_data     (ring_data),
    .ring_step     (ring_step),
    .ring_half     (ring_half),
    .ring_last     (ring_last),
    .ring_crossing (ring_crossing),
    .hsel          (bus.hsel),
    .haddr         (bus.haddr),
    .htrans        (bus.htrans),
    .hwrite        (bus.hwrite),
    .hsize         (bus.hsize),
    .hwdata        (bus.hwdata),
    .hready        (bus.hreadyout),
    .hreadyout     (bus.hreadyout),
    .hresp         (bus.hresp),
    .hrdata        (bus.hrdata),
    .irq           (irq),
    .crossing_zero (crossing_zero),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (60'd0),
    .scan_out      (scan_out)
  );


  // CLOCK GENERATION
  // Edges are placed from absolute times so that the 28:10 ratio of
  // clk_core and rx_clk holds without drift after rounding to picoseconds.
  initial begin
    longint edges;
    real start;
    wait (clocks_started);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint edges;
    real start;
    wait (clocks_started);
    #(1.3);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * hclk_period / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad

    initial begin
      longint edges;
      real start;
      rx_data[q] = '0;
      wait (clocks_started);
      #(rx_phase[q]);
      start = $realtime;
      edges = 0;
      forever begin
        edges++;
        #(start + edges * rx_period / 2.0 - $realtime);
        rx_free[q] = ~rx_free[q];
      end
    end

    // rx_clk_N is gated while low, so a stopped clock has no short pulse.
    always @(negedge rx_free[q]) rx_gate[q] <= rx_run[q];

    // The transmitters follow the free-running clock, so a stopped rx_clk
    // loses blocks instead of delaying the quad against the others.
    always @(posedge rx_free[q]) begin
      bit [263:0] word;
      real capture_time;
      capture_time = $realtime + rx_period / 2.0;
      for (int l = 0; l < 4; l++) word[66*l +: 66] = tx[4*q + l].next_word(capture_time);
      #(0.15 + 0.85 * real'($urandom_range(1000)) / 1000.0);
      rx_data[q] = word;
    end

  end

  // CORE CYCLE COUNT AND CROSSING STROBE
  longint core_cycle = 0;
  int crossing_phase = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    #(0.1);
    crossing_zero = crossing_phase == 0;
    crossing_phase = (crossing_phase + 1) % (ORBIT * CROSSING_CYCLES);
  end

  // CLUSTER-FINDER SINK
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_hold = 0;

  always @(posedge clk_core) begin
    #(0.1 + 0.3 * real'($urandom_range(100)) / 100.0);
    case (ready_mode)
      READY_HIGH: ring_ready = 1;
      READY_LOW: ring_ready = 0;
      READY_RANDOM: begin
        if (ready_hold == 0) begin
          ring_ready = 1'($urandom);
          ready_hold = $urandom_range(1, ring_ready ? 40 : 120);
        end
        ready_hold--;
      end
    endcase
  end

  // RING MONITOR
  int beat = 0;
  int current_index = -1;
  int last_index = -1;
  int first_index = -1;
  int delivered = 0;
  int delivered_epoch = 0;
  int gaps = 0;
  int reset_hold = 0;
  bit previous_valid = 0;
  bit previous_moved = 0;
  bit [511:0] held_data;
  bit [5:0] held_step;
  bit held_half;
  bit held_last;
  bit [11:0] held_crossing;
  real offer_time = 0.0;
  longint first_beat_cycle = 0;
  longint previous_first_cycle = 0;
  int previous_first_index = -1;
  int figure_from_index = 0;
  longint period_sum = 0;
  int period_count = 0;
  int readout_max = 0;
  int latency_max = 0;
  int delivered_index [$];

  always @(posedge clk_core) begin
    bit moved;

    moved = ring_valid === 1'b1 && ring_ready === 1'b1;

    if (reset_hold > 0) begin
      if (ring_valid !== 1'b0)
        bench_fail("ring_valid is high while the core is in reset");
      moved = 0;
    end else if (previous_valid && !previous_moved) begin
      if (ring_valid !== 1'b1)
        bench_fail("ring_valid fell before its beat moved");
      if (ring_data !== held_data || ring_step !== held_step || ring_half !== held_half ||
          ring_last !== held_last || ring_crossing !== held_crossing)
        bench_fail($sformatf("ring outputs changed while the beat of step %0d half %0d was held",
                             held_step, held_half));
    end else if (reset_hold == 0 && core_rst_n === 1'b1 && ring_valid !== 1'b0 && ring_valid !== 1'b1) begin
      bench_fail("ring_valid is unknown");
    end

    if (ring_valid === 1'b1 && (!previous_valid || previous_moved))
      offer_time = $realtime - core_period;

    if (moved) begin
      string mismatch;

      if (beat == 0) begin
        int index;
        if (!model.known_event(ring_data[63:0], index))
          bench_fail($sformatf("beat step %0d half %0d starts no event that was sent (sector 0 = 0x%016h)",
                               ring_step, ring_half, ring_data[63:0]));
        if (index <= last_index)
          bench_fail($sformatf("event index %0d (number 0x%04h) delivered after index %0d",
                               index, model.event_number(index), last_index));
        if (last_index >= 0) gaps += index - last_index - 1;
        if (first_index < 0) first_index = index;
        current_index = index;
        last_index = index;
        first_beat_cycle = core_cycle;

        if (index >= figure_from_index) begin
          if (previous_first_index == index - 1) begin
            period_sum += first_beat_cycle - previous_first_cycle;
            period_count++;
          end
          if (model.last_capture.exists(index)) begin
            int latency;
            latency = int'($ceil((offer_time - model.last_capture[index]) / core_period - 0.001));
            if (latency > latency_max) latency_max = latency;
          end
        end
        previous_first_index = index;
        previous_first_cycle = first_beat_cycle;
      end

      mismatch = model.check_beat(current_index, beat, ring_data, ring_step, ring_half, ring_last,
                                  ring_crossing);
      if (mismatch != "") bench_fail(mismatch);
      beat++;

      if (beat == BEATS) begin
        int readout;
        readout = int'(core_cycle - first_beat_cycle + 1);
        if (current_index >= figure_from_index && readout > readout_max) readout_max = readout;
        delivered++;
        delivered_epoch++;
        delivered_index.push_back(current_index);
        $display("%0.1f ns: event 0x%04h (index %0d) crossing %0d delivered",
                 $realtime, model.event_number(current_index), current_index, model.crossing(current_index));
        beat = 0;
      end
    end

    previous_valid = reset_hold == 0 && ring_valid === 1'b1;
    previous_moved = moved;
    held_data = ring_data;
    held_step = ring_step;
    held_half = ring_half;
    held_last = ring_last;
    held_crossing = ring_crossing;

    // Outputs launched up to the second edge after core_rst_n rises are
    // still under reset, hence three edges of hold.
    if (core_rst_n !== 1'b1) begin
      reset_hold = 3;
      beat = 0;
      current_index = -1;
      delivered_epoch = 0;
    end else if (reset_hold > 0) begin
      reset_hold--;
    end
  end

  // AHB ACCESS
  task automatic ahb(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                     output bit [31:0] rdata, output bit error, output int cycles);
    master.access(write, address, wdata, rdata, error, cycles);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] value);
    master.read_register(address, value);
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] value);
    master.write_register(address, value);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] expected);
    master.expect_register(address, mask, expected);
  endtask

  task automatic expect_error(bit write, bit [15:0] address, bit [2:0] size);
    master.expect_error(write, address, size);
  endtask

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_delivered(int count, int timeout_cycles = 20000);
    int target;
    longint limit;
    target = delivered + count;
    limit = core_cycle + timeout_cycles;
    while (delivered < target) begin
      @(posedge clk_core);
      if (core_cycle > limit)
        bench_fail($sformatf("%0d events expected within %0d core cycles, %0d arrived",
                             count, timeout_cycles, count - (target - delivered)));
    end
  endtask

  // Waits until link 0 is about to send the given frame position of an
  // event, counted from the event being sent now.
  task automatic wait_frame(int events_ahead, int position, output int index);
    longint block;
    index = tx[0].current_index() + events_ahead;
    block = tx[0].block_of(index, position);
    while (tx[0].block_count < block) @(posedge rx_free[0]);
  endtask

  // COUNTERS
  typedef struct {
    bit [31:0] events;
    bit [31:0] skips;
    bit [31:0] drops;
    bit [31:0] realigns;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    read_register(EVENT_COUNT, counters.events);
    read_register(SKIP_COUNT, counters.skips);
    read_register(DROP_COUNT, counters.drops);
    read_register(REALIGN_COUNT, counters.realigns);
  endtask

  task automatic read_link(input int link, input bit [15:0] offset, output bit [31:0] value);
    read_register(link_register(link, offset), value);
  endtask

  // HEALTHY LINKS
  task automatic check_healthy();
    expect_register(STATUS, 32'hFFFF_0003, 32'hFFFF_0001);
    for (int p = 0; p < 4; p++) expect_register(part_register(p, 4), 32'h0000_FFFF, 32'h0000_0FF0);
    for (int l = 0; l < LINKS; l++) expect_register(link_register(l, LINK_STATUS), 32'h7F, 32'h03);
  endtask

  // SETUP
  task automatic build_links(int max_skew_blocks, bit full_skew, bit near_wrap = 0);
    int early, late;
    model = new();
    model.orbit_length = ORBIT;
    model.first_event_number = near_wrap ? 16'hFFF8 : 16'($urandom);
    model.first_crossing = 6 * $urandom_range(ORBIT / 6 - 1);
    early = $urandom_range(LINKS - 1);
    late = (early + 1 + $urandom_range(LINKS - 2)) % LINKS;
    for (int l = 0; l < LINKS; l++) begin
      int skew;
      skew = max_skew_blocks == 0 ? 0 : $urandom_range(max_skew_blocks);
      if (full_skew) skew = l == early ? 0 : l == late ? max_skew_blocks : skew;
      tx[l] = new(l, model, $urandom_range(65), skew, 24);
    end
    for (int q = 0; q < 4; q++) rx_phase[q] = rx_period * real'($urandom_range(999)) / 1000.0;
    $display("links: first event 0x%04h, first crossing %0d, skew up to %0d blocks",
             model.first_event_number, model.first_crossing, max_skew_blocks);
  endtask

  task automatic reset_all();
    int order [$] = '{0, 1, 2, 3, 4, 5};
    order.shuffle();
    core_rst_n = 0;
    hresetn = 0;
    rx_rst_n = '0;
    clocks_started = 1;
    #(30.0);
    for (int k = 0; k < 6; k++) begin
      int pick;
      pick = order.pop_front();
      #($urandom_range(2000) / 1000.0);
      if (pick < 4) rx_rst_n[pick] = 1;
      else if (pick == 4) core_rst_n = 1;
      else hresetn = 1;
    end
    #(6.0);
  endtask

  task automatic bring_up();
    reset_all();
    expect_register(ID, '1, ID_VALUE);
    write_register(ORBIT_LENGTH, ORBIT);
    wait_delivered(1, 30000);
    bench_check(model.marker(first_index),
                $sformatf("first event after alignment (index %0d) is not an orbit-marker event", first_index));
  endtask

  task automatic wait_bridge_ready();
    bit [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(BRIDGE_STATUS, value);
      tries++;
      bench_check(tries < 400, "BRIDGE_STATUS.CORE_IN_RESET never fell");
    end while (value[0]);
  endtask

  // RUNS
  task automatic run_workload();
    bit [31:0] value;
    counters_t counters;
    int figure_events;

    build_links(0, 0, 1);
    bring_up();
    figure_from_index = first_index + 2;

    expect_register(MARKER_EVENT, 32'hFFFF, 32'(model.event_number(first_index)));
    expect_register(ALIGN_INFO, 32'h0000_0FFF, 32'h0);
    read_register(ALIGN_INFO, value);
    bench_check(value[27:16] < ORBIT, $sformatf("ALIGN_INFO local crossing %0d", value[27:16]));
    expect_register(IRQ_STATUS, 32'h1, 32'h1);
    check_healthy();
    for (int l = 0; l < LINKS; l++) begin
      expect_register(link_register(l, LINK_ERRORS), '1, 0);
      expect_register(link_register(l, LINK_PRBS), '1, 0);
      read_link(l, LINK_EVENTS, value);
      bench_check(value[31:16] == 0 && value[15:0] != 0,
                  $sformatf("link %0d LINK_EVENTS reads 0x%08h", l, value));
    end

    wait_delivered(4);
    read_counters(counters);
    bench_check(counters.skips == 0 && counters.drops == 0,
                $sformatf("SKIP_COUNT %0d and DROP_COUNT %0d in a clean run", counters.skips, counters.drops));
    bench_check(counters.events >= delivered_epoch && counters.events <= delivered_epoch + 2,
                $sformatf("EVENT_COUNT %0d with %0d events delivered", counters.events, delivered_epoch));
    bench_check(gaps == 0, $sformatf("%0d events missing at full rate", gaps));

    figure_events = delivered - (figure_from_index - first_index);
    bench_check(period_count >= 4, "too few events for the figures");
    $display("FIGURE event_period_cycles %0d", int'((period_sum + period_count / 2) / period_count));
    $display("FIGURE readout_cycles %0d", readout_max);
    $display("FIGURE event_latency_cycles %0d", latency_max);
    $display("figures over %0d events", figure_events);
  endtask

  // Stall phases are framed by phases with ring_ready high so that every
  // skip lies between two delivered events when the counters are read.
  task automatic check_skips(counters_t baseline, int gaps_before);
    counters_t after;
    read_counters(after);
    bench_check(after.realigns == baseline.realigns && after.drops == baseline.drops,
                $sformatf("realignments %0d to %0d, drops %0d to %0d under back-pressure alone",
                          baseline.realigns, after.realigns, baseline.drops, after.drops));
    bench_check(after.skips - baseline.skips == gaps - gaps_before,
                $sformatf("SKIP_COUNT rose by %0d, %0d events missing at the ring port",
                          after.skips - baseline.skips, gaps - gaps_before));
    $display("%0d events skipped", after.skips - baseline.skips);
  endtask

  task automatic run_stalls();
    counters_t baseline;
    int gaps_before;

    build_links(stall_skew_blocks, 0);
    bring_up();
    wait_delivered(2);
    read_counters(baseline);
    gaps_before = gaps;

    ready_mode = READY_RANDOM;
    wait_core(168 * 16);
    ready_mode = READY_HIGH;
    wait_delivered(4);
    check_skips(baseline, gaps_before);
    check_healthy();
  endtask

  task automatic run_skew();
    counters_t baseline;
    int gaps_before;
    int before_stall;

    build_links(47, 1);
    bring_up();
    wait_delivered(2);
    check_healthy();
    read_counters(baseline);
    gaps_before = gaps;

    // SHORT STALL
    ready_mode = READY_LOW;
    wait_core(100);
    ready_mode = READY_HIGH;
    wait_delivered(4);
    check_skips(baseline, gaps_before);

    // LONG STALL
    read_counters(baseline);
    gaps_before = gaps;
    before_stall = delivered;
    ready_mode = READY_LOW;
    wait_core(10000);
    bench_check(delivered <= before_stall + 1, "events moved while ring_ready was low");
    ready_mode = READY_HIGH;
    wait_delivered(5);
    check_skips(baseline, gaps_before);
    bench_check(gaps - gaps_before > 40, $sformatf("only %0d events skipped in 10,000 cycles", gaps - gaps_before));
    check_healthy();
  endtask

  task automatic inject_at(int link, int index, int position, injection_t injection);
    tx[link].inject(tx[link].block_of(index, position), injection);
  endtask

  task automatic run_errors();
    counters_t baseline, after;
    bit [31:0] errors_before [LINKS];
    bit [31:0] events_before [LINKS];
    bit [31:0] prbs_before [LINKS];
    bit [31:0] value;
    injection_t injection;
    int index;
    int header_before [LINKS];
    int crc_before [LINKS];
    int block_before [LINKS];

    build_links(0, 0);
    bring_up();
    wait_delivered(1);
    read_counters(baseline);
    for (int l = 0; l < LINKS; l++) begin
      read_link(l, LINK_ERRORS, errors_before[l]);
      read_link(l, LINK_EVENTS, events_before[l]);
      read_link(l, LINK_PRBS, prbs_before[l]);
      header_before[l] = model.header_errors[l];
      crc_before[l] = model.crc_errors[l];
      block_before[l] = model.block_errors[l];
    end

    // DAMAGED HEADER ON LINK 9
    wait_frame(1, 30, index);
    index++;
    injection = '{default: 0};
    injection.type_flip = 8'h01;
    inject_at(9, index, 0, injection);

    // INVALID SYNC HEADERS
    injection = '{default: 0};
    injection.sync_flip = 2'b01;
    inject_at(3, index + 1, 12, injection);
    inject_at(3, index + 2, 40, injection);
    inject_at(3, index + 3, 59, injection);
    inject_at(12, index + 2, 0, injection);

    // PAYLOAD ERRORS
    injection = '{default: 0};
    injection.payload_flip = 64'h1 << 17;
    inject_at(6, index + 1, 21, injection);
    injection.payload_flip = 64'h3 << 40;
    inject_at(6, index + 3, 33, injection);

    while (last_index < index + 11) wait_delivered(1);
    for (int i = index; i <= index + 10; i++) begin
      bit found;
      found = 0;
      foreach (delivered_index[k]) if (delivered_index[k] == i) found = 1;
      bench_check(found, $sformatf("event index %0d missing after the damaged header on link 9", i));
    end
    read_counters(after);
    bench_check(after.realigns == baseline.realigns && after.drops == baseline.drops,
                "a damaged header, sync error or CRC error caused a realignment");

    for (int l = 0; l < LINKS; l++) begin
      int header_expected, crc_expected, block_expected;
      header_expected = model.header_errors[l] - header_before[l];
      crc_expected = model.crc_errors[l] - crc_before[l];
      block_expected = model.block_errors[l] - block_before[l];
      bench_check(header_expected == (l == 9 || l == 12 ? 1 : 0) && crc_expected == (l == 6 ? 2 : 0) &&
                  block_expected == (l == 3 ? 3 : l == 12 ? 1 : 0),
                  $sformatf("model counts for link %0d differ from the injected errors", l));
      read_link(l, LINK_ERRORS, value);
      bench_check(value[31:16] - errors_before[l][31:16] == header_expected,
                  $sformatf("link %0d HEADER_ERRORS rose by %0d, expected %0d", l,
                            16'(value[31:16] - errors_before[l][31:16]), header_expected));
      bench_check(value[15:0] - errors_before[l][15:0] == crc_expected,
                  $sformatf("link %0d CRC_ERRORS rose by %0d, expected %0d", l,
                            16'(value[15:0] - errors_before[l][15:0]), crc_expected));
      read_link(l, LINK_EVENTS, value);
      bench_check(value[31:16] - events_before[l][31:16] == block_expected,
                  $sformatf("link %0d BLOCK_ERRORS rose by %0d, expected %0d", l,
                            16'(value[31:16] - events_before[l][31:16]), block_expected));
      bench_check(16'(value[15:0] - events_before[l][15:0]) >= 11,
                  $sformatf("link %0d framed only %0d events", l, 16'(value[15:0] - events_before[l][15:0])));
    end

    // LOSS OF LOCK AND SLIP ON LINK 13
    read_counters(baseline);
    read_link(13, LINK_EVENTS, events_before[13]);
    read_link(13, LINK_PRBS, prbs_before[13]);
    wait_frame(1, 0, index);
    tx[13].inject_sync_burst(tx[13].block_of(index, 8), 40);
    injection = '{default: 0};
    injection.slip_bits = 7;
    inject_at(13, index, 48, injection);
    while (last_index < index + 2) wait_delivered(1, 40000);
    wait_delivered(2, 40000);
    read_counters(after);
    bench_check(after.realigns > baseline.realigns, "loss of lock on link 13 started no realignment");
    bench_check(after.drops - baseline.drops <= 1, $sformatf("%0d events dropped", after.drops - baseline.drops));
    read_link(13, LINK_PRBS, value);
    bench_check(value[31:16] - prbs_before[13][31:16] == 1,
                $sformatf("link 13 SLIP_COUNT rose by %0d", 16'(value[31:16] - prbs_before[13][31:16])));
    read_link(13, LINK_EVENTS, value);
    bench_check(16'(value[31:16] - events_before[13][31:16]) inside {[16:31]},
                $sformatf("link 13 BLOCK_ERRORS rose by %0d", 16'(value[31:16] - events_before[13][31:16])));
    check_healthy();
  endtask

  task automatic run_prbs();
    bit [31:0] first [4];
    int model_first [4];
    bit [31:0] value;
    injection_t injection;
    int settled;

    build_links(20, 0);
    bring_up();
    wait_delivered(1);

    // PRBS ON PARTITION 2
    for (int l = 8; l < 12; l++) tx[l].prbs_mode = 1;
    write_register(part_register(2, 0), 32'h1);
    expect_register(part_register(2, 0), '1, 32'h1);
    wait_core(600);
    settled = delivered;
    for (int l = 0; l < 4; l++) begin
      read_link(8 + l, LINK_PRBS, first[l]);
      model_first[l] = model.prbs_errors[8 + l];
    end

    injection = '{default: 0};
    injection.payload_flip = 64'h1 << 5;
    for (int k = 0; k < 3; k++) tx[8].inject(tx[8].block_count + 10 + 12 * k, injection);
    injection.payload_flip = 64'h1 << 60;
    tx[10].inject(tx[10].block_count + 10, injection);
    tx[10].inject(tx[10].block_count + 11, injection);
    injection = '{default: 0};
    injection.sync_flip = 2'b11;
    tx[9].inject(tx[9].block_count + 20, injection);
    wait_core(400);

    for (int l = 0; l < 4; l++) begin
      int expected;
      expected = model.prbs_errors[8 + l] - model_first[l];
      read_link(8 + l, LINK_PRBS, value);
      bench_check(16'(value[15:0] - first[l][15:0]) == expected,
                  $sformatf("link %0d PRBS_ERRORS rose by %0d, expected %0d", 8 + l,
                            16'(value[15:0] - first[l][15:0]), expected));
      $display("link %0d: %0d PRBS error blocks", 8 + l, expected);
    end
    bench_check(model.prbs_errors[8] - model_first[0] >= 3, "PRBS errors on link 8 not injected");
    expect_register(part_register(2, 4), 32'h0F00, 32'h0);
    bench_check(delivered <= settled + 1, "events delivered while partition 2 was in PRBS mode");
    read_link(0, LINK_PRBS, value);
    bench_check(value[15:0] == 0, $sformatf("link 0 counted %0d PRBS errors out of PRBS mode", value[15:0]));

    // BACK TO EVENTS
    for (int l = 8; l < 12; l++) tx[l].prbs_mode = 0;
    write_register(part_register(2, 0), 32'h0);
    wait_delivered(4, 40000);
    check_healthy();
  endtask

  task automatic run_registers();
    bit [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0001};
    bit [15:0] counters [4] = '{EVENT_COUNT, SKIP_COUNT, DROP_COUNT, MARKER_EVENT};
    bit [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0044, 16'h0100, 16'h0FFC, 16'h1008,
                                 16'h100C, 16'h1050, 16'h1400, 16'h2000, 16'h8000, 16'hFFFC};
    bit [31:0] value, baseline;
    bit [31:0] rdata;
    bit error;
    int cycles;
    bit aborted;
    longint start_cycle, end_cycle;

    build_links(0, 0);
    for (int l = 0; l < LINKS; l++) tx[l].silent = 1;
    reset_all();

    // RESET VALUES
    expect_register(ID, '1, ID_VALUE);
    expect_register(BRIDGE_STATUS, '1, 0);
    expect_register(CONTROL, 32'h11, 32'h1);
    expect_register(ORBIT_LENGTH, 32'hFFF, ORBIT_RESET);
    expect_register(STATUS, 32'hFFFF_0000, 0);
    expect_register(SCRATCH, '1, 0);
    expect_register(EVENT_COUNT, '1, 0);
    expect_register(SKIP_COUNT, '1, 0);
    expect_register(DROP_COUNT, '1, 0);
    expect_register(IRQ_STATUS, 32'hD, 0);
    expect_register(IRQ_ENABLE, 32'hF, 0);
    expect_register(MARKER_EVENT, 32'hFFFF, 0);
    expect_register(ALIGN_INFO, 32'h0FFF_0FFF, 0);
    for (int p = 0; p < 4; p++) begin
      expect_register(part_register(p, 0), 32'h1, 0);
      expect_register(part_register(p, 4), 32'hFFFF, 0);
    end
    wait_core(300);
    for (int l = 0; l < LINKS; l++) begin
      expect_register(link_register(l, LINK_STATUS), 32'h7F, 0);
      expect_register(link_register(l, LINK_ERRORS), '1, 0);
      expect_register(link_register(l, LINK_PRBS), '1, 0);
      expect_register(link_register(l, LINK_EVENTS), '1, 0);
    end

    // READ-WRITE
    foreach (patterns[k]) begin
      write_register(SCRATCH, patterns[k]);
      expect_register(SCRATCH, '1, patterns[k]);
    end
    write_register(ORBIT_LENGTH, 36);
    expect_register(ORBIT_LENGTH, 32'hFFF, 36);
    write_register(ORBIT_LENGTH, ORBIT);
    expect_register(ORBIT_LENGTH, 32'hFFF, ORBIT);
    write_register(IRQ_ENABLE, 32'hA);
    expect_register(IRQ_ENABLE, 32'hF, 32'hA);
    write_register(IRQ_ENABLE, 32'h5);
    expect_register(IRQ_ENABLE, 32'hF, 32'h5);
    write_register(IRQ_ENABLE, 0);
    for (int p = 0; p < 4; p++) begin
      write_register(part_register(p, 0), 1);
      expect_register(part_register(p, 0), 32'h1, 1);
      write_register(part_register(p, 0), 0);
      expect_register(part_register(p, 0), 32'h1, 0);
    end
    write_register(CONTROL, 0);
    expect_register(CONTROL, 32'h11, 0);
    write_register(CONTROL, 1);
    expect_register(CONTROL, 32'h11, 1);

    // READ-ONLY
    write_register(ID, 0);
    expect_register(ID, '1, ID_VALUE);
    write_register(BRIDGE_STATUS, 1);
    expect_register(BRIDGE_STATUS, '1, 0);
    foreach (counters[k]) begin
      write_register(counters[k], '1);
      expect_register(counters[k], '1, 0);
    end
    read_register(REALIGN_COUNT, baseline);
    write_register(REALIGN_COUNT, ~baseline);
    expect_register(REALIGN_COUNT, '1, baseline);
    write_register(STATUS, '1);
    expect_register(STATUS, 32'hFFFF_0000, 0);
    write_register(ALIGN_INFO, '1);
    expect_register(ALIGN_INFO, 32'h0FFF_0FFF, 0);
    for (int p = 0; p < 4; p++) begin
      write_register(part_register(p, 4), '1);
      expect_register(part_register(p, 4), 32'hFFFF, 0);
    end
    for (int l = 0; l < LINKS; l += 5) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        write_register(link_register(l, 16'(offset)), '1);
        expect_register(link_register(l, 16'(offset)), offset == 0 ? 32'h7F : '1, 0);
      end
    end

    // LOCAL CROSSING COUNTER
    for (int k = 0; k < 3; k++) begin
      int low, high;
      wait_core($urandom_range(50, 400));
      start_cycle = core_cycle;
      read_register(CROSSING, value);
      end_cycle = core_cycle;
      low = int'(((start_cycle % (ORBIT * CROSSING_CYCLES)) / CROSSING_CYCLES + ORBIT - 1) % ORBIT);
      high = int'(((end_cycle % (ORBIT * CROSSING_CYCLES)) / CROSSING_CYCLES + 1) % ORBIT);
      bench_check(low <= high ? value[11:0] >= low && value[11:0] <= high
                              : value[11:0] >= low || value[11:0] <= high,
                  $sformatf("CROSSING reads %0d, expected %0d to %0d", value[11:0], low, high));
    end

    // FORCED REALIGNMENT AND INTERRUPTS
    wait_core(200);
    write_register(IRQ_STATUS, 32'hF);
    expect_register(IRQ_STATUS, 32'hF, 0);
    read_register(REALIGN_COUNT, baseline);
    write_register(CONTROL, 32'h11);
    expect_register(CONTROL, 32'h11, 32'h1);
    wait_core(300);
    expect_register(REALIGN_COUNT, '1, baseline + 1);
    expect_register(IRQ_STATUS, 32'hF, 32'h2);
    bench_check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE, 32'h2);
    repeat (4) @(posedge hclk);
    bench_check(irq === 1'b1, "irq low with REALIGN pending and enabled");
    write_register(IRQ_STATUS, 32'h1);
    expect_register(IRQ_STATUS, 32'hF, 32'h2);
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'hF, 0);
    repeat (4) @(posedge hclk);
    bench_check(irq === 1'b0, "irq still high after its status bit was cleared");
    write_register(IRQ_ENABLE, 0);

    // ERROR RESPONSES
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 3'd2);
      expect_error(1, unmapped[k], 3'd2);
    end
    expect_error(0, SCRATCH + 16'd2, 3'd2);
    expect_error(1, SCRATCH + 16'd1, 3'd2);
    expect_error(0, ID + 16'd2, 3'd2);
    expect_error(1, SCRATCH, 3'd0);
    expect_error(1, SCRATCH, 3'd1);
    expect_error(0, SCRATCH, 3'd0);
    expect_error(0, ID, 3'd1);
    expect_error(0, SCRATCH, 3'd3);
    expect_register(SCRATCH, '1, 32'h0000_0001);

    // TRAFFIC
    for (int l = 0; l < LINKS; l++) tx[l].silent = 0;
    wait_delivered(1, 30000);
    expect_register(IRQ_STATUS, 32'h1, 32'h1);

    // RX_CLK_1 STOPPED IN RESET
    rx_rst_n[1] = 0;
    wait_core(12);
    rx_run[1] = 0;
    wait_core(300);
    for (int offset = 0; offset < 16; offset += 4) begin
      ahb(0, link_register(5, 16'(offset)), '0, rdata, error, cycles);
      bench_check(!error && cycles <= CORE_ACCESS_LIMIT,
                  $sformatf("link 5 register +%0d with rx_clk_1 stopped: error %0b after %0d cycles",
                            offset, error, cycles));
      if (offset == 0) bench_check(rdata[3], "link 5 LINK_STATUS without STALE while its quad is in reset");
    end
    expect_register(part_register(1, 4), 32'h3, 32'h3);
    ahb(0, SCRATCH, '0, rdata, error, cycles);
    bench_check(!error && cycles <= CORE_ACCESS_LIMIT && rdata == 1,
                $sformatf("SCRATCH with rx_clk_1 stopped: 0x%08h, error %0b after %0d cycles", rdata, error, cycles));
    rx_run[1] = 1;
    wait_core(20);
    rx_rst_n[1] = 1;
    wait_delivered(2, 40000);
    expect_register(link_register(5, LINK_STATUS), 32'h0F, 32'h03);

    // CORE RESET DURING A WRITE
    for (int k = 0; k < 2; k++) begin
      bit [15:0] address;
      bit [31:0] reset_value;
      address = k == 0 ? SCRATCH : ORBIT_LENGTH;
      reset_value = k == 0 ? 0 : ORBIT_RESET;
      @(posedge hclk);
      #(0.5);
      fork
        master.transfer(1, address, 3'd2, 32'h0000_0030, rdata, error, cycles, aborted);
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(0.2);
          core_rst_n = 0;
          #(k == 0 ? 2.0 * core_period : 1000.0);
          core_rst_n = 1;
        end
      join
      bench_check(error && !aborted, $sformatf("write to 0x%04h across a core reset was not answered ERROR", address));
      wait_bridge_ready();
      expect_register(address, 32'hFFF, reset_value);
      write_register(ORBIT_LENGTH, ORBIT);
      write_register(SCRATCH, 32'h1234_5678);
      expect_register(SCRATCH, '1, 32'h1234_5678);
      expect_register(ORBIT_LENGTH, 32'hFFF, ORBIT);
    end
    wait_delivered(2, 40000);
  endtask

  task automatic run_resets();
    counters_t baseline, after;
    bit [31:0] rdata;
    bit error, aborted, completed;
    int cycles, index, ok_seen;

    build_links(0, 0);
    bring_up();
    wait_delivered(1);

    // RX RESET OF QUAD 2
    read_counters(baseline);
    wait_core($urandom_range(20, 160));
    #($urandom_range(900) / 1000.0);
    rx_rst_n[2] = 0;
    wait_core(40);
    expect_register(part_register(2, 4), 32'h1, 32'h1);
    expect_register(link_register(9, LINK_STATUS), 32'h8, 32'h8);
    @(posedge rx_clk[2]);
    #(1.0);
    rx_rst_n[2] = 1;
    wait_delivered(3, 40000);
    read_counters(after);
    bench_check(after.realigns > baseline.realigns, "rx reset of quad 2 started no realignment");
    bench_check(after.drops - baseline.drops <= 1, $sformatf("%0d events dropped", after.drops - baseline.drops));
    expect_register(link_register(9, LINK_STATUS), 32'h0F, 32'h03);

    // STEPS 54 AND 55 PENDING AT AN RX RESET OF QUAD 1
    read_counters(baseline);
    wait_frame(1, 56, index);
    @(negedge rx_free[1]);
    repeat (2) @(posedge rx_free[1]);
    #(0.3);
    rx_rst_n[1] = 0;
    wait_core(30);
    rx_rst_n[1] = 1;
    wait_delivered(3, 40000);
    read_counters(after);
    foreach (delivered_index[k])
      bench_check(delivered_index[k] != index,
                  $sformatf("event index %0d delivered although quad 1 was reset before its step 55", index));
    bench_check(after.drops - baseline.drops == 1,
                $sformatf("DROP_COUNT rose by %0d for an event cut by an rx reset", after.drops - baseline.drops));
    bench_check(index - 1 inside {delivered_index}, $sformatf("event index %0d before the rx reset was lost", index - 1));

    // CORE RESET
    wait_core($urandom_range(20, 160));
    #($urandom_range(900) / 1000.0);
    core_rst_n = 0;
    repeat (4) @(posedge hclk);
    expect_register(BRIDGE_STATUS, 32'h1, 32'h1);
    ahb(1, SCRATCH, 32'h0BAD_0BAD, rdata, error, cycles);
    bench_check(error, "write to SCRATCH during the core reset answered OKAY");
    ahb(0, EVENT_COUNT, '0, rdata, error, cycles);
    bench_check(error, "read of EVENT_COUNT during the core reset answered OKAY");
    wait_core(100);
    #($urandom_range(900) / 1000.0);
    core_rst_n = 1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(posedge hclk);
    #(0.5);
    ok_seen = 0;
    for (int k = 0; k < 12; k++) begin
      master.transfer(0, ORBIT_LENGTH, 3'd2, '0, rdata, error, cycles, aborted);
      if (!error) begin
        bench_check(rdata[11:0] == ORBIT_RESET, $sformatf("ORBIT_LENGTH after core reset reads %0d", rdata[11:0]));
        ok_seen = 1;
      end else begin
        bench_check(!ok_seen, "core access answered ERROR after an OKAY once the core reset ended");
      end
    end
    bench_check(ok_seen == 1, "no core access succeeded after the core reset ended");
    write_register(ORBIT_LENGTH, ORBIT);
    expect_register(SCRATCH, '1, 0);
    wait_delivered(3, 40000);
    read_counters(after);
    bench_check(after.events >= delivered_epoch && after.events <= delivered_epoch + 2,
                $sformatf("EVENT_COUNT %0d with %0d events delivered since the core reset",
                          after.events, delivered_epoch));

    // HCLK RESET DURING A CORE WRITE
    write_register(SCRATCH, 32'h1111_1111);
    @(posedge hclk);
    #(0.5);
    fork
      begin
        master.transfer(1, SCRATCH, 3'd2, 32'h2222_2222, rdata, error, cycles, aborted);
        completed = !aborted;
      end
      begin
        @(posedge hclk);
        repeat (2) @(posedge hclk);
        #(0.3);
        hresetn = 0;
      end
    join
    for (int k = 0; k < 6; k++) begin
      @(posedge hclk);
      bench_check(bus.hreadyout === 1'b1 && bus.hresp === 1'b0, "hreadyout low or hresp high during hresetn");
      if (k == 2) begin
        #(0.5);
        bus.hsel = 1;
        bus.htrans = 2'b10;
        bus.haddr = SCRATCH;
        bus.hwrite = 1;
        bus.hsize = 3'd2;
      end
      if (k == 3) begin
        #(0.5);
        bus.hsel = 0;
        bus.htrans = 2'b00;
        bus.hwdata = 32'h3333_3333;
      end
    end
    #(1.3);
    hresetn = 1;
    @(posedge hclk);
    #(0.5);
    bus.hsel = 1;
    bus.htrans = 2'b10;
    bus.haddr = SCRATCH;
    bus.hwrite = 1;
    @(posedge hclk);
    #(0.5);
    master.transfer(0, SCRATCH, 3'd2, '0, rdata, error, cycles, aborted);
    bench_check(!error && !aborted && cycles <= CORE_ACCESS_LIMIT,
                $sformatf("first read after hresetn: error %0b after %0d cycles", error, cycles));
    bench_check(rdata == 32'h2222_2222 || (!completed && rdata == 32'h1111_1111),
                $sformatf("SCRATCH reads 0x%08h after an hclk reset", rdata));
    wait_delivered(2, 40000);
    check_healthy();
  endtask

  task automatic run_realign();
    counters_t baseline, after;
    injection_t injection;
    int index;

    build_links(30, 0);
    bring_up();
    wait_delivered(1);

    // EVENT NUMBER MISMATCH BEFORE A MARKER
    read_counters(baseline);
    wait_frame(1, 0, index);
    index++;
    while (!model.marker(index + 1)) index++;
    injection = '{default: 0};
    injection.event_add = 16'd5;
    inject_at(7, index, 0, injection);
    while (last_index < index + 5) wait_delivered(1, 40000);
    wait_delivered(2, 40000);
    read_counters(after);
    bench_check(after.realigns > baseline.realigns, "event number mismatch on link 7 started no realignment");

    // LOCK LOST BEFORE A MARKER
    read_counters(baseline);
    wait_frame(1, 0, index);
    index++;
    while (!model.marker(index + 1)) index++;
    tx[7].inject_sync_burst(tx[7].block_of(index, 6), 40);
    while (last_index < index + 5) wait_delivered(1, 40000);
    wait_delivered(2, 40000);
    read_counters(after);
    bench_check(after.realigns > baseline.realigns, "loss of lock on link 7 started no realignment");

    // MARKER ONE EVENT LATE ON LINK 3
    read_counters(baseline);
    do wait_frame(1, 0, index); while (!model.marker(index + 2));
    injection = '{default: 0};
    injection.marker_flip = 1;
    inject_at(3, index + 2, 0, injection);
    inject_at(3, index + 3, 0, injection);
    write_register(CONTROL, 32'h11);
    while (last_index < index + 8) wait_delivered(1, 40000);
    wait_delivered(2, 40000);
    read_counters(after);
    bench_check(after.realigns - baseline.realigns >= 2,
                $sformatf("%0d realignments for a marker on two events", after.realigns - baseline.realigns));
    check_healthy();
  endtask

  // MAIN
  initial begin
    int unused;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    if ($value$plusargs("stall_skew=%d", stall_skew_blocks)) ;
    unused = $urandom(seed);
    master = new(bus);
    rx_period = core_period * 28.0 / 10.0;
    $display("run %s, seed %0d, clk_core %0.4f ns, rx_clk %0.4f ns", test, seed, core_period, rx_period);

    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "skew": run_skew();
      "errors": run_errors();
      "prbs": run_prbs();
      "registers": run_registers();
      "resets": run_resets();
      "realign": run_realign();
      default: bench_fail($sformatf("unknown run %s", test));
    endcase

    $display("%0d events delivered, %0d checks passed", delivered, checks_passed);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog after %0.1f us in run %s", watchdog_us, test));
  end

endmodule
