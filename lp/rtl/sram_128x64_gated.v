// Pyramid bank: fakeram7_128x64 with a read hold register, both on gated clocks
module sram_128x64_gated (
    input  wire        clk,
    input  wire        ungated_clk,
    input  wire        scan_en,
    input  wire        read,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire [63:0] macro_data;
    reg  [3:0]  read_fresh;
    reg  [63:0] read_hold;

    // Macro clock
    // The gate takes the ungated core clock, so that the macro never sits
    // behind two gates in series. Its enable already holds the stall.
    wire macro_clk;

    clock_gate u_macro_gate (
        .clk         (ungated_clk),
        .enable      (read | write),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_sram (
        .clk     (macro_clk),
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
        read_fresh <= {4{read}};
    end

    // Hold clock
    // The hold register loads only in the cycle after a read, so its clock
    // runs only then. Every copy of the read flag opens the gate.
    wire hold_clk;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (|read_fresh),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            always @(posedge hold_clk) begin
                if (read_fresh[group]) begin
                    read_hold[16*group +: 16] <= macro_data[16*group +: 16];
                end
            end

            assign read_data[16*group +: 16] = read_fresh[group] ? macro_data[16*group +: 16] : read_hold[16*group +: 16];
        end
    endgenerate

endmodule
