// Guillemot-CTI top level: four link partitions, ring banks and ring read port.
module guillemot_cti (
    // Links
    input  wire         rx_clk_0,
    input  wire         rx_clk_1,
    input  wire         rx_clk_2,
    input  wire         rx_clk_3,
    input  wire         rx_rst_n_0,
    input  wire         rx_rst_n_1,
    input  wire         rx_rst_n_2,
    input  wire         rx_rst_n_3,
    input  wire [263:0] rx_data_0,
    input  wire [263:0] rx_data_1,
    input  wire [263:0] rx_data_2,
    input  wire [263:0] rx_data_3,

    // Core clock
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         crossing_zero,

    // Ring read port
    output wire         ring_valid,
    input  wire         ring_ready,
    output wire [511:0] ring_data,
    output wire [5:0]   ring_step,
    output wire         ring_half,
    output wire         ring_last,
    output wire [11:0]  ring_crossing,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [15:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,
    output wire         irq,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [59:0]  scan_in,
    output wire [59:0]  scan_out
);

    // RESETS

    wire core_rst_n_sync;
    wire hclk_rst_n_sync;
    wire core_in_reset;

    reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n_in(core_rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n_sync)
    );

    reset_sync u_hclk_reset (
        .clk(hclk),
        .rst_n_in(hresetn),
        .test_mode(test_mode),
        .rst_n_out(hclk_rst_n_sync)
    );

    // The flag synchronizer stays out of the hclk reset. Reset high, it would
    // show the core in reset for two cycles after hresetn and end the first
    // core access with ERROR.
    reset_flag_sync u_core_reset_flag (
        .clk(hclk),
        .rst_n(1'b1),
        .foreign_rst_n(core_rst_n),
        .test_mode(test_mode),
        .foreign_in_reset(core_in_reset)
    );

    // PARTITIONS

    wire [111:0]  link_words;
    wire [511:0]  link_status;
    wire [3:0]    read_issue;
    wire [3:0]    word_valid;
    wire [1023:0] word_data;
    wire          realign_req;
    wire [3:0]    realign_ack;
    wire [3:0]    reg_req;
    wire          reg_write;
    wire [5:0]    reg_addr;
    wire [31:0]   reg_wdata;
    wire [3:0]    reg_ack;
    wire [127:0]  reg_rdata;

    link_partition u_partition_0 (
        .rx_clk(rx_clk_0),
        .rx_rst_n(rx_rst_n_0),
        .rx_data(rx_data_0),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .link_words(link_words[27:0]),
        .link_status(link_status[127:0]),
        .read_issue(read_issue[0]),
        .word_valid(word_valid[0]),
        .word_data(word_data[255:0]),
        .realign_req(realign_req),
        .realign_ack(realign_ack[0]),
        .reg_req(reg_req[0]),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[0]),
        .reg_rdata(reg_rdata[31:0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[9:0]),
        .scan_out(scan_out[9:0])
    );

    link_partition u_partition_1 (
        .rx_clk(rx_clk_1),
        .rx_rst_n(rx_rst_n_1),
        .rx_data(rx_data_1),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .link_words(link_words[55:28]),
        .link_status(link_status[255:128]),
        .read_issue(read_issue[1]),
        .word_valid(word_valid[1]),
        .word_data(word_data[511:256]),
        .realign_req(realign_req),
        .realign_ack(realign_ack[1]),
        .reg_req(reg_req[1]),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[1]),
        .reg_rdata(reg_rdata[63:32]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:10]),
        .scan_out(scan_out[19:10])
    );

    link_partition u_partition_2 (
        .rx_clk(rx_clk_2),
        .rx_rst_n(rx_rst_n_2),
        .rx_data(rx_data_2),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .link_words(link_words[83:56]),
        .link_status(link_status[383:256]),
        .read_issue(read_issue[2]),
        .word_valid(word_valid[2]),
        .word_data(word_data[767:512]),
        .realign_req(realign_req),
        .realign_ack(realign_ack[2]),
        .reg_req(reg_req[2]),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[2]),
        .reg_rdata(reg_rdata[95:64]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[29:20]),
        .scan_out(scan_out[29:20])
    );

    link_partition u_partition_3 (
        .rx_clk(rx_clk_3),
        .rx_rst_n(rx_rst_n_3),
        .rx_data(rx_data_3),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .link_words(link_words[111:84]),
        .link_status(link_status[511:384]),
        .read_issue(read_issue[3]),
        .word_valid(word_valid[3]),
        .word_data(word_data[1023:768]),
        .realign_req(realign_req),
        .realign_ack(realign_ack[3]),
        .reg_req(reg_req[3]),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack[3]),
        .reg_rdata(reg_rdata[127:96]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[39:30]),
        .scan_out(scan_out[39:30])
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[59:40] = 20'd0;

    // ALIGNMENT CONTROLLER

    wire        enable;
    wire        force_realign;
    wire [11:0] orbit_length;
    wire [1:0]  slot_free;
    wire        lost_step;
    wire        issue_valid;
    wire [5:0]  issue_step;
    wire        issue_slot;
    wire        issue_write;
    wire        abort;
    wire        claim;
    wire        claim_slot;
    wire [11:0] event_crossing;
    wire        realign_start;
    wire        aligned_pulse;
    wire        skip_pulse;
    wire [11:0] marker_crossing;
    wire [15:0] marker_event;
    wire        running;
    wire        realigning;
    wire [15:0] link_aligned;

    align_controller u_align_controller (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .link_words(link_words),
        .link_status(link_status),
        .realign_ack(realign_ack),
        .enable(enable),
        .force_realign(force_realign),
        .orbit_length(orbit_length),
        .slot_free(slot_free),
        .lost_step(lost_step),
        .read_issue(read_issue),
        .realign_req(realign_req),
        .issue_valid(issue_valid),
        .issue_step(issue_step),
        .issue_slot(issue_slot),
        .issue_write(issue_write),
        .abort(abort),
        .claim(claim),
        .claim_slot(claim_slot),
        .event_crossing(event_crossing),
        .realign_start(realign_start),
        .aligned_pulse(aligned_pulse),
        .skip_pulse(skip_pulse),
        .marker_crossing(marker_crossing),
        .marker_event(marker_event),
        .running(running),
        .realigning(realigning),
        .link_aligned(link_aligned)
    );

    // WRITE PATH

    wire          arriving;
    wire          arriving_slot;
    wire          bank_wclk;
    wire          bank_wen;
    wire [6:0]    bank_waddr;
    wire [1023:0] bank_wdata;

    step_writer u_step_writer (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .scan_en(scan_en),
        .issue_valid(issue_valid),
        .issue_step(issue_step),
        .issue_slot(issue_slot),
        .issue_write(issue_write),
        .flush(abort),
        .word_valid(word_valid),
        .word_data(word_data),
        .lost_step(lost_step),
        .arriving(arriving),
        .arriving_slot(arriving_slot),
        .bank_wclk(bank_wclk),
        .bank_wen(bank_wen),
        .bank_waddr(bank_waddr),
        .bank_wdata(bank_wdata)
    );

    // SLOTS

    wire [1:0]  slot_full;
    wire        newest_full;
    wire [23:0] slot_crossing;
    wire        event_full;
    wire        event_drop;
    wire        read_start;
    wire        read_slot;
    wire        read_done;
    wire        done_slot;

    slot_control u_slot_control (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .claim(claim),
        .claim_slot(claim_slot),
        .claim_crossing(event_crossing),
        .abort(abort),
        .arriving(arriving),
        .arriving_slot(arriving_slot),
        .read_start(read_start),
        .read_slot(read_slot),
        .read_done(read_done),
        .done_slot(done_slot),
        .slot_free(slot_free),
        .slot_full(slot_full),
        .newest_full(newest_full),
        .slot_crossing(slot_crossing),
        .event_full(event_full),
        .event_drop(event_drop)
    );

    // RING BANKS

    wire          bank_rclk;
    wire          bank_ren;
    wire [6:0]    bank_raddr;
    wire [1023:0] bank_rdata;

    genvar bank;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            ring_bank u_bank (
                .wclk(bank_wclk),
                .wen(bank_wen),
                .waddr(bank_waddr),
                .wdata(bank_wdata[64*bank +: 64]),
                .rclk(bank_rclk),
                .ren(bank_ren),
                .raddr(bank_raddr),
                .rdata(bank_rdata[64*bank +: 64])
            );
        end
    endgenerate

    // READ PATH

    wire [2:0]   stall;
    wire         beat_valid;
    wire [511:0] beat_data;
    wire [5:0]   beat_step;
    wire         beat_half;
    wire         beat_last;
    wire [11:0]  beat_crossing;

    ring_reader u_ring_reader (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .scan_en(scan_en),
        .slot_full(slot_full),
        .newest_full(newest_full),
        .slot_crossing(slot_crossing),
        .arriving(arriving),
        .arriving_slot(arriving_slot),
        .read_start(read_start),
        .read_slot(read_slot),
        .read_done(read_done),
        .done_slot(done_slot),
        .bank_rclk(bank_rclk),
        .bank_ren(bank_ren),
        .bank_raddr(bank_raddr),
        .bank_rdata(bank_rdata),
        .stall(stall),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_step(beat_step),
        .beat_half(beat_half),
        .beat_last(beat_last),
        .beat_crossing(beat_crossing)
    );

    ring_buffer u_ring_buffer (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_step(beat_step),
        .beat_half(beat_half),
        .beat_last(beat_last),
        .beat_crossing(beat_crossing),
        .stall(stall),
        .ring_valid(ring_valid),
        .ring_ready(ring_ready),
        .ring_data(ring_data),
        .ring_step(ring_step),
        .ring_half(ring_half),
        .ring_last(ring_last),
        .ring_crossing(ring_crossing)
    );

    // CROSSING COUNTER

    wire [11:0] local_crossing;

    crossing_counter u_crossing_counter (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .crossing_zero(crossing_zero),
        .orbit_length(orbit_length),
        .crossing(local_crossing)
    );

    // REGISTERS

    wire        request;
    wire [8:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] read_data;
    wire        irq_core;

    core_registers u_core_registers (
        .clk(clk_core),
        .rst_n(core_rst_n_sync),
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .running(running),
        .realigning(realigning),
        .link_aligned(link_aligned),
        .realign_start(realign_start),
        .aligned_pulse(aligned_pulse),
        .skip_pulse(skip_pulse),
        .event_full(event_full),
        .event_drop(event_drop),
        .marker_crossing(marker_crossing),
        .marker_event(marker_event),
        .local_crossing(local_crossing),
        .enable(enable),
        .force_realign(force_realign),
        .orbit_length(orbit_length),
        .irq_core(irq_core),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    ahb_slave u_ahb_slave (
        .hclk(hclk),
        .rst_n(hclk_rst_n_sync),
        .core_in_reset(core_in_reset),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .hrdata(hrdata),
        .request(request),
        .request_address(request_address),
        .request_write(request_write),
        .request_wdata(request_wdata),
        .acknowledge(acknowledge),
        .read_data(read_data),
        .irq_core(irq_core),
        .irq(irq)
    );

endmodule
