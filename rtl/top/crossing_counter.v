// Local bunch-crossing counter, restarted by crossing_zero.
module crossing_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        crossing_zero,
    input  wire [11:0] orbit_length,
    output reg  [11:0] crossing
);

    reg        zero;
    reg [4:0]  cycle;         // 28 core cycles a crossing
    reg [11:0] crossing_next;
    reg [11:0] crossing_last;
    reg        orbit_end;     // crossing is the last of the orbit

    always @(posedge clk) begin
        if (!rst_n) begin
            zero <= 1'b0;
        end else begin
            zero <= crossing_zero;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 5'd0;
            crossing <= 12'd0;
        end else if (zero) begin
            cycle <= 5'd0;
            crossing <= 12'd0;
        end else if (cycle == 5'd27) begin
            cycle <= 5'd0;
            crossing <= orbit_end ? 12'd0 : crossing_next;
        end else begin
            cycle <= cycle + 5'd1;
        end
    end

    // A crossing lasts 28 cycles, so the increment and the end-of-orbit
    // compare are registered ahead of their use.
    always @(posedge clk) begin
        crossing_next <= crossing + 12'd1;
        crossing_last <= orbit_length - 12'd1;
        orbit_end <= (crossing >= crossing_last);
    end

endmodule
