// One pixel of a symmetric 7-tap diffusion kernel, from its pre-added taps
// to the rounded and saturated 16-bit result.
//
// Every 8-bit coefficient is split into two 4-bit halves, so that each
// product stage is a short multiply. The low and high halves are summed
// apart and joined with the rounding constant in the last stage, which gives
// min(65535, (sum + 2^(SHIFT-1)) >> SHIFT) three enabled cycles after the
// inputs, or four with JOIN_STAGE set, which registers the joined sum ahead
// of the saturation for the wider along-scan lanes. SHIFT must be 4 or more.
module diffusion_lane #(
    parameter SAMPLE_WIDTH = 12,
    parameter SHIFT        = 4,
    parameter JOIN_STAGE   = 0
) (
    input  wire                    clk,
    input  wire                    advance,
    input  wire [31:0]             kernel,
    input  wire [SAMPLE_WIDTH-1:0] center,
    input  wire [SAMPLE_WIDTH:0]   side1,
    input  wire [SAMPLE_WIDTH:0]   side2,
    input  wire [SAMPLE_WIDTH:0]   side3,
    output reg  [15:0]             result
);

    localparam CENTER_WIDTH = SAMPLE_WIDTH + 4;
    localparam SIDE_WIDTH   = SAMPLE_WIDTH + 5;
    localparam SUM_WIDTH    = SAMPLE_WIDTH + 7;
    localparam SCALED_WIDTH = SUM_WIDTH - SHIFT + 4;
    localparam CENTER_PAD   = SUM_WIDTH - CENTER_WIDTH;
    localparam SIDE_PAD     = SUM_WIDTH - SIDE_WIDTH;

    // The rounding constant goes into the low half, before its shift by 4
    localparam [SUM_WIDTH-1:0] ROUNDING = 1 << (SHIFT - 1);

    reg [31:0]             taps;

    reg [CENTER_WIDTH-1:0] center_low;
    reg [CENTER_WIDTH-1:0] center_high;
    reg [SIDE_WIDTH-1:0]   side1_low;
    reg [SIDE_WIDTH-1:0]   side1_high;
    reg [SIDE_WIDTH-1:0]   side2_low;
    reg [SIDE_WIDTH-1:0]   side2_high;
    reg [SIDE_WIDTH-1:0]   side3_low;
    reg [SIDE_WIDTH-1:0]   side3_high;

    reg [SUM_WIDTH-1:0]    low_sum;
    reg [SUM_WIDTH-1:0]    high_sum;

    wire [SUM_WIDTH-1:0]    total;
    wire [SCALED_WIDTH-1:0] scaled;

    // Kernel copy
    // It loads in every cycle. The kernel is written only between swaths, when
    // no beat that will still be used is in the filter, and the first beat of
    // the next swath reaches the products at least two cycles after the copy
    // has followed, so no beat sees it change.
    always @(posedge clk) begin
        taps <= kernel;
    end

    // Half products
    always @(posedge clk) begin
        if (advance) begin
            center_low  <= center * taps[3:0];
            center_high <= center * taps[7:4];
            side1_low   <= side1 * taps[11:8];
            side1_high  <= side1 * taps[15:12];
            side2_low   <= side2 * taps[19:16];
            side2_high  <= side2 * taps[23:20];
            side3_low   <= side3 * taps[27:24];
            side3_high  <= side3 * taps[31:28];
        end
    end

    // Sums of the halves
    always @(posedge clk) begin
        if (advance) begin
            low_sum  <= {{CENTER_PAD{1'b0}}, center_low} + {{SIDE_PAD{1'b0}}, side1_low} + {{SIDE_PAD{1'b0}}, side2_low} + {{SIDE_PAD{1'b0}}, side3_low} + ROUNDING;
            high_sum <= {{CENTER_PAD{1'b0}}, center_high} + {{SIDE_PAD{1'b0}}, side1_high} + {{SIDE_PAD{1'b0}}, side2_high} + {{SIDE_PAD{1'b0}}, side3_high};
        end
    end

    // Join, scale and saturate
    generate
        if (JOIN_STAGE) begin : g_join
            reg [SUM_WIDTH-1:0] joined;

            always @(posedge clk) begin
                if (advance) begin
                    joined <= high_sum + (low_sum >> 4);
                end
            end

            assign total = joined;
        end else begin : g_direct
            assign total = high_sum + (low_sum >> 4);
        end
    endgenerate

    assign scaled = total[SUM_WIDTH-1:SHIFT-4];

    // The bits below the scaled result only feed its carries
    generate
        if (SHIFT > 4) begin : g_fraction
            wire [SHIFT-5:0] unused_fraction;
            assign unused_fraction = total[SHIFT-5:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (advance) begin
            if (|scaled[SCALED_WIDTH-1:16]) begin
                result <= 16'hffff;
            end else begin
                result <= scaled[15:0];
            end
        end
    end

endmodule
