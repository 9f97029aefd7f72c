// Core register file, core half of the register handshake and partition bus.
module core_registers (
    input  wire         clk,
    input  wire         rst_n,

    // From the hclk side, held while request is high
    input  wire         request,
    input  wire [8:0]   request_address,   // partition flag, byte address bits 9:2
    input  wire         request_write,
    input  wire [31:0]  request_wdata,
    output reg          acknowledge,
    output reg  [31:0]  read_data,

    // Controller and slots
    input  wire         running,
    input  wire         realigning,
    input  wire [15:0]  link_aligned,
    input  wire         realign_start,
    input  wire         aligned_pulse,
    input  wire         skip_pulse,
    input  wire         event_full,
    input  wire         event_drop,
    input  wire [11:0]  marker_crossing,
    input  wire [15:0]  marker_event,
    input  wire [11:0]  local_crossing,
    output reg          enable,
    output reg          force_realign,
    output reg  [11:0]  orbit_length,
    output reg          irq_core,

    // Partition register bus
    output reg  [3:0]   reg_req,
    output reg          reg_write,
    output reg  [5:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata
);

    localparam CONTROL       = 5'h04;
    localparam ORBIT_LENGTH  = 5'h05;
    localparam STATUS        = 5'h06;
    localparam SCRATCH       = 5'h07;
    localparam EVENT_COUNT   = 5'h08;
    localparam SKIP_COUNT    = 5'h09;
    localparam DROP_COUNT    = 5'h0A;
    localparam REALIGN_COUNT = 5'h0B;
    localparam CROSSING      = 5'h0C;
    localparam ALIGN_INFO    = 5'h0D;
    localparam IRQ_STATUS    = 5'h0E;
    localparam IRQ_ENABLE    = 5'h0F;
    localparam MARKER_EVENT  = 5'h10;

    // REQUEST SYNCHRONIZER

    // Both the synchronizer and the edge detector reset high, so a request
    // that was pending across a core reset is never performed.
    wire request_level;
    reg  request_last;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_level)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            request_last <= 1'b1;
        end else begin
            request_last <= request_level;
        end
    end

    wire request_rise = request_level & ~request_last;

    // ACCESS

    reg  [8:0]  address;
    reg         write;
    reg  [31:0] wdata;
    reg         pending;
    reg         waiting;       // for a partition
    reg  [3:0]  part_ack;
    reg  [127:0] part_rdata;

    wire [4:0] index = address[4:0];
    wire       to_partition = address[8];
    wire [1:0] partition = address[7:6];
    wire       local_write = pending & ~to_partition & write;

    always @(posedge clk) begin
        if (request_rise) begin
            address <= request_address;
            write <= request_write;
            wdata <= request_wdata;
        end
    end

    always @(posedge clk) begin
        part_rdata <= reg_rdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            waiting <= 1'b0;
            acknowledge <= 1'b0;
            reg_req <= 4'd0;
            part_ack <= 4'd0;
        end else begin
            part_ack <= reg_ack;
            pending <= request_rise;
            reg_req <= 4'd0;
            if (pending && to_partition) begin
                reg_req[partition] <= 1'b1;
                waiting <= 1'b1;
            end else if (pending) begin
                acknowledge <= 1'b1;
            end else if (waiting && part_ack[partition]) begin
                waiting <= 1'b0;
                acknowledge <= 1'b1;
            end else if (!request_level) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pending) begin
            reg_write <= write;
            reg_addr <= address[5:0];
            reg_wdata <= wdata;
        end
    end

    // WRITABLE REGISTERS

    reg [31:0] scratch;
    reg [3:0]  irq_status;
    reg [3:0]  irq_enable;
    wire [3:0] irq_set = {event_drop, skip_pulse, realign_start, aligned_pulse};

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b1;
            force_realign <= 1'b0;
            orbit_length <= 12'd3564;
            scratch <= 32'd0;
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq_core <= 1'b0;
        end else begin
            force_realign <= local_write & (index == CONTROL) & wdata[4];
            if (local_write && index == CONTROL) enable <= wdata[0];
            if (local_write && index == ORBIT_LENGTH) orbit_length <= wdata[11:0];
            if (local_write && index == SCRATCH) scratch <= wdata;
            if (local_write && index == IRQ_ENABLE) irq_enable <= wdata[3:0];
            if (local_write && index == IRQ_STATUS) begin
                irq_status <= (irq_status & ~wdata[3:0]) | irq_set;
            end else begin
                irq_status <= irq_status | irq_set;
            end
            irq_core <= |(irq_status & irq_enable);
        end
    end

    // COUNTERS

    wire [31:0] event_count;
    wire [31:0] skip_count;
    wire [31:0] drop_count;
    wire [31:0] realign_count;
    reg  [11:0] align_crossing;

    event_counter u_event_count (
        .clk(clk),
        .rst_n(rst_n),
        .increment(event_full),
        .value(event_count)
    );

    event_counter u_skip_count (
        .clk(clk),
        .rst_n(rst_n),
        .increment(skip_pulse),
        .value(skip_count)
    );

    event_counter u_drop_count (
        .clk(clk),
        .rst_n(rst_n),
        .increment(event_drop),
        .value(drop_count)
    );

    event_counter u_realign_count (
        .clk(clk),
        .rst_n(rst_n),
        .increment(realign_start),
        .value(realign_count)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            align_crossing <= 12'd0;
        end else if (aligned_pulse) begin
            align_crossing <= local_crossing;
        end
    end

    // READ DATA

    reg [31:0] register_value;

    always @(*) begin
        case (index)
            CONTROL:       register_value = {31'd0, enable};
            ORBIT_LENGTH:  register_value = {20'd0, orbit_length};
            STATUS:        register_value = {link_aligned, 14'd0, realigning, running};
            SCRATCH:       register_value = scratch;
            EVENT_COUNT:   register_value = event_count;
            SKIP_COUNT:    register_value = skip_count;
            DROP_COUNT:    register_value = drop_count;
            REALIGN_COUNT: register_value = realign_count;
            CROSSING:      register_value = {20'd0, local_crossing};
            ALIGN_INFO:    register_value = {4'd0, align_crossing, 4'd0, marker_crossing};
            IRQ_STATUS:    register_value = {28'd0, irq_status};
            IRQ_ENABLE:    register_value = {28'd0, irq_enable};
            MARKER_EVENT:  register_value = {16'd0, marker_event};
            default:       register_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (pending && !to_partition) begin
            read_data <= register_value;
        end else if (waiting && part_ack[partition]) begin
            read_data <= part_rdata[32*partition +: 32];
        end
    end

endmodule
