// Delay store fed with beats in pass order, for the equivalence check
// The beat of the pass token is the one after the last live token taken, or
// 0 after reset and wherever beat_restart is high, as at the start of a
// swath. Everything else stays a free input.
module delay_store_stream_proof (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        pass_live,
    input  wire        beat_restart,
    input  wire [16:0] pass_line,
    input  wire        resist_valid,
    input  wire [63:0] resist_data,
    input  wire        margin_valid,
    input  wire [15:0] swath_last_line,
    input  wire        swath_last_known,
    output wire        eval_live,
    output wire        eval_valid,
    output wire [15:0] eval_line,
    output wire [6:0]  eval_beat,
    output wire        eval_last_line,
    output wire [63:0] eval_resist
);

    reg  [6:0] next_beat;
    wire [6:0] pass_beat = beat_restart ? 7'd0 : next_beat;

    always @(posedge clk) begin
        if (reset) begin
            next_beat <= 7'd0;
        end else if (advance & pass_live) begin
            next_beat <= pass_beat + 7'd1;
        end
    end

    delay_store_proof u_proof (
        .clk              (clk),
        .reset            (reset),
        .advance          (advance),
        .pass_live        (pass_live),
        .pass_line        (pass_line),
        .pass_beat        (pass_beat),
        .resist_valid     (resist_valid),
        .resist_data      (resist_data),
        .margin_valid     (margin_valid),
        .swath_last_line  (swath_last_line),
        .swath_last_known (swath_last_known),
        .eval_live        (eval_live),
        .eval_valid       (eval_valid),
        .eval_line        (eval_line),
        .eval_beat        (eval_beat),
        .eval_last_line   (eval_last_line),
        .eval_resist      (eval_resist)
    );

endmodule
