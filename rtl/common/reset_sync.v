// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // SCAN BYPASS
    // The select is built from fixed cells: a mapped mux keeps the consensus
    // term of the two data inputs, and the raw reset then reaches every
    // register in functional mode, where case analysis cannot cut it.
    wire functional_mode;

    INVx1_ASAP7_75t_R u_mode_inverter (
        .A(test_mode),
        .Y(functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1(test_mode),
        .A2(rst_n_in),
        .B1(functional_mode),
        .B2(stage2),
        .Y(rst_n_out)
    );

endmodule
