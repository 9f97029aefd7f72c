// Hardened link partition: four receivers, their deskew buffers and the read port.
module link_partition #(
    parameter LINKS_PER_PARTITION = 4
) (
    input  wire                              rx_clk,
    input  wire                              rx_rst_n,
    input  wire [66*LINKS_PER_PARTITION-1:0] rx_data,
    input  wire                              clk_core,
    input  wire                              core_rst_n,
    output wire [7*LINKS_PER_PARTITION-1:0]  link_words,
    output wire [32*LINKS_PER_PARTITION-1:0] link_status,
    input  wire                              read_issue,
    output wire                              word_valid,
    output wire [64*LINKS_PER_PARTITION-1:0] word_data,
    input  wire                              realign_req,
    output wire                              realign_ack,
    input  wire                              reg_req,
    input  wire                              reg_write,
    input  wire [5:0]                        reg_addr,
    input  wire [31:0]                       reg_wdata,
    output wire                              reg_ack,
    output wire [31:0]                       reg_rdata,
    input  wire                              scan_en,
    input  wire                              test_mode,
    input  wire [9:0]                        scan_in,
    output wire [9:0]                        scan_out
);

    localparam LINKS = LINKS_PER_PARTITION;

    // Chains are stitched after synthesis
    assign scan_out = 10'd0;

    // RESETS
    wire rx_reset_n;
    wire core_reset_n;
    wire core_caught_n;     // rx_clk side, asserts at once
    wire core_in_reset;     // rx_clk side
    wire rx_in_reset;       // clk_core side

    reset_sync u_rx_reset (
        .clk(rx_clk),
        .rst_n_in(rx_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rx_reset_n)
    );

    reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_reset_n)
    );

    // The core reset flag is built here from its catch and two flops, because
    // the catch itself also clears the realignment request synchronizer.
    reset_sync u_core_reset_catch (
        .clk(rx_clk),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_caught_n)
    );

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_core_reset_flag (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .d(~core_caught_n),
        .q(core_in_reset)
    );

    reset_flag_sync u_rx_reset_flag (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .foreign_rst_n(rx_rst_n),
        .test_mode(test_mode),
        .foreign_in_reset(rx_in_reset)
    );

    // CORE TO RX CROSSING
    wire realign_request;
    wire prbs_mode;
    wire snapshot_request;
    wire [6:0] read_gray;
    wire realign_rx;
    wire prbs_mode_rx;
    wire snapshot_request_rx;
    wire [6:0] read_gray_rx;

    sync_2ff #(
        .WIDTH(9),
        .RESET_VALUE(1'b0)
    ) u_rx_sync (
        .clk(rx_clk),
        .rst_n(rx_reset_n),
        .d({read_gray, snapshot_request, prbs_mode}),
        .q({read_gray_rx, snapshot_request_rx, prbs_mode_rx})
    );

    // REALIGNMENT REQUEST
    // Cleared straight from the core reset catch, two edges ahead of the flag,
    // so a short core reset never leaves a request that the flag then disarms.
    // The catch asserts asynchronously to these flops. A late sample is
    // harmless because the flag stops the links two edges later.
    wire realign_reset_n = rx_reset_n & core_caught_n;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_realign_sync (
        .clk(rx_clk),
        .rst_n(realign_reset_n),
        .d(realign_request),
        .q(realign_rx)
    );

    // SNAPSHOT ACKNOWLEDGE
    reg snapshot_acknowledge;
    wire snapshot_take = snapshot_request_rx ^ snapshot_acknowledge;

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            snapshot_acknowledge <= 1'b0;
        end else begin
            snapshot_acknowledge <= snapshot_request_rx;
        end
    end

    // LINKS AND DESKEW BUFFERS
    wire [LINKS-1:0] write_clk;
    wire [LINKS-1:0] write_enable;
    wire [6*LINKS-1:0] write_address;
    wire [64*LINKS-1:0] write_data;
    wire [7*LINKS-1:0] write_gray;
    wire [LINKS-1:0] locked;
    wire [LINKS-1:0] aligned;
    wire [LINKS-1:0] fault;
    wire [LINKS-1:0] realign_confirm;
    wire [28*LINKS-1:0] marker;
    wire [102*LINKS-1:0] snapshot_hold;
    wire [LINKS-1:0] realign_released;
    wire read_clk;
    wire read_enable;
    wire [5:0] read_address;
    wire [64*LINKS-1:0] read_data;

    genvar l;

    generate
        for (l = 0; l < LINKS; l = l + 1) begin : g_link
            link_receiver u_receiver (
                .clk(rx_clk),
                .rst_n(rx_reset_n),
                .core_in_reset(core_in_reset),
                .realign(realign_rx),
                .prbs_mode(prbs_mode_rx),
                .scan_en(scan_en),
                .link_data(rx_data[66 * l +: 66]),
                .read_gray(read_gray_rx),
                .snapshot_take(snapshot_take),
                .write_clk(write_clk[l]),
                .write_enable(write_enable[l]),
                .write_address(write_address[6 * l +: 6]),
                .write_data(write_data[64 * l +: 64]),
                .write_gray(write_gray[7 * l +: 7]),
                .locked(locked[l]),
                .aligned(aligned[l]),
                .fault(fault[l]),
                .realign_confirm(realign_confirm[l]),
                .marker(marker[28 * l +: 28]),
                .snapshot_hold(snapshot_hold[102 * l +: 102])
            );

            deskew_ram u_buffer (
                .wclk(write_clk[l]),
                .wen(write_enable[l]),
                .waddr(write_address[6 * l +: 6]),
                .wdata(write_data[64 * l +: 64]),
                .rclk(read_clk),
                .ren(read_enable),
                .raddr(read_address),
                .rdata(read_data[64 * l +: 64])
            );
        end
    endgenerate

    // READ SIDE
    deskew_read #(
        .LINKS(LINKS)
    ) u_read (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .rx_in_reset(rx_in_reset),
        .scan_en(scan_en),
        .read_issue(read_issue),
        .realign_req(realign_req),
        .write_gray(write_gray),
        .realign_confirm(realign_confirm),
        .read_data(read_data),
        .read_clk(read_clk),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_gray(read_gray),
        .realign_request(realign_request),
        .realign_released(realign_released),
        .link_words(link_words),
        .word_valid(word_valid),
        .word_data(word_data),
        .realign_ack(realign_ack)
    );

    // REGISTERS
    partition_registers #(
        .LINKS(LINKS)
    ) u_registers (
        .clk(clk_core),
        .rst_n(core_reset_n),
        .rx_in_reset(rx_in_reset),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .prbs_mode(prbs_mode),
        .locked(locked),
        .aligned(aligned),
        .realign_released(realign_released),
        .fault(fault),
        .marker(marker),
        .link_status(link_status),
        .snapshot_request(snapshot_request),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_hold(snapshot_hold)
    );

endmodule
