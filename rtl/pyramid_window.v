// Window of two blurred rows of one level around the current beat. Each row
// keeps its current word of eight columns and the column before it; the first
// column of the next word comes from a word read ahead (bottom row, and the top
// row of level 3) or straight from the bank in the last beat of the word (top
// row of levels 1 and 2). The last word of a line replicates its last column,
// and the first word of the next line its first column.
module pyramid_window #(
    parameter PHASE_WIDTH = 2,
    parameter ENTRIES = 4,
    parameter TOP_BYPASS = 1
) (
    input  wire                   clk,
    input  wire                   step,
    input  wire [PHASE_WIDTH-1:0] phase,
    input  wire                   last_word,
    input  wire                   top_load,
    input  wire                   bottom_load,
    input  wire [63:0]            read_data,
    output wire [8*ENTRIES-1:0]   top,
    output wire [8*ENTRIES-1:0]   bottom
);

    reg  [7:0]  top_before;
    reg  [63:0] top_word;
    reg  [7:0]  bottom_before;
    reg  [63:0] bottom_word;
    reg  [63:0] bottom_next;
    wire [63:0] top_incoming;

    wire        turn = step & (&phase);
    wire [7:0]  top_after = last_word ? top_word[63:56] : top_incoming[7:0];
    wire [7:0]  bottom_after = last_word ? bottom_word[63:56] : bottom_next[7:0];
    wire [79:0] top_span = {top_after, top_word, top_before};
    wire [79:0] bottom_span = {bottom_after, bottom_word, bottom_before};

    // Span index of the first window column: two columns a beat at level 1,
    // one at level 2, one every other beat at level 3
    wire [3:0] start;

    generate
        if (PHASE_WIDTH == 2) begin : g_start_fine
            assign start = {1'b0, phase, 1'b0};
        end else if (PHASE_WIDTH == 3) begin : g_start_medium
            assign start = {1'b0, phase};
        end else begin : g_start_broad
            assign start = {1'b0, phase[PHASE_WIDTH-1:PHASE_WIDTH-3]};
        end
    endgenerate

    generate
        if (TOP_BYPASS) begin : g_bypass
            // top_load is not needed here: the word is taken as it leaves the bank
            // verilator lint_off UNUSEDSIGNAL
            wire unused_load = top_load;
            // verilator lint_on UNUSEDSIGNAL
            assign top_incoming = read_data;
        end else begin : g_ahead
            reg [63:0] top_next;
            always @(posedge clk) begin
                if (step && top_load) begin
                    top_next <= read_data;
                end
            end
            assign top_incoming = top_next;
        end
    endgenerate

    always @(posedge clk) begin
        if (step && bottom_load) begin
            bottom_next <= read_data;
        end
    end

    always @(posedge clk) begin
        if (turn) begin
            top_word <= top_incoming;
            top_before <= last_word ? top_incoming[7:0] : top_word[63:56];
            bottom_word <= bottom_next;
            bottom_before <= last_word ? bottom_next[7:0] : bottom_word[63:56];
        end
    end

    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            wire [3:0] index = start + i;
            assign top[8*i +: 8] = top_span[8*index +: 8];
            assign bottom[8*i +: 8] = bottom_span[8*index +: 8];
        end
    endgenerate

endmodule
