// Partition registers, link status port and the counter snapshot handshake.
module partition_registers #(
    parameter LINKS = 4
) (
    input  wire                 clk,                    // clk_core
    input  wire                 rst_n,
    input  wire                 rx_in_reset,
    input  wire                 reg_req,
    input  wire                 reg_write,
    input  wire [5:0]           reg_addr,
    input  wire [31:0]          reg_wdata,
    output reg                  reg_ack,
    output reg  [31:0]          reg_rdata,
    output reg                  prbs_mode,
    input  wire [LINKS-1:0]     locked,                 // from rx_clk
    input  wire [LINKS-1:0]     aligned,                // from rx_clk
    input  wire [LINKS-1:0]     realign_released,
    input  wire [LINKS-1:0]     fault,                  // from rx_clk
    input  wire [28*LINKS-1:0]  marker,                 // from rx_clk, held while aligned
    output reg  [32*LINKS-1:0]  link_status,
    output reg                  snapshot_request,
    input  wire                 snapshot_acknowledge,   // from rx_clk
    input  wire [102*LINKS-1:0] snapshot_hold           // from rx_clk, held
);

    // LEVEL SYNCHRONIZERS
    wire [LINKS-1:0] locked_sync;
    wire [LINKS-1:0] aligned_sync;
    wire [LINKS-1:0] fault_sync;
    wire acknowledge_sync;

    sync_2ff #(
        .WIDTH(3 * LINKS + 1),
        .RESET_VALUE(1'b0)
    ) u_status_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d({snapshot_acknowledge, fault, aligned, locked}),
        .q({acknowledge_sync, fault_sync, aligned_sync, locked_sync})
    );

    // LINK STATUS PORT
    wire [LINKS-1:0] aligned_shown = aligned_sync & realign_released;
    integer l;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (l = 0; l < LINKS; l = l + 1) begin
                link_status[32 * l +: 32] <= 32'h80000000;
            end
        end else begin
            for (l = 0; l < LINKS; l = l + 1) begin
                link_status[32 * l + 31] <= rx_in_reset;
                link_status[32 * l + 30] <= fault_sync[l];
                link_status[32 * l + 29] <= aligned_shown[l];
                link_status[32 * l + 28] <= locked_sync[l];
                if (aligned_shown[l]) begin
                    link_status[32 * l +: 28] <= marker[28 * l +: 28];
                end
            end
        end
    end

    // SNAPSHOT HANDSHAKE
    // A request is toggled only while the acknowledge matches it, so the rx
    // side never rewrites the hold register while a copy can be taken.
    reg waiting;
    reg [3:0] interval;
    reg [LINKS-1:0] copy;        // one copy of the load enable per link
    reg [8:0] age;
    reg [102*LINKS-1:0] shadow;

    wire acknowledged = (acknowledge_sync == snapshot_request);
    wire stale = age[8] | rx_in_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_request <= 1'b0;
            waiting <= 1'b0;
            interval <= 4'd0;
            copy <= {LINKS{1'b0}};
            age <= 9'd0;
        end else begin
            copy <= {LINKS{waiting & acknowledged}};
            if (waiting) begin
                if (acknowledged) begin
                    waiting <= 1'b0;
                    interval <= 4'd0;
                end
            end else if (interval != 4'd15) begin
                interval <= interval + 4'd1;
            end else if (acknowledged) begin
                snapshot_request <= ~snapshot_request;
                waiting <= 1'b1;
            end
            if (copy[0]) begin
                age <= 9'd0;
            end else if (!age[8]) begin
                age <= age + 9'd1;
            end
        end
    end

    integer m;

    always @(posedge clk) begin
        for (m = 0; m < LINKS; m = m + 1) begin
            if (!rst_n) begin
                shadow[102 * m +: 102] <= 102'd0;
            end else if (copy[m]) begin
                shadow[102 * m +: 102] <= snapshot_hold[102 * m +: 102];
            end
        end
    end

    // REGISTER BUS
    reg request_q;
    reg write_q;
    reg [5:0] address_q;
    reg prbs_mode_q;    // the only writable bit
    reg [31:0] read_value;
    reg [101:0] link_shadow;
    reg link_hit;
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
        write_q <= reg_write;
        address_q <= reg_addr;
        prbs_mode_q <= reg_wdata[0];
    end

    // Word address decode
    always @(*) begin
        read_value = 32'd0;
        link_shadow = 102'd0;
        link_hit = 1'b0;
        if (address_q == 6'd0) begin
            read_value = {31'd0, prbs_mode};
        end
        if (address_q == 6'd1) begin
            read_value = {{(28 - 3 * LINKS){1'b0}}, fault_sync, aligned_shown, locked_sync, 2'b00, stale, rx_in_reset};
        end
        for (k = 0; k < LINKS; k = k + 1) begin
            if (address_q[5:2] == k[3:0] + 4'd1) begin
                link_shadow = shadow[102 * k +: 102];
                link_hit = 1'b1;
            end
        end
        if (link_hit) begin
            case (address_q[1:0])
                2'd0: read_value = {25'd0, link_shadow[101:99], stale, link_shadow[98:96]};
                2'd1: read_value = link_shadow[31:0];
                2'd2: read_value = link_shadow[63:32];
                default: read_value = link_shadow[95:64];
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            prbs_mode <= 1'b0;
        end else begin
            reg_ack <= request_q;
            reg_rdata <= (request_q & ~write_q) ? read_value : 32'd0;
            if (request_q & write_q & (address_q == 6'd0)) begin
                prbs_mode <= prbs_mode_q;
            end
        end
    end

endmodule
