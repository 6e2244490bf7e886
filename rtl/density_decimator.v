// Provisional print of each pass beat and its two horizontal pair counts
module density_decimator (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        pass_live,
    input  wire [16:0] pass_line,
    input  wire [6:0]  pass_beat,
    input  wire        resist_valid,
    input  wire [63:0] resist_data,
    input  wire        margin_valid,
    input  wire [15:0] print_threshold,
    output reg         density_live,
    output reg  [16:0] density_line,
    output reg  [6:0]  density_beat,
    output reg         density_valid,
    output reg         density_margin_valid,
    output reg  [3:0]  density_pairs
);

    wire [3:0] printed;
    wire [1:0] left_pair;
    wire [1:0] right_pair;

    assign printed[0] = resist_data[15:0] >= print_threshold;
    assign printed[1] = resist_data[31:16] >= print_threshold;
    assign printed[2] = resist_data[47:32] >= print_threshold;
    assign printed[3] = resist_data[63:48] >= print_threshold;

    assign left_pair = {printed[0] & printed[1], printed[0] ^ printed[1]};
    assign right_pair = {printed[2] & printed[3], printed[2] ^ printed[3]};

    always @(posedge clk) begin
        if (reset) begin
            density_live <= 1'b0;
            density_valid <= 1'b0;
            density_margin_valid <= 1'b0;
        end else if (advance) begin
            density_live <= pass_live;
            density_valid <= pass_live & resist_valid;
            density_margin_valid <= pass_live & margin_valid;
        end
    end

    // Lines outside the swath count as unprinted
    always @(posedge clk) begin
        if (advance) begin
            density_line <= pass_line;
            density_beat <= pass_beat;
            density_pairs <= resist_valid ? {right_pair, left_pair} : 4'd0;
        end
    end

endmodule
