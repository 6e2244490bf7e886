// Renderer top. Besides the units it holds the clock mux and clock gates, the
// reset sample register with one reset replica per region, and one stall
// replica per region, each a plain register on the credit_low net. Every input
// is taken by a register next to its pin and every output leaves from one.
module renderer #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        scan_clk,
    input  wire        rst_n,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_data,
    input  wire [1:0]  in_tag,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    output wire [1:0]  out_tag,
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // Core clock
    wire clk;

    clock_mux u_clock_mux (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk)
    );

    // Reset replicas
    // Every region takes its reset from its own copy of the sample register,
    // so the copies must not be merged. rst_n low for four edges holds the
    // replicas high for four cycles, and every gate below is open then.
    reg reset_sample;
    (* keep *) reg reset_front;
    (* keep *) reg reset_pyramid;
    (* keep *) reg reset_delay;
    (* keep *) reg reset_output;
    (* keep *) reg reset_config;

    always @(posedge clk) begin
        reset_sample <= ~rst_n;
    end

    always @(posedge clk) begin
        reset_front <= reset_sample;
        reset_pyramid <= reset_sample;
        reset_delay <= reset_sample;
        reset_output <= reset_sample;
        reset_config <= reset_sample;
    end

    // Stall replicas
    // Each copy is a bare register on credit_low, with no reset and no logic
    // in front, so that all copies and the in_ready register stay equal and
    // respin B0 changes them all by editing the one compare net.
    wire credit_low;
    (* keep *) reg stall_front;
    (* keep *) reg stall_along;
    (* keep *) reg stall_pyramid;
    (* keep *) reg stall_delay;
    (* keep *) reg [LANES-1:0] stall_lane;
    (* keep *) reg stall_output;

    always @(posedge clk) begin
        stall_front <= credit_low;
        stall_along <= credit_low;
        stall_pyramid <= credit_low;
        stall_delay <= credit_low;
        stall_lane <= {LANES{credit_low}};
        stall_output <= credit_low;
    end

    // Gated clocks
    // Each gate is open while its region is in reset, so that the
    // synchronous resets behind it act.
    wire pyramid_clk;
    wire control_clk;
    wire config_clk;
    wire [7:0] config_write;

    clock_gate u_pyramid_gate (
        .clk         (clk),
        .enable      (~stall_pyramid | reset_pyramid),
        .test_enable (scan_en),
        .gated_clk   (pyramid_clk)
    );

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall_delay | reset_delay),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      ((|config_write) | reset_config),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // Input and configuration
    wire        swath_done;
    wire        beat_live;
    wire        beat_drain;
    wire [16:0] beat_line;
    wire [6:0]  beat_index;
    wire [47:0] beat_pixels;
    wire [15:0] swath_last_line;
    wire        swath_last_known;
    wire [31:0] config_value;
    wire        status_push;
    wire [30:0] status_word;

    stream_input u_stream_input (
        .clk              (clk),
        .reset            (reset_front),
        .advance          (~stall_front),
        .rst_n            (rst_n),
        .credit_low       (credit_low),
        .swath_done       (swath_done),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_tag           (in_tag),
        .in_ready         (in_ready),
        .beat_live        (beat_live),
        .beat_drain       (beat_drain),
        .beat_line        (beat_line),
        .beat_index       (beat_index),
        .beat_pixels      (beat_pixels),
        .swath_last_line  (swath_last_line),
        .swath_last_known (swath_last_known),
        .config_write     (config_write),
        .config_value     (config_value),
        .status_push      (status_push),
        .status_word      (status_word)
    );

    wire [31:0] across_kernel;
    wire [31:0] along_kernel;
    wire [15:0] print_threshold;
    wire [15:0] margin_threshold;
    wire [11:0] level1_kernel;
    wire [11:0] level2_kernel;
    wire [11:0] level3_kernel;
    wire [23:0] loading_weights;

    config_registers u_config_registers (
        .clk              (config_clk),
        .reset            (reset_config),
        .config_write     (config_write),
        .config_value     (config_value),
        .across_kernel    (across_kernel),
        .along_kernel     (along_kernel),
        .print_threshold  (print_threshold),
        .margin_threshold (margin_threshold),
        .level1_kernel    (level1_kernel),
        .level2_kernel    (level2_kernel),
        .level3_kernel    (level3_kernel),
        .loading_weights  (loading_weights)
    );

    // Diffusion
    wire        filtered_live;
    wire        filtered_drain;
    wire        filtered_line_start;
    wire        filtered_swath_start;
    wire [16:0] filtered_line;
    wire [6:0]  filtered_beat;
    wire [63:0] filtered_data;

    diffusion_across u_diffusion_across (
        .clk                  (clk),
        .reset                (reset_front),
        .advance              (~stall_front),
        .across_kernel        (across_kernel),
        .beat_live            (beat_live),
        .beat_drain           (beat_drain),
        .beat_line            (beat_line),
        .beat_index           (beat_index),
        .beat_pixels          (beat_pixels),
        .filtered_live        (filtered_live),
        .filtered_drain       (filtered_drain),
        .filtered_line_start  (filtered_line_start),
        .filtered_swath_start (filtered_swath_start),
        .filtered_line        (filtered_line),
        .filtered_beat        (filtered_beat),
        .filtered_data        (filtered_data)
    );

    wire        pair_live;
    wire [16:0] pair_line;
    wire [6:0]  pair_beat;
    wire        pair_resist_valid;
    wire        pair_margin_valid;
    wire [63:0] pair_center;
    wire [67:0] pair_side1;
    wire [67:0] pair_side2;
    wire [67:0] pair_side3;

    line_bank_ring u_line_bank_ring (
        .clk                  (clk),
        .reset                (reset_front),
        .advance              (~stall_along),
        .filtered_live        (filtered_live),
        .filtered_drain       (filtered_drain),
        .filtered_line_start  (filtered_line_start),
        .filtered_swath_start (filtered_swath_start),
        .filtered_line        (filtered_line),
        .filtered_beat        (filtered_beat),
        .filtered_data        (filtered_data),
        .pair_live            (pair_live),
        .pair_line            (pair_line),
        .pair_beat            (pair_beat),
        .pair_resist_valid    (pair_resist_valid),
        .pair_margin_valid    (pair_margin_valid),
        .pair_center          (pair_center),
        .pair_side1           (pair_side1),
        .pair_side2           (pair_side2),
        .pair_side3           (pair_side3)
    );

    wire        pass_live;
    wire [16:0] pass_line;
    wire [6:0]  pass_beat;
    wire        resist_valid;
    wire [63:0] resist_data;
    wire        margin_valid;

    diffusion_along u_diffusion_along (
        .clk               (clk),
        .reset             (reset_front),
        .advance           (~stall_along),
        .along_kernel      (along_kernel),
        .pair_live         (pair_live),
        .pair_line         (pair_line),
        .pair_beat         (pair_beat),
        .pair_resist_valid (pair_resist_valid),
        .pair_margin_valid (pair_margin_valid),
        .pair_center       (pair_center),
        .pair_side1        (pair_side1),
        .pair_side2        (pair_side2),
        .pair_side3        (pair_side3),
        .pass_live         (pass_live),
        .pass_line         (pass_line),
        .pass_beat         (pass_beat),
        .resist_valid      (resist_valid),
        .resist_data       (resist_data),
        .margin_valid      (margin_valid)
    );

    // Pyramid
    wire [1:0]  level1_fy;
    wire [31:0] level1_top;
    wire [31:0] level1_bottom;
    wire [2:0]  level2_fy;
    wire [23:0] level2_top;
    wire [23:0] level2_bottom;
    wire [3:0]  level3_fy;
    wire [23:0] level3_top;
    wire [23:0] level3_bottom;

    wire        density_live;
    wire [16:0] density_line;
    wire [6:0]  density_beat;
    wire        density_valid;
    wire        density_margin_valid;
    wire [3:0]  density_pairs;

    density_decimator u_density_decimator (
        .clk                  (pyramid_clk),
        .reset                (reset_pyramid),
        .advance              (~stall_pyramid),
        .pass_live            (pass_live),
        .pass_line            (pass_line),
        .pass_beat            (pass_beat),
        .resist_valid         (resist_valid),
        .resist_data          (resist_data),
        .margin_valid         (margin_valid),
        .print_threshold      (print_threshold),
        .density_live         (density_live),
        .density_line         (density_line),
        .density_beat         (density_beat),
        .density_valid        (density_valid),
        .density_margin_valid (density_margin_valid),
        .density_pairs        (density_pairs)
    );

    pyramid_engine u_pyramid_engine (
        .clk                  (pyramid_clk),
        .reset                (reset_pyramid),
        .advance              (~stall_pyramid),
        .density_live         (density_live),
        .density_line         (density_line),
        .density_beat         (density_beat),
        .density_valid        (density_valid),
        .density_margin_valid (density_margin_valid),
        .density_pairs        (density_pairs),
        .swath_last_line      (swath_last_line),
        .swath_last_known     (swath_last_known),
        .level1_kernel        (level1_kernel),
        .level2_kernel        (level2_kernel),
        .level3_kernel        (level3_kernel),
        .level1_fy            (level1_fy),
        .level1_top           (level1_top),
        .level1_bottom        (level1_bottom),
        .level2_fy            (level2_fy),
        .level2_top           (level2_top),
        .level2_bottom        (level2_bottom),
        .level3_fy            (level3_fy),
        .level3_top           (level3_top),
        .level3_bottom        (level3_bottom)
    );

    // Delay store
    wire        eval_live;
    wire        eval_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] eval_line;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6:0]  eval_beat;
    wire        eval_last_line;
    wire [63:0] eval_resist;

    delay_store u_delay_store (
        .clk              (clk),
        .control_clk      (control_clk),
        .reset            (reset_delay),
        .advance          (~stall_delay),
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

    // Lanes
    wire [8*LANES-1:0] lane_margin;
    wire [LANES-1:0]   lane_saturated;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            lane_evaluator #(
                .LANE (lane)
            ) u_lane (
                .clk              (clk),
                .reset            (reset_delay),
                .advance          (~stall_lane[lane]),
                .eval_live        (eval_live),
                .eval_valid       (eval_valid),
                .eval_beat        (eval_beat),
                .resist           (eval_resist[16*lane +: 16]),
                .level1_fy        (level1_fy),
                .level1_top       (level1_top),
                .level1_bottom    (level1_bottom),
                .level2_fy        (level2_fy),
                .level2_top       (level2_top),
                .level2_bottom    (level2_bottom),
                .level3_fy        (level3_fy),
                .level3_top       (level3_top),
                .level3_bottom    (level3_bottom),
                .loading_weights  (loading_weights),
                .margin_threshold (margin_threshold),
                .margin           (lane_margin[8*lane +: 8]),
                .saturated        (lane_saturated[lane])
            );
        end
    endgenerate

    wire        margin_push;
    wire [31:0] margin_data;
    wire [1:0]  margin_tag;

    // The clip nets have no load in A0. Respin B0 gathers them into its
    // saturation flag beside the output buffer, which is why the lanes keep them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0] lane_clip;
    /* verilator lint_on UNUSEDSIGNAL */

    lane_control u_lane_control (
        .clk            (clk),
        .reset          (reset_delay),
        .advance        (~stall_output),
        .eval_live      (eval_live),
        .eval_valid     (eval_valid),
        .eval_beat      (eval_beat),
        .eval_last_line (eval_last_line),
        .lane_margin    (lane_margin),
        .lane_saturated (lane_saturated),
        .margin_push    (margin_push),
        .margin_data    (margin_data),
        .margin_tag     (margin_tag),
        .lane_clip      (lane_clip)
    );

    // Output
    stream_output u_stream_output (
        .clk         (clk),
        .reset       (reset_output),
        .advance     (~stall_output),
        .rst_n       (rst_n),
        .margin_push (margin_push),
        .margin_data (margin_data),
        .margin_tag  (margin_tag),
        .status_push (status_push),
        .status_word (status_word),
        .out_ready   (out_ready),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_tag     (out_tag),
        .credit_low  (credit_low),
        .swath_done  (swath_done)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

endmodule
