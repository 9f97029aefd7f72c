// 32-bit event counter in byte segments with registered carries.
module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        increment,
    output reg  [31:0] value
);

    // segment_full[k] is set while byte k of value holds 0xFF. It is
    // predicted one edge ahead, so a carry never ripples through more than
    // one byte in a cycle and the count is exact on every cycle.
    reg [3:0] segment_full;
    reg [3:0] carry;
    integer segment;

    always @(*) begin
        carry[0] = increment;
        for (segment = 1; segment < 4; segment = segment + 1) begin
            carry[segment] = carry[segment - 1] & segment_full[segment - 1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            value <= 32'd0;
            segment_full <= 4'd0;
        end else begin
            for (segment = 0; segment < 4; segment = segment + 1) begin
                value[8*segment +: 8] <= value[8*segment +: 8] + {7'd0, carry[segment]};
                segment_full[segment] <= carry[segment] ? (value[8*segment +: 8] == 8'hFE)
                                                        : (value[8*segment +: 8] == 8'hFF);
            end
        end
    end

endmodule
