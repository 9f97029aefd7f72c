// Read side of the deskew buffers, the read port and the realignment acknowledge.
module deskew_read #(
    parameter LINKS = 4
) (
    input  wire                clk,               // clk_core
    input  wire                rst_n,
    input  wire                rx_in_reset,
    input  wire                scan_en,
    input  wire                read_issue,
    input  wire                realign_req,
    input  wire [7*LINKS-1:0]  write_gray,        // from rx_clk
    input  wire [LINKS-1:0]    realign_confirm,   // from rx_clk
    input  wire [64*LINKS-1:0] read_data,
    output wire                read_clk,
    output wire                read_enable,
    output wire [5:0]          read_address,
    output reg  [6:0]          read_gray,
    output reg                 realign_request,
    output wire [LINKS-1:0]    realign_released,  // aligned and marker may be shown
    output reg  [7*LINKS-1:0]  link_words,
    output reg                 word_valid,
    output reg  [64*LINKS-1:0] word_data,
    output reg                 realign_ack
);

    function [6:0] binary_to_gray;
        input [6:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    function [6:0] gray_to_binary;
        input [6:0] value;
        integer i;
        begin
            gray_to_binary[6] = value[6];
            for (i = 5; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ value[i];
            end
        end
    endfunction

    // PORT REGISTERS
    reg read_issue_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issue_q <= 1'b0;
            realign_request <= 1'b0;
        end else begin
            read_issue_q <= read_issue;
            realign_request <= realign_req;
        end
    end

    // WRITE POINTER CROSSING
    wire [7*LINKS-1:0] write_gray_sync;
    wire [LINKS-1:0] confirm_sync;
    reg [7*LINKS-1:0] write_binary;

    sync_2ff #(
        .WIDTH(7 * LINKS),
        .RESET_VALUE(1'b0)
    ) u_write_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(write_gray),
        .q(write_gray_sync)
    );

    // Resets to confirm high, so that a confirm left over from before a core
    // reset must be seen low before it can acknowledge.
    sync_2ff #(
        .WIDTH(LINKS),
        .RESET_VALUE(1'b1)
    ) u_confirm_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(realign_confirm),
        .q(confirm_sync)
    );

    integer l;
    integer k;
    integer m;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_binary <= {7 * LINKS{1'b0}};
        end else begin
            for (l = 0; l < LINKS; l = l + 1) begin
                write_binary[7 * l +: 7] <= gray_to_binary(write_gray_sync[7 * l +: 7]);
            end
        end
    end

    // READ POINTER AND MASKS
    // A link stays masked after an rx reset until its write pointer reads 0,
    // because the jump to 0 arrives one stage after the reset flag.
    reg [LINKS-1:0] link_mask;
    reg [6:0] read_pointer;
    reg [6:0] read_pointer_plus_one;
    reg ready;
    reg read_done;
    reg [LINKS-1:0] write_zero;
    reg [LINKS-1:0] link_mask_next;
    reg [LINKS-1:0] nonempty_next;

    wire read_now = read_issue_q & ready & ~realign_request & ~rx_in_reset;
    wire clear = realign_request | (|link_mask);
    wire [6:0] read_pointer_next = clear ? 7'd0 : (read_now ? read_pointer_plus_one : read_pointer);

    always @(*) begin
        for (k = 0; k < LINKS; k = k + 1) begin
            write_zero[k] = (write_binary[7 * k +: 7] == 7'd0);
            link_mask_next[k] = rx_in_reset | (link_mask[k] & ~write_zero[k]);
            if (read_now) begin
                nonempty_next[k] = (write_binary[7 * k +: 7] != read_pointer_plus_one);
            end else begin
                nonempty_next[k] = (write_binary[7 * k +: 7] != read_pointer);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            link_mask <= {LINKS{1'b1}};
            read_pointer <= 7'd0;
            read_pointer_plus_one <= 7'd1;
            read_gray <= 7'd0;
            ready <= 1'b0;
            read_done <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            link_mask <= link_mask_next;
            read_pointer <= read_pointer_next;
            read_pointer_plus_one <= read_pointer_next + 7'd1;
            read_gray <= binary_to_gray(read_pointer_next);
            ready <= ~clear & ~(|link_mask_next) & (&nonempty_next);
            read_done <= read_now;
            word_valid <= read_done;
        end
    end

    // BUFFER READ
    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_now),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    assign read_enable = read_now;
    assign read_address = read_pointer[5:0];

    always @(posedge clk) begin
        word_data <= read_data;
    end

    // WORD COUNTS
    always @(posedge clk) begin
        if (!rst_n) begin
            link_words <= {7 * LINKS{1'b0}};
        end else begin
            for (m = 0; m < LINKS; m = m + 1) begin
                if (rx_in_reset | link_mask[m] | realign_request) begin
                    link_words[7 * m +: 7] <= 7'd0;
                end else begin
                    link_words[7 * m +: 7] <= write_binary[7 * m +: 7] - read_pointer;
                end
            end
        end
    end

    // REALIGNMENT ACKNOWLEDGE
    // Only a confirm seen low since the last acknowledge counts. The
    // acknowledge falls only once every confirm is low again, so the next
    // request cannot start before each write side has seen this one fall.
    reg [LINKS-1:0] confirm_low;

    wire acknowledge = ~realign_ack & realign_request & (&confirm_sync) & (&confirm_low) & (&write_zero)
                       & (read_pointer == 7'd0) & ~(|link_mask) & ~rx_in_reset;
    wire withdraw = realign_ack & ~realign_request & ~(|confirm_sync);

    always @(posedge clk) begin
        if (!rst_n) begin
            realign_ack <= 1'b0;
            confirm_low <= {LINKS{1'b0}};
        end else begin
            realign_ack <= acknowledge | (realign_ack & ~withdraw);
            if (acknowledge) begin
                confirm_low <= {LINKS{1'b0}};
            end else begin
                confirm_low <= confirm_low | ~confirm_sync;
            end
        end
    end

    // STATUS RELEASE
    // Aligned and marker of a link are hidden from the request rise until its
    // confirm is seen low after the fall, so no status from before the
    // realignment reaches the controller. After a core reset they stay hidden
    // until the first request, because the confirm falls one rx edge before
    // the reset flag clears aligned.
    reg requested;
    reg [LINKS-1:0] released;

    always @(posedge clk) begin
        if (!rst_n) begin
            requested <= 1'b0;
            released <= {LINKS{1'b0}};
        end else begin
            requested <= requested | realign_request;
            released <= {LINKS{~realign_request}} & (released | (~confirm_sync & {LINKS{requested}}));
        end
    end

    assign realign_released = released & {LINKS{~realign_request}};

endmodule
