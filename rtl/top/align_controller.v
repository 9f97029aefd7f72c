// Alignment controller: realigns the links, then issues and skips events.
module align_controller (
    input  wire         clk,
    input  wire         rst_n,

    // Partition outputs, registered here
    input  wire [111:0] link_words,
    input  wire [511:0] link_status,
    input  wire [3:0]   realign_ack,

    // Register file
    input  wire         enable,
    input  wire         force_realign,
    input  wire [11:0]  orbit_length,

    // Slots and returned steps
    input  wire [1:0]   slot_free,
    input  wire         lost_step,

    output reg  [3:0]   read_issue,       // one flop per partition
    output reg          realign_req,

    // Tag at issue
    output reg          issue_valid,
    output reg  [5:0]   issue_step,
    output reg          issue_slot,
    output reg          issue_write,

    output wire         abort,            // drop the event in progress
    output wire         claim,
    output wire         claim_slot,
    output reg  [11:0]  event_crossing,

    // Status and counter events
    output reg          realign_start,
    output reg          aligned_pulse,
    output reg          skip_pulse,
    output reg  [11:0]  marker_crossing,
    output reg  [15:0]  marker_event,
    output wire         running,
    output wire         realigning,
    output reg  [15:0]  link_aligned
);

    localparam IDLE       = 3'd0;
    localparam REQUEST    = 3'd1;
    localparam RELEASE    = 3'd2;
    localparam WAIT_ALIGN = 3'd3;
    localparam RUN        = 3'd4;

    integer link;
    integer group;

    // INPUT REGISTERS

    reg [111:0] words;
    reg [255:0] markers;
    reg [11:0]  crossing_link0;
    reg [15:0]  link_fault;
    reg [15:0]  link_in_reset;
    reg [3:0]   ack;

    always @(posedge clk) begin
        words <= link_words;
        crossing_link0 <= link_status[27:16];
        for (link = 0; link < 16; link = link + 1) begin
            markers[16*link +: 16] <= link_status[32*link +: 16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            link_aligned <= 16'd0;
            link_fault <= 16'd0;
            link_in_reset <= 16'd0;
            ack <= 4'd0;
        end else begin
            for (link = 0; link < 16; link = link + 1) begin
                link_aligned[link] <= link_status[32*link + 29];
                link_fault[link] <= link_status[32*link + 30];
                link_in_reset[link] <= link_status[32*link + 31];
            end
            ack <= realign_ack;
        end
    end

    // LINK SUMMARY

    reg all_aligned;
    reg markers_equal;
    reg cause;         // a reason to realign other than a lost step
    reg nearly_full;   // some link holds a whole event
    reg markers_match;
    reg any_nearly_full;

    // Skip at a whole event (56 words), not at 60. A write shows here about
    // 8 ns late and the first skipped read reaches the write side about 9 ns
    // after the decision, so a link can write up to seven more words. A
    // waiting buffer rests at 56 over the four blocks between payloads.
    localparam SKIP_WORDS = 7'd56;

    // Markers are compared in two registered stages: within each partition
    // first, then the four partitions' first links. The aligned flags take
    // the same two stages, so a link's flag and its marker arrive together.
    reg [3:0]  partition_match;
    reg [63:0] partition_marker;
    reg [3:0]  partition_aligned;

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1) begin
            partition_match[group] <= (markers[64*group + 16 +: 16] == markers[64*group +: 16])
                                    & (markers[64*group + 32 +: 16] == markers[64*group +: 16])
                                    & (markers[64*group + 48 +: 16] == markers[64*group +: 16]);
            partition_marker[16*group +: 16] <= markers[64*group +: 16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            partition_aligned <= 4'd0;
        end else begin
            for (group = 0; group < 4; group = group + 1) begin
                partition_aligned[group] <= &link_aligned[4*group +: 4];
            end
        end
    end

    always @(*) begin
        markers_match = (&partition_match)
                      & (partition_marker[31:16] == partition_marker[15:0])
                      & (partition_marker[47:32] == partition_marker[15:0])
                      & (partition_marker[63:48] == partition_marker[15:0]);
        any_nearly_full = 1'b0;
        for (link = 0; link < 16; link = link + 1) begin
            any_nearly_full = any_nearly_full | (words[7*link +: 7] >= SKIP_WORDS);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            all_aligned <= 1'b0;
            markers_equal <= 1'b0;
            cause <= 1'b0;
            nearly_full <= 1'b0;
        end else begin
            all_aligned <= &partition_aligned;
            markers_equal <= markers_match;
            cause <= (|link_fault) | (|link_in_reset) | force_realign | ~enable;
            nearly_full <= any_nearly_full;
        end
    end

    // WORDS NOT YET CLAIMED

    // An issue is seen in the registered link_words five cycles later, so
    // the issues of the last four cycles are still claimed against it.
    reg [3:0] history;
    reg [4:0] all_above;   // bit k: every link holds more than k words
    reg [2:0] in_flight;

    always @(*) begin
        all_above = 5'b11111;
        for (link = 0; link < 16; link = link + 1) begin
            all_above[0] = all_above[0] & (words[7*link +: 7] > 7'd0);
            all_above[1] = all_above[1] & (words[7*link +: 7] > 7'd1);
            all_above[2] = all_above[2] & (words[7*link +: 7] > 7'd2);
            all_above[3] = all_above[3] & (words[7*link +: 7] > 7'd3);
            all_above[4] = all_above[4] & (words[7*link +: 7] > 7'd4);
        end
        in_flight = {2'b00, history[0]} + {2'b00, history[1]} + {2'b00, history[2]} + {2'b00, history[3]};
    end

    wire available = all_above[in_flight];

    // STATE

    reg  [2:0] state;
    reg        event_open;
    reg        event_write;
    reg        event_slot;
    reg  [5:0] step;

    wire in_run = (state == RUN);
    wire in_wait = (state == WAIT_ALIGN);
    wire aligned_ok = all_aligned & markers_equal;

    assign abort = in_run & (cause | lost_step);
    assign running = in_run;
    assign realigning = (state == REQUEST) | (state == RELEASE) | in_wait;

    // A cause that comes and goes while the acknowledges fall would be lost,
    // and the quad that was reset would never arm, so it is kept for one
    // more realignment.
    reg missed_cause;

    always @(posedge clk) begin
        if (!rst_n) begin
            missed_cause <= 1'b0;
        end else if (state == RELEASE) begin
            missed_cause <= missed_cause | cause;
        end else if (!in_wait) begin
            missed_cause <= 1'b0;
        end
    end

    wire wait_fail = in_wait & (cause | missed_cause | (all_aligned & ~markers_equal));
    wire align_now = in_wait & ~wait_fail & aligned_ok;
    wire issue_now = in_run & event_open & available & ~abort;
    wire open_event = in_run & ~event_open & ~abort;
    wire last_step = (step == 6'd55);

    assign claim = open_event & (|slot_free);
    assign claim_slot = ~slot_free[0];

    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            IDLE:       if (enable && ack == 4'd0) state_next = REQUEST;
            REQUEST:    if (&ack) state_next = RELEASE;
            RELEASE:    if (ack == 4'd0) state_next = enable ? WAIT_ALIGN : IDLE;
            WAIT_ALIGN: begin
                if (wait_fail) begin
                    state_next = enable ? REQUEST : IDLE;
                end else if (aligned_ok) begin
                    state_next = RUN;
                end
            end
            RUN:        if (abort) state_next = enable ? REQUEST : IDLE;
            default:    state_next = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            realign_req <= 1'b0;
            realign_start <= 1'b0;
            aligned_pulse <= 1'b0;
        end else begin
            state <= state_next;
            realign_req <= (state_next == REQUEST);
            realign_start <= (state_next == REQUEST) & (state != REQUEST);
            aligned_pulse <= align_now;
        end
    end

    // EVENTS AND STEPS

    always @(posedge clk) begin
        if (!rst_n) begin
            event_open <= 1'b0;
            event_write <= 1'b0;
            event_slot <= 1'b0;
            step <= 6'd0;
            skip_pulse <= 1'b0;
        end else begin
            skip_pulse <= 1'b0;
            if (!in_run || abort) begin
                event_open <= 1'b0;
                step <= 6'd0;
            end else if (issue_now) begin
                step <= last_step ? 6'd0 : step + 6'd1;
                if (last_step) begin
                    event_open <= 1'b0;
                end
            end else if (claim) begin
                event_open <= 1'b1;
                event_write <= 1'b1;
                event_slot <= claim_slot;
            end else if (open_event && nearly_full) begin
                event_open <= 1'b1;
                event_write <= 1'b0;
                skip_pulse <= 1'b1;
            end
        end
    end

    // ISSUE AND TAG

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issue <= 4'd0;
            issue_valid <= 1'b0;
            history <= 4'd0;
        end else begin
            read_issue <= {4{issue_now}};
            issue_valid <= issue_now;
            history <= in_run ? {history[2:0], issue_now} : 4'd0;
        end
    end

    always @(posedge clk) begin
        issue_step <= step;
        issue_slot <= event_slot;
        issue_write <= event_write;
    end

    // CROSSING OF THE EVENT

    // The next event's crossing is needed only after 56 issues, so the
    // modulo addition is spread over two registered stages.
    reg [11:0] crossing_limit;   // ORBIT_LENGTH - 6
    reg [11:0] crossing_plus;
    reg [12:0] crossing_wrapped;
    reg [11:0] next_crossing;

    always @(posedge clk) begin
        crossing_limit <= orbit_length - 12'd6;
        crossing_plus <= event_crossing + 12'd6;
        crossing_wrapped <= {1'b0, event_crossing} - {1'b0, crossing_limit};
        next_crossing <= crossing_wrapped[12] ? crossing_plus : crossing_wrapped[11:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            event_crossing <= 12'd0;
            marker_crossing <= 12'd0;
            marker_event <= 16'd0;
        end else if (align_now) begin
            event_crossing <= crossing_link0;
            marker_crossing <= crossing_link0;
            marker_event <= markers[15:0];
        end else if (issue_now && last_step) begin
            event_crossing <= next_crossing;
        end
    end

endmodule
