// Behavioural model of the 256x256 macro, as strict as the kit's on ce_in
module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire        we_in,
    input  wire [255:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [255:0] memory [0:255];

    // Whole-word writes; a read during a write returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
