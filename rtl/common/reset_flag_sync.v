// Tells a running domain that another domain's reset is asserted.
module reset_flag_sync (
    input  wire clk,
    input  wire rst_n,          // the receiving domain's own synchronized reset
    input  wire foreign_rst_n,  // raw reset port of the other domain
    input  wire test_mode,
    output wire foreign_in_reset
);

    wire caught_n;

    // The catch asserts asynchronously and holds for two edges, so a short
    // pulse is never missed. Two more flops keep that asynchronous edge away
    // from the logic that reads the flag.
    reset_sync u_catch (
        .clk(clk),
        .rst_n_in(foreign_rst_n),
        .test_mode(test_mode),
        .rst_n_out(caught_n)
    );

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(1'b1)
    ) u_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(~caught_n),
        .q(foreign_in_reset)
    );

endmodule
