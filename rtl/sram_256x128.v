// Delay-store bank: fakeram_256x128 with a read hold register
module sram_256x128 (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire [127:0] macro_data;
    reg         read_fresh;
    reg  [127:0] read_hold;

    fakeram_256x128 u_sram (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // The macro's output is only defined in the cycle after a read, so the
    // word is held here until the next read, whatever the stall.
    always @(posedge clk) begin
        read_fresh <= read;
    end

    always @(posedge clk) begin
        if (read_fresh) begin
            read_hold <= macro_data;
        end
    end

    assign read_data = read_fresh ? macro_data : read_hold;

endmodule
