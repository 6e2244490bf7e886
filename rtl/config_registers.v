// Configuration registers, on a clock that runs only for a write or reset
module config_registers (
    input  wire        clk,
    input  wire        reset,
    input  wire [7:0]  config_write,
    input  wire [31:0] config_value,
    output reg  [31:0] across_kernel,
    output reg  [31:0] along_kernel,
    output reg  [15:0] print_threshold,
    output reg  [15:0] margin_threshold,
    output reg  [11:0] level1_kernel,
    output reg  [11:0] level2_kernel,
    output reg  [11:0] level3_kernel,
    output reg  [23:0] loading_weights
);

    // Register addresses
    localparam ACROSS_KERNEL = 0;
    localparam ALONG_KERNEL = 1;
    localparam PRINT_THRESHOLD = 2;
    localparam MARGIN_THRESHOLD = 3;
    localparam LEVEL1_KERNEL = 4;
    localparam LEVEL2_KERNEL = 5;
    localparam LEVEL3_KERNEL = 6;
    localparam LOADING_WEIGHTS = 7;

    // Default kernels (taps 102, 62, 14, 1 and weights 6, 4, 1), thresholds
    // at 0x8000, loading weights -24, -16, -8
    always @(posedge clk) begin
        if (reset) begin
            across_kernel <= 32'h010E3E66;
            along_kernel <= 32'h010E3E66;
            print_threshold <= 16'h8000;
            margin_threshold <= 16'h8000;
            level1_kernel <= 12'h146;
            level2_kernel <= 12'h146;
            level3_kernel <= 12'h146;
            loading_weights <= 24'hF8F0E8;
        end else begin
            if (config_write[ACROSS_KERNEL]) begin
                across_kernel <= config_value;
            end
            if (config_write[ALONG_KERNEL]) begin
                along_kernel <= config_value;
            end
            if (config_write[PRINT_THRESHOLD]) begin
                print_threshold <= config_value[15:0];
            end
            if (config_write[MARGIN_THRESHOLD]) begin
                margin_threshold <= config_value[15:0];
            end
            if (config_write[LEVEL1_KERNEL]) begin
                level1_kernel <= config_value[11:0];
            end
            if (config_write[LEVEL2_KERNEL]) begin
                level2_kernel <= config_value[11:0];
            end
            if (config_write[LEVEL3_KERNEL]) begin
                level3_kernel <= config_value[11:0];
            end
            if (config_write[LOADING_WEIGHTS]) begin
                loading_weights <= config_value[23:0];
            end
        end
    end

endmodule
