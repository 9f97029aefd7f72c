// Self-synchronizing PRBS-31 checker on the descrambled payload.
module prbs_checker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        check,         // PRBS mode and block lock
    input  wire        data_header,   // data sync header
    input  wire [63:0] data,
    output reg         prbs_error
);

    // GATED HISTORY
    wire history_clk;
    reg [30:0] history;    // last 31 bits of the previous block

    clock_gate u_history_gate (
        .clk(clk),
        .enable(check),
        .test_enable(scan_en),
        .gated_clk(history_clk)
    );

    always @(posedge history_clk) begin
        history <= data[63:33];
    end

    // PREDICTION
    // Bit n is predicted as bit n-28 xor bit n-31 of the received stream.
    wire [63:0] predicted = {data[35:0], history[30:3]} ^ {data[32:0], history};

    reg primed;

    always @(posedge clk) begin
        if (!rst_n) begin
            primed <= 1'b0;
            prbs_error <= 1'b0;
        end else begin
            primed <= check;
            prbs_error <= check & primed & ((predicted != data) | ~data_header);
        end
    end

endmodule
