// Five level-2 or level-3 history rows; row j runs j positions late
module pyramid_coarse_rows (
    input  wire        clk,
    input  wire        step,
    input  wire        level3,
    input  wire [4:0]  load,
    input  wire [4:0]  shift,
    input  wire [49:0] word,
    output wire [34:0] counts
);

    reg [49:0] row [0:4];
    reg [6:0]  head [0:4];
    reg [27:0] row0_delay;
    reg [20:0] row1_delay;
    reg [13:0] row2_delay;
    reg [6:0]  row3_delay;
    integer    j;
    integer    position;

    // Level-2 words hold ten 5-bit counts, level-3 words five 7-bit counts
    always @(posedge clk) begin
        if (step) begin
            for (j = 0; j < 5; j = j + 1) begin
                if (load[j]) begin
                    row[j] <= word;
                end else if (shift[j] && level3) begin
                    row[j] <= {7'd0, row[j][49:7]};
                end else if (shift[j]) begin
                    row[j] <= {5'd0, row[j][49:5]};
                end
            end
        end
    end

    always @(*) begin
        for (position = 0; position < 5; position = position + 1) begin
            head[position] = level3 ? row[position][6:0] : {2'd0, row[position][4:0]};
        end
    end

    // Realign the rows on one column
    always @(posedge clk) begin
        if (step) begin
            row0_delay <= {row0_delay[20:0], head[0]};
            row1_delay <= {row1_delay[13:0], head[1]};
            row2_delay <= {row2_delay[6:0], head[2]};
            row3_delay <= head[3];
        end
    end

    assign counts = {head[4], row3_delay, row2_delay[13:7], row1_delay[20:14], row0_delay[27:21]};

endmodule
