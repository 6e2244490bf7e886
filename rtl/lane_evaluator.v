// One pixel lane: bilinear upsampling of the three blurred levels, the loading
// term, the threshold and saturation to an 8-bit signed margin. Lane j takes
// pixel 4b + j, so its horizontal phase and window entries are fixed at levels 1
// and 2 and depend only on the parity of b at level 3. The stages run on the
// global enable and carry a valid bit, which qualifies the kept clip net.
module lane_evaluator #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        eval_live,
    input  wire        eval_valid,
    // A lane reads the parity of the beat and only some window entries
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]  eval_beat,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] resist,
    input  wire [1:0]  level1_fy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] level1_top,
    input  wire [31:0] level1_bottom,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]  level2_fy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0] level2_top,
    input  wire [23:0] level2_bottom,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]  level3_fy,
    input  wire [23:0] level3_top,
    input  wire [23:0] level3_bottom,
    input  wire [23:0] loading_weights,
    input  wire [15:0] margin_threshold,
    output reg  [7:0]  margin,
    output wire        saturated
);

    // Horizontal phase and first window entry of this lane
    localparam [9:0] LEVEL1_RIGHT = (LANE % 2 == 0) ? 10'd3 : 10'd1;
    localparam [9:0] LEVEL1_LEFT = 10'd4 - LEVEL1_RIGHT;
    localparam integer LEVEL1_ENTRY = (LANE + 1) / 2;
    localparam [10:0] LEVEL2_RIGHT = (2 * LANE + 5) % 8;
    localparam [10:0] LEVEL2_LEFT = 11'd8 - LEVEL2_RIGHT;
    localparam integer LEVEL2_ENTRY = LANE / 2;
    localparam [11:0] LEVEL3_RIGHT_EVEN = 2 * LANE + 9;
    localparam [11:0] LEVEL3_LEFT_EVEN = 12'd16 - LEVEL3_RIGHT_EVEN;
    localparam [11:0] LEVEL3_RIGHT_ODD = 2 * LANE + 1;
    localparam [11:0] LEVEL3_LEFT_ODD = 12'd16 - LEVEL3_RIGHT_ODD;

    reg  [4:0]  stage_valid;

    reg  [23:0] weights;
    reg  [15:0] threshold;

    reg  [9:0]  level1_upper;
    reg  [9:0]  level1_lower;
    reg  [10:0] level2_upper;
    reg  [10:0] level2_lower;
    reg  [11:0] level3_upper;
    reg  [11:0] level3_lower;
    reg  [2:0]  level1_upper_weight;
    reg  [1:0]  level1_lower_weight;
    reg  [3:0]  level2_upper_weight;
    reg  [2:0]  level2_lower_weight;
    reg  [4:0]  level3_upper_weight;
    reg  [3:0]  level3_lower_weight;
    reg  [15:0] resist_horizontal;

    reg  [11:0] level1_upper_part;
    reg  [11:0] level1_lower_part;
    reg  [13:0] level2_upper_part;
    reg  [13:0] level2_lower_part;
    reg  [15:0] level3_upper_part;
    reg  [15:0] level3_lower_part;
    reg  [15:0] resist_vertical;

    reg  [11:0] level1_value;
    reg  [13:0] level2_value;
    reg  [15:0] level3_value;
    reg  [17:0] offset_vertical;

    reg  signed [19:0] level1_term;
    reg  signed [21:0] level2_term;
    reg  signed [23:0] level3_term;
    reg  [17:0] offset_product;

    reg  [11:0] margin_wide;

    // Valid bits beside the data
    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 5'd0;
        end else if (advance) begin
            stage_valid <= {stage_valid[3:0], eval_live & eval_valid};
        end
    end

    // Configuration copies
    // They load in every cycle. Configuration is written only between swaths,
    // after the last margin beat has left the lanes and long before the first
    // beat of the next swath arrives, so no beat sees a copy change.
    always @(posedge clk) begin
        weights <= loading_weights;
        threshold <= margin_threshold;
    end

    // Window entries
    wire        beat_odd = eval_beat[0];
    wire [9:0]  level1_top_left = {2'b00, level1_top[8 * LEVEL1_ENTRY +: 8]};
    wire [9:0]  level1_top_right = {2'b00, level1_top[8 * LEVEL1_ENTRY + 8 +: 8]};
    wire [9:0]  level1_bottom_left = {2'b00, level1_bottom[8 * LEVEL1_ENTRY +: 8]};
    wire [9:0]  level1_bottom_right = {2'b00, level1_bottom[8 * LEVEL1_ENTRY + 8 +: 8]};
    wire [10:0] level2_top_left = {3'b000, level2_top[8 * LEVEL2_ENTRY +: 8]};
    wire [10:0] level2_top_right = {3'b000, level2_top[8 * LEVEL2_ENTRY + 8 +: 8]};
    wire [10:0] level2_bottom_left = {3'b000, level2_bottom[8 * LEVEL2_ENTRY +: 8]};
    wire [10:0] level2_bottom_right = {3'b000, level2_bottom[8 * LEVEL2_ENTRY + 8 +: 8]};
    wire [11:0] level3_top_first = {4'h0, level3_top[7:0]};
    wire [11:0] level3_top_middle = {4'h0, level3_top[15:8]};
    wire [11:0] level3_top_last = {4'h0, level3_top[23:16]};
    wire [11:0] level3_bottom_first = {4'h0, level3_bottom[7:0]};
    wire [11:0] level3_bottom_middle = {4'h0, level3_bottom[15:8]};
    wire [11:0] level3_bottom_last = {4'h0, level3_bottom[23:16]};

    // Both level-3 phases are summed, and the parity of the beat picks one late
    wire [11:0] level3_top_even = LEVEL3_LEFT_EVEN * level3_top_first + LEVEL3_RIGHT_EVEN * level3_top_middle;
    wire [11:0] level3_top_odd = LEVEL3_LEFT_ODD * level3_top_middle + LEVEL3_RIGHT_ODD * level3_top_last;
    wire [11:0] level3_bottom_even = LEVEL3_LEFT_EVEN * level3_bottom_first + LEVEL3_RIGHT_EVEN * level3_bottom_middle;
    wire [11:0] level3_bottom_odd = LEVEL3_LEFT_ODD * level3_bottom_middle + LEVEL3_RIGHT_ODD * level3_bottom_last;

    // Horizontal interpolation
    always @(posedge clk) begin
        if (advance) begin
            level1_upper <= LEVEL1_LEFT * level1_top_left + LEVEL1_RIGHT * level1_top_right;
            level1_lower <= LEVEL1_LEFT * level1_bottom_left + LEVEL1_RIGHT * level1_bottom_right;
            level2_upper <= LEVEL2_LEFT * level2_top_left + LEVEL2_RIGHT * level2_top_right;
            level2_lower <= LEVEL2_LEFT * level2_bottom_left + LEVEL2_RIGHT * level2_bottom_right;
            level3_upper <= beat_odd ? level3_top_odd : level3_top_even;
            level3_lower <= beat_odd ? level3_bottom_odd : level3_bottom_even;
            level1_upper_weight <= 3'd4 - {1'b0, level1_fy};
            level1_lower_weight <= level1_fy;
            level2_upper_weight <= 4'd8 - {1'b0, level2_fy};
            level2_lower_weight <= level2_fy;
            level3_upper_weight <= 5'd16 - {1'b0, level3_fy};
            level3_lower_weight <= level3_fy;
            resist_horizontal <= resist;
        end
    end

    // Vertical interpolation, products
    always @(posedge clk) begin
        if (advance) begin
            level1_upper_part <= {9'd0, level1_upper_weight} * {2'b00, level1_upper};
            level1_lower_part <= {10'd0, level1_lower_weight} * {2'b00, level1_lower};
            level2_upper_part <= {10'd0, level2_upper_weight} * {3'b000, level2_upper};
            level2_lower_part <= {11'd0, level2_lower_weight} * {3'b000, level2_lower};
            level3_upper_part <= {11'd0, level3_upper_weight} * {4'h0, level3_upper};
            level3_lower_part <= {12'd0, level3_lower_weight} * {4'h0, level3_lower};
            resist_vertical <= resist_horizontal;
        end
    end

    // Vertical interpolation, sums
    always @(posedge clk) begin
        if (advance) begin
            level1_value <= level1_upper_part + level1_lower_part;
            level2_value <= level2_upper_part + level2_lower_part;
            level3_value <= level3_upper_part + level3_lower_part;
            offset_vertical <= {2'b00, resist_vertical} - {2'b00, threshold} + 18'd32;
        end
    end

    // Loading products
    wire signed [19:0] level1_weight = {{12{weights[7]}}, weights[7:0]};
    wire signed [21:0] level2_weight = {{14{weights[15]}}, weights[15:8]};
    wire signed [23:0] level3_weight = {{16{weights[23]}}, weights[23:16]};

    always @(posedge clk) begin
        if (advance) begin
            level1_term <= level1_weight * $signed({8'd0, level1_value});
            level2_term <= level2_weight * $signed({8'd0, level2_value});
            level3_term <= level3_weight * $signed({8'd0, level3_value});
            offset_product <= offset_vertical;
        end
    end

    // Loading, threshold and rounding in one sum. The offset r - T + 32 is an
    // integer, so adding it 1024 times ahead of a single shift by 16 gives
    // exactly both floors of the arithmetic (loading, then v).
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] margin_sum = {{4{level1_term[19]}}, level1_term, 4'd0}
                           + {{4{level2_term[21]}}, level2_term, 2'd0}
                           + {{4{level3_term[23]}}, level3_term}
                           + {offset_product, 10'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (advance) begin
            margin_wide <= margin_sum[27:16];
        end
    end

    // Saturation. The clip net stays a few gates behind margin_wide, because
    // the sticky flag of respin B0 is wired to it from spare cells.
    wire over = ~margin_wide[11] & (|margin_wide[10:7]);
    wire under = margin_wide[11] & ~(&margin_wide[10:7]);

    (* keep *) wire clip = stage_valid[4] & (|margin_wide[11:7]) & ~(&margin_wide[11:7]);

    assign saturated = clip;

    always @(posedge clk) begin
        if (advance) begin
            if (over) begin
                margin <= 8'h7f;
            end else if (under) begin
                margin <= 8'h80;
            end else begin
                margin <= margin_wide[7:0];
            end
        end
    end

endmodule
