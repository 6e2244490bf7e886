// Along-scan diffusion: the 7-tap kernel across the seven tap lines, giving
// the resist signal r of line n-3 and the pass token of pass n.
//
// The line banks hand over the taps already paired about the centre line.
// Each of the four lanes takes four stages for its products, sums, join and
// rounding, and the token and its valid flags travel beside them.
module diffusion_along (
    input  wire         clk,
    input  wire         reset,
    input  wire         advance,
    input  wire [31:0]  along_kernel,
    input  wire         pair_live,
    input  wire [16:0]  pair_line,
    input  wire [6:0]   pair_beat,
    input  wire         pair_resist_valid,
    input  wire         pair_margin_valid,
    input  wire [63:0]  pair_center,
    input  wire [67:0]  pair_side1,
    input  wire [67:0]  pair_side2,
    input  wire [67:0]  pair_side3,
    output reg          pass_live,
    output reg  [16:0]  pass_line,
    output reg  [6:0]   pass_beat,
    output reg          resist_valid,
    output wire [63:0]  resist_data,
    output reg          margin_valid
);

    // Token beside the lane arithmetic
    reg        product_live;
    reg        product_resist_valid;
    reg        product_margin_valid;
    reg [16:0] product_line;
    reg [6:0]  product_beat;
    reg        sum_live;
    reg        sum_resist_valid;
    reg        sum_margin_valid;
    reg [16:0] sum_line;
    reg [6:0]  sum_beat;
    reg        join_live;
    reg        join_resist_valid;
    reg        join_margin_valid;
    reg [16:0] join_line;
    reg [6:0]  join_beat;

    // Kernel lanes
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            diffusion_lane #(
                .SAMPLE_WIDTH (16),
                .SHIFT        (8),
                .JOIN_STAGE   (1)
            ) u_lane (
                .clk     (clk),
                .advance (advance),
                .kernel  (along_kernel),
                .center  (pair_center[16*index +: 16]),
                .side1   (pair_side1[17*index +: 17]),
                .side2   (pair_side2[17*index +: 17]),
                .side3   (pair_side3[17*index +: 17]),
                .result  (resist_data[16*index +: 16])
            );
        end
    endgenerate

    // Token through the lane stages
    always @(posedge clk) begin
        if (reset) begin
            product_live         <= 1'b0;
            product_resist_valid <= 1'b0;
            product_margin_valid <= 1'b0;
            sum_live             <= 1'b0;
            sum_resist_valid     <= 1'b0;
            sum_margin_valid     <= 1'b0;
            join_live            <= 1'b0;
            join_resist_valid    <= 1'b0;
            join_margin_valid    <= 1'b0;
            pass_live            <= 1'b0;
            resist_valid         <= 1'b0;
            margin_valid         <= 1'b0;
        end else if (advance) begin
            product_live         <= pair_live;
            product_resist_valid <= pair_resist_valid;
            product_margin_valid <= pair_margin_valid;
            sum_live             <= product_live;
            sum_resist_valid     <= product_resist_valid;
            sum_margin_valid     <= product_margin_valid;
            join_live            <= sum_live;
            join_resist_valid    <= sum_resist_valid;
            join_margin_valid    <= sum_margin_valid;
            pass_live            <= join_live;
            resist_valid         <= join_resist_valid;
            margin_valid         <= join_margin_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            product_line <= pair_line;
            product_beat <= pair_beat;
            sum_line     <= product_line;
            sum_beat     <= product_beat;
            join_line    <= sum_line;
            join_beat    <= sum_beat;
            pass_line    <= join_line;
            pass_beat    <= join_beat;
        end
    end

endmodule
