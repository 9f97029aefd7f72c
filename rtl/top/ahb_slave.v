// AHB-Lite slave with the hclk half of the register handshake.
module ahb_slave (
    input  wire        hclk,
    input  wire        rst_n,
    input  wire        core_in_reset,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,

    // Register handshake, held while request is high
    output reg         request,
    output reg  [8:0]  request_address,   // partition flag, byte address bits 9:2
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] read_data,

    input  wire        irq_core,
    output reg         irq
);

    localparam IDLE       = 3'd0;
    localparam LOCAL      = 3'd1;
    localparam CORE_FIRST = 3'd2;
    localparam CORE_HOLD  = 3'd3;
    localparam CORE_BUSY  = 3'd4;
    localparam ERROR      = 3'd5;

    localparam ID_VALUE = 32'h47435449;

    // SYNCHRONIZERS

    // The acknowledge synchronizer resets high, so after an hclk reset no
    // request is raised until the core is seen to have dropped its last
    // acknowledge.
    wire acknowledge_level;
    wire irq_level;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(hclk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_level)
    );

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_irq_sync (
        .clk(hclk),
        .rst_n(rst_n),
        .d(irq_core),
        .q(irq_level)
    );

    always @(posedge hclk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_level;
        end
    end

    // ADDRESS DECODE

    wire [7:0] offset = haddr[7:0];
    wire is_bridge = (haddr[15:3] == 13'd0);
    wire is_core = (haddr[15:7] == 9'd0) && (haddr[6:0] >= 7'h10) && (haddr[6:0] <= 7'h40);
    wire is_partition = (haddr[15:10] == 6'b000100)
                        && ((offset == 8'h00) || (offset == 8'h04) || ((offset >= 8'h10) && (offset <= 8'h4C)));
    wire is_mapped = is_bridge | is_core | is_partition;
    wire is_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~is_mapped;
    wire start = hreadyout & hsel & hready & htrans[1];

    // TRANSFER STATE

    reg [2:0] state;
    reg       bridge_status;   // BRIDGE_STATUS rather than ID

    always @(posedge hclk) begin
        if (!rst_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            request <= 1'b0;
        end else begin
            case (state)
                LOCAL: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                end
                CORE_FIRST, CORE_HOLD: begin
                    if (core_in_reset) begin
                        state <= ERROR;
                        hresp <= 1'b1;
                    end else if (!acknowledge_level) begin
                        state <= CORE_BUSY;
                        request <= 1'b1;
                    end else begin
                        state <= CORE_HOLD;
                    end
                end
                CORE_BUSY: begin
                    if (acknowledge_level) begin
                        state <= IDLE;
                        request <= 1'b0;
                        hreadyout <= 1'b1;
                    end else if (core_in_reset) begin
                        state <= ERROR;
                        request <= 1'b0;
                        hresp <= 1'b1;
                    end
                end
                ERROR: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                end
                default: begin
                    hresp <= 1'b0;
                    if (start) begin
                        hreadyout <= 1'b0;
                        if (is_bad || (!is_bridge && core_in_reset)) begin
                            state <= ERROR;
                            hresp <= 1'b1;
                        end else if (is_bridge) begin
                            state <= LOCAL;
                        end else begin
                            state <= CORE_FIRST;
                        end
                    end
                end
            endcase
        end
    end

    // HELD REQUEST

    always @(posedge hclk) begin
        if (state == IDLE && start) begin
            bridge_status <= haddr[2];
            request_address <= {is_partition, haddr[9:2]};
            request_write <= hwrite;
        end
    end

    always @(posedge hclk) begin
        if (state == CORE_FIRST) begin
            request_wdata <= hwdata;
        end
    end

    // READ DATA

    always @(posedge hclk) begin
        if (state == LOCAL) begin
            hrdata <= bridge_status ? {31'd0, core_in_reset} : ID_VALUE;
        end else if (state == CORE_BUSY && acknowledge_level) begin
            hrdata <= read_data;
        end
    end

endmodule
