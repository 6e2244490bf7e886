// Module testbench of the delay store: respin B0's store against the derivative's
`timescale 1ns/1ps

// Word layout of the derivative's store; a build may name another store
`ifndef STORE_NEW_MACRO
`define STORE_NEW_MACRO fakeram7_256x256
`endif
`ifndef STORE_NEW_MACROS
`define STORE_NEW_MACROS 4
`endif
`ifndef STORE_NEW_WORD_BEATS
`define STORE_NEW_WORD_BEATS 4
`endif

package store_tb_pkg;

    localparam int SIDES = 2;
    localparam int MAX_MACROS = 8;

    // Macro probes register here at time 0
    int    macro_count [SIDES];
    string macro_name [SIDES][MAX_MACROS];

    // Accesses seen at the last clock edge, cleared by the bench every cycle
    int    edge_accesses [SIDES];
    int    edge_unknown [SIDES];
    int    edge_macro [SIDES];
    int    edge_address [SIDES];
    bit    edge_write [SIDES];

    longint macro_reads [SIDES][MAX_MACROS];
    longint macro_writes [SIDES][MAX_MACROS];

endpackage

// Bound into every macro model of both stores
module store_macro_probe #(
    parameter int SIDE = 0
) (
    input wire       clk,
    input wire       ce_in,
    input wire       we_in,
    input wire [7:0] addr_in
);

    int index;

    initial begin
        index = store_tb_pkg::macro_count[SIDE];
        store_tb_pkg::macro_count[SIDE] = index + 1;
        if (index < store_tb_pkg::MAX_MACROS) begin
            store_tb_pkg::macro_name[SIDE][index] = $sformatf("%m");
        end
    end

    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            store_tb_pkg::edge_accesses[SIDE] = store_tb_pkg::edge_accesses[SIDE] + 1;
            store_tb_pkg::edge_macro[SIDE] = index;
            store_tb_pkg::edge_address[SIDE] = addr_in;
            store_tb_pkg::edge_write[SIDE] = we_in;
            if (we_in === 1'b1) begin
                store_tb_pkg::macro_writes[SIDE][index] = store_tb_pkg::macro_writes[SIDE][index] + 1;
            end else begin
                store_tb_pkg::macro_reads[SIDE][index] = store_tb_pkg::macro_reads[SIDE][index] + 1;
            end
            if (we_in !== 1'b0 && we_in !== 1'b1) begin
                store_tb_pkg::edge_unknown[SIDE] = store_tb_pkg::edge_unknown[SIDE] + 1;
            end
        end else if (ce_in !== 1'b0) begin
            store_tb_pkg::edge_unknown[SIDE] = store_tb_pkg::edge_unknown[SIDE] + 1;
        end
    end

endmodule

module delay_store_tb;

    import store_tb_pkg::*;

    localparam int LINE_BEATS = 128;
    localparam int SLOTS = 32;
    localparam int CYCLE_LIMIT = 3000000;
    localparam int INITIAL_RESET = 6;

    // Word layout of each side: macros, beats a word
    localparam int B0_MACROS = 8;
    localparam int B0_WORD_BEATS = 2;
    localparam int NEW_MACROS = `STORE_NEW_MACROS;
    localparam int NEW_WORD_BEATS = `STORE_NEW_WORD_BEATS;

    // Swath sizes that every seed must run to their end
    localparam int REQUIRED_SIZES [6] = '{1, 7, 9, 31, 33, 300};

    // The pass count runs from 65,536 to 131,071 and then back to 65,536
    localparam int PASS_WRAP = 131072;
    localparam int PASS_RETURN = 65536;

    bind fakeram_256x128_b0 store_macro_probe #(.SIDE(0)) u_probe (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in)
    );

    bind `STORE_NEW_MACRO store_macro_probe #(.SIDE(1)) u_probe (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in)
    );

    // Clock and the store's inputs
    // The bench changes every input at the falling edge. Driven at the rising
    // edge from the stimulus process, they raced the bench's own edge blocks
    // in Verilator, which saw the new advance.

    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg         advance = 1'b0;
    reg         pass_live = 1'b0;
    reg  [16:0] pass_line = 17'd0;
    reg  [6:0]  pass_beat = 7'd0;
    reg         resist_valid = 1'b0;
    reg  [63:0] resist_data = 64'd0;
    reg         margin_valid = 1'b0;
    reg  [15:0] swath_last_line = 16'd0;
    reg         swath_last_known = 1'b0;
    wire        control_clk;

    always #0.5 clk = ~clk;

    // As in the renderer, the control clock ticks only while advance or reset is high
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance | reset),
        .test_enable (1'b0),
        .gated_clk   (control_clk)
    );

    // Both stores

    wire        b0_eval_live;
    wire        b0_eval_valid;
    wire [15:0] b0_eval_line;
    wire [6:0]  b0_eval_beat;
    wire        b0_eval_last_line;
    wire [63:0] b0_eval_resist;

    wire        new_eval_live;
    wire        new_eval_valid;
    wire [15:0] new_eval_line;
    wire [6:0]  new_eval_beat;
    wire        new_eval_last_line;
    wire [63:0] new_eval_resist;

    delay_store_b0 u_b0 (
        .clk              (clk),
        .control_clk      (control_clk),
        .reset            (reset),
        .advance          (advance),
        .pass_live        (pass_live),
        .pass_line        (pass_line),
        .pass_beat        (pass_beat),
        .resist_valid     (resist_valid),
        .resist_data      (resist_data),
        .margin_valid     (margin_valid),
        .swath_last_line  (swath_last_line),
        .swath_last_known (swath_last_known),
        .eval_live        (b0_eval_live),
        .eval_valid       (b0_eval_valid),
        .eval_line        (b0_eval_line),
        .eval_beat        (b0_eval_beat),
        .eval_last_line   (b0_eval_last_line),
        .eval_resist      (b0_eval_resist)
    );

    delay_store u_new (
        .clk              (clk),
        .control_clk      (control_clk),
        .reset            (reset),
        .advance          (advance),
        .pass_live        (pass_live),
        .pass_line        (pass_line),
        .pass_beat        (pass_beat),
        .resist_valid     (resist_valid),
        .resist_data      (resist_data),
        .margin_valid     (margin_valid),
        .swath_last_line  (swath_last_line),
        .swath_last_known (swath_last_known),
        .eval_live        (new_eval_live),
        .eval_valid       (new_eval_valid),
        .eval_line        (new_eval_line),
        .eval_beat        (new_eval_beat),
        .eval_last_line   (new_eval_last_line),
        .eval_resist      (new_eval_resist)
    );

    // Run state and figures

    int     seed = 1;
    string  compare = "all";
    string  schedule = "on";
    longint cycle = 0;
    bit     comparing = 1'b0;
    bit     failed = 1'b0;
    int     swaths_started = 0;
    int     swaths_finished = 0;
    int     finished_by_size [int];
    int     resets_by_phase [4] = '{0, 0, 0, 0};
    int     resets_outside = 0;
    int     wraps_crossed = 0;
    longint live_tokens = 0;
    longint bubbles = 0;
    longint stall_cycles = 0;
    longint evaluated_beats = 0;

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL: %s", message);
            $error("%s", message);
            $finish;
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("cycle %0d: watchdog, the run did not end", cycle));
        end
    end

    // Cycle by cycle comparison of the outputs
    // By default every output is compared in every cycle. With
    // +compare=qualified the lanes' valid (eval_live and eval_valid) is
    // compared in every cycle and the data outputs only where it is high, and
    // +schedule=off drops the macro access checks, so that a run shows whether
    // a change reaches what the lanes use.

    bit qualified = 1'b0;
    bit schedule_checked = 1'b1;

    wire b0_eval_used = b0_eval_live & b0_eval_valid;
    wire new_eval_used = new_eval_live & new_eval_valid;

    always @(negedge clk) begin
        if (comparing && !failed && !qualified) begin
            if (b0_eval_live !== new_eval_live) begin
                fail($sformatf("cycle %0d: eval_live differs: B0 %b, derivative %b", cycle, b0_eval_live, new_eval_live));
            end else if (b0_eval_valid !== new_eval_valid) begin
                fail($sformatf("cycle %0d: eval_valid differs: B0 %b, derivative %b", cycle, b0_eval_valid, new_eval_valid));
            end else if (b0_eval_line !== new_eval_line) begin
                fail($sformatf("cycle %0d: eval_line differs: B0 %h, derivative %h", cycle, b0_eval_line, new_eval_line));
            end else if (b0_eval_beat !== new_eval_beat) begin
                fail($sformatf("cycle %0d: eval_beat differs: B0 %h, derivative %h", cycle, b0_eval_beat, new_eval_beat));
            end else if (b0_eval_last_line !== new_eval_last_line) begin
                fail($sformatf("cycle %0d: eval_last_line differs: B0 %b, derivative %b", cycle, b0_eval_last_line, new_eval_last_line));
            end else if (b0_eval_resist !== new_eval_resist) begin
                fail($sformatf("cycle %0d: eval_resist differs: B0 %h, derivative %h", cycle, b0_eval_resist, new_eval_resist));
            end else if ($isunknown({b0_eval_live, b0_eval_valid})) begin
                fail($sformatf("cycle %0d: eval_live or eval_valid unknown after reset", cycle));
            end
        end
    end

    always @(negedge clk) begin
        if (comparing && !failed && qualified) begin
            if ($isunknown({b0_eval_live, b0_eval_valid, new_eval_live, new_eval_valid})) begin
                fail($sformatf("cycle %0d: eval_live or eval_valid unknown after reset", cycle));
            end else if (b0_eval_used !== new_eval_used) begin
                fail($sformatf("cycle %0d: eval_live & eval_valid differs: B0 %b, derivative %b", cycle, b0_eval_used, new_eval_used));
            end else if (b0_eval_used === 1'b1) begin
                if (b0_eval_line !== new_eval_line) begin
                    fail($sformatf("cycle %0d: eval_line differs while valid: B0 %h, derivative %h", cycle, b0_eval_line, new_eval_line));
                end else if (b0_eval_beat !== new_eval_beat) begin
                    fail($sformatf("cycle %0d: eval_beat differs while valid: B0 %h, derivative %h", cycle, b0_eval_beat, new_eval_beat));
                end else if (b0_eval_last_line !== new_eval_last_line) begin
                    fail($sformatf("cycle %0d: eval_last_line differs while valid: B0 %b, derivative %b", cycle,
                                   b0_eval_last_line, new_eval_last_line));
                end else if (b0_eval_resist !== new_eval_resist) begin
                    fail($sformatf("cycle %0d: eval_resist differs while valid: B0 %h, derivative %h", cycle, b0_eval_resist, new_eval_resist));
                end
            end
        end
    end

    // Resist data written by valid tokens, by line mod 64 and beat

    logic [63:0] written_data [64][LINE_BEATS];
    bit          written [64][LINE_BEATS];

    task automatic forget_written();
        foreach (written[line, beat]) begin
            written[line][beat] = 1'b0;
        end
    endtask

    // The outputs change at control clock edges out of reset. A valid beat
    // must carry the data that its line was written with in the same swath.
    bit evaluated_edge = 1'b0;

    always @(posedge clk) begin
        evaluated_edge <= (advance | reset) & ~reset;
    end

    always @(negedge clk) begin
        if (comparing && !failed && evaluated_edge && b0_eval_live === 1'b1 && b0_eval_valid === 1'b1) begin
            evaluated_beats = evaluated_beats + 1;
            if (!written[b0_eval_line[5:0]][b0_eval_beat]) begin
                fail($sformatf("cycle %0d: line %0d beat %0d evaluated before it was written", cycle, b0_eval_line, b0_eval_beat));
            end else if (b0_eval_resist !== written_data[b0_eval_line[5:0]][b0_eval_beat]) begin
                fail($sformatf("cycle %0d: line %0d beat %0d: B0 gives %h, written %h", cycle, b0_eval_line, b0_eval_beat,
                               b0_eval_resist, written_data[b0_eval_line[5:0]][b0_eval_beat]));
            end
        end
    end

    // Macro access schedule
    // A shadow of the capture and access stages gives the access that each
    // side must make at each edge: a read on the first beat of a word of a
    // margin line, a write on its last beat of a resist line, in the macro and
    // at the address of the word layout, and nothing while stalled or in reset.

    reg         shadow_capture_live = 1'b0;
    reg         shadow_capture_resist = 1'b0;
    reg         shadow_capture_margin = 1'b0;
    reg  [16:0] shadow_capture_line = 17'd0;
    reg  [6:0]  shadow_capture_beat = 7'd0;
    reg         shadow_access_live = 1'b0;
    reg         shadow_access_resist = 1'b0;
    reg         shadow_access_margin = 1'b0;
    reg  [16:0] shadow_access_line = 17'd0;
    reg  [6:0]  shadow_access_beat = 7'd0;

    always @(posedge clk) begin
        if (advance | reset) begin
            shadow_capture_line <= pass_line;
            shadow_capture_beat <= pass_beat;
            shadow_access_line <= shadow_capture_line;
            shadow_access_beat <= shadow_capture_beat;
            if (reset) begin
                shadow_capture_live <= 1'b0;
                shadow_access_live <= 1'b0;
            end else begin
                shadow_capture_live <= pass_live;
                shadow_capture_resist <= resist_valid;
                shadow_capture_margin <= margin_valid;
                shadow_access_live <= shadow_capture_live;
                shadow_access_resist <= shadow_capture_resist;
                shadow_access_margin <= shadow_capture_margin;
            end
        end
    end

    int expected_accesses [SIDES];
    int expected_macro [SIDES];
    int expected_address [SIDES];
    bit expected_write [SIDES];
    int macro_of_part [SIDES][MAX_MACROS];
    int expected_slot;
    int expected_beat;

    function automatic int side_macros(input int side);
        return (side == 0) ? B0_MACROS : NEW_MACROS;
    endfunction

    function automatic int side_word_beats(input int side);
        return (side == 0) ? B0_WORD_BEATS : NEW_WORD_BEATS;
    endfunction

    always @(posedge clk) begin
        expected_slot = (shadow_access_line - 3) % SLOTS;
        expected_beat = shadow_access_beat;
        for (int side = 0; side < SIDES; side++) begin
            int word_beats;
            int slot;
            int lines_per_macro;
            word_beats = side_word_beats(side);
            slot = (shadow_access_line - 3) % SLOTS;
            lines_per_macro = SLOTS / side_macros(side);
            expected_accesses[side] = 0;
            expected_macro[side] = slot / lines_per_macro;
            expected_address[side] = (LINE_BEATS / word_beats) * (slot % lines_per_macro) + shadow_access_beat / word_beats;
            expected_write[side] = 1'b0;
            if (advance && !reset && shadow_access_live) begin
                if (shadow_access_margin && shadow_access_beat % word_beats == 0) begin
                    expected_accesses[side] = 1;
                end else if (shadow_access_resist && shadow_access_beat % word_beats == word_beats - 1) begin
                    expected_accesses[side] = 1;
                    expected_write[side] = 1'b1;
                end
            end
        end
    end

    function automatic string side_name(input int side);
        return (side == 0) ? "B0" : "derivative";
    endfunction

    always @(negedge clk) begin
        for (int side = 0; side < SIDES; side++) begin
            if (comparing && !failed && schedule_checked) begin
                if (edge_unknown[side] != 0) begin
                    fail($sformatf("cycle %0d: %s store: unknown macro enable", cycle, side_name(side)));
                end else if (edge_accesses[side] != expected_accesses[side]) begin
                    fail($sformatf("cycle %0d: %s store: %0d macro accesses, %0d expected, at line slot %0d beat %0d", cycle,
                                   side_name(side), edge_accesses[side], expected_accesses[side],
                                   expected_slot, expected_beat));
                end else if (edge_accesses[side] == 1) begin
                    int part;
                    part = expected_macro[side];
                    if (macro_of_part[side][part] < 0) begin
                        for (int other = 0; other < MAX_MACROS; other++) begin
                            if (macro_of_part[side][other] == edge_macro[side]) begin
                                fail($sformatf("cycle %0d: %s store: macro %s holds slots of two macros", cycle,
                                               side_name(side), macro_name[side][edge_macro[side]]));
                            end
                        end
                        macro_of_part[side][part] = edge_macro[side];
                    end
                    if (macro_of_part[side][part] != edge_macro[side]) begin
                        fail($sformatf("cycle %0d: %s store: %s of macro %0d went to %s", cycle, side_name(side),
                                       expected_write[side] ? "write" : "read", part, macro_name[side][edge_macro[side]]));
                    end else if (edge_write[side] != expected_write[side]) begin
                        fail($sformatf("cycle %0d: %s store: %s where a %s was expected", cycle, side_name(side),
                                       edge_write[side] ? "write" : "read", expected_write[side] ? "write" : "read"));
                    end else if (edge_address[side] != expected_address[side]) begin
                        fail($sformatf("cycle %0d: %s store: %s at address %0d, %0d expected", cycle, side_name(side),
                                       edge_write[side] ? "write" : "read", edge_address[side], expected_address[side]));
                    end
                end
            end
            edge_accesses[side] = 0;
            edge_unknown[side] = 0;
        end
    end

    // Stimulus

    int stall_chance;       // in 1,000 per cycle
    int long_stall_chance;  // in 1,000 per stall
    int bubble_chance;      // in 1,000 per live token
    bit toggling;
    int stall_left = 0;
    bit toggle_state = 1'b0;

    function automatic bit pick_advance();
        if (toggling) begin
            toggle_state = ~toggle_state;
            return toggle_state;
        end
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        if ($urandom_range(999) < stall_chance) begin
            if ($urandom_range(999) < long_stall_chance) begin
                stall_left = $urandom_range(120, 20);
            end else begin
                stall_left = $urandom_range(2, 0);
            end
            return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic pick_style();
        case ($urandom_range(4))
            0: begin
                stall_chance = 0;
                bubble_chance = 0;
                toggling = 1'b0;
            end
            1: begin
                stall_chance = 50;
                bubble_chance = 50;
                toggling = 1'b0;
            end
            2: begin
                stall_chance = 300;
                bubble_chance = 300;
                toggling = 1'b0;
            end
            3: begin
                stall_chance = 0;
                bubble_chance = 100;
                toggling = 1'b1;
            end
            default: begin
                stall_chance = $urandom_range(400);
                bubble_chance = $urandom_range(400);
                toggling = 1'b0;
            end
        endcase
        long_stall_chance = $urandom_range(20);
    endtask

    // Token and its state while the bench offers it
    bit        offered_live = 1'b0;
    bit [16:0] offered_line = 17'd0;
    bit [6:0]  offered_beat = 7'd0;
    bit        offered_resist = 1'b0;
    bit        offered_margin = 1'b0;
    int        last_live_beat = -1;
    bit        last_live_valid = 1'b0;

    // Puts a token on the inputs and holds it there until an enabled cycle
    // takes it
    task automatic offer(input bit live, input bit [16:0] line, input bit [6:0] beat, input bit resist, input bit margin);
        bit take;
        logic [63:0] data;
        data = {$urandom, $urandom};
        pass_live <= live;
        pass_line <= line;
        pass_beat <= beat;
        resist_valid <= resist;
        margin_valid <= margin;
        resist_data <= data;
        offered_live = live;
        offered_line = line;
        offered_beat = beat;
        offered_resist = resist;
        offered_margin = margin;
        do begin
            take = pick_advance();
            advance <= take;
            @(negedge clk);
            if (!take) begin
                stall_cycles++;
            end
        end while (!take);
        if (live) begin
            live_tokens++;
            last_live_beat = beat;
            last_live_valid = resist | margin;
            if (resist) begin
                written_data[(line - 17'd3) % 64][beat] = data;
                written[(line - 17'd3) % 64][beat] = 1'b1;
            end
        end else begin
            bubbles++;
        end
    endtask

    // A bubble carries the line and beat of the token before it or after it
    task automatic offer_bubbles(input int count, input bit [16:0] next_line, input bit [6:0] next_beat);
        for (int index = 0; index < count; index++) begin
            if ($urandom_range(1)) begin
                offer(1'b0, offered_line, offered_beat, 1'b0, 1'b0);
            end else begin
                offer(1'b0, next_line, next_beat, 1'b0, 1'b0);
            end
        end
    endtask

    // The upstream stages and the swath sideband clear one edge after the
    // store's reset rises, and advance is free while reset is high.
    task automatic apply_reset(input int length);
        reset <= 1'b1;
        advance <= $urandom_range(1);
        offer_live_lost();
        @(negedge clk);
        pass_live <= 1'b0;
        resist_valid <= 1'b0;
        margin_valid <= 1'b0;
        swath_last_line <= 16'd0;
        swath_last_known <= 1'b0;
        forget_written();
        for (int index = 1; index < length; index++) begin
            advance <= $urandom_range(1);
            @(negedge clk);
        end
        reset <= 1'b0;
        advance <= pick_advance();
        offered_line = pass_line;
        offered_beat = pass_beat;
        last_live_beat = -1;
        last_live_valid = 1'b0;
    endtask

    // In the first reset cycle the upstream may still move on by one token
    task automatic offer_live_lost();
        if ($urandom_range(1)) begin
            pass_live <= offered_live;
            pass_line <= offered_line;
            pass_beat <= offered_beat + 7'd1;
            resist_valid <= offered_resist;
            margin_valid <= offered_margin;
            resist_data <= {$urandom, $urandom};
        end else begin
            pass_live <= 1'b0;
            resist_valid <= 1'b0;
            margin_valid <= 1'b0;
        end
    endtask

    task automatic count_reset();
        if (last_live_beat >= 0 && last_live_valid) begin
            resets_by_phase[last_live_beat % 4]++;
        end else begin
            resets_outside++;
        end
    endtask

    function automatic bit [16:0] shown_pass(input int count);
        if (count < PASS_WRAP) begin
            return count[16:0];
        end
        return 17'(PASS_RETURN + (count - PASS_WRAP) % PASS_RETURN);
    endfunction

    // Jobs: a swath of some length, maybe with the pass count pushed up to its
    // wrap, maybe cut by a reset at a given word phase or token
    typedef struct {
        int length;
        bit wrap;
        int reset_phase;  // -1 none, 0 to 3 at that phase, 4 at a token
        int reset_token;
    } job_t;

    job_t jobs [$];

    // Runs one swath and what follows it up to the next swath's first token,
    // or up to its reset
    task automatic run_swath(input job_t job);
        int last_pass;
        int jump;
        int jump_pass;
        int lead;
        int token;
        int reset_pass;
        int drain_tokens;
        int gap;
        int clear_at;
        bit [16:0] line;
        bit crossed;

        last_pass = job.length + 34;
        jump = 0;
        jump_pass = last_pass + 1;
        crossed = 1'b0;
        if (job.wrap) begin
            // The count is pushed up by a multiple of 64 lines at a line end,
            // as the renderer's own counter would reach it in a long swath.
            jump_pass = $urandom_range(60, 36);
            jump = PASS_WRAP - 64 * $urandom_range(2, 1);
        end
        lead = $urandom_range(12, 8);
        // A phase reset falls where the tokens are valid
        reset_pass = -1;
        if (job.reset_phase >= 0 && job.reset_phase < 4) begin
            reset_pass = $urandom_range(1) ? $urandom_range(job.length + 2, 3) : $urandom_range(last_pass, 35);
        end
        token = 0;
        swaths_started++;
        pick_style();

        for (int pass = 0; pass <= last_pass; pass++) begin
            int count;
            bit resist;
            bit margin;
            count = (pass >= jump_pass) ? pass + jump : pass;
            line = shown_pass(count);
            if (count >= PASS_WRAP) begin
                crossed = 1'b1;
            end
            resist = (pass >= 3) && (pass <= job.length + 2);
            margin = (pass >= 35) && (pass <= last_pass);
            for (int beat = 0; beat < LINE_BEATS; beat++) begin
                if ($urandom_range(999) < bubble_chance) begin
                    offer_bubbles($urandom_range(4, 1), line, beat[6:0]);
                end
                if (pass == job.length - 1 && beat == LINE_BEATS - 1 - lead) begin
                    swath_last_line <= 16'(jump + job.length - 1);
                    swath_last_known <= 1'b1;
                end
                offer(1'b1, line, beat[6:0], resist, margin);
                token++;
                if ((reset_pass >= 0 && pass >= reset_pass && beat % 4 == job.reset_phase)
                    || (job.reset_phase == 4 && token == job.reset_token)) begin
                    count_reset();
                    apply_reset($urandom_range(8, 4));
                    return;
                end
            end
        end
        if (crossed) begin
            wraps_crossed++;
        end

        // Drain tokens after the last pass hold nothing valid, and the last of
        // them waits upstream until the next swath starts. The sideband clears
        // while it is on its way.
        line = shown_pass(last_pass + 1 + jump);
        drain_tokens = $urandom_range(16, 6);
        gap = ($urandom_range(3) == 0) ? $urandom_range(300, 20) : $urandom_range(12);
        clear_at = $urandom_range(drain_tokens + gap - 1, 4);
        for (int index = 0; index < drain_tokens + gap; index++) begin
            if (index == clear_at) begin
                swath_last_known <= 1'b0;
            end
            if (index < drain_tokens - 1) begin
                offer(1'b1, line, index[6:0], 1'b0, 1'b0);
            end else begin
                offer(1'b0, line, 7'(drain_tokens - 1), 1'b0, 1'b0);
            end
            if (job.reset_phase == 4 && token + index == job.reset_token) begin
                count_reset();
                apply_reset($urandom_range(8, 4));
                return;
            end
        end
        swath_last_known <= 1'b0;
        offer(1'b1, line, 7'(drain_tokens - 1), 1'b0, 1'b0);
        offer_bubbles($urandom_range(2), 17'd0, 7'd0);
        swaths_finished++;
        if (finished_by_size.exists(job.length)) begin
            finished_by_size[job.length]++;
        end else begin
            finished_by_size[job.length] = 1;
        end
    endtask

    task automatic plan_jobs();
        job_t job;
        job.wrap = 1'b0;
        job.reset_phase = -1;
        job.reset_token = 0;
        foreach (REQUIRED_SIZES[index]) begin
            job.length = REQUIRED_SIZES[index];
            jobs.push_back(job);
        end

        job.length = $urandom_range(60, 40) + 64;
        job.wrap = 1'b1;
        jobs.push_back(job);
        job.wrap = 1'b0;

        // Two resets in each phase of the word, in swaths of their own
        for (int phase = 0; phase < 8; phase++) begin
            job.length = $urandom_range(60, 2);
            job.reset_phase = phase % 4;
            jobs.push_back(job);
        end

        // Resets at any token, the drain and the gap after it included
        for (int index = 0; index < 4; index++) begin
            job.length = $urandom_range(40, 1);
            job.reset_phase = 4;
            job.reset_token = $urandom_range((job.length + 36) * LINE_BEATS + 20, 1);
            jobs.push_back(job);
        end

        job.reset_phase = -1;
        for (int index = 0; index < 4; index++) begin
            job.length = $urandom_range(40, 1);
            jobs.push_back(job);
        end

        jobs.shuffle();
    endtask

    task automatic finish_run();
        string sizes;
        string macros;
        sizes = "";
        foreach (finished_by_size[size]) begin
            sizes = {sizes, (sizes == "") ? "" : ",", $sformatf("%0d:%0d", size, finished_by_size[size])};
        end
        macros = "";
        for (int side = 0; side < SIDES; side++) begin
            if (side == 0) begin
                macros = {macros, " b0="};
            end else begin
                macros = {macros, " new="};
            end
            for (int part = 0; part < side_macros(side); part++) begin
                int index;
                index = macro_of_part[side][part];
                if (part > 0) begin
                    macros = {macros, ","};
                end
                if (index < 0) begin
                    macros = {macros, "-/-"};
                end else begin
                    macros = {macros, $sformatf("%0d/%0d", macro_reads[side][index], macro_writes[side][index])};
                end
            end
        end
        $display("STORE SUMMARY seed=%0d cycles=%0d swaths=%0d/%0d sizes=%s wraps=%0d resets=%0d phases=%0d/%0d/%0d/%0d tokens=%0d bubbles=%0d stalls=%0d evaluated=%0d reads/writes%s",
                 seed, cycle, swaths_finished, swaths_started, sizes, wraps_crossed,
                 resets_by_phase[0] + resets_by_phase[1] + resets_by_phase[2] + resets_by_phase[3] + resets_outside,
                 resets_by_phase[0], resets_by_phase[1], resets_by_phase[2], resets_by_phase[3],
                 live_tokens, bubbles, stall_cycles, evaluated_beats, macros);

        // What every seed must have reached
        foreach (REQUIRED_SIZES[index]) begin
            if (!finished_by_size.exists(REQUIRED_SIZES[index])) begin
                fail($sformatf("no swath of %0d lines ran to its end", REQUIRED_SIZES[index]));
            end
        end
        for (int phase = 0; phase < 4; phase++) begin
            if (resets_by_phase[phase] == 0) begin
                fail($sformatf("no reset at word phase %0d", phase));
            end
        end
        if (wraps_crossed == 0) begin
            fail("the pass count never crossed its wrap");
        end
        for (int side = 0; side < SIDES; side++) begin
            if (macro_count[side] != side_macros(side)) begin
                fail($sformatf("%s store has %0d macros, %0d expected", side_name(side), macro_count[side], side_macros(side)));
            end
            for (int part = 0; part < side_macros(side) && schedule_checked; part++) begin
                if (macro_of_part[side][part] < 0 || macro_reads[side][macro_of_part[side][part]] == 0
                    || macro_writes[side][macro_of_part[side][part]] == 0) begin
                    fail($sformatf("%s store: macro %0d was not both read and written", side_name(side), part));
                end
            end
        end
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("compare=%s", compare)) begin
            if (compare == "qualified") begin
                qualified = 1'b1;
            end else if (compare != "all") begin
                fail($sformatf("+compare=%s: all or qualified expected", compare));
            end
        end
        if ($value$plusargs("schedule=%s", schedule)) begin
            if (schedule == "off") begin
                schedule_checked = 1'b0;
            end else if (schedule != "on") begin
                fail($sformatf("+schedule=%s: on or off expected", schedule));
            end
        end
        void'($urandom(seed));
        foreach (macro_of_part[side, part]) begin
            macro_of_part[side][part] = -1;
        end
        forget_written();
        pick_style();
        $display("BENCH delay store seed=%0d, derivative with %0d macros of %0d beats a word, %s compare, schedule %s", seed,
                 NEW_MACROS, NEW_WORD_BEATS, qualified ? "qualified" : "every-cycle", schedule_checked ? "checked" : "not checked");

        // First reset, with advance free
        repeat (INITIAL_RESET) begin
            advance <= $urandom_range(1);
            @(negedge clk);
        end
        reset <= 1'b0;
        advance <= 1'b1;
        comparing = 1'b1;

        plan_jobs();
        foreach (jobs[index]) begin
            run_swath(jobs[index]);
        end
        offer_bubbles(40, offered_line, offered_beat);
        finish_run();
    end

endmodule
