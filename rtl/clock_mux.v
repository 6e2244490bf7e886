// Test clock select; ASAP7 has no mux cell, so an AO22 and an inverter stand in
module clock_mux (
    input  wire core_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk
);

    wire functional;

    INVx1_ASAP7_75t_R u_select (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (core_clk),
        .A2 (functional),
        .B1 (scan_clk),
        .B2 (test_mode),
        .Y  (clk)
    );

endmodule
