// Behavioural model of the 128x64 macro, as strict as the kit's on ce_in
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:127];

    // Whole-word writes; a read during a write returns the old word
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
