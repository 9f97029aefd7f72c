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
  real watchdog_us = 90.0;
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
  logic test_mode = 0;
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
    .test_mode     (test_mode),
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
  // The strobe is driven after the edge that starts phase 0, so the design
  // samples it at core cycles 2, 2 + 672, and so on.
  localparam int STROBE_CYCLE = 2;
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
  int power_up_edges = 0;
  bit powered_up = 0;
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
      // At power-up the reset synchronizer sees no falling edge, so the first
      // reset acts only from the third edge; later ones from the next edge.
      if (ring_valid !== 1'b0 && (powered_up || power_up_edges >= 3))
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
    if (core_rst_n !== 1'b1 && !powered_up)
      power_up_edges++;
    if (core_rst_n === 1'b1 && power_up_edges > 0)
      powered_up = 1;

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

  // LINK COUNTERS AGAINST THE MODEL
  typedef struct {
    int index;                 // event the link was sending at the read
    bit [31:0] status;
    bit [31:0] errors;
    bit [31:0] prbs;
    bit [31:0] events;
    int header_errors;
    int crc_errors;
    int block_errors;
    int prbs_errors;
  } link_snapshot_t;

  function automatic int frame_position(int link);
    if (tx[link].block_count < tx[link].start_block) return -1;
    return int'((tx[link].block_count - tx[link].start_block) % EVENT_BLOCKS);
  endfunction

  // The events field counts at the trailer. It is read with the link in
  // blocks 14 to 34 of an event, so that neither the copy, which can be
  // about nine blocks old, nor the end of the read meets a trailer.
  task automatic snapshot_link(int link, output link_snapshot_t snapshot);
    while (!(frame_position(link) inside {[14:34]})) @(posedge rx_free[link / 4]);
    snapshot.index = tx[link].current_index();
    read_link(link, LINK_EVENTS, snapshot.events);
    read_link(link, LINK_STATUS, snapshot.status);
    read_link(link, LINK_ERRORS, snapshot.errors);
    read_link(link, LINK_PRBS, snapshot.prbs);
    snapshot.header_errors = model.header_errors[link];
    snapshot.crc_errors = model.crc_errors[link];
    snapshot.block_errors = model.block_errors[link];
    snapshot.prbs_errors = model.prbs_errors[link];
  endtask

  // Every field against the model. The error counts of the model are valid
  // only while the link stayed locked and aligned between the two reads.
  task automatic check_link(int link, link_snapshot_t earlier, link_snapshot_t after,
                            int slips = 0, bit [6:0] status = 7'h03);
    int framed;
    framed = after.index - earlier.index;
    bench_check(after.status[6:0] == status,
                $sformatf("link %0d LINK_STATUS reads 0x%02h, expected 0x%02h", link, after.status[6:0], status));
    bench_check(16'(after.errors[31:16] - earlier.errors[31:16]) == 16'(after.header_errors - earlier.header_errors),
                $sformatf("link %0d HEADER_ERRORS rose by %0d, expected %0d", link,
                          16'(after.errors[31:16] - earlier.errors[31:16]), after.header_errors - earlier.header_errors));
    bench_check(16'(after.errors[15:0] - earlier.errors[15:0]) == 16'(after.crc_errors - earlier.crc_errors),
                $sformatf("link %0d CRC_ERRORS rose by %0d, expected %0d", link,
                          16'(after.errors[15:0] - earlier.errors[15:0]), after.crc_errors - earlier.crc_errors));
    bench_check(16'(after.events[31:16] - earlier.events[31:16]) == 16'(after.block_errors - earlier.block_errors),
                $sformatf("link %0d BLOCK_ERRORS rose by %0d, expected %0d", link,
                          16'(after.events[31:16] - earlier.events[31:16]), after.block_errors - earlier.block_errors));
    bench_check(16'(after.events[15:0] - earlier.events[15:0]) == 16'(framed),
                $sformatf("link %0d framed %0d events, expected %0d", link,
                          16'(after.events[15:0] - earlier.events[15:0]), framed));
    bench_check(16'(after.prbs[31:16] - earlier.prbs[31:16]) == 16'(slips),
                $sformatf("link %0d SLIP_COUNT rose by %0d, expected %0d", link,
                          16'(after.prbs[31:16] - earlier.prbs[31:16]), slips));
    bench_check(after.prbs[15:0] == earlier.prbs[15:0],
                $sformatf("link %0d counted PRBS errors out of PRBS mode", link));
  endtask

  task automatic snapshot_links(output link_snapshot_t snapshots [LINKS]);
    for (int l = 0; l < LINKS; l++) snapshot_link(l, snapshots[l]);
  endtask

  // SETUP
  task automatic build_links(int max_skew_blocks, bit full_skew, bit near_wrap = 0, int max_bit_offset = 65);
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
      tx[l] = new(l, model, $urandom_range(max_bit_offset), skew, 24);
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
    for (int l = 0; l < LINKS; l++) begin
      read_link(l, LINK_ERRORS, value);
      bench_check(value == {16'(model.header_errors[l]), 16'(model.crc_errors[l])},
                  $sformatf("link %0d LINK_ERRORS reads 0x%08h after clean traffic", l, value));
      read_link(l, LINK_EVENTS, value);
      bench_check(value[31:16] == 16'(model.block_errors[l]),
                  $sformatf("link %0d BLOCK_ERRORS reads %0d after clean traffic", l, value[31:16]));
    end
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
    link_snapshot_t first [LINKS];
    link_snapshot_t second [LINKS];
    bit [31:0] events_before [LINKS];
    bit [31:0] prbs_before [LINKS];
    bit [31:0] value;
    injection_t injection;
    int index;

    build_links(0, 0);
    bring_up();
    wait_delivered(1);
    read_counters(baseline);
    snapshot_links(first);

    // DAMAGED HEADER ON LINK 9
    wait_frame(1, 30, index);
    index++;
    injection = '{default: 0};
    injection.type_flip = 8'h01;
    inject_at(9, index, 0, injection);

    // ERRORS ON EVERY LINK
    // One payload bit error and one invalid sync header in the payload of
    // every link, and four kinds of header damage by link: a data sync
    // header, a wrong type, an invalid sync header, or none. Payload errors
    // stay in blocks 5 to 50, since the descrambler spreads a bit error 58
    // bits on and the trailer must stay intact.
    for (int l = 0; l < LINKS; l++) begin
      injection = '{default: 0};
      injection.payload_flip = 64'h1 << ((7 * l) % 60);
      inject_at(l, index + 1 + l % 3, 5 + 3 * l, injection);
      if (l == 5) inject_at(l, index + 4, 20, injection);
      injection = '{default: 0};
      injection.sync_flip = 2'b01;
      inject_at(l, index + 2 + l % 2, 12 + 2 * l, injection);
      injection = '{default: 0};
      case (l % 4)
        1: injection.sync_flip = 2'b11;
        2: injection.type_flip = 8'h80;
        3: injection.sync_flip = 2'b10;
        default: ;
      endcase
      inject_at(l, index + 5, 0, injection);
    end

    while (last_index < index + 11) wait_delivered(1);
    for (int i = index; i <= index + 10; i++)
      bench_check(i inside {delivered_index}, $sformatf("event index %0d missing after the damaged header on link 9", i));
    read_counters(after);
    bench_check(after.realigns == baseline.realigns && after.drops == baseline.drops,
                "a damaged header, sync error or CRC error caused a realignment");

    snapshot_links(second);
    for (int l = 0; l < LINKS; l++) begin
      int headers, crcs, blocks;
      headers = (l % 4 != 0) + (l == 9);
      crcs = 1 + (l == 5);
      blocks = 1 + (l % 4 == 3);
      bench_check(second[l].header_errors - first[l].header_errors == headers &&
                  second[l].crc_errors - first[l].crc_errors == crcs &&
                  second[l].block_errors - first[l].block_errors == blocks,
                  $sformatf("model counts for link %0d differ from the injected errors", l));
      check_link(l, first[l], second[l]);
      bench_check(second[l].errors == {16'(second[l].header_errors), 16'(second[l].crc_errors)},
                  $sformatf("link %0d LINK_ERRORS reads 0x%08h, expected %0d header and %0d CRC errors since reset",
                            l, second[l].errors, second[l].header_errors, second[l].crc_errors));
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

    // LOCK NEEDS 64 VALID HEADERS
    // Every link sends an invalid sync header every 64 blocks, so a run of
    // valid headers at the right offset is never longer than 63. After an
    // rx reset of every quad no link may lock until the pattern stops.
    begin
      longint pattern_end;
      pattern_end = tx[0].block_count + 20 + 64 * 40;
      for (int l = 0; l < LINKS; l++) begin
        longint block;
        block = tx[l].block_count + 20;
        while (block < tx[l].block_count + 20 + 64 * 40) begin
          injection = '{default: 0};
          injection.sync_flip = 2'b01;
          tx[l].inject(block, injection);
          block += 64;
        end
      end
      while (tx[0].block_count < pattern_end - 64 * 38) @(posedge rx_free[0]);
      rx_rst_n = '0;
      wait_core(8);
      rx_rst_n = '1;
      wait_core(300);
      while (tx[0].block_count < pattern_end - 400) begin
        for (int p = 0; p < 4; p++) expect_register(part_register(p, 4), 32'h00F0, 32'h0);
        wait_core(400);
      end
      wait_delivered(2, 40000);
      check_healthy();
    end
  endtask

  task automatic run_prbs();
    counters_t baseline, after;
    int index;
    bit [31:0] first [LINKS];
    bit [31:0] last [LINKS];
    int model_first [LINKS];
    bit [31:0] value;
    injection_t injection;
    int settled;

    build_links(20, 0);
    bring_up();
    wait_delivered(1);

    // PRBS ON EVERY PARTITION
    for (int l = 0; l < LINKS; l++) tx[l].prbs_mode = 1;
    for (int p = 0; p < 4; p++) begin
      write_register(part_register(p, 0), 32'h1);
      expect_register(part_register(p, 0), '1, 32'h1);
    end
    wait_core(600);
    settled = delivered;
    for (int l = 0; l < LINKS; l++) begin
      read_link(l, LINK_PRBS, first[l]);
      model_first[l] = model.prbs_errors[l];
    end

    // One to three payload bit errors, a control sync header and an
    // invalid sync header on every link
    for (int l = 0; l < LINKS; l++) begin
      longint block;
      block = tx[l].block_count;
      injection = '{default: 0};
      injection.payload_flip = 64'h1 << ((11 * l + 5) % 64);
      for (int k = 0; k <= l % 3; k++) tx[l].inject(block + 10 + 12 * k, injection);
      injection = '{default: 0};
      injection.sync_flip = 2'b11;
      tx[l].inject(block + 50, injection);
      injection.sync_flip = 2'b01;
      tx[l].inject(block + 62, injection);
    end
    wait_core(400);

    for (int l = 0; l < LINKS; l++) begin
      int expected;
      expected = model.prbs_errors[l] - model_first[l];
      read_link(l, LINK_PRBS, value);
      last[l] = value;
      bench_check(16'(value[15:0] - first[l][15:0]) == expected,
                  $sformatf("link %0d PRBS_ERRORS rose by %0d, expected %0d", l,
                            16'(value[15:0] - first[l][15:0]), expected));
      bench_check(expected >= 3 + l % 3, $sformatf("PRBS errors on link %0d not injected", l));
      $display("link %0d: %0d PRBS error blocks", l, expected);
    end
    for (int p = 0; p < 4; p++) expect_register(part_register(p, 4), 32'h0F00, 32'h0);
    bench_check(delivered <= settled + 1, "events delivered while the partitions were in PRBS mode");

    // BACK TO EVENTS
    // With every link in PRBS mode no link faults, so nothing starts a
    // realignment by itself, and FORCE_REALIGN is written as a user would.
    // The mode is cleared before the links change, so that no event block
    // is checked as PRBS.
    for (int p = 0; p < 4; p++) write_register(part_register(p, 0), 32'h0);
    wait_core(20);
    for (int l = 0; l < LINKS; l++) tx[l].prbs_mode = 0;
    write_register(CONTROL, 32'h11);
    wait_delivered(4, 40000);
    check_healthy();
    for (int l = 0; l < LINKS; l++) begin
      read_link(l, LINK_PRBS, value);
      bench_check(value[15:0] == last[l][15:0],
                  $sformatf("link %0d counted PRBS errors after PRBS mode ended", l));
    end

    // PRBS MODE OVER EVENT TRAFFIC
    // Partitions 0 and 2 are put in PRBS mode while their links still carry
    // events. Their links must neither align on a marker header nor frame
    // events, so the controller never issues, and every block counts as a
    // PRBS error.
    write_register(part_register(0, 0), 32'h1);
    write_register(part_register(2, 0), 32'h1);
    write_register(CONTROL, 32'h11);
    wait_core(100);
    settled = delivered;
    for (int l = 0; l < LINKS; l++) begin
      if (l / 4 == 1 || l / 4 == 3) continue;
      read_link(l, LINK_EVENTS, first[l]);
      read_link(l, LINK_PRBS, last[l]);
    end
    for (int k = 0; k < 3; k++) begin
      wait_core(ORBIT * CROSSING_CYCLES);
      expect_register(STATUS, 32'h0F0F_0000, 32'h0);
      for (int p = 0; p < 4; p += 2) expect_register(part_register(p, 4), 32'h0F00, 32'h0);
    end
    for (int l = 0; l < LINKS; l++) begin
      if (l / 4 == 1 || l / 4 == 3) continue;
      expect_register(link_register(l, LINK_STATUS), 32'h02, 32'h0);
      read_link(l, LINK_EVENTS, value);
      bench_check(value[15:0] == first[l][15:0],
                  $sformatf("link %0d framed %0d events in PRBS mode", l, 16'(value[15:0] - first[l][15:0])));
      read_link(l, LINK_PRBS, value);
      bench_check(16'(value[15:0] - last[l][15:0]) > 16'd500,
                  $sformatf("link %0d counted %0d PRBS errors over event traffic", l, 16'(value[15:0] - last[l][15:0])));
    end
    bench_check(delivered <= settled + 1, "events delivered while two partitions were in PRBS mode");

    // LEAVING PRBS MODE ARMED
    // Every partition goes to PRBS mode and a realignment arms every link
    // while no link may align. Leaving the mode is not a realignment cause,
    // so the armed links must all align on the next marker header, and that
    // marker event is the first one delivered.
    write_register(part_register(1, 0), 32'h1);
    write_register(part_register(3, 0), 32'h1);
    write_register(CONTROL, 32'h11);
    wait_core(3 * ORBIT * CROSSING_CYCLES);
    expect_register(STATUS, 32'hFFFF_0000, 32'h0);
    read_counters(baseline);
    do wait_frame(1, 3, index); while (!model.marker(index + 3));
    for (int p = 0; p < 4; p++) write_register(part_register(p, 0), 32'h0);
    settled = delivered_index.size();
    wait_delivered(2, 40000);
    read_counters(after);
    bench_check(delivered_index[settled] == index + 3,
                $sformatf("event index %0d delivered first after PRBS mode ended, expected the next marker at %0d",
                          delivered_index[settled], index + 3));
    bench_check(after.realigns == baseline.realigns,
                $sformatf("REALIGN_COUNT rose by %0d after PRBS mode ended", after.realigns - baseline.realigns));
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
    // The counter restarts one or two edges after the edge that samples
    // the strobe (its input register), and the register read samples it at
    // some edge of the access, so every value over that window is allowed.
    for (int k = 0; k < 10; k++) begin
      bit allowed [int];
      string values;
      if (k < 5)
        wait_core($urandom_range(20, 700));
      else
        while (int'((core_cycle - STROBE_CYCLE) % (ORBIT * CROSSING_CYCLES)) != ORBIT * CROSSING_CYCLES - 60 + 8 * (k - 5))
          @(posedge clk_core);
      start_cycle = core_cycle;
      read_register(CROSSING, value);
      end_cycle = core_cycle;
      values = "";
      for (longint c = start_cycle; c <= end_cycle; c++) begin
        for (int delay = 1; delay <= 2; delay++) begin
          int expected;
          expected = int'(((c - STROBE_CYCLE - delay) % (ORBIT * CROSSING_CYCLES)) / CROSSING_CYCLES);
          if (!allowed.exists(expected)) values = {values, $sformatf(" %0d", expected)};
          allowed[expected] = 1;
        end
      end
      bench_check(value[31:12] == 0 && allowed.exists(int'(value[11:0])),
                  $sformatf("CROSSING reads %0d between core cycles %0d and %0d, expected one of%s",
                            value, start_cycle, end_cycle, values));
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

    // RX_CLK_2 STOPPED OUT OF RESET
    // The copies of quad 2 must stay fresh up to 256 core cycles after the
    // last rx edge and then read STALE with their last values. A read samples
    // the copy up to 12 hclk cycles after it starts, hence the early read at
    // 120 core cycles.
    wait_core(200);
    rx_run[2] = 0;
    wait_core(120);
    expect_register(link_register(9, LINK_STATUS), 32'h09, 32'h01);
    read_link(9, LINK_EVENTS, baseline);
    wait_core(300);
    expect_register(link_register(9, LINK_STATUS), 32'h09, 32'h09);
    expect_register(link_register(9, LINK_EVENTS), '1, baseline);
    expect_register(part_register(2, 4), 32'h3, 32'h2);
    rx_run[2] = 1;
    wait_core(60);
    expect_register(link_register(9, LINK_STATUS), 32'h08, 32'h0);
    expect_register(part_register(2, 4), 32'h3, 32'h0);
    wait_delivered(1, 40000);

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
    int quads [3] = '{0, 2, 3};
    link_snapshot_t earlier [LINKS];
    link_snapshot_t later [LINKS];
    counters_t baseline, after;
    bit [31:0] rdata;
    bit error, aborted, completed;
    int cycles, index, ok_seen;
    int first_after_reset, marker_index;

    build_links(0, 0);
    bring_up();
    wait_delivered(1);

    // RX RESET OF QUADS 0, 2 AND 3
    // Each reset comes in the middle of an event at zero skew, so exactly
    // one event is in progress and is dropped.
    foreach (quads[k]) begin
      int q;
      q = quads[k];
      read_counters(baseline);
      wait_frame(1, 20 + 5 * k, index);
      #($urandom_range(900) / 1000.0);
      rx_rst_n[q] = 0;
      wait_core(40);
      expect_register(part_register(q, 4), 32'h3, 32'h3);
      expect_register(link_register(4 * q + k, LINK_STATUS), 32'h8, 32'h8);
      @(posedge rx_clk[q]);
      #(1.0);
      rx_rst_n[q] = 1;
      while (last_index < index + 1) wait_delivered(1, 40000);
      wait_delivered(1, 40000);
      read_counters(after);
      bench_check(!(index inside {delivered_index}),
                  $sformatf("event index %0d delivered although quad %0d was reset in its middle", index, q));
      bench_check(after.realigns > baseline.realigns, $sformatf("rx reset of quad %0d started no realignment", q));
      bench_check(after.drops - baseline.drops == 1,
                  $sformatf("DROP_COUNT rose by %0d for the event cut by the rx reset of quad %0d",
                            after.drops - baseline.drops, q));
      expect_register(part_register(q, 4), 32'hF0F3, 32'h0F00 | 32'hF0);
      expect_register(link_register(4 * q + k, LINK_STATUS), 32'h7F, 32'h03);
    end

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

    // SHORT CORE RESET OVER A TRAILER
    // The write sides must stop framing while the core is in reset. The
    // reset covers the trailer of one event and is too short for a buffer
    // to fill, so the events field of partition 2 and of link 0 must count
    // the events before the reset and those since the new marker, and not
    // that trailer. The specification does not say whether the core reset
    // also clears the link counters, so a count from zero is accepted too.
    for (int l = 0; l < LINKS; l++) if (l == 0 || l / 4 == 2) snapshot_link(l, earlier[l]);
    wait_frame(1, 50, index);
    #($urandom_range(900) / 1000.0);
    first_after_reset = delivered_index.size();
    core_rst_n = 0;
    wait_core(40);
    core_rst_n = 1;
    wait_bridge_ready();
    write_register(ORBIT_LENGTH, ORBIT);
    wait_delivered(2, 40000);
    marker_index = delivered_index[first_after_reset];
    bench_check(model.marker(marker_index), "first event after the core reset is not a marker event");
    for (int l = 0; l < LINKS; l++) begin
      int since_marker, total;
      if (!(l == 0 || l / 4 == 2)) continue;
      snapshot_link(l, later[l]);
      since_marker = later[l].index - marker_index;
      total = int'(earlier[l].events[15:0]) + (index - earlier[l].index) + since_marker;
      bench_check(int'(later[l].events[15:0]) inside {16'(total), 16'(since_marker)},
                  $sformatf("link %0d framed %0d events across the core reset, expected %0d or, if cleared, %0d",
                            l, later[l].events[15:0], 16'(total), since_marker));
    end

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

  task automatic run_faults();
    int lock_links [4] = '{0, 7, 11, 13};
    int mismatch_links [4] = '{2, 5, 9, 15};
    link_snapshot_t first [LINKS];
    link_snapshot_t second [LINKS];
    bit [6:0] expected [LINKS];
    injection_t injection;
    bit [31:0] value;
    int index;

    build_links(0, 0);
    bring_up();
    wait_delivered(2);
    snapshot_links(first);
    for (int l = 0; l < LINKS; l++) check_link(l, first[l], first[l]);

    // FAULTS UNDER A DISABLED CONTROLLER
    // With ENABLE low the controller neither issues nor realigns, so each
    // link keeps the sticky bit of its first fault. Four links get an event
    // number mismatch and four a loss of lock in the next header, and the
    // other eight overflow, since nothing is read any more. Lock windows
    // are fixed, so only a burst of 32 invalid headers is sure to hold 16 in
    // one window.
    wait_frame(1, 40, index);
    write_register(CONTROL, 32'h0);
    index++;
    injection = '{default: 0};
    injection.event_add = 16'd3;
    foreach (mismatch_links[k]) inject_at(mismatch_links[k], index, 0, injection);
    foreach (lock_links[k]) tx[lock_links[k]].inject_sync_burst(tx[lock_links[k]].block_of(index, 0), 32);
    for (int l = 0; l < LINKS; l++) expected[l] = 7'h15;
    foreach (mismatch_links[k]) expected[mismatch_links[k]] = 7'h25;
    foreach (lock_links[k]) expected[lock_links[k]] = 7'h45;

    wait_frame(2, 30, index);
    expect_register(STATUS, 32'hFFFF_0003, 32'h0);
    for (int p = 0; p < 4; p++) expect_register(part_register(p, 4), 32'hFF03, 32'hF000);
    for (int l = 0; l < LINKS; l++) begin
      snapshot_link(l, second[l]);
      // A link that lost lock may still be searching
      bench_check((second[l].status[6:0] | (expected[l] == 7'h45)) == expected[l],
                  $sformatf("link %0d LINK_STATUS reads 0x%02h after its fault, expected 0x%02h",
                            l, second[l].status[6:0], expected[l]));
      bench_check(16'(second[l].events[15:0] - first[l].events[15:0]) == 16'(index - 1 - first[l].index),
                  $sformatf("link %0d framed %0d events up to its fault, expected %0d", l,
                            16'(second[l].events[15:0] - first[l].events[15:0]), index - 1 - first[l].index));
      if (expected[l] == 7'h45) begin
        bench_check(16'(second[l].prbs[31:16] - first[l].prbs[31:16]) == 1,
                    $sformatf("link %0d SLIP_COUNT rose by %0d on a loss of lock", l,
                              16'(second[l].prbs[31:16] - first[l].prbs[31:16])));
        bench_check(16'(second[l].events[31:16] - first[l].events[31:16]) inside {[16:31]},
                    $sformatf("link %0d BLOCK_ERRORS rose by %0d for 32 invalid headers", l,
                              16'(second[l].events[31:16] - first[l].events[31:16])));
        bench_check(16'(second[l].errors[31:16] - first[l].errors[31:16]) == 1,
                    $sformatf("link %0d HEADER_ERRORS rose by %0d", l, 16'(second[l].errors[31:16] - first[l].errors[31:16])));
      end else begin
        bench_check(second[l].prbs[31:16] == first[l].prbs[31:16] && second[l].events[31:16] == first[l].events[31:16] &&
                    second[l].errors == first[l].errors,
                    $sformatf("link %0d error counters moved without errors", l));
      end
    end

    // RX RESET OF EVERY QUAD WHILE DISABLED
    // The reset clears lock, framing, the sticky bits and the counters.
    for (int q = 0; q < 4; q++) begin
      #($urandom_range(900) / 1000.0);
      rx_rst_n[q] = 0;
      wait_core(40);
      expect_register(part_register(q, 4), 32'h3, 32'h3);
      expect_register(link_register(4 * q + q, LINK_STATUS), 32'h8, 32'h8);
      @(posedge rx_clk[q]);
      #(1.0);
      rx_rst_n[q] = 1;
    end
    wait_core(900);
    for (int p = 0; p < 4; p++) expect_register(part_register(p, 4), 32'hFFFF, 32'h00F0);
    for (int l = 0; l < LINKS; l++) begin
      expect_register(link_register(l, LINK_STATUS), 32'h7F, 32'h01);
      expect_register(link_register(l, LINK_ERRORS), '1, 0);
      expect_register(link_register(l, LINK_PRBS), '1, 0);
      expect_register(link_register(l, LINK_EVENTS), '1, 0);
    end

    // ENABLED AGAIN
    // The counters start from zero at the rx resets, so the events field
    // now holds exactly the events framed since the marker.
    index = delivered_index.size();
    write_register(CONTROL, 32'h1);
    wait_delivered(3, 40000);
    index = delivered_index[index];
    bench_check(model.marker(index), "first event after ENABLE is not a marker event");
    check_healthy();
    snapshot_links(first);
    for (int l = 0; l < LINKS; l++)
      bench_check(first[l].events == 32'(first[l].index - index) && first[l].errors == 0 && first[l].prbs == 0,
                  $sformatf("link %0d reads LINK_EVENTS 0x%08h, LINK_ERRORS 0x%08h, LINK_PRBS 0x%08h, expected %0d events since the marker and no errors",
                            l, first[l].events, first[l].errors, first[l].prbs, first[l].index - index));
    wait_delivered(2, 40000);
    snapshot_links(second);
    for (int l = 0; l < LINKS; l++) check_link(l, first[l], second[l]);
  endtask

  // Each link in turn runs 16 blocks ahead of the others under a stall, so
  // the skip must come from its own buffer reaching 56 words. Another link
  // runs 8 blocks behind, so that it alone holds a single claimed word when
  // the next event opens. Latencies change while a forced realignment has
  // stopped every link.
  task automatic run_leaders();
    int order [LINKS];
    int lead [LINKS];
    int index;
    int gaps_before;
    counters_t baseline;

    build_links(0, 0);
    bring_up();
    wait_delivered(1);
    foreach (order[l]) order[l] = l;
    order.shuffle();
    lead = '{default: 0};

    foreach (order[k]) begin
      int leader, laggard;
      leader = order[k];
      laggard = order[(k + 5) % LINKS];

      // NEW LATENCIES
      do wait_frame(1, 3, index); while (!model.marker(index));
      write_register(CONTROL, 32'h11);
      for (int l = 0; l < LINKS; l++) begin
        int target;
        target = l == leader ? 16 : l == laggard ? -8 : 0;
        if (target != lead[l]) tx[l].shift(tx[l].block_of(index, 58), target - lead[l]);
        lead[l] = target;
      end
      while (last_index < index + 4) wait_delivered(1, 40000);
      bench_check(delivered_index[$] == index + 4,
                  $sformatf("event index %0d delivered first after the realignment, expected the marker at %0d",
                            delivered_index[$], index + 4));
      wait_delivered(1, 40000);

      // STALL
      read_counters(baseline);
      gaps_before = gaps;
      ready_mode = READY_LOW;
      wait_core(650 + $urandom_range(100));
      ready_mode = READY_HIGH;
      wait_delivered(2, 40000);
      check_skips(baseline, gaps_before);
      bench_check(gaps - gaps_before > 0, $sformatf("no event skipped with link %0d leading", leader));
      $display("link %0d led the stall, link %0d lagged", leader, laggard);
    end
    check_healthy();
  endtask

  // Waits for the first event after a realignment and returns its index.
  task automatic wait_realigned(int after_index, output int index, input int timeout_cycles = 40000);
    while (last_index <= after_index) wait_delivered(1, timeout_cycles);
    index = -1;
    foreach (delivered_index[k])
      if (index < 0 && delivered_index[k] > after_index) index = delivered_index[k];
  endtask

  task automatic run_handshake();
    counters_t baseline, after;
    bit [31:0] value, old_marker;
    int index, first, force_index;

    // Bit offsets below 20 keep the lock search after an rx reset within
    // about 110 blocks, so a quad reset right after a marker is locked
    // again well before the next one.
    build_links(12, 0, 0, 20);
    bring_up();
    wait_delivered(1);

    // FORCED REALIGNMENT OF RUNNING LINKS, STEPS IN FLIGHT
    // Forced in block 30 of an event that has no marker in the next one, so
    // exactly one event is in progress and the handshake ends long before
    // the next marker.
    for (int k = 0; k < 2; k++) begin
      read_register(MARKER_EVENT, old_marker);
      read_counters(baseline);
      do wait_frame(1, 30, force_index); while (model.marker(force_index + 1));
      write_register(CONTROL, 32'h11);
      index = force_index + 1;
      while (!model.marker(index)) index++;
      wait_realigned(force_index, first);
      wait_delivered(1, 40000);
      read_counters(after);
      bench_check(first == index, $sformatf("event index %0d first after a forced realignment, expected marker index %0d",
                                            first, index));
      bench_check(!(force_index inside {delivered_index}),
                  $sformatf("event index %0d, cut by FORCE_REALIGN, was delivered", force_index));
      bench_check(after.drops - baseline.drops == 1 && after.realigns - baseline.realigns == 1,
                  $sformatf("FORCE_REALIGN in mid-event: DROP_COUNT rose by %0d and REALIGN_COUNT by %0d, expected 1 and 1",
                            after.drops - baseline.drops, after.realigns - baseline.realigns));
      read_register(MARKER_EVENT, value);
      bench_check(value[15:0] == model.event_number(index) && value[15:0] != old_marker[15:0],
                  $sformatf("MARKER_EVENT 0x%04h after a forced realignment, was 0x%04h, expected 0x%04h",
                            value[15:0], old_marker[15:0], model.event_number(index)));
    end

    // BACK-TO-BACK REALIGNMENTS
    // The second FORCE_REALIGN follows at once, after a few hclk cycles, or
    // as soon as STATUS shows the first realignment over.
    for (int k = 0; k < 6; k++) begin
      int tries;
      do wait_frame(1, 3, force_index); while (!model.marker(force_index));
      write_register(CONTROL, 32'h11);
      if (k < 5) begin
        repeat (k * 3) @(posedge hclk);
      end else begin
        tries = 0;
        do begin
          read_register(STATUS, value);
          tries++;
          bench_check(tries < 400, "STATUS.REALIGNING never fell after FORCE_REALIGN");
        end while (value[1]);
      end
      write_register(CONTROL, 32'h11);
      wait_realigned(force_index, first);
      bench_check(first == force_index + (k < 5 ? 4 : 8),
                  $sformatf("event index %0d first after back-to-back realignments, expected the marker %0d",
                            first, force_index + (k < 5 ? 4 : 8)));
    end

    // SHORT CORE RESET DURING THE HANDSHAKE
    // A first short reset raises a new request, and a second one of one or
    // two core cycles lands at a swept point of its handshake.
    for (int k = 0; k < 8; k++) begin
      do wait_frame(1, 3, force_index); while (!model.marker(force_index));
      @(posedge clk_core);
      #(0.2);
      core_rst_n = 0;
      wait_core(2);
      #(0.3);
      core_rst_n = 1;
      wait_core(6 + 8 * k);
      #(0.1 + 0.6 * real'($urandom_range(10)) / 10.0);
      core_rst_n = 0;
      #((1 + k % 2) * core_period);
      core_rst_n = 1;
      wait_bridge_ready();
      write_register(ORBIT_LENGTH, ORBIT);
      wait_realigned(force_index, first, 4000);
      bench_check(first == force_index + 4,
                  $sformatf("event index %0d first after a core reset %0d cycles into the handshake, expected %0d",
                            first, 6 + 8 * k, force_index + 4));
    end

    // RX RESET WHILE THE ACKNOWLEDGES FALL
    for (int k = 0; k < 16; k++) begin
      int q;
      q = k % 4;
      do wait_frame(1, 3, force_index); while (!model.marker(force_index));
      write_register(CONTROL, 32'h11);
      wait_core(4 * k);
      #($urandom_range(900) / 1000.0);
      rx_rst_n[q] = 0;
      @(posedge rx_clk[q]);
      @(posedge rx_clk[q]);
      #(0.3);
      rx_rst_n[q] = 1;
      wait_realigned(force_index, first);
      bench_check(first == force_index + 4,
                  $sformatf("event index %0d first after an rx reset of quad %0d %0d cycles after FORCE_REALIGN, expected %0d",
                            first, q, 4 * k, force_index + 4));
    end

    // REALIGNMENT WITH WORDS IN THE BUFFERS
    do wait_frame(1, 3, force_index); while (!model.marker(force_index));
    ready_mode = READY_LOW;
    wait_core(400);
    force_index = tx[0].current_index();
    write_register(CONTROL, 32'h11);
    wait_core(100);
    ready_mode = READY_HIGH;
    index = force_index;
    while (!model.marker(index) || index == force_index) index++;
    wait_realigned(force_index, first);
    bench_check(first == index, $sformatf("event index %0d first after a realignment under a stall, expected %0d",
                                          first, index));
    wait_delivered(2, 40000);
    check_healthy();
  endtask

  // The reset synchronizers pass their ports straight through in test mode,
  // so each reset here ends at the port and the next edge already works.
  task automatic run_test_mode();
    bit [31:0] rdata;
    bit error, aborted;
    int cycles;

    test_mode = 1;
    build_links(0, 0);
    reset_all();
    expect_register(ID, '1, ID_VALUE);
    write_register(SCRATCH, 32'h600D_CAFE);

    // HCLK RESET
    @(posedge hclk);
    #(0.5);
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #(0.5);
    hresetn = 1;
    master.transfer(0, ID, 3'd2, '0, rdata, error, cycles, aborted);
    bench_check(!error && !aborted && rdata == ID_VALUE,
                $sformatf("ID read from the first hclk edge after hresetn in test mode: 0x%08h, error %0b", rdata, error));
    #(0.5);
    master.transfer(0, SCRATCH, 3'd2, '0, rdata, error, cycles, aborted);
    bench_check(!error && !aborted && rdata == 32'h600D_CAFE,
                $sformatf("SCRATCH read right after hresetn in test mode: 0x%08h, error %0b", rdata, error));

    // CORE RESET
    @(posedge hclk);
    #(0.5);
    core_rst_n = 0;
    repeat (3) @(posedge hclk);
    expect_register(BRIDGE_STATUS, 32'h1, 32'h1);
    ahb(0, SCRATCH, '0, rdata, error, cycles);
    bench_check(error, "read of SCRATCH during a core reset in test mode answered OKAY");
    @(posedge hclk);
    #(0.5);
    core_rst_n = 1;
    repeat (2) @(posedge hclk);
    #(0.5);
    master.transfer(0, SCRATCH, 3'd2, '0, rdata, error, cycles, aborted);
    bench_check(!error && rdata == 0,
                $sformatf("SCRATCH read three hclk edges after a core reset in test mode: 0x%08h, error %0b", rdata, error));

    // RX RESET
    for (int q = 0; q < 4; q++) begin
      @(posedge rx_clk[q]);
      #(0.3);
      rx_rst_n[q] = 0;
      wait_core(3);
      expect_register(part_register(q, 4), 32'h1, 32'h1);
      @(posedge rx_clk[q]);
      #(0.3);
      rx_rst_n[q] = 1;
      expect_register(part_register(q, 4), 32'h1, 32'h0);
    end

    // TRAFFIC
    write_register(ORBIT_LENGTH, ORBIT);
    wait_delivered(3, 30000);
    bench_check(model.marker(first_index), "first event in test mode is not an orbit-marker event");
    check_healthy();

    test_mode = 0;
    wait_delivered(2, 40000);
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
      "faults": run_faults();
      "leaders": run_leaders();
      "handshake": run_handshake();
      "test_mode": run_test_mode();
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
