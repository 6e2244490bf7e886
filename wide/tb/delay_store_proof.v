// Delay store behind its control clock gate, as the renderer drives it, for the equivalence check
module delay_store_proof (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        pass_live,
    input  wire [16:0] pass_line,
    input  wire [6:0]  pass_beat,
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

    wire control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (1'b0),
        .gated_clk   (control_clk)
    );

    delay_store u_delay_store (
        .clk              (clk),
        .control_clk      (control_clk),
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
