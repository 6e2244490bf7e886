// Separable 5-tap blur of one level, one column a position. The five aligned
// density rows are summed across rows first (V), a window of five V values
// slides along the row, and the sum along the row (S) is rounded and clipped.
// Both orders give exactly S of the specification, because all of it is integer
// arithmetic. A column that is not new (level 3 moves every other position)
// leaves the window as it is. The blurred value of a column leaves ten
// positions after the column two to its right has entered.
module pyramid_blur #(
    parameter COUNT_WIDTH = 7,
    parameter FINE_SHIFT = 4,
    parameter TAG_WIDTH = 3
) (
    input  wire                   clk,
    input  wire                   step,
    input  wire [11:0]            kernel,
    input  wire                   coarse,
    input  wire [COUNT_WIDTH-1:0] count0,
    input  wire [COUNT_WIDTH-1:0] count1,
    input  wire [COUNT_WIDTH-1:0] count2,
    input  wire [COUNT_WIDTH-1:0] count3,
    input  wire [COUNT_WIDTH-1:0] count4,
    input  wire                   column_valid,
    input  wire                   column_new,
    input  wire [3:0]             column_edge,
    input  wire [TAG_WIDTH-1:0]   column_tag,
    output reg  [7:0]             blurred,
    output reg                    blurred_valid,
    output reg  [TAG_WIDTH-1:0]   blurred_tag
);

    // Counts are at most 2^(COUNT_WIDTH-1) and the taps add up to at most 75
    localparam PAIR_WIDTH = COUNT_WIDTH + 1;
    localparam PRODUCT_WIDTH = COUNT_WIDTH + 5;
    localparam VERTICAL_WIDTH = COUNT_WIDTH + 6;
    localparam SPAN_WIDTH = COUNT_WIDTH + 7;
    localparam SPAN_PRODUCT_WIDTH = COUNT_WIDTH + 11;
    localparam SUM_WIDTH = COUNT_WIDTH + 12;
    localparam SIDE_WIDTH = TAG_WIDTH + 6;

    wire [3:0] weight0 = kernel[3:0];
    wire [3:0] weight1 = kernel[7:4];
    wire [3:0] weight2 = kernel[11:8];

    // column_edge bits: 0 first column, 1 second, 2 next to last, 3 last
    reg [SIDE_WIDTH-1:0] side1;
    reg [SIDE_WIDTH-1:0] side2;
    reg [SIDE_WIDTH-1:0] side3;
    reg [SIDE_WIDTH-1:0] side_window [2:4];

    reg [COUNT_WIDTH-1:0] centre1;
    reg [PAIR_WIDTH-1:0]  near1;
    reg [PAIR_WIDTH-1:0]  far1;
    reg [PRODUCT_WIDTH-1:0] centre2;
    reg [PRODUCT_WIDTH-1:0] near2;
    reg [PRODUCT_WIDTH-1:0] far2;
    reg [VERTICAL_WIDTH-1:0] vertical3;
    reg [VERTICAL_WIDTH-1:0] window [0:4];
    reg                      shifted;

    reg [VERTICAL_WIDTH-1:0] left_near;
    reg [VERTICAL_WIDTH-1:0] left_far;
    reg [VERTICAL_WIDTH-1:0] right_near;
    reg [VERTICAL_WIDTH-1:0] right_far;

    reg [VERTICAL_WIDTH-1:0]     centre5;
    reg [SPAN_WIDTH-1:0]         near5;
    reg [SPAN_WIDTH-1:0]         far5;
    reg [SPAN_PRODUCT_WIDTH-1:0] centre6;
    reg [SPAN_PRODUCT_WIDTH-1:0] near6;
    reg [SPAN_PRODUCT_WIDTH-1:0] far6;
    reg [SUM_WIDTH-1:0]          sum7;
    reg [SUM_WIDTH-FINE_SHIFT:0] rounded8;
    reg [7:0]                    clipped9;
    reg [TAG_WIDTH:0]            tail5;
    reg [TAG_WIDTH:0]            tail6;
    reg [TAG_WIDTH:0]            tail7;
    reg [TAG_WIDTH:0]            tail8;
    reg [TAG_WIDTH:0]            tail9;

    wire [SIDE_WIDTH-1:0] side0 = {column_tag, column_valid, column_new, column_edge};
    wire [3:0]            centre_edge = side_window[2][3:0];
    // Round half up: add the highest dropped bit
    wire [SUM_WIDTH-FINE_SHIFT-1:0] fine_kept = sum7[SUM_WIDTH-1:FINE_SHIFT];
    wire [SUM_WIDTH-FINE_SHIFT-3:0] coarse_kept = sum7[SUM_WIDTH-1:FINE_SHIFT+2];
    wire                            fine_half = sum7[FINE_SHIFT-1];
    wire                            coarse_half = sum7[FINE_SHIFT+1];

    // Across rows
    always @(posedge clk) begin
        if (step) begin
            centre1 <= count2;
            near1 <= {1'b0, count1} + {1'b0, count3};
            far1 <= {1'b0, count0} + {1'b0, count4};
            side1 <= side0;
            centre2 <= weight0 * centre1;
            near2 <= weight1 * near1;
            far2 <= weight2 * far1;
            side2 <= side1;
            vertical3 <= centre2 + near2 + far2;
            side3 <= side2;
        end
    end

    // Window along the row
    always @(posedge clk) begin
        if (step) begin
            shifted <= side3[4];
            if (side3[4]) begin
                window[0] <= window[1];
                window[1] <= window[2];
                window[2] <= window[3];
                window[3] <= window[4];
                window[4] <= vertical3;
                side_window[2] <= side_window[3];
                side_window[3] <= side_window[4];
                side_window[4] <= side3;
            end
        end
    end

    // Replicate the edge columns of the row
    always @(*) begin
        left_near = centre_edge[0] ? window[2] : window[1];
        left_far = centre_edge[0] ? window[2] : (centre_edge[1] ? window[1] : window[0]);
        right_near = centre_edge[3] ? window[2] : window[3];
        right_far = centre_edge[3] ? window[2] : (centre_edge[2] ? window[3] : window[4]);
    end

    // Along the row, rounding and clipping
    always @(posedge clk) begin
        if (step) begin
            centre5 <= window[2];
            near5 <= {1'b0, left_near} + {1'b0, right_near};
            far5 <= {1'b0, left_far} + {1'b0, right_far};
            tail5 <= {side_window[2][SIDE_WIDTH-1:6], shifted & side_window[2][5]};
            centre6 <= weight0 * centre5;
            near6 <= weight1 * near5;
            far6 <= weight2 * far5;
            tail6 <= tail5;
            sum7 <= centre6 + near6 + far6;
            tail7 <= tail6;
            rounded8 <= coarse ? {3'd0, coarse_kept} + {{(SUM_WIDTH-FINE_SHIFT){1'b0}}, coarse_half}
                               : {1'b0, fine_kept} + {{(SUM_WIDTH-FINE_SHIFT){1'b0}}, fine_half};
            tail8 <= tail7;
            clipped9 <= (rounded8 > 255) ? 8'd255 : rounded8[7:0];
            tail9 <= tail8;
            blurred <= clipped9;
            blurred_valid <= tail9[0];
            blurred_tag <= tail9[TAG_WIDTH:1];
        end
    end

endmodule
