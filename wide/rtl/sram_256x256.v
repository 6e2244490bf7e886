// Delay-store bank: fakeram7_256x256 with a read hold register
module sram_256x256 (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire [255:0] macro_data;
    reg  [15:0]  read_fresh;
    reg  [255:0] read_hold;

    fakeram7_256x256 u_sram (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // The macro's output is only defined in the cycle after a read, so the
    // word is held here until the next read, whatever the stall. The read
    // flag is kept in one copy per 16 bits to keep its fanout short.
    always @(posedge clk) begin
        read_fresh <= {16{read}};
    end

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            always @(posedge clk) begin
                if (read_fresh[group]) begin
                    read_hold[16*group +: 16] <= macro_data[16*group +: 16];
                end
            end

            assign read_data[16*group +: 16] = read_fresh[group] ? macro_data[16*group +: 16] : read_hold[16*group +: 16];
        end
    endgenerate

endmodule
