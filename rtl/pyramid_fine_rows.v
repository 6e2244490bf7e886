// Five level-1 history rows, one column a position; row j runs j positions late
module pyramid_fine_rows (
    input  wire        clk,
    input  wire        step,
    input  wire [4:0]  load,
    input  wire [59:0] word,
    output wire [14:0] counts
);

    reg [59:0] row0;
    reg [59:0] row1;
    reg [59:0] row2;
    reg [59:0] row3;
    reg [59:0] row4;
    reg [11:0] row0_delay;
    reg [8:0]  row1_delay;
    reg [5:0]  row2_delay;
    reg [2:0]  row3_delay;

    always @(posedge clk) begin
        if (step) begin
            row0 <= load[0] ? word : {3'd0, row0[59:3]};
            row1 <= load[1] ? word : {3'd0, row1[59:3]};
            row2 <= load[2] ? word : {3'd0, row2[59:3]};
            row3 <= load[3] ? word : {3'd0, row3[59:3]};
            row4 <= load[4] ? word : {3'd0, row4[59:3]};
        end
    end

    // Realign the rows on one column
    always @(posedge clk) begin
        if (step) begin
            row0_delay <= {row0_delay[8:0], row0[2:0]};
            row1_delay <= {row1_delay[5:0], row1[2:0]};
            row2_delay <= {row2_delay[2:0], row2[2:0]};
            row3_delay <= row3[2:0];
        end
    end

    assign counts = {row4[2:0], row3_delay, row2_delay[5:3], row1_delay[8:6], row0_delay[11:9]};

endmodule
