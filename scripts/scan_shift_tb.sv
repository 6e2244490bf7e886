// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.vh"

    localparam real HALF_PERIOD = 5.0;
    localparam integer EXTRA = 64;

    reg         core_clk = 1'b0;
    reg         scan_clk = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        in_ready;
    wire        out_valid;
    wire [31:0] out_data;
    wire [1:0]  out_tag;

    renderer dut (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .rst_n     (1'b1),
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   (48'd0),
        .in_tag    (2'd0),
        .out_valid (out_valid),
        .out_ready (1'b0),
        .out_data  (out_data),
        .out_tag   (out_tag),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    // Pattern
    // Each chain gets its own pseudo-random sequence. Every SDFH stage
    // inverts, so a chain of odd length gives back the complement.
    integer longest;
    integer cycles;
    integer chain;
    integer cycle;
    integer errors;
    integer unknown;
    integer checked;
    reg [31:0] state [0:15];
    reg        sent [0:15][0:4095];
    reg        expected;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (LENGTH[chain] > longest)
                longest = LENGTH[chain];
        cycles = longest + EXTRA;
        if (CHAINS != 16 || cycles > 4096) begin
            $display("FAIL scan shift: %0d chains, longest %0d flops, outside what the bench holds", CHAINS, longest);
            $fatal(1);
        end
        for (chain = 0; chain < 16; chain = chain + 1)
            state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
        errors = 0;
        unknown = 0;
        checked = 0;

        // Drive on the falling edge, and look at scan_out there before
        // the next bit goes in: it then shows the state after the last
        // rising edge.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge scan_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= LENGTH[chain]) begin
                    expected = sent[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0];
                    checked = checked + 1;
                    if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
                        if (unknown < 8)
                            $display("chain %0d: scan_out unknown at cycle %0d", chain, cycle);
                        unknown = unknown + 1;
                    end else if (scan_out[chain] !== expected) begin
                        if (errors < 8)
                            $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
                        errors = errors + 1;
                    end
                end
                state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        if (errors != 0 || unknown != 0 || checked == 0) begin
            $display("FAIL scan shift: %0d wrong and %0d unknown of %0d bits, 16 chains of up to %0d flops", errors, unknown, checked, longest);
            $fatal(1);
        end
        $display("PASS scan shift: %0d bits through 16 chains of up to %0d flops, %0d cycles", checked, longest, cycles);
        $finish;
    end

endmodule
