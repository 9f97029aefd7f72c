// Block lock on the sync headers of one link, searching the 66 bit offsets.
module block_lock (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       header_valid,
    output reg  [6:0] offset,
    output reg        locked,
    output reg        slip,          // lock dropped, one cycle
    output reg        block_error    // invalid header while locked, one cycle
);

    reg [5:0] valid_run;
    reg [5:0] window_count;
    reg [4:0] invalid_count;

    wire [6:0] offset_next = (offset == 7'd65) ? 7'd0 : offset + 7'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 7'd0;
            locked <= 1'b0;
            slip <= 1'b0;
            block_error <= 1'b0;
            valid_run <= 6'd0;
            window_count <= 6'd0;
            invalid_count <= 5'd0;
        end else begin
            slip <= 1'b0;
            block_error <= locked & ~header_valid;

            // SEARCH
            if (!locked) begin
                if (!header_valid) begin
                    offset <= offset_next;
                    valid_run <= 6'd0;
                end else if (valid_run == 6'd63) begin
                    locked <= 1'b1;
                    window_count <= 6'd0;
                    invalid_count <= 5'd0;
                end else begin
                    valid_run <= valid_run + 6'd1;
                end

            // LOCKED
            end else begin
                window_count <= window_count + 6'd1;
                if (!header_valid && invalid_count == 5'd15) begin
                    locked <= 1'b0;
                    offset <= offset_next;
                    valid_run <= 6'd0;
                    slip <= 1'b1;
                end else if (window_count == 6'd63) begin
                    invalid_count <= 5'd0;
                end else if (!header_valid) begin
                    invalid_count <= invalid_count + 5'd1;
                end
            end
        end
    end

endmodule
