// Across-line diffusion: the 7-tap kernel along each 512-pixel line, four
// pixels per live beat.
//
// We hold the last two live beats, so the output for beat b is computed when
// the next live token arrives, from beats b-1, b and b+1, with the edge pixel
// replicated at beats 0 and 127. Tokens therefore leave one live beat late,
// drain tokens included, and a bubble leaves as a bubble. The output also
// carries the flags of a line start and a swath start for the line banks.
module diffusion_across (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire [31:0] across_kernel,
    input  wire        beat_live,
    input  wire        beat_drain,
    input  wire [16:0] beat_line,
    input  wire [6:0]  beat_index,
    input  wire [47:0] beat_pixels,
    output reg         filtered_live,
    output reg         filtered_drain,
    output reg         filtered_line_start,
    output reg         filtered_swath_start,
    output reg  [16:0] filtered_line,
    output reg  [6:0]  filtered_beat,
    output wire [63:0] filtered_data
);

    // Held beat, waiting for its right-hand neighbour
    reg        held_live;
    reg        held_drain;
    reg        held_line_start;
    reg        held_line_end;
    reg        held_swath_start;
    reg [16:0] held_line;
    reg [6:0]  held_beat;
    reg [47:0] held_pixels;
    reg [35:0] previous_pixels;

    // Pre-add stage
    reg        window_live;
    reg        window_drain;
    reg        window_line_start;
    reg        window_swath_start;
    reg [16:0] window_line;
    reg [6:0]  window_beat;
    reg [47:0] window_center;
    reg [51:0] window_side1;
    reg [51:0] window_side2;
    reg [51:0] window_side3;

    // Token beside the lane arithmetic
    reg        product_live;
    reg        product_drain;
    reg        product_line_start;
    reg        product_swath_start;
    reg [16:0] product_line;
    reg [6:0]  product_beat;
    reg        sum_live;
    reg        sum_drain;
    reg        sum_line_start;
    reg        sum_swath_start;
    reg [16:0] sum_line;
    reg [6:0]  sum_beat;

    reg [119:0] window;
    reg [47:0]  center;
    reg [51:0]  side1;
    reg [51:0]  side2;
    reg [51:0]  side3;

    integer lane;

    wire arrive;

    assign arrive = advance & beat_live;

    // Held beats
    always @(posedge clk) begin
        if (reset) begin
            held_live <= 1'b0;
        end else if (arrive) begin
            held_live <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (arrive) begin
            held_drain       <= beat_drain;
            held_line_start  <= (beat_index == 7'd0);
            held_line_end    <= (beat_index == 7'd127);
            held_swath_start <= (beat_line == 17'd0) & (beat_index == 7'd0);
            held_line        <= beat_line;
            held_beat        <= beat_index;
            held_pixels      <= beat_pixels;
            previous_pixels  <= held_pixels[47:12];
        end
    end

    // Ten-pixel window with the line ends replicated
    always @(*) begin
        if (held_line_start) begin
            window[35:0] = {3{held_pixels[11:0]}};
        end else begin
            window[35:0] = previous_pixels;
        end
        window[83:36] = held_pixels;
        if (held_line_end) begin
            window[119:84] = {3{held_pixels[47:36]}};
        end else begin
            window[119:84] = beat_pixels[35:0];
        end
    end

    // Pre-adds, window pixel lane + 3 at the centre
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            center[12*lane +: 12] = window[12*(lane+3) +: 12];
            side1[13*lane +: 13]  = window[12*(lane+2) +: 12] + window[12*(lane+4) +: 12];
            side2[13*lane +: 13]  = window[12*(lane+1) +: 12] + window[12*(lane+5) +: 12];
            side3[13*lane +: 13]  = window[12*lane +: 12] + window[12*(lane+6) +: 12];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            window_live <= 1'b0;
        end else if (advance) begin
            window_live <= arrive & held_live;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            window_drain       <= held_drain;
            window_line_start  <= held_line_start;
            window_swath_start <= held_swath_start;
            window_line        <= held_line;
            window_beat        <= held_beat;
            window_center      <= center;
            window_side1       <= side1;
            window_side2       <= side2;
            window_side3       <= side3;
        end
    end

    // Kernel lanes
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_lane
            diffusion_lane #(
                .SAMPLE_WIDTH (12),
                .SHIFT        (4)
            ) u_lane (
                .clk     (clk),
                .advance (advance),
                .kernel  (across_kernel),
                .center  (window_center[12*index +: 12]),
                .side1   (window_side1[13*index +: 13]),
                .side2   (window_side2[13*index +: 13]),
                .side3   (window_side3[13*index +: 13]),
                .result  (filtered_data[16*index +: 16])
            );
        end
    endgenerate

    // Token through the lane stages
    always @(posedge clk) begin
        if (reset) begin
            product_live  <= 1'b0;
            sum_live      <= 1'b0;
            filtered_live <= 1'b0;
        end else if (advance) begin
            product_live  <= window_live;
            sum_live      <= product_live;
            filtered_live <= sum_live;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            product_drain        <= window_drain;
            product_line_start   <= window_line_start;
            product_swath_start  <= window_swath_start;
            product_line         <= window_line;
            product_beat         <= window_beat;
            sum_drain            <= product_drain;
            sum_line_start       <= product_line_start;
            sum_swath_start      <= product_swath_start;
            sum_line             <= product_line;
            sum_beat             <= product_beat;
            filtered_drain       <= sum_drain;
            filtered_line_start  <= sum_line_start;
            filtered_swath_start <= sum_swath_start;
            filtered_line        <= sum_line;
            filtered_beat        <= sum_beat;
        end
    end

endmodule
