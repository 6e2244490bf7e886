// Control outputs after a reset of the minimum length, from an unknown start
`timescale 1ns/1ps

module four_state_reset_tb;

    parameter integer RESET_EDGES = 4;
    localparam integer WATCH_EDGES = 300;

    reg core_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg rst_n = 1'b0;
    wire        in_ready;
    wire        out_valid;
    wire [31:0] out_data;
    wire [1:0]  out_tag;
    wire [15:0] scan_out;

    renderer dut (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .rst_n     (rst_n),
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   (48'd0),
        .in_tag    (2'd0),
        .out_valid (out_valid),
        .out_ready (1'b1),
        .out_data  (out_data),
        .out_tag   (out_tag),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    always #0.5 core_clk = ~core_clk;
    always #5.0 scan_clk = ~scan_clk;

    // rst_n is low for exactly four rising edges of core_clk. From the
    // fourth on, every output is looked at on each falling edge.
    integer edge_count;
    integer unknown;
    initial begin
        unknown = 0;
        for (edge_count = 0; edge_count < RESET_EDGES; edge_count = edge_count + 1)
            @(posedge core_clk);
        #0.2 rst_n = 1'b1;
        for (edge_count = 0; edge_count < WATCH_EDGES; edge_count = edge_count + 1) begin
            @(negedge core_clk);
            if ((^{in_ready, out_valid, out_tag} === 1'bx) || (out_valid !== 1'b1 && ^out_data === 1'bx)) begin
                if (unknown < 8)
                    $display("cycle %0d after reset: in_ready %b out_valid %b out_tag %b out_data %h",
                             edge_count, in_ready, out_valid, out_tag, out_data);
                unknown = unknown + 1;
            end
        end
        if (unknown != 0) begin
            $display("FAIL four-state reset: %0d of %0d cycles with an unknown control output", unknown, WATCH_EDGES);
            $fatal(1);
        end
        $display("PASS four-state reset: no unknown control output in %0d cycles after %0d reset edges", WATCH_EDGES, RESET_EDGES);
        $finish;
    end

endmodule
