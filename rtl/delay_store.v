// Delay store: 32 lines of resist signal in eight 256x128 banks. Resist line c
// sits in slot c mod 32, which it shares with line c - 32, the line that the
// lanes need in the same pass. An even live beat reads the word of both beats
// b and b + 1, and the odd beat that follows writes it back with line c. The
// bank wrapper holds the read word until that bank's next read, so the odd
// beat finds its half there after any bubbles or stalls.
module delay_store (
    input  wire        clk,
    input  wire        control_clk,
    input  wire        reset,
    input  wire        advance,
    input  wire        pass_live,
    // The margin line n - 35 fits in 16 bits, so bit 16 of the pass is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0] pass_line,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [6:0]  pass_beat,
    input  wire        resist_valid,
    input  wire [63:0] resist_data,
    input  wire        margin_valid,
    input  wire [15:0] swath_last_line,
    input  wire        swath_last_known,
    output reg         eval_live,
    output reg         eval_valid,
    output reg  [15:0] eval_line,
    output reg  [6:0]  eval_beat,
    output reg         eval_last_line,
    output reg  [63:0] eval_resist
);

    // Control registers are on control_clk, which only ticks when advance or
    // reset is high, so they need no enable of their own.

    // Pass token capture
    reg         capture_live;
    reg         capture_valid;
    reg         capture_store;
    reg  [15:0] capture_line;
    reg  [6:0]  capture_beat;
    reg  [63:0] capture_data;

    always @(posedge control_clk) begin
        if (reset) begin
            capture_live <= 1'b0;
            capture_valid <= 1'b0;
            capture_store <= 1'b0;
        end else begin
            capture_live <= pass_live;
            capture_valid <= margin_valid;
            capture_store <= resist_valid;
        end
    end

    always @(posedge control_clk) begin
        capture_line <= pass_line[15:0];
        capture_beat <= pass_beat;
    end

    always @(posedge clk) begin
        if (advance) begin
            capture_data <= resist_data;
        end
    end

    // Bank access
    wire [4:0]  slot = capture_line[4:0] - 5'd3;
    wire [15:0] margin_line = capture_line - 16'd35;
    wire        capture_odd = capture_beat[0];
    wire        capture_write = capture_live & capture_store;

    reg         access_live;
    reg         access_valid;
    reg         access_read;
    reg         access_write;
    reg  [7:0]  access_bank;
    reg  [7:0]  access_address;
    reg  [15:0] access_line;
    reg  [6:0]  access_beat;
    reg  [127:0] write_word;

    always @(posedge control_clk) begin
        if (reset) begin
            access_live <= 1'b0;
            access_valid <= 1'b0;
            access_read <= 1'b0;
            access_write <= 1'b0;
        end else begin
            access_live <= capture_live;
            access_valid <= capture_valid;
            access_read <= capture_live & capture_valid & ~capture_odd;
            access_write <= capture_write & capture_odd;
        end
    end

    always @(posedge control_clk) begin
        access_bank <= 8'd1 << slot[4:2];
        access_address <= {slot[1:0], capture_beat[6:1]};
        access_line <= margin_line;
        access_beat <= capture_beat;
    end

    // Even beat waits here for the odd one
    always @(posedge clk) begin
        if (advance & capture_write & ~capture_odd) begin
            write_word[63:0] <= capture_data;
        end
        if (advance & capture_write & capture_odd) begin
            write_word[127:64] <= capture_data;
        end
    end

    // Banks
    wire         bank_enable = advance & ~reset;
    wire [7:0]   bank_read = access_bank & {8{access_read & bank_enable}};
    wire [7:0]   bank_write = access_bank & {8{access_write & bank_enable}};
    wire [1023:0] bank_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            sram_256x128 u_bank (
                .clk        (clk),
                .read       (bank_read[bank]),
                .write      (bank_write[bank]),
                .address    (access_address),
                .write_data (write_word),
                .read_data  (bank_data[128 * bank +: 128])
            );
        end
    endgenerate

    // Read half select
    reg         select_live;
    reg         select_valid;
    reg  [15:0] select_half;
    reg  [15:0] select_line;
    reg  [6:0]  select_beat;
    reg         select_last;

    wire        access_used = access_live & access_valid;
    wire [7:0]  access_low = access_bank & {8{access_used & ~access_beat[0]}};
    wire [7:0]  access_high = access_bank & {8{access_used & access_beat[0]}};

    always @(posedge control_clk) begin
        if (reset) begin
            select_live <= 1'b0;
            select_valid <= 1'b0;
            select_half <= 16'd0;
        end else begin
            select_live <= access_live;
            select_valid <= access_valid;
            select_half <= {access_high[7], access_low[7], access_high[6], access_low[6],
                            access_high[5], access_low[5], access_high[4], access_low[4],
                            access_high[3], access_low[3], access_high[2], access_low[2],
                            access_high[1], access_low[1], access_high[0], access_low[0]};
        end
    end

    always @(posedge control_clk) begin
        select_line <= access_line;
        select_beat <= access_beat;
        select_last <= swath_last_known & (access_line == swath_last_line);
    end

    // Evaluation outputs
    reg  [63:0] selected_data;
    integer half;

    always @(*) begin
        selected_data = 64'd0;
        for (half = 0; half < 16; half = half + 1) begin
            selected_data = selected_data | ({64{select_half[half]}} & bank_data[64 * half +: 64]);
        end
    end

    always @(posedge control_clk) begin
        if (reset) begin
            eval_live <= 1'b0;
            eval_valid <= 1'b0;
        end else begin
            eval_live <= select_live;
            eval_valid <= select_valid;
        end
    end

    always @(posedge control_clk) begin
        eval_line <= select_line;
        eval_beat <= select_beat;
        eval_last_line <= select_last;
    end

    always @(posedge clk) begin
        if (advance & select_live & select_valid) begin
            eval_resist <= selected_data;
        end
    end

endmodule
