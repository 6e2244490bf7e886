// Behaviour of the kit cells that the RTL instantiates, for our own simulations

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module AO22x1_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module TIELOx1_ASAP7_75t_R (
    output wire L
);

    assign L = 1'b0;

endmodule
