`timescale 1ns/1ps

module partition_tb;

  import guillemot_model_pkg::*;
  import link_transmitter_pkg::*;
  import bench_report_pkg::*;

  localparam int PART_LINKS = 4;
  localparam int ORBIT = 24;                  // four events an orbit
  localparam real SETTLE = 0.05;              // outputs sampled and inputs driven after a clk_core edge
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // REGISTER WORD ADDRESSES
  localparam bit [5:0] PART_CONTROL = 6'd0;
  localparam bit [5:0] PART_STATUS = 6'd1;
  localparam int LINK_STATUS = 0;
  localparam int LINK_ERRORS = 1;
  localparam int LINK_PRBS = 2;
  localparam int LINK_EVENTS = 3;

  function automatic bit [5:0] link_address(int link, int offset);
    return 6'(4 + 4 * link + offset);
  endfunction

  // RUN OPTIONS
  string test = "traffic";
  int seed = 1;
  real core_period = 0.891;
  real rx_period;
  real watchdog_us = 40.0;

  // CLOCKS AND RESETS
  bit clocks_started = 0;
  logic clk_core = 0;
  logic rx_free = 0;
  logic rx_run = 1;
  logic rx_gate = 1;
  wire rx_clk = rx_free & rx_gate;
  logic core_rst_n = 1;
  logic rx_rst_n = 1;

  // PORTS
  logic [263:0] rx_data = '0;
  logic [27:0] link_words;
  logic [127:0] link_status;
  logic read_issue = 0;
  logic word_valid;
  logic [255:0] word_data;
  logic realign_req = 0;
  logic realign_ack;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0] scan_out;

  link_partition dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .link_words  (link_words),
    .link_status (link_status),
    .read_issue  (read_issue),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .realign_req (realign_req),
    .realign_ack (realign_ack),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATION
  // Edges are placed from absolute times. The rx_clk start puts every rising
  // rx_clk edge at least a tenth of a core period away from a rising clk_core
  // edge, so that the bench can tell which core edge follows an rx edge.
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
    #(0.2 * core_period);
    start = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(start + edges * rx_period / 2.0 - $realtime);
      rx_free = ~rx_free;
    end
  end

  // rx_clk is gated while low, so a stopped clock has no short pulse
  always @(negedge rx_free) rx_gate <= rx_run;

  // EDGE RECORD
  longint core_cycle = 0;                     // rising clk_core edges so far
  real core_time [$];                         // time of edge n at n - 1
  real rx_time [$];                           // rising rx_clk edges

  always @(posedge clk_core) begin
    core_cycle++;
    core_time.push_back($realtime);
  end

  always @(posedge rx_clk) rx_time.push_back($realtime);

  function automatic longint core_edge_after(real moment);
    longint n;
    n = core_cycle;
    while (n > 1 && core_time[n - 2] > moment) n--;
    while (n <= core_cycle && core_time[n - 1] <= moment) n++;
    return n;
  endfunction

  function automatic int rx_edge_after(real moment);
    int k;
    k = rx_time.size();
    while (k > 0 && rx_time[k - 1] > moment) k--;
    return k;
  endfunction

  // LINKS
  guillemot_model model;
  link_transmitter tx [PART_LINKS];
  bit links_built = 0;

  always @(posedge rx_free) begin
    bit [263:0] word;
    real capture_time;
    if (links_built) begin
      capture_time = $realtime + rx_period / 2.0;
      for (int l = 0; l < PART_LINKS; l++) word[66*l +: 66] = tx[l].next_word(capture_time);
      #(0.15 + 0.85 * real'($urandom_range(1000)) / 1000.0);
      rx_data = word;
    end
  end

  function automatic int frame_position(int link);
    if (tx[link].block_count < tx[link].start_block) return -1;
    return int'((tx[link].block_count - tx[link].start_block) % EVENT_BLOCKS);
  endfunction

  // Frames are counted on the link with the most skew, so that every link
  // has passed a position when the wait ends.
  int frame_link = 0;

  task automatic wait_frame(int events_ahead, int position, output int index);
    longint block;
    index = tx[frame_link].current_index() + events_ahead;
    block = tx[frame_link].block_of(index, position);
    while (tx[frame_link].block_count < block) @(posedge rx_free);
  endtask

  task automatic wait_marker_frame(int position, output int index);
    do wait_frame(1, position, index); while (!model.marker(index));
  endtask

  task automatic build_links(int max_skew_blocks, int max_bit_offset = 65);
    model = new();
    model.orbit_length = ORBIT;
    model.first_event_number = 16'($urandom);
    model.first_crossing = 6 * $urandom_range(ORBIT / 6 - 1);
    frame_link = 0;
    for (int l = 0; l < PART_LINKS; l++) begin
      tx[l] = new(l, model, $urandom_range(max_bit_offset), $urandom_range(max_skew_blocks), 24);
      if (tx[l].start_block > tx[frame_link].start_block) frame_link = l;
    end
    links_built = 1;
    $display("links: first event 0x%04h, first crossing %0d, skew up to %0d blocks",
             model.first_event_number, model.first_crossing, max_skew_blocks);
  endtask

  // READ PORT MONITOR
  // Plays the top: a step is issued when every buffer holds a word that no
  // issue has claimed. link_words seen after edge m counts the issues
  // captured up to edge m - 2, so those captured at m - 1 and m are claimed.
  // The partition answers an issue captured at edge n when every link shows
  // a word after edge n beyond the one taken by an issue answered from n - 1.
  typedef struct {
    longint capture;                          // capture edge of read_issue
    int answer;                               // 0 no word, 1 a word, 2 either
  } issue_t;

  issue_t issues [$];
  bit checking = 0;
  bit reading = 0;
  bit waiting_alignment = 0;
  int forced_issues = 0;                      // issued whatever link_words shows
  bit previous_answer = 0;                    // the issue captured at the last edge takes a word
  int empty_reads = 0;                        // issues that met an empty buffer
  longint blocked_from = NEVER;               // issues captured from here get no word
  longint blocked_to = NEVER;                 // up to here
  longint either_edge = -1;                   // an issue captured here may get one
  int next_index = -1;
  int next_step = 0;
  int words_read = 0;
  int empty_answers = 0;
  int marker_index = -1;
  int alignments = 0;
  bit word_seen = 0;
  logic [255:0] last_word;

  function automatic bit blocked(longint capture);
    return capture >= blocked_from && capture <= blocked_to;
  endfunction

  // A reset blocks every read from the given edge until the next alignment
  function automatic void block_reads(longint capture);
    if (blocked_to != NEVER || capture < blocked_from) blocked_from = capture;
    blocked_to = NEVER;
  endfunction

  function automatic bit [15:0] marker_event(int link);
    return link_status[32*link +: 16];
  endfunction

  task automatic check_answer(longint m);
    bit answered;
    answered = 0;
    while (issues.size() > 0 && issues[0].capture + 2 < m) void'(issues.pop_front());
    if (issues.size() > 0 && issues[0].capture + 2 == m) begin
      issue_t issue;
      int answer;
      issue = issues.pop_front();
      answer = issue.answer;
      if (blocked(issue.capture)) answer = 0;
      if (issue.capture == either_edge) answer = 2;
      answered = 1;
      if (answer == 1)
        bench_check(word_valid === 1'b1, $sformatf("no word_valid for the read_issue captured at edge %0d", issue.capture));
      if (answer == 0)
        bench_check(word_valid === 1'b0, $sformatf("word_valid for the read_issue captured at edge %0d, which must get no word",
                                                   issue.capture));
      if (issue.answer == 0 && !blocked(issue.capture)) empty_reads++;
      if (word_valid !== 1'b1) empty_answers++;
    end
    if (!answered)
      bench_check(word_valid === 1'b0, $sformatf("word_valid at edge %0d with no read_issue two edges before", m));

    if (word_valid === 1'b1) begin
      bench_check(next_index >= 0, "a word was read before the links aligned");
      for (int l = 0; l < PART_LINKS; l++) begin
        longint key;
        key = model.word_key(next_index, l, next_step);
        bench_check(model.words.exists(key) && word_data[64*l +: 64] === model.words[key],
                    $sformatf("event index %0d step %0d link %0d reads 0x%016h, expected 0x%016h", next_index, next_step,
                              l, word_data[64*l +: 64], model.words.exists(key) ? model.words[key] : 64'hx));
      end
      next_step++;
      if (next_step == STEPS) begin
        next_step = 0;
        next_index++;
      end
      words_read++;
      last_word = word_data;
      word_seen = 1;
    end else if (word_seen) begin
      bench_check(word_data === last_word, $sformatf("word_data changed at edge %0d without word_valid", m));
    end
  endtask

  task automatic check_alignment();
    int index;
    for (int l = 0; l < PART_LINKS; l++) begin
      if (link_status[32*l + 29] !== 1'b1) return;
      if (marker_event(l) !== marker_event(0)) return;
    end
    index = int'(16'(marker_event(0) - model.first_event_number));
    bench_check(model.marker(index), $sformatf("links aligned on event index %0d, which has no orbit marker", index));
    for (int l = 0; l < PART_LINKS; l++)
      bench_check(link_status[32*l + 16 +: 12] == model.crossing(index),
                  $sformatf("link %0d marker_crossing %0d, expected %0d", l, link_status[32*l + 16 +: 12],
                            model.crossing(index)));
    next_index = index;
    next_step = 0;
    marker_index = index;
    alignments++;
    waiting_alignment = 0;
    blocked_from = NEVER;
    blocked_to = NEVER;
    either_edge = -1;
    $display("%0.1f ns: links aligned on event 0x%04h (index %0d)", $realtime, marker_event(0), index);
  endtask

  initial begin
    wait (clocks_started);
    forever begin
      longint m;
      bit issue;
      int answer;
      @(posedge clk_core);
      #(SETTLE);
      m = core_cycle;
      if (checking) begin
        check_answer(m);
        for (int l = 0; l < PART_LINKS; l++)
          bench_check(link_words[7*l +: 7] <= 64, $sformatf("link %0d link_words %0d", l, link_words[7*l +: 7]));
        if (waiting_alignment) check_alignment();
      end

      // WORDS FOR THE ISSUE CAPTURED AT THIS EDGE
      answer = 0;
      foreach (issues[k]) begin
        if (issues[k].capture == m) begin
          answer = 1;
          for (int l = 0; l < PART_LINKS; l++)
            if (int'(link_words[7*l +: 7]) - int'(previous_answer) < 1) answer = 0;
          issues[k].answer = answer;
          if (blocked(m)) answer = 0;
        end
      end
      previous_answer = answer;

      // NEXT ISSUE
      issue = 0;
      answer = -1;
      if (forced_issues > 0) begin
        issue = 1;
        forced_issues--;
      end else if (reading && !waiting_alignment && core_rst_n === 1'b1) begin
        int available, claims;
        available = 64;
        for (int l = 0; l < PART_LINKS; l++)
          if (link_words[7*l +: 7] < available) available = link_words[7*l +: 7];
        claims = 0;
        foreach (issues[k]) if (issues[k].capture >= m - 1) claims++;
        issue = available - claims >= 1;
      end
      read_issue = issue;
      if (issue) issues.push_back('{capture: m + 1, answer: answer});
    end
  end

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic next_edge();
    @(posedge clk_core);
    #(SETTLE);
  endtask

  task automatic wait_words(int count, int timeout_cycles = 20000);
    int target;
    longint limit;
    target = words_read + count;
    limit = core_cycle + timeout_cycles;
    while (words_read < target) begin
      next_edge();
      bench_check(core_cycle < limit, $sformatf("%0d words expected within %0d core cycles, %0d read",
                                                count, timeout_cycles, count - (target - words_read)));
    end
  endtask

  task automatic wait_aligned(int timeout_cycles = 4000);
    longint limit;
    limit = core_cycle + timeout_cycles;
    while (waiting_alignment) begin
      next_edge();
      bench_check(core_cycle < limit, $sformatf("links not aligned within %0d core cycles (link_status 0x%032h)",
                                                timeout_cycles, link_status));
    end
  endtask

  // REGISTER BUS
  // reg_req captured at edge n gives reg_ack and reg_rdata after edge n + 1,
  // with reg_rdata taken from the registers as they stood after edge n.
  bit [31:0] poll_value [$];
  longint poll_edge [$];

  task automatic reg_access(bit write, bit [5:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output longint capture);
    next_edge();
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    next_edge();
    capture = core_cycle;
    reg_req = 0;
    reg_write = 0;
    bench_check(reg_ack === 1'b0, $sformatf("reg_ack at the edge that captured the request to word %0d", address));
    next_edge();
    bench_check(reg_ack === 1'b1, $sformatf("no reg_ack one edge after the request to word %0d", address));
    rdata = reg_rdata;
    next_edge();
    bench_check(reg_ack === 1'b0, $sformatf("reg_ack longer than one cycle for word %0d", address));
  endtask

  task automatic reg_read(bit [5:0] address, output bit [31:0] value);
    longint capture;
    reg_access(0, address, 0, value, capture);
  endtask

  task automatic reg_write_word(bit [5:0] address, bit [31:0] value);
    bit [31:0] unused;
    longint capture;
    reg_access(1, address, value, unused, capture);
  endtask

  task automatic expect_reg(bit [5:0] address, bit [31:0] mask, bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    bench_check((value & mask) == (expected & mask),
                $sformatf("register word %0d reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value,
                          expected, mask));
  endtask

  // One read every two cycles, the most the bus takes
  task automatic poll(bit [5:0] address, int count);
    next_edge();
    reg_write = 0;
    reg_addr = address;
    for (int k = 0; k < count; k++) begin
      longint capture;
      reg_req = 1;
      next_edge();
      capture = core_cycle;
      reg_req = 0;
      next_edge();
      bench_check(reg_ack === 1'b1, $sformatf("no reg_ack for the read of word %0d captured at edge %0d", address, capture));
      poll_edge.push_back(capture);
      poll_value.push_back(reg_rdata);
    end
    next_edge();
  endtask

  // RESETS
  longint core_reset_end = 0;                 // edge at which the core reset ends for the logic

  task automatic power_up();
    clocks_started = 1;
    #(0.1);
    core_rst_n = 0;
    rx_rst_n = 0;
    #(20.0);
    @(posedge rx_free);
    #(0.3);
    rx_rst_n = 1;
    wait_core(6);
    next_edge();
    core_rst_n = 1;
    core_reset_end = core_cycle + 2;
    wait_core(3);
    checking = 1;
  endtask

  // REALIGNMENT HANDSHAKE
  longint request_edge = NEVER;
  bit reset_seen = 0;                         // a reset since the request rose

  task automatic raise_request();
    next_edge();
    realign_req = 1;
    request_edge = core_cycle + 1;
    block_reads(request_edge);
  endtask

  // Waits for realign_ack. From the edge after the request is captured,
  // link_words reads 0 and no link shows aligned.
  task automatic wait_acknowledge(output longint ack_edge, input int limit = 400);
    longint start;
    start = core_cycle;
    forever begin
      next_edge();
      if (core_cycle > request_edge && core_rst_n === 1'b1) begin
        bench_check(link_words === '0, $sformatf("link_words 0x%07h at edge %0d under realign_req", link_words, core_cycle));
        for (int l = 0; l < PART_LINKS; l++)
          bench_check(link_status[32*l + 29] === 1'b0, $sformatf("link %0d shows aligned under realign_req", l));
      end
      if (realign_ack === 1'b1) break;
      bench_check(core_cycle - start < limit, $sformatf("no realign_ack within %0d core cycles", limit));
    end
    ack_edge = core_cycle;
  endtask

  task automatic release_request();
    longint start;
    realign_req = 0;
    request_edge = NEVER;
    if (!reset_seen) blocked_to = core_cycle;
    reset_seen = 0;
    waiting_alignment = 1;
    start = core_cycle;
    do begin
      next_edge();
      bench_check(core_cycle - start < 400, "realign_ack did not fall after realign_req fell");
    end while (realign_ack !== 1'b0);
  endtask

  task automatic realign();
    longint ack_edge;
    raise_request();
    wait_acknowledge(ack_edge);
    release_request();
  endtask

  // A link that locks after the marker has passed would align an orbit
  // after the others, so the first realignment waits for block lock.
  task automatic wait_locked();
    longint limit;
    limit = core_cycle + 4000;
    do begin
      next_edge();
      bench_check(core_cycle < limit, "links not locked within 4000 core cycles");
    end while ({link_status[124], link_status[92], link_status[60], link_status[28]} !== 4'hF);
  endtask

  // Brings the partition up and reads until the given number of words.
  task automatic bring_up(int words = 2 * STEPS);
    int index;
    power_up();
    wait_locked();
    wait_marker_frame(3, index);
    realign();
    reading = 1;
    wait_aligned();
    wait_words(words);
  endtask

  // LINK COUNTERS AGAINST THE MODEL
  // A copy can be some ten blocks old, and the events field counts at the
  // trailer, so it is read with the link in blocks 14 to 34 of an event.
  task automatic check_counters(int link, bit check_events = 0);
    bit [31:0] value;
    int index;
    while (!(frame_position(link) inside {[14:34]})) @(posedge rx_free);
    index = tx[link].current_index();
    reg_read(link_address(link, LINK_ERRORS), value);
    bench_check(value == {16'(model.header_errors[link]), 16'(model.crc_errors[link])},
                $sformatf("link %0d LINK_ERRORS reads 0x%08h, expected 0x%04h%04h", link, value,
                          16'(model.header_errors[link]), 16'(model.crc_errors[link])));
    reg_read(link_address(link, LINK_EVENTS), value);
    bench_check(value[31:16] == 16'(model.block_errors[link]),
                $sformatf("link %0d BLOCK_ERRORS reads %0d, expected %0d", link, value[31:16], model.block_errors[link]));
    if (check_events)
      bench_check(value[15:0] == 16'(index - marker_index),
                  $sformatf("link %0d framed %0d events, expected %0d", link, value[15:0], index - marker_index));
    reg_read(link_address(link, LINK_PRBS), value);
    bench_check(value == 0, $sformatf("link %0d LINK_PRBS reads 0x%08h out of PRBS mode", link, value));
  endtask

  task automatic check_healthy();
    expect_reg(PART_STATUS, 32'hFFF3, 32'h0FF0);
    for (int l = 0; l < PART_LINKS; l++) begin
      expect_reg(link_address(l, LINK_STATUS), 32'h7F, 32'h03);
      bench_check(link_status[32*l + 28 +: 4] === 4'b0011,
                  $sformatf("link %0d link_status flags 0x%01h, expected locked and aligned", l,
                            link_status[32*l + 28 +: 4]));
    end
  endtask

  // RUNS
  task automatic run_traffic();
    build_links(12);
    bring_up();
    check_healthy();
    wait_words(6 * STEPS);
    for (int l = 0; l < PART_LINKS; l++) check_counters(l, 1);
    check_healthy();
    bench_check(empty_answers == 0, $sformatf("%0d issues went unanswered in clean traffic", empty_answers));
  endtask

  // One link at a time lags the others by six blocks after a realignment,
  // so its buffer is the only empty one while the others fill with the
  // marker event. Reads issued then must get no word and move nothing.
  task automatic run_empty();
    int index;
    int late;
    int shifted [PART_LINKS];

    build_links(0);
    power_up();

    // ALL BUFFERS EMPTY
    wait_core(20);
    forced_issues = 6;
    wait_core(12);
    bench_check(link_words === '0, "link_words not 0 before any alignment");

    wait_locked();
    wait_marker_frame(3, index);
    realign();
    reading = 1;
    wait_aligned();
    wait_words(STEPS);

    shifted = '{default: 0};
    for (int round = 0; round < 8; round++) begin
      late = round % PART_LINKS;
      wait_marker_frame(10, index);
      reading = 0;
      wait_core(4);
      raise_request();
      for (int l = 0; l < PART_LINKS; l++) begin
        int target;
        target = l == late ? -6 : 0;
        if (target != shifted[l]) tx[l].shift(tx[l].block_of(index, 40), target - shifted[l]);
        shifted[l] = target;
      end
      begin
        longint ack_edge;
        wait_acknowledge(ack_edge);
      end
      release_request();

      // EARLY LINKS WRITE, THE LATE ONE HAS NOTHING
      begin
        longint limit;
        limit = core_cycle + 2000;
        forever begin
          bit others;
          next_edge();
          others = 1;
          for (int l = 0; l < PART_LINKS; l++) if (l != late && link_words[7*l +: 7] < 2) others = 0;
          if (others) break;
          bench_check(core_cycle < limit, "the early links wrote nothing after the realignment");
        end
      end
      bench_check(link_words[7*late +: 7] == 0, $sformatf("late link %0d holds %0d words", late, link_words[7*late +: 7]));
      forced_issues = 1 + round / PART_LINKS;
      wait_core(5);
      for (int l = 0; l < PART_LINKS; l++)
        if (l != late)
          bench_check(link_words[7*l +: 7] >= 2, $sformatf("link %0d lost words to a read of an empty buffer", l));
      reading = 1;
      wait_aligned();
      wait_words(2 * STEPS);
      $display("link %0d lagged: reads of its empty buffer got no word", late);
    end
    bench_check(empty_reads == 6 + 12, $sformatf("%0d reads met an empty buffer, expected 18", empty_reads));
  endtask

  // A realignment requested at a swept point of an event with reads in
  // flight: issues captured before the request are answered, none after,
  // and the first word after the alignment is step 0 of the marker event.
  task automatic run_realign();
    int index;
    longint ack_edge;

    build_links(10);
    bring_up();
    for (int round = 0; round < 10; round++) begin
      wait_marker_frame(0, index);
      wait_frame(0, 8 + 5 * round, index);
      repeat ($urandom_range(3)) @(posedge rx_free);
      raise_request();
      wait_acknowledge(ack_edge);
      wait_core($urandom_range(4));
      next_edge();
      release_request();
      wait_aligned();
      bench_check(marker_index == index + 4,
                  $sformatf("aligned on event index %0d after a request in block %0d of event %0d, expected %0d",
                            marker_index, 8 + 5 * round, index, index + 4));
      wait_words(STEPS);
    end
    check_healthy();
  endtask

  // RX RESET
  // The flag reaches the read side within three core cycles. A read captured
  // at the second core edge after the fall gets no word.
  task automatic rx_reset_pulse(real width_ns, output real rise_time);
    rx_rst_n = 0;
    either_edge = core_cycle + 1;
    block_reads(core_cycle + 2);
    reset_seen = 1;
    #(width_ns);
    rx_rst_n = 1;
    rise_time = $realtime;
  endtask

  task automatic check_rx_reset_flags();
    for (int l = 0; l < PART_LINKS; l++)
      bench_check(link_status[32*l + 31] === 1'b1, $sformatf("link %0d rx_reset not set within three core cycles", l));
    bench_check(link_words === '0, "link_words not 0 within three core cycles of an rx reset");
  endtask

  task automatic run_rx_reset();
    int index;
    longint ack_edge;
    real rise_time;
    bit [31:0] value;

    build_links(8, 20);
    bring_up();

    // IN MID-TRAFFIC
    for (int round = 0; round < 2; round++) begin
      longint fall_edge;
      wait_frame(1, 20 + 10 * round, index);
      #(real'($urandom_range(800)) / 1000.0);
      fall_edge = core_cycle;
      rx_rst_n = 0;
      either_edge = fall_edge + 1;
      block_reads(fall_edge + 2);
      while (core_cycle < fall_edge + 3) next_edge();
      check_rx_reset_flags();
      reg_read(PART_STATUS, value);
      bench_check(value[1:0] == 2'b11, $sformatf("PART_STATUS 0x%08h during an rx reset, expected RX_IN_RESET and STALE", value));
      reg_read(link_address(round, LINK_STATUS), value);
      bench_check(value[3] == 1'b1, $sformatf("link %0d LINK_STATUS 0x%08h during an rx reset, expected STALE", round, value));
      repeat (40) begin
        check_rx_reset_flags();
        next_edge();
      end
      rx_rst_n = 1;
      wait_core(20);
      bench_check(link_words === '0, "link_words not 0 after an rx reset, before the realignment");
      wait_locked();
      wait_marker_frame(3, index);
      realign();
      wait_aligned();
      wait_words(STEPS);
    end

    // BETWEEN REQUEST AND ACKNOWLEDGE
    // The quad confirms only after its reset synchronizer has released and
    // the request has passed its synchronizer again.
    for (int round = 0; round < 8; round++) begin
      int fifth;
      longint earliest;
      wait_marker_frame(3, index);
      raise_request();
      wait_core(round % 6);
      #(real'($urandom_range(800)) / 1000.0);
      rx_reset_pulse(rx_period * (1 + round % 3) + 0.3, rise_time);
      fifth = rx_edge_after(rise_time) + 4;
      wait_acknowledge(ack_edge);
      bench_check(fifth < rx_time.size(), "realign_ack before the fifth rx_clk edge after rx_rst_n rose");
      earliest = core_edge_after(rx_time[fifth]) + 2;
      bench_check(ack_edge >= earliest,
                  $sformatf("realign_ack at edge %0d, before edge %0d, the third after the fifth rx_clk edge since rx_rst_n rose",
                            ack_edge, earliest));
      release_request();
      wait_aligned();
      bench_check(marker_index == index + 4, $sformatf("aligned on event index %0d after an rx reset in the handshake, expected %0d",
                                                       marker_index, index + 4));
      wait_words(STEPS);
    end
    check_healthy();
  endtask

  // CORE RESET
  task automatic check_core_reset_outputs();
    bench_check(word_valid === 1'b0, "word_valid during the core reset");
    bench_check(realign_ack === 1'b0, "realign_ack during the core reset");
    bench_check(reg_ack === 1'b0, "reg_ack during the core reset");
    bench_check(link_words === '0, "link_words not 0 during the core reset");
    for (int l = 0; l < PART_LINKS; l++)
      bench_check(link_status[32*l +: 32] === 32'h8000_0000,
                  $sformatf("link %0d link_status 0x%08h during the core reset", l, link_status[32*l +: 32]));
  endtask

  task automatic run_core_reset();
    int index;
    longint ack_edge;

    build_links(6, 20);
    bring_up();

    // IN MID-TRAFFIC
    wait_frame(1, 30, index);
    next_edge();
    core_rst_n = 0;
    block_reads(core_cycle - 1);
    word_seen = 0;
    reading = 0;
    next_edge();
    reg_req = 1;
    repeat (40) begin
      check_core_reset_outputs();
      next_edge();
    end
    reg_req = 0;
    core_rst_n = 1;
    core_reset_end = core_cycle + 2;
    repeat (3) begin
      next_edge();
      check_core_reset_outputs();
    end
    wait_core(2);
    expect_reg(PART_CONTROL, 32'h1, 32'h0);
    wait_marker_frame(3, index);
    realign();
    reading = 1;
    wait_aligned();
    wait_words(STEPS);

    // SHORT CORE RESET WITH THE REQUEST HELD
    // The pulse is shorter than a core cycle. realign_req stays high across
    // it, which counts as a new request once the reset has ended.
    for (int round = 0; round < 6; round++) begin
      wait_marker_frame(3, index);
      raise_request();
      if (round % 2 == 0) wait_acknowledge(ack_edge);
      else wait_core(3 + round);
      reading = 0;
      // Even rounds reset after the acknowledge, with the next rx_clk edge
      // late in the cycle, so that no rx_clk edge samples the request while
      // the reset holds it low.
      forever begin
        real offset;
        next_edge();
        offset = rx_time[rx_time.size() - 1] + rx_period - core_time[core_cycle - 1];
        if (round % 2 == 1 || (offset > 0.25 * core_period && offset < core_period)) break;
      end
      #(0.1 - SETTLE);
      core_rst_n = 0;
      block_reads(core_cycle - 1);
      reset_seen = 1;
      word_seen = 0;
      #(0.3 + 0.1 * (round / 2));
      core_rst_n = 1;
      next_edge();
      core_reset_end = core_cycle + 2;
      wait_acknowledge(ack_edge, 600);
      release_request();
      reading = 1;
      wait_aligned();
      bench_check(marker_index == index + 4, $sformatf("aligned on event index %0d after a short core reset, expected %0d",
                                                       marker_index, index + 4));
      wait_words(STEPS);
    end
    check_healthy();
  endtask

  // SNAPSHOT REFRESH
  // Every copy is predicted from the edge record. A request follows 16 edges
  // after the core reset ends and 15 after each copy, the hold register is
  // loaded on the third rx_clk edge after the request, and the copy is taken
  // on the fourth clk_core edge after that rx_clk edge.
  longint copy_edge [$];
  int copy_load [$];

  task automatic predict_copies();
    longint copy;
    copy_edge.delete();
    copy_load.delete();
    copy = core_reset_end;
    copy_edge.push_back(copy);
    copy_load.push_back(-1);
    forever begin
      longint request;
      int load;
      request = copy + (copy == core_reset_end ? 16 : 15);
      if (request > core_cycle) break;
      load = rx_edge_after(core_time[request - 1]) + 2;
      if (load >= rx_time.size()) break;
      copy = core_edge_after(rx_time[load]) + 3;
      if (copy > core_cycle) break;
      copy_edge.push_back(copy);
      copy_load.push_back(load);
    end
  endtask

  function automatic int copy_at(longint ack_edge);
    int i;
    i = 0;
    while (i + 1 < copy_edge.size() && copy_edge[i + 1] <= ack_edge) i++;
    return i;
  endfunction

  // Every block carries a control sync header, so every block counts in
  // PRBS_ERRORS and a copy shows the rx_clk edge that loaded it.
  task automatic check_prbs_copies(int link, int first_poll, int last_poll, longint steady_edge);
    int offset;
    bit offset_known;
    int copies;
    int last_copy;
    offset_known = 0;
    copies = 0;
    last_copy = -1;
    for (int k = first_poll; k < last_poll; k++) begin
      int i;
      i = copy_at(poll_edge[k]);
      if (copy_edge[i] < steady_edge) continue;
      if (!offset_known) begin
        offset = int'(poll_value[k][15:0]) - copy_load[i];
        offset_known = 1;
      end
      if (poll_value[k][15:0] != 16'(copy_load[i] + offset)) begin
        bench_fail($sformatf("link %0d PRBS_ERRORS read at edge %0d is %0d, expected %0d from the copy taken at edge %0d",
                             link, poll_edge[k], poll_value[k][15:0], 16'(copy_load[i] + offset), copy_edge[i]));
        return;
      end
      if (i != last_copy) copies++;
      last_copy = i;
    end
    bench_check(copies >= 8, $sformatf("only %0d copies of link %0d checked", copies, link));
  endtask

  task automatic run_snapshot();
    injection_t injection;
    int first_poll;
    longint steady_edge;
    int stale_reads;
    int periods [$];

    build_links(0);
    injection = '{default: 0};
    injection.sync_flip = 2'b11;
    for (int l = 0; l < PART_LINKS; l++) begin
      tx[l].prbs_mode = 1;
      for (longint b = 0; b < 4000; b++) tx[l].inject(b, injection);
    end
    power_up();
    reg_write_word(PART_CONTROL, 32'h1);
    expect_reg(PART_CONTROL, 32'h1, 32'h1);
    wait_core(700);
    expect_reg(PART_STATUS, 32'hFFF3, 32'h00F0);
    steady_edge = core_cycle;

    // COPIES WHILE THE QUAD RUNS
    poll_edge.delete();
    poll_value.delete();
    poll(link_address(0, LINK_PRBS), 150);
    first_poll = poll_edge.size();
    poll(link_address(3, LINK_PRBS), 150);
    predict_copies();
    check_prbs_copies(0, 0, first_poll, steady_edge);
    check_prbs_copies(3, first_poll, poll_edge.size(), steady_edge);
    for (int i = 2; i < copy_edge.size(); i++) periods.push_back(int'(copy_edge[i] - copy_edge[i - 1]));
    periods.sort();
    $display("copies every %0d to %0d core cycles", periods[0], periods[$]);

    // STOPPED rx_clk
    // A copy reads STALE from 256 edges after it was taken, and no longer
    // once a copy is taken again after the clock restarts.
    poll_edge.delete();
    poll_value.delete();
    rx_run = 0;
    poll(PART_STATUS, 180);
    rx_run = 1;
    poll(PART_STATUS, 40);
    predict_copies();
    stale_reads = 0;
    foreach (poll_edge[k]) begin
      int i;
      bit stale;
      i = copy_at(poll_edge[k]);
      stale = poll_edge[k] - copy_edge[i] >= 256;
      if (poll_value[k][1:0] != {stale, 1'b0}) begin
        bench_fail($sformatf("PART_STATUS 0x%08h at edge %0d, %0d edges after the copy at edge %0d", poll_value[k],
                             poll_edge[k], poll_edge[k] - copy_edge[i], copy_edge[i]));
        return;
      end
      if (stale) stale_reads++;
    end
    bench_check(stale_reads > 10 && !poll_value[$][1], $sformatf("%0d STALE reads around the stopped clock", stale_reads));
    expect_reg(PART_CONTROL, 32'h1, 32'h1);
    reg_write_word(PART_CONTROL, 32'h0);
    expect_reg(PART_CONTROL, 32'h1, 32'h0);
  endtask

  // REGISTERS AND COUNTERS
  task automatic run_registers();
    bit [31:0] value;
    injection_t injection;
    int index;

    build_links(4, 65);
    power_up();

    // RESET VALUES
    expect_reg(PART_CONTROL, 32'h1, 32'h0);
    expect_reg(PART_STATUS, 32'hFFF3, 32'h0);
    for (int l = 0; l < PART_LINKS; l++) begin
      expect_reg(link_address(l, LINK_STATUS), 32'h77, 32'h0);
      expect_reg(link_address(l, LINK_ERRORS), 32'hFFFF_FFFF, 32'h0);
      bench_check(link_status[32*l +: 32] === 32'h0, $sformatf("link %0d link_status 0x%08h before alignment", l,
                                                               link_status[32*l +: 32]));
    end
    reg_write_word(PART_CONTROL, 32'hFFFF_FFFE);
    expect_reg(PART_CONTROL, 32'h1, 32'h0);
    reg_write_word(PART_STATUS, 32'hFFFF_FFFF);
    reg_write_word(PART_CONTROL, 32'h1);
    expect_reg(PART_CONTROL, 32'h1, 32'h1);
    reg_write_word(PART_CONTROL, 32'h0);

    wait_locked();
    wait_marker_frame(3, index);
    realign();
    reading = 1;
    wait_aligned();
    wait_words(STEPS);
    check_healthy();

    // ERRORS ON EVERY LINK
    wait_frame(1, 5, index);
    for (int l = 0; l < PART_LINKS; l++) begin
      injection = '{default: 0};
      injection.payload_flip = 64'h1 << (7 * l + 3);
      tx[l].inject(tx[l].block_of(index, 10 + l), injection);
      injection = '{default: 0};
      injection.sync_flip = 2'b01;
      tx[l].inject(tx[l].block_of(index, 20 + l), injection);
      if (l == 2) begin
        injection = '{default: 0};
        injection.type_flip = 8'h01;
        tx[l].inject(tx[l].block_of(index + 1, 0), injection);
      end
    end
    wait_frame(3, 0, index);
    wait_words(STEPS);
    for (int l = 0; l < PART_LINKS; l++) check_counters(l);
    for (int l = 0; l < PART_LINKS; l++) begin
      reg_read(link_address(l, LINK_STATUS), value);
      bench_check(value[6:0] == 7'h03, $sformatf("link %0d LINK_STATUS 0x%02h after errors", l, value[6:0]));
    end
    bench_check(model.crc_errors[0] >= 1 && model.block_errors[1] >= 1 && model.header_errors[2] == 1,
                "errors not injected");
  endtask

  // MAIN
  initial begin
    int unused;
    if ($value$plusargs("test=%s", test)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) ;
    unused = $urandom(seed);
    rx_period = core_period * 28.0 / 10.0;
    $display("run %s, seed %0d, clk_core %0.4f ns, rx_clk %0.4f ns", test, seed, core_period, rx_period);

    case (test)
      "traffic": run_traffic();
      "empty": run_empty();
      "realign": run_realign();
      "rx_reset": run_rx_reset();
      "core_reset": run_core_reset();
      "snapshot": run_snapshot();
      "registers": run_registers();
      default: bench_fail($sformatf("unknown run %s", test));
    endcase

    // A failed check stops the simulation at the end of its time step
    #(0.001);
    $display("%0d words read, %0d alignments, %0d checks passed", words_read, alignments, checks_passed);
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
