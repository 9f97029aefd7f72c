// Ring reader: bank reads, capture and read rotator for FULL slots in order.
module ring_reader (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Slots
    input  wire [1:0]    slot_full,
    input  wire          newest_full,
    input  wire [23:0]   slot_crossing,
    input  wire          arriving,
    input  wire          arriving_slot,
    output wire          read_start,
    output wire          read_slot,
    output wire          read_done,
    output wire          done_slot,

    // Banks
    output wire          bank_rclk,
    output reg           bank_ren,
    output reg  [6:0]    bank_raddr,
    input  wire [1023:0] bank_rdata,     // bank b in bits 64b+63:64b

    // Beats into the output buffer
    input  wire [2:0]    stall,          // copies of the buffer's full flag
    output wire          beat_valid,
    output reg  [511:0]  beat_data,
    output wire [5:0]    beat_step,
    output wire          beat_half,
    output wire          beat_last,
    output wire [11:0]   beat_crossing
);

    integer word;
    integer shift;
    integer copy;

    // CAPTURE STAGE CONTROL

    reg          capture_valid;
    reg          capture_half;
    reg  [5:0]   capture_step;
    reg  [11:0]  capture_crossing;
    reg  [127:0] capture_select;   // one-hot of (step + 8 x half) mod 16, eight copies
    reg  [1023:0] capture_data;

    reg          data_valid;       // bank outputs hold a ring not yet captured
    reg  [5:0]   data_step;
    reg          data_slot;
    reg  [11:0]  data_crossing;

    wire take_beat = capture_valid & ~stall[0];
    wire capture_free = ~capture_valid | (take_beat & capture_half);
    wire capture_load = data_valid & capture_free;
    wire data_last = (data_step == 6'd55);

    // A read is scheduled only if the bank outputs will be free at the
    // next edge, so a held ring is never overwritten.
    wire data_free = (~data_valid | capture_load) & ~bank_ren;

    // EVENT SELECTION

    reg          active;
    reg          active_slot;
    reg  [5:0]   read_step;
    reg  [11:0]  read_crossing;

    wire both_full = &slot_full;
    wire pick_slot = both_full ? ~newest_full : (slot_full[1] | (~slot_full[0] & arriving_slot));
    wire pick_valid = (|slot_full) | arriving;
    wire schedule = data_free & (active | pick_valid);

    assign read_start = schedule & ~active;
    assign read_slot = pick_slot;
    assign read_done = capture_load & data_last;
    assign done_slot = data_slot;

    wire       next_slot = active ? active_slot : pick_slot;
    wire [5:0] next_step = active ? read_step : 6'd0;
    wire [11:0] next_crossing = active ? read_crossing : slot_crossing[12*pick_slot +: 12];

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_slot <= 1'b0;
            read_step <= 6'd0;
        end else if (schedule) begin
            active <= (next_step != 6'd55);
            active_slot <= next_slot;
            read_step <= next_step + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (read_start) begin
            read_crossing <= slot_crossing[12*pick_slot +: 12];
        end
    end

    // BANK READ REQUEST

    reg [11:0] request_crossing;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ren <= 1'b0;
        end else begin
            bank_ren <= schedule;
        end
    end

    always @(posedge clk) begin
        if (schedule) begin
            bank_raddr <= {next_slot, next_step};
            request_crossing <= next_crossing;
        end
    end

    clock_gate u_gate_bank_read (
        .clk(clk),
        .enable(bank_ren),
        .test_enable(scan_en),
        .gated_clk(bank_rclk)
    );

    // BANK OUTPUT TAG

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else if (bank_ren) begin
            data_valid <= 1'b1;
        end else if (capture_load) begin
            data_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (bank_ren) begin
            data_step <= bank_raddr[5:0];
            data_slot <= bank_raddr[6];
            data_crossing <= request_crossing;
        end
    end

    // CAPTURE REGISTER

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_half <= 1'b0;
        end else if (capture_load) begin
            capture_valid <= 1'b1;
            capture_half <= 1'b0;
        end else if (take_beat) begin
            capture_valid <= ~capture_half;
            capture_half <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (capture_load) begin
            capture_step <= data_step;
            capture_crossing <= data_crossing;
        end
    end

    // Select copies are kept apart in synthesis to limit their fanout. Each
    // half of them has its own copy of the stall.
    reg [1:0] select_take;
    reg [1:0] select_load;

    always @(*) begin
        for (copy = 0; copy < 2; copy = copy + 1) begin
            select_take[copy] = capture_valid & ~stall[copy + 1];
            select_load[copy] = data_valid & (~capture_valid | (select_take[copy] & capture_half));
        end
    end

    (* keep *)
    always @(posedge clk) begin
        for (copy = 0; copy < 8; copy = copy + 1) begin
            if (select_load[copy / 4]) begin
                capture_select[16*copy +: 16] <= 16'd1 << data_step[3:0];
            end else if (select_take[copy / 4]) begin
                capture_select[16*copy +: 16] <= {capture_select[16*copy +: 8], capture_select[16*copy + 8 +: 8]};
            end
        end
    end

    wire capture_clk;

    clock_gate u_gate_capture (
        .clk(clk),
        .enable(capture_load),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_data <= bank_rdata;
    end

    // READ ROTATOR

    // Sector 8h+j of step e sits in bank (8h + j + e) mod 16.
    always @(*) begin
        beat_data = {512{1'b0}};
        for (word = 0; word < 8; word = word + 1) begin
            for (shift = 0; shift < 16; shift = shift + 1) begin
                beat_data[64*word +: 64] = beat_data[64*word +: 64]
                    | ({64{capture_select[16*word + shift]}} & capture_data[64*((word + shift) % 16) +: 64]);
            end
        end
    end

    assign beat_valid = capture_valid;
    assign beat_step = capture_step;
    assign beat_half = capture_half;
    assign beat_last = capture_half & (capture_step == 6'd55);
    assign beat_crossing = capture_crossing;

endmodule
