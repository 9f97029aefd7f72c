// Deskew buffer of one link, a 64x64 two-port register file.
module deskew_ram (
    input  wire        wclk,    // gated by the write enable
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        rclk,    // gated by the read enable
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_ram (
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
