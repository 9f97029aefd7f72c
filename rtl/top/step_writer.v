// Step input register, write rotator and bank write port.
module step_writer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Tag at issue
    input  wire          issue_valid,
    input  wire [5:0]    issue_step,
    input  wire          issue_slot,
    input  wire          issue_write,
    input  wire          flush,

    // Partition outputs, registered here
    input  wire [3:0]    word_valid,
    input  wire [1023:0] word_data,       // sector s in bits 64s+63:64s

    output wire          lost_step,
    output wire          arriving,        // step 55 of a written event is back
    output wire          arriving_slot,

    output wire          bank_wclk,
    output reg           bank_wen,
    output reg  [6:0]    bank_waddr,
    output reg  [1023:0] bank_wdata       // bank b in bits 64b+63:64b
);

    integer word;
    integer shift;
    integer copy;

    // TAG DELAY LINE

    reg [3:1]  delay_valid;
    reg [17:0] delay_step;     // stage k in bits 6k-1:6k-6
    reg [3:1]  delay_slot;
    reg [3:1]  delay_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 3'd0;
        end else if (flush) begin
            delay_valid <= 3'd0;
        end else begin
            delay_valid <= {delay_valid[2:1], issue_valid};
        end
    end

    always @(posedge clk) begin
        delay_step <= {delay_step[11:0], issue_step};
        delay_slot <= {delay_slot[2:1], issue_slot};
        delay_write <= {delay_write[2:1], issue_write};
    end

    // STEP INPUT REGISTER

    reg        input_valid;
    reg [3:0]  input_word_valid;
    reg [5:0]  input_step;
    reg        input_slot;
    reg        input_write;
    reg [63:0] input_select;   // one-hot of step mod 4, a copy per word
    reg [1023:0] input_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_word_valid <= 4'd0;
        end else begin
            input_valid <= delay_valid[3] & ~flush;
            input_word_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        input_step <= delay_step[17:12];
        input_slot <= delay_slot[3];
        input_write <= delay_write[3];
    end

    // Select copies are kept apart in synthesis to limit their fanout
    (* keep *)
    always @(posedge clk) begin
        for (copy = 0; copy < 16; copy = copy + 1) begin
            input_select[4*copy +: 4] <= 4'b0001 << delay_step[13:12];
        end
    end

    wire input_clk;

    clock_gate u_gate_input (
        .clk(clk),
        .enable(delay_valid[3] & delay_write[3]),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= word_data;
    end

    // RETURN CHECK

    wire all_returned = &input_word_valid;
    wire good = input_valid & input_write & all_returned;

    assign lost_step = input_valid & ~all_returned;
    assign arriving = good & (input_step == 6'd55);
    assign arriving_slot = input_slot;

    // ROTATE BY STEP MOD 4

    reg          first_valid;
    reg  [5:0]   first_step;
    reg          first_slot;
    reg  [63:0]  first_select;   // one-hot of (step div 4) mod 4, a copy per word
    reg  [1023:0] first_data;
    reg  [1023:0] first_rotated;

    always @(*) begin
        first_rotated = {1024{1'b0}};
        for (word = 0; word < 16; word = word + 1) begin
            for (shift = 0; shift < 4; shift = shift + 1) begin
                first_rotated[64*word +: 64] = first_rotated[64*word +: 64]
                    | ({64{input_select[4*word + shift]}} & input_data[64*((word - shift + 16) % 16) +: 64]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= good;
        end
    end

    always @(posedge clk) begin
        first_step <= input_step;
        first_slot <= input_slot;
    end

    (* keep *)
    always @(posedge clk) begin
        for (copy = 0; copy < 16; copy = copy + 1) begin
            first_select[4*copy +: 4] <= 4'b0001 << input_step[3:2];
        end
    end

    wire first_clk;

    clock_gate u_gate_first (
        .clk(clk),
        .enable(good),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    always @(posedge first_clk) begin
        first_data <= first_rotated;
    end

    // ROTATE BY FOUR TIMES STEP DIV 4

    reg [1023:0] second_rotated;

    always @(*) begin
        second_rotated = {1024{1'b0}};
        for (word = 0; word < 16; word = word + 1) begin
            for (shift = 0; shift < 4; shift = shift + 1) begin
                second_rotated[64*word +: 64] = second_rotated[64*word +: 64]
                    | ({64{first_select[4*word + shift]}} & first_data[64*((word - 4*shift + 16) % 16) +: 64]);
            end
        end
    end

    // BANK WRITE REGISTER

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_wen <= 1'b0;
        end else begin
            bank_wen <= first_valid;
        end
    end

    always @(posedge clk) begin
        bank_waddr <= {first_slot, first_step};
    end

    wire second_clk;

    clock_gate u_gate_second (
        .clk(clk),
        .enable(first_valid),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    always @(posedge second_clk) begin
        bank_wdata <= second_rotated;
    end

    clock_gate u_gate_bank_write (
        .clk(clk),
        .enable(bank_wen),
        .test_enable(scan_en),
        .gated_clk(bank_wclk)
    );

endmodule
