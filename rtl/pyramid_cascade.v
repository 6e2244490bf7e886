// Vertical density sums of the three levels, one frame of ten beats at a time.
// The pair counts of a frame (20 level-1 columns) are collected by beat. In the
// first position after the frame they are added to the partial level-1 row read
// from its history bank, one position later the level-1 words of two rows give
// ten level-2 counts, and two positions after that five level-3 counts. A level
// whose last row has no partner row counts its own row twice.
module pyramid_cascade (
    input  wire        clk,
    input  wire        step,
    input  wire [3:0]  field,
    input  wire [3:0]  pairs,
    input  wire        sum_level1,
    input  wire        sum_level2,
    input  wire        sum_level3,
    input  wire        add_partial,
    input  wire        double1,
    input  wire        double2,
    input  wire        double3,
    input  wire        last_frame,
    input  wire [63:0] partial_word,
    input  wire [63:0] partner1_word,
    input  wire [63:0] partner2_word,
    output wire [63:0] level1_word,
    output wire [63:0] level2_word,
    output wire [63:0] level3_word
);

    reg [39:0] frame_pairs;
    reg [59:0] level1_counts;
    reg [49:0] level2_counts;
    reg [34:0] level3_counts;
    reg [59:0] level1_next;
    reg [49:0] level2_next;
    reg [34:0] level3_next;
    reg [1:0]  pair;
    reg [2:0]  above;
    reg [3:0]  own_pair1;
    reg [3:0]  other_pair1;
    reg [5:0]  own_pair2;
    reg [5:0]  other_pair2;
    integer    i;
    integer    column;
    integer    pair_index;
    integer    quad_index;

    // Pair counts by beat
    always @(posedge clk) begin
        if (step) begin
            for (i = 0; i < 10; i = i + 1) begin
                if (field == i[3:0]) begin
                    frame_pairs[4*i +: 4] <= pairs;
                end
            end
        end
    end

    // Level 1; the last frame has only 16 columns, and the rest are kept at zero
    always @(*) begin
        for (column = 0; column < 20; column = column + 1) begin
            pair = (last_frame && column >= 16) ? 2'd0 : frame_pairs[2*column +: 2];
            above = add_partial ? partial_word[3*column +: 3] : 3'd0;
            level1_next[3*column +: 3] = above + (double1 ? {pair, 1'b0} : {1'b0, pair});
        end
    end

    // Level 2
    always @(*) begin
        for (pair_index = 0; pair_index < 10; pair_index = pair_index + 1) begin
            own_pair1 = {1'b0, level1_counts[6*pair_index +: 3]} + {1'b0, level1_counts[6*pair_index+3 +: 3]};
            other_pair1 = {1'b0, partner1_word[6*pair_index +: 3]} + {1'b0, partner1_word[6*pair_index+3 +: 3]};
            level2_next[5*pair_index +: 5] = double2 ? {own_pair1, 1'b0} : {1'b0, own_pair1} + {1'b0, other_pair1};
        end
    end

    // Level 3
    always @(*) begin
        for (quad_index = 0; quad_index < 5; quad_index = quad_index + 1) begin
            own_pair2 = {1'b0, level2_counts[10*quad_index +: 5]} + {1'b0, level2_counts[10*quad_index+5 +: 5]};
            other_pair2 = {1'b0, partner2_word[10*quad_index +: 5]} + {1'b0, partner2_word[10*quad_index+5 +: 5]};
            level3_next[7*quad_index +: 7] = double3 ? {own_pair2, 1'b0} : {1'b0, own_pair2} + {1'b0, other_pair2};
        end
    end

    always @(posedge clk) begin
        if (step && sum_level1) begin
            level1_counts <= level1_next;
        end
    end

    always @(posedge clk) begin
        if (step && sum_level2) begin
            level2_counts <= level2_next;
        end
    end

    always @(posedge clk) begin
        if (step && sum_level3) begin
            level3_counts <= level3_next;
        end
    end

    assign level1_word = {4'd0, level1_counts};
    assign level2_word = {14'd0, level2_counts};
    assign level3_word = {29'd0, level3_counts};

endmodule
