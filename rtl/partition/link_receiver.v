// Receiver of one link: capture, block lock, descrambling, framing and buffer writes.
module link_receiver (
    input  wire         clk,              // rx_clk
    input  wire         rst_n,
    input  wire         core_in_reset,
    input  wire         realign,          // synchronized realign_req
    input  wire         prbs_mode,        // synchronized PART_CONTROL.PRBS_MODE
    input  wire         scan_en,
    input  wire [65:0]  link_data,
    input  wire [6:0]   read_gray,        // synchronized read pointer
    input  wire         snapshot_take,
    output wire         write_clk,
    output reg          write_enable,
    output reg  [5:0]   write_address,
    output reg  [63:0]  write_data,
    output reg  [6:0]   write_gray,
    output wire         locked,
    output reg          aligned,
    output reg          fault,
    output reg          realign_confirm,
    output reg  [27:0]  marker,           // crossing and event number
    output reg  [101:0] snapshot_hold
);

    // Narrowing log shifter. The offset never exceeds 65, so the zero
    // padding only reaches inputs that are never selected.
    function [65:0] block_at;
        input [131:0] window;
        input [6:0] offset;
        reg [192:0] padded;
        reg [128:0] shift64;
        reg [96:0] shift32;
        reg [80:0] shift16;
        reg [72:0] shift8;
        reg [68:0] shift4;
        reg [66:0] shift2;
        begin
            padded = {61'd0, window};
            shift64 = offset[6] ? padded[192:64] : padded[128:0];
            shift32 = offset[5] ? shift64[128:32] : shift64[96:0];
            shift16 = offset[4] ? shift32[96:16] : shift32[80:0];
            shift8 = offset[3] ? shift16[80:8] : shift16[72:0];
            shift4 = offset[2] ? shift8[72:4] : shift8[68:0];
            shift2 = offset[1] ? shift4[68:2] : shift4[66:0];
            block_at = offset[0] ? shift2[66:1] : shift2[65:0];
        end
    endfunction

    function [6:0] binary_to_gray;
        input [6:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    // CAPTURE AND R0
    // The capture register takes the falling edge, half a period after the
    // PHY launch, so that setup and hold are met for any rx tree insertion.
    reg [65:0] captured;
    reg [65:0] r0;
    reg [65:0] r0_previous;

    always @(negedge clk) begin
        captured <= link_data;
    end

    always @(posedge clk) begin
        r0 <= captured;
        r0_previous <= r0;
    end

    // BLOCK SELECT
    wire [6:0] offset;
    wire [65:0] block = block_at({r0, r0_previous}, offset);
    wire sync_data = (block[1:0] == 2'b10);
    wire sync_control = (block[1:0] == 2'b01);
    wire header_valid = block[0] ^ block[1];
    wire slip;
    wire block_error;

    block_lock u_lock (
        .clk(clk),
        .rst_n(rst_n),
        .header_valid(header_valid),
        .offset(offset),
        .locked(locked),
        .slip(slip),
        .block_error(block_error)
    );

    // DESCRAMBLER
    reg [57:0] descrambler;     // last 58 scrambled bits of the previous block
    wire [63:0] scrambled = block[65:2];
    wire [121:0] stream = {scrambled, descrambler};
    wire [63:0] payload = stream[121:58] ^ stream[82:19] ^ stream[63:0];

    always @(posedge clk) begin
        descrambler <= scrambled[63:6];
    end

    // BLOCK DECODE
    wire event_header = sync_control & (payload[7:0] == 8'h78);
    wire event_trailer = sync_control & (payload[7:0] == 8'h87);
    wire [15:0] event_number = payload[23:8];
    wire [11:0] crossing_number = payload[35:24];
    wire orbit_marker = payload[36];

    // FRAMING
    reg armed;
    reg realign_previous;
    reg [5:0] position;         // block of the event, 0 is the header
    reg [15:0] expected_event;
    reg overflow_seen;
    reg mismatch_seen;
    reg lock_lost_seen;
    reg [6:0] request_pointer;
    reg [6:0] request_gray;

    wire stop = realign | core_in_reset;
    wire realign_fall = realign_previous & ~realign;
    wire at_header = aligned & (position == 6'd0);
    wire at_payload = aligned & (position != 6'd0) & (position <= 6'd56);
    wire at_trailer = aligned & (position == 6'd57);
    wire buffer_full = (request_gray == {~read_gray[6:5], read_gray[4:0]});
    wire marker_found = armed & locked & ~prbs_mode & event_header & orbit_marker;
    wire event_mismatch = at_header & event_header & (event_number != expected_event);
    wire header_damaged = at_header & ~event_header;
    wire overflow = at_payload & buffer_full;
    wire lock_lost = aligned & ~locked;
    wire write_now = at_payload & locked & ~buffer_full & ~prbs_mode & ~stop;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            aligned <= 1'b0;
            fault <= 1'b0;
            overflow_seen <= 1'b0;
            mismatch_seen <= 1'b0;
            lock_lost_seen <= 1'b0;
            position <= 6'd0;
            expected_event <= 16'd0;
            realign_previous <= 1'b0;
            realign_confirm <= 1'b0;
            marker <= 28'd0;
        end else begin
            realign_previous <= realign;
            realign_confirm <= realign & (write_gray == 7'd0) & ~write_enable;

            if (stop) begin
                armed <= 1'b0;
                aligned <= 1'b0;
                if (realign) begin
                    fault <= 1'b0;
                    overflow_seen <= 1'b0;
                    mismatch_seen <= 1'b0;
                    lock_lost_seen <= 1'b0;
                end

            // ALIGNED
            end else if (aligned) begin
                if (lock_lost | event_mismatch | overflow) begin
                    aligned <= 1'b0;
                    fault <= 1'b1;
                end else if (prbs_mode) begin
                    aligned <= 1'b0;
                end
                if (lock_lost) begin
                    lock_lost_seen <= 1'b1;
                end
                if (event_mismatch) begin
                    mismatch_seen <= 1'b1;
                end
                if (overflow) begin
                    overflow_seen <= 1'b1;
                end
                position <= (position == 6'd59) ? 6'd0 : position + 6'd1;
                if (at_header) begin
                    expected_event <= expected_event + 16'd1;
                end

            // ARMED
            end else if (marker_found) begin
                aligned <= 1'b1;
                armed <= 1'b0;
                position <= 6'd1;
                expected_event <= event_number + 16'd1;
                marker <= {crossing_number, event_number};
            end else if (realign_fall) begin
                armed <= 1'b1;
            end
        end
    end

    // WRITE REQUEST
    // The Gray write pointer follows the request one edge later, on the
    // edge that performs the write.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_pointer <= 7'd0;
            request_gray <= 7'd0;
            write_gray <= 7'd0;
            write_enable <= 1'b0;
        end else begin
            write_gray <= request_gray;
            write_enable <= write_now;
            if (stop) begin
                request_pointer <= 7'd0;
                request_gray <= 7'd0;
            end else if (write_now) begin
                request_pointer <= request_pointer + 7'd1;
                request_gray <= binary_to_gray(request_pointer + 7'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            write_address <= request_pointer[5:0];
        end
        if (aligned | prbs_mode) begin
            write_data <= payload;
        end
    end

    clock_gate u_write_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    // CHECKS BESIDE R2
    reg crc_start;
    reg crc_word;
    reg trailer_check;
    reg trailer_intact;
    reg prbs_check;
    reg prbs_data;
    reg header_error;
    reg event_framed;
    wire crc_error;
    wire prbs_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_start <= 1'b0;
            crc_word <= 1'b0;
            trailer_check <= 1'b0;
            trailer_intact <= 1'b0;
            prbs_check <= 1'b0;
            prbs_data <= 1'b0;
            header_error <= 1'b0;
            event_framed <= 1'b0;
        end else begin
            crc_start <= ~stop & (at_header | (~aligned & marker_found));
            crc_word <= ~stop & at_payload;
            trailer_check <= ~stop & at_trailer;
            trailer_intact <= event_trailer;
            prbs_check <= prbs_mode & locked;
            prbs_data <= sync_data;
            header_error <= ~stop & header_damaged;
            event_framed <= ~stop & at_trailer;
        end
    end

    event_crc u_crc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(crc_start),
        .word_valid(crc_word),
        .trailer_check(trailer_check),
        .trailer_intact(trailer_intact),
        .data(write_data),
        .crc_error(crc_error)
    );

    prbs_checker u_prbs (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .check(prbs_check),
        .data_header(prbs_data),
        .data(write_data),
        .prbs_error(prbs_error)
    );

    // COUNTERS
    reg [15:0] crc_errors;
    reg [15:0] header_errors;
    reg [15:0] prbs_errors;
    reg [15:0] slip_count;
    reg [15:0] events;
    reg [15:0] block_errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_errors <= 16'd0;
            header_errors <= 16'd0;
            prbs_errors <= 16'd0;
            slip_count <= 16'd0;
            events <= 16'd0;
            block_errors <= 16'd0;
        end else begin
            if (crc_error) begin
                crc_errors <= crc_errors + 16'd1;
            end
            if (header_error) begin
                header_errors <= header_errors + 16'd1;
            end
            if (prbs_error) begin
                prbs_errors <= prbs_errors + 16'd1;
            end
            if (slip) begin
                slip_count <= slip_count + 16'd1;
            end
            if (event_framed) begin
                events <= events + 16'd1;
            end
            if (block_error) begin
                block_errors <= block_errors + 16'd1;
            end
        end
    end

    // SNAPSHOT HOLD
    always @(posedge clk) begin
        if (snapshot_take) begin
            snapshot_hold <= {lock_lost_seen, mismatch_seen, overflow_seen, fault, aligned, locked,
                              block_errors, events, slip_count, prbs_errors, header_errors, crc_errors};
        end
    end

endmodule
