// Two-entry output buffer of the ring read port.
module ring_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [511:0] beat_data,
    input  wire [5:0]   beat_step,
    input  wire         beat_half,
    input  wire         beat_last,
    input  wire [11:0]  beat_crossing,
    output reg  [2:0]   stall,          // both entries hold a beat, three copies

    output wire         ring_valid,
    input  wire         ring_ready,
    output wire [511:0] ring_data,
    output wire [5:0]   ring_step,
    output wire         ring_half,
    output wire         ring_last,
    output wire [11:0]  ring_crossing
);

    localparam WIDTH = 532;

    // POINTERS AND VALID FLAGS

    // ring_ready arrives late in the cycle and reaches only these flops. The
    // read pointer and the full flag are kept in copies to split their loads.
    reg [1:0] valid;
    reg       write_pointer;
    reg [3:0] read_pointer;

    wire push = beat_valid & ~stall[0];
    wire pop = ring_valid & ring_ready;

    reg [1:0] valid_next;

    always @(*) begin
        valid_next = valid;
        if (pop) begin
            valid_next[read_pointer[0]] = 1'b0;
        end
        if (push) begin
            valid_next[write_pointer] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 2'b00;
            write_pointer <= 1'b0;
        end else begin
            valid <= valid_next;
            write_pointer <= write_pointer ^ push;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            stall <= 3'b000;
        end else begin
            stall <= {3{&valid_next}};
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 4'b0000;
        end else begin
            read_pointer <= read_pointer ^ {4{pop}};
        end
    end

    // ENTRIES

    wire [WIDTH-1:0] beat = {beat_crossing, beat_last, beat_half, beat_step, beat_data};
    wire [1:0] entry_clk;
    reg  [WIDTH-1:0] entry_0;
    reg  [WIDTH-1:0] entry_1;

    clock_gate u_gate_entry_0 (
        .clk(clk),
        .enable(push & ~write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry_clk[0])
    );

    clock_gate u_gate_entry_1 (
        .clk(clk),
        .enable(push & write_pointer),
        .test_enable(scan_en),
        .gated_clk(entry_clk[1])
    );

    always @(posedge entry_clk[0]) begin
        entry_0 <= beat;
    end

    always @(posedge entry_clk[1]) begin
        entry_1 <= beat;
    end

    // OUTPUT SELECT

    reg [WIDTH-1:0] selected;
    integer part;

    always @(*) begin
        for (part = 0; part < 4; part = part + 1) begin
            selected[133*part +: 133] = read_pointer[part] ? entry_1[133*part +: 133] : entry_0[133*part +: 133];
        end
    end

    assign ring_valid = read_pointer[0] ? valid[1] : valid[0];
    assign ring_data = selected[511:0];
    assign ring_step = selected[517:512];
    assign ring_half = selected[518];
    // The entries have no reset, so the one control bit among the beat
    // fields is qualified by the valid flag and never reads unknown.
    assign ring_last = selected[519] & ring_valid;
    assign ring_crossing = selected[531:520];

endmodule
