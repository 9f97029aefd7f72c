// CRC-32 of the payload words of an event, checked against its trailer.
module event_crc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,           // event header position
    input  wire        word_valid,      // payload position
    input  wire        trailer_check,   // trailer position
    input  wire        trailer_intact,  // control sync and trailer type
    input  wire [63:0] data,
    output reg         crc_error
);

    // Reflected Ethernet CRC, byte 0 first and bit 0 first in each byte
    function [31:0] crc32_step;
        input [31:0] remainder;
        input [63:0] word;
        integer i;
        reg [31:0] value;
        begin
            value = remainder;
            for (i = 0; i < 64; i = i + 1) begin
                value = (value >> 1) ^ ({32{value[0] ^ word[i]}} & 32'hEDB88320);
            end
            crc32_step = value;
        end
    endfunction

    // GATED STATE
    wire crc_clk;
    reg [31:0] remainder;

    clock_gate u_crc_gate (
        .clk(clk),
        .enable(start | word_valid),
        .test_enable(scan_en),
        .gated_clk(crc_clk)
    );

    always @(posedge crc_clk) begin
        if (start) begin
            remainder <= 32'hFFFFFFFF;
        end else begin
            remainder <= crc32_step(remainder, data);
        end
    end

    // TRAILER COMPARE
    always @(posedge clk) begin
        if (!rst_n) begin
            crc_error <= 1'b0;
        end else begin
            crc_error <= trailer_check & (~trailer_intact | (~remainder != data[39:8]));
        end
    end

endmodule
