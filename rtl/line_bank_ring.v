// Line banks: seven single-port banks that keep the last seven lines of h, and
// the seven tap lines of the along-scan filter, gathered from them and paired
// about the centre line.
//
// Line n is written into bank n mod 7 at address b while the other six banks
// are read at the same address, and drain passes read all seven. Tap t takes
// line n-6+t clamped to the swath, which we find by counting the lines held
// above the newest one and the passes since the swath's last line, so no row
// outside the swath is used. The pair register loads only on advance, so a
// word read before a stall comes from the wrapper's hold register.
module line_bank_ring (
    input  wire         clk,
    input  wire         reset,
    input  wire         advance,
    input  wire         filtered_live,
    input  wire         filtered_drain,
    input  wire         filtered_line_start,
    input  wire         filtered_swath_start,
    input  wire [16:0]  filtered_line,
    input  wire [6:0]   filtered_beat,
    input  wire [63:0]  filtered_data,
    output reg          pair_live,
    output reg  [16:0]  pair_line,
    output reg  [6:0]   pair_beat,
    output reg          pair_resist_valid,
    output reg          pair_margin_valid,
    output reg  [63:0]  pair_center,
    output reg  [67:0]  pair_side1,
    output reg  [67:0]  pair_side2,
    output reg  [67:0]  pair_side3
);

    // Ring position: bank of the newest swath line, lines held above it
    // (saturated at 6), and drain passes since the swath's last line
    // (saturated at 63)
    reg  [6:0] newest;
    reg  [2:0] history;
    reg  [5:0] past_end;
    reg  [6:0] next_newest;
    reg  [2:0] next_history;
    reg  [5:0] next_past_end;

    wire       access;
    wire [6:0] bank_write;
    wire [6:0] bank_read;
    wire [447:0] bank_data;

    // Read stage
    reg          stage_live;
    reg          stage_resist_valid;
    reg          stage_margin_valid;
    reg  [16:0]  stage_line;
    reg  [6:0]   stage_beat;
    reg  [63:0]  stage_data;
    reg  [55:0]  stage_select;

    reg  [55:0]  select;
    reg  [6:0]   rotated;
    reg  [5:0]   distance;
    reg  [2:0]   back;
    reg  [447:0] gathered;
    reg  [67:0]  side1;
    reg  [67:0]  side2;
    reg  [67:0]  side3;

    integer tap;
    integer gather_tap;
    integer bank;
    integer lane;

    assign access = advance & filtered_live;

    // Next ring position
    always @(*) begin
        next_newest   = newest;
        next_history  = history;
        next_past_end = past_end;
        if (filtered_swath_start) begin
            next_newest   = 7'b0000001;
            next_history  = 3'd0;
            next_past_end = 6'd0;
        end else if (filtered_line_start & ~filtered_drain) begin
            next_newest = {newest[5:0], newest[6]};
            if (history != 3'd6) begin
                next_history = history + 3'd1;
            end
        end else if (filtered_line_start) begin
            if (past_end != 6'd63) begin
                next_past_end = past_end + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            newest   <= 7'b0000001;
            history  <= 3'd0;
            past_end <= 6'd0;
        end else if (access) begin
            newest   <= next_newest;
            history  <= next_history;
            past_end <= next_past_end;
        end
    end

    // Banks
    assign bank_write = {7{access & ~filtered_drain}} & next_newest;
    assign bank_read  = {7{access}} & ~bank_write;

    genvar index;
    generate
        for (index = 0; index < 7; index = index + 1) begin : g_bank
            sram_128x64 u_bank (
                .clk        (clk),
                .read       (bank_read[index]),
                .write      (bank_write[index]),
                .address    (filtered_beat),
                .write_data (filtered_data),
                .read_data  (bank_data[64*index +: 64])
            );
        end
    endgenerate

    // Tap sources: bit 7 of each byte is the current line, bits 6:0 a bank.
    // Tap t lies min(max(6 - t - past_end, 0), history) lines back from the
    // newest line, and only an undrained pass has that line at hand.
    always @(*) begin
        for (tap = 0; tap < 7; tap = tap + 1) begin
            distance = 6'd6 - tap[5:0];
            if (next_past_end >= distance) begin
                back = 3'd0;
            end else begin
                back = distance[2:0] - next_past_end[2:0];
            end
            if (back > next_history) begin
                back = next_history;
            end
            case (back)
                3'd1: rotated = {next_newest[0], next_newest[6:1]};
                3'd2: rotated = {next_newest[1:0], next_newest[6:2]};
                3'd3: rotated = {next_newest[2:0], next_newest[6:3]};
                3'd4: rotated = {next_newest[3:0], next_newest[6:4]};
                3'd5: rotated = {next_newest[4:0], next_newest[6:5]};
                3'd6: rotated = {next_newest[5:0], next_newest[6]};
                default: rotated = next_newest;
            endcase
            if ((back == 3'd0) && (next_past_end == 6'd0)) begin
                select[8*tap +: 8] = 8'b10000000;
            end else begin
                select[8*tap +: 8] = {1'b0, rotated};
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            stage_live         <= 1'b0;
            stage_resist_valid <= 1'b0;
            stage_margin_valid <= 1'b0;
        end else if (advance) begin
            stage_live         <= filtered_live;
            stage_resist_valid <= filtered_live & (filtered_line >= 17'd3) & (next_past_end <= 6'd3);
            stage_margin_valid <= filtered_live & (filtered_line >= 17'd35) & (next_past_end <= 6'd35);
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            stage_line   <= filtered_line;
            stage_beat   <= filtered_beat;
            stage_data   <= filtered_data;
            stage_select <= select;
        end
    end

    // Tap gather, one-hot per tap
    always @(*) begin
        for (gather_tap = 0; gather_tap < 7; gather_tap = gather_tap + 1) begin
            gathered[64*gather_tap +: 64] = {64{stage_select[8*gather_tap+7]}} & stage_data;
            for (bank = 0; bank < 7; bank = bank + 1) begin
                gathered[64*gather_tap +: 64] = gathered[64*gather_tap +: 64] | ({64{stage_select[8*gather_tap+bank]}} & bank_data[64*bank +: 64]);
            end
        end
    end

    // Pairs about the centre tap, line n-3 in tap 3
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            side1[17*lane +: 17] = gathered[128+16*lane +: 16] + gathered[256+16*lane +: 16];
            side2[17*lane +: 17] = gathered[64+16*lane +: 16] + gathered[320+16*lane +: 16];
            side3[17*lane +: 17] = gathered[16*lane +: 16] + gathered[384+16*lane +: 16];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pair_live         <= 1'b0;
            pair_resist_valid <= 1'b0;
            pair_margin_valid <= 1'b0;
        end else if (advance) begin
            pair_live         <= stage_live;
            pair_resist_valid <= stage_resist_valid;
            pair_margin_valid <= stage_margin_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            pair_line   <= stage_line;
            pair_beat   <= stage_beat;
            pair_center <= gathered[255:192];
            pair_side1  <= side1;
            pair_side2  <= side2;
            pair_side3  <= side3;
        end
    end

endmodule
