// State of the two event slots of the bank array.
module slot_control (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        claim,
    input  wire        claim_slot,
    input  wire [11:0] claim_crossing,
    input  wire        abort,
    input  wire        arriving,
    input  wire        arriving_slot,
    input  wire        read_start,
    input  wire        read_slot,
    input  wire        read_done,
    input  wire        done_slot,

    output wire [1:0]  slot_free,
    output wire [1:0]  slot_full,
    output reg         newest_full,     // slot that became FULL last
    output reg  [23:0] slot_crossing,   // slot s in bits 12s+11:12s
    output reg         event_full,
    output reg         event_drop       // one pulse per dropped event
);

    localparam FREE    = 2'd0;
    localparam WRITING = 2'd1;
    localparam FULL    = 2'd2;
    localparam READING = 2'd3;

    integer slot;

    reg [3:0] state;   // slot s in bits 2s+1:2s
    reg [1:0] dropped;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            dropped[slot] = abort & (state[2*slot +: 2] == WRITING) & ~(arriving & (arriving_slot == slot[0]));
        end
    end

    assign slot_free = {state[3:2] == FREE, state[1:0] == FREE};
    assign slot_full = {state[3:2] == FULL, state[1:0] == FULL};

    // SLOT STATES

    // A slot whose step 55 arrives while the reader is idle goes straight
    // to READING, so the read starts one cycle earlier.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= {FREE, FREE};
        end else begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                case (state[2*slot +: 2])
                    FREE: begin
                        if (claim && claim_slot == slot[0]) state[2*slot +: 2] <= WRITING;
                    end
                    WRITING: begin
                        if (arriving && arriving_slot == slot[0]) begin
                            state[2*slot +: 2] <= (read_start && read_slot == slot[0]) ? READING : FULL;
                        end else if (abort) begin
                            state[2*slot +: 2] <= FREE;
                        end
                    end
                    FULL: begin
                        if (read_start && read_slot == slot[0]) state[2*slot +: 2] <= READING;
                    end
                    default: begin
                        if (read_done && done_slot == slot[0]) state[2*slot +: 2] <= FREE;
                    end
                endcase
            end
        end
    end

    // ORDER AND CROSSING

    always @(posedge clk) begin
        if (!rst_n) begin
            newest_full <= 1'b0;
        end else if (arriving) begin
            newest_full <= arriving_slot;
        end
    end

    // A free slot follows the crossing of the next event, so the value is
    // in place on the edge that claims it without waiting for the claim.
    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (state[2*slot +: 2] == FREE) begin
                slot_crossing[12*slot +: 12] <= claim_crossing;
            end
        end
    end

    // COUNTER EVENTS

    // Two events can be dropped on one abort, and the second pulse follows
    // a cycle later. The realignment leaves ample time before the next drop.
    reg second_drop;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_full <= 1'b0;
            event_drop <= 1'b0;
            second_drop <= 1'b0;
        end else begin
            event_full <= arriving;
            event_drop <= (|dropped) | second_drop;
            second_drop <= &dropped;
        end
    end

endmodule
