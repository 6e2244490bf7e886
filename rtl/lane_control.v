// Beat control beside the lanes and the margin beat
module lane_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        eval_live,
    input  wire        eval_valid,
    input  wire [6:0]  eval_beat,
    input  wire        eval_last_line,
    input  wire [31:0] lane_margin,
    input  wire [3:0]  lane_saturated,
    output wire        margin_push,
    output wire [31:0] margin_data,
    output wire [1:0]  margin_tag,
    output wire [3:0]  lane_clip
);

    // As deep as lane_evaluator, from the evaluation inputs to its margin register
    localparam DEPTH = 6;

    reg  [DEPTH-1:0] beat_valid;
    reg  [DEPTH-1:0] line_first;
    reg  [DEPTH-1:0] swath_last;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= {DEPTH{1'b0}};
        end else if (advance) begin
            beat_valid <= {beat_valid[DEPTH-2:0], eval_live & eval_valid};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            line_first <= {line_first[DEPTH-2:0], eval_beat == 7'd0};
            swath_last <= {swath_last[DEPTH-2:0], eval_last_line & (eval_beat == 7'd127)};
        end
    end

    assign margin_push = beat_valid[DEPTH-1];
    assign margin_tag = {swath_last[DEPTH-1], line_first[DEPTH-1]};
    assign margin_data = lane_margin;
    assign lane_clip = lane_saturated;

endmodule
