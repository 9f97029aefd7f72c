// One ring bank, a 128x64 two-port register file holding two event slots.
module ring_bank (
    input  wire        wclk,    // gated by the bank write enable
    input  wire        wen,
    input  wire [6:0]  waddr,   // {slot, step}
    input  wire [63:0] wdata,
    input  wire        rclk,    // gated by the bank read enable
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_ram (
        .rdata_out(rdata),
        .raddr_in(raddr),
        .ren_in(ren),
        .rclk(rclk),
        .wdata_in(wdata),
        .waddr_in(waddr),
        .wen_in(wen),
        .wmask_in({64{1'b1}}),
        .wclk(wclk)
    );

endmodule
