// Self-checking top-level testbench of the renderer
`timescale 1ns/1ps

module renderer_tb;

    localparam integer ITEM_DEPTH = 131072;
    localparam integer EXPECTED_DEPTH = 131072;
    localparam integer SEGMENT_DEPTH = 4096;
    localparam integer LATENCY_DEPTH = 65536;
    localparam integer LINE_BEATS = 128;

    // The output buffer holds at least four beats. in_ready may rise once the
    // last margin beat of a swath has entered it, so this many beats can still
    // be owed when the drain ends.
    localparam integer DRAIN_SLACK = 8;

    // With out_ready high, in_ready stays low for this many edges after the
    // edge that takes the tag-2 beat ending a swath. out_ready high for this
    // many edges leaves the credit count clear of the stall.
    localparam integer DRAIN_EDGES = 4504;
    localparam integer READY_SETTLE = 16;

    localparam integer INITIAL_RESET_EDGES = 6;
    localparam integer QUIET_EDGES = 300;
    localparam integer IDLE_LIMIT = 20000;
    localparam integer EDGE_LIMIT = 4000000;

    localparam real SCAN_PERIOD_NS = 10.0;

    // A case is a list of 64-bit stimulus items and a list of expected beats.
    // Items, by kind in [63:60]:
    //   beat   swath end [59], tag [57:56], idle cycles before it [55:48], data [47:0]
    //   reset  trigger [59:58], count [47:32], delay [31:16], length [15:8]
    //   mode   out_ready pattern [47:40] with its a [39:32] and b [31:24],
    //          random bubbles [23:16] with their chance in 256 [15:8]
    //   wait   output count [47:32], then delay [31:16]
    // Expected entries are 40 bits, kind [39:36], tag [35:32], data [31:0].
    // A reset item ends a segment, and so does a segment-end entry. Before a
    // reset the block must give a prefix of its segment's beats, and after it
    // exactly those of the next segment.

    // stimulus item kinds
    localparam [3:0] ITEM_BEAT = 4'h0;
    localparam [3:0] ITEM_RESET = 4'h1;
    localparam [3:0] ITEM_MODE = 4'h2;
    localparam [3:0] ITEM_WAIT = 4'h3;
    localparam [3:0] ITEM_END = 4'hf;
    localparam [3:0] ITEM_NONE = 4'he;

    // expected entry kinds
    localparam [3:0] EXPECT_BEAT = 4'h0;
    localparam [3:0] EXPECT_SEGMENT_END = 4'h1;
    localparam [3:0] EXPECT_NONE = 4'he;

    // reset triggers
    localparam [1:0] TRIGGER_REACHED = 2'd0;
    localparam [1:0] TRIGGER_ACCEPTED = 2'd1;
    localparam [1:0] TRIGGER_EMITTED = 2'd2;

    // out_ready modes
    localparam [7:0] READY_HIGH = 8'd0;
    localparam [7:0] READY_RANDOM = 8'd1;
    localparam [7:0] READY_PERIODIC = 8'd2;
    localparam [7:0] READY_TOGGLE = 8'd3;
    localparam [7:0] READY_BURSTS = 8'd4;

    // Ports

    reg         core_clk;
    reg         scan_clk;
    reg         rst_n;
    reg         in_valid;
    wire        in_ready;
    reg  [47:0] in_data;
    reg  [1:0]  in_tag;
    wire        out_valid;
    reg         out_ready;
    wire [31:0] out_data;
    wire [1:0]  out_tag;
    reg         scan_en;
    reg         test_mode;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    renderer dut (
        .core_clk  (core_clk),
        .scan_clk  (scan_clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_tag   (out_tag),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run selection and clock

    string test_name;
    integer seed;
    real period_ns;
    reg scan_clocked;

    reg [63:0] items [0:ITEM_DEPTH-1];
    reg [39:0] expected [0:EXPECTED_DEPTH-1];

    integer segment_total;
    integer segment_item_start [0:SEGMENT_DEPTH-1];
    integer segment_item_end [0:SEGMENT_DEPTH-1];
    integer segment_expected_start [0:SEGMENT_DEPTH-1];
    integer segment_expected_count [0:SEGMENT_DEPTH-1];

    initial begin
        core_clk = 1'b0;
        scan_clk = 1'b0;
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_data = 48'd0;
        in_tag = 2'd0;
        out_ready = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 16'd0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        void'($urandom(seed));

        // The test_clock run clocks the block through the scan side of the
        // clock mux, with core_clk held low, so that the mux's scan input
        // carries every edge.
        scan_clocked = (test_name == "test_clock");
        if (scan_clocked) begin
            test_mode = 1'b1;
        end

        load_case();

        $display("BENCH test=%s seed=%0d period_ns=%0.3f segments=%0d", test_name, seed, period_ns, segment_total);
        if (scan_clocked) begin
            $display("BENCH clock: scan_clk at %0.3f ns, core_clk held low, test_mode 1, scan_en 0", SCAN_PERIOD_NS);
            forever begin
                #(SCAN_PERIOD_NS / 2.0);
                scan_clk = ~scan_clk;
            end
        end else begin
            forever begin
                #(period_ns / 2.0);
                core_clk = ~core_clk;
            end
        end
    end

    // Case files

    task automatic load_case;
        string item_file;
        string expected_file;
        integer item;
        integer entry;
        integer segment;
        begin
            item_file = $sformatf("tests/cases/%s.in.hex", test_name);
            expected_file = $sformatf("tests/cases/%s.out.hex", test_name);
            for (item = 0; item < ITEM_DEPTH; item = item + 1) begin
                items[item] = {ITEM_NONE, 60'd0};
            end
            for (entry = 0; entry < EXPECTED_DEPTH; entry = entry + 1) begin
                expected[entry] = {EXPECT_NONE, 36'd0};
            end
            $readmemh(item_file, items);
            $readmemh(expected_file, expected);

            // Segments end at a reset item or at the end item
            segment = 0;
            segment_item_start[0] = 0;
            item = 0;
            while (item < ITEM_DEPTH && items[item][63:60] != ITEM_END) begin
                if (items[item][63:60] == ITEM_NONE) begin
                    fail_setup($sformatf("%s has no end item (item %0d)", item_file, item));
                end
                if (items[item][63:60] == ITEM_RESET) begin
                    segment_item_end[segment] = item;
                    segment = segment + 1;
                    segment_item_start[segment] = item + 1;
                end
                item = item + 1;
            end
            if (item >= ITEM_DEPTH) begin
                fail_setup($sformatf("%s has no end item", item_file));
            end
            segment_item_end[segment] = item;
            segment_total = segment + 1;

            entry = 0;
            for (segment = 0; segment < segment_total; segment = segment + 1) begin
                segment_expected_start[segment] = entry;
                while (entry < EXPECTED_DEPTH && expected[entry][39:36] == EXPECT_BEAT) begin
                    entry = entry + 1;
                end
                if (entry >= EXPECTED_DEPTH || expected[entry][39:36] != EXPECT_SEGMENT_END) begin
                    fail_setup($sformatf("%s does not match the segments of %s (segment %0d)",
                                         expected_file, item_file, segment));
                end
                segment_expected_count[segment] = entry - segment_expected_start[segment];
                entry = entry + 1;
            end
        end
    endtask

    task automatic fail_setup(input string message);
        begin
            $display("BENCH FAIL: %s", message);
            $error("%s", message);
            $finish;
        end
    endtask

    // Bench state

    integer edge_count;
    integer idle_edges;

    // what the DUT sampled at the last rising edge
    reg        sample_rst_n;
    reg        sample_in_valid;
    reg        sample_in_ready;
    reg [1:0]  sample_in_tag;
    reg [47:0] sample_in_data;
    reg        sample_out_valid;
    reg        sample_out_ready;
    reg [1:0]  sample_out_tag;
    reg [31:0] sample_out_data;

    // reset
    reg     checks_live;
    integer reset_edges;
    integer release_edges;
    reg     reset_driving;
    integer reset_length;
    reg     reset_armed;
    reg     reset_counting;
    integer reset_delay;
    reg [63:0] reset_item;

    // segment
    integer segment;
    integer segment_accepted;
    integer segment_seen;
    integer tag2_search;
    integer swath_margin_count;
    integer swath_index;

    // driver
    integer driver_item;
    reg     offer_active;
    reg     gap_started;
    integer gap_remaining;
    reg     wait_started;
    integer wait_remaining;
    reg     driver_done;
    reg [7:0] in_mode;
    reg [7:0] in_bubble_chance;

    // out_ready
    reg [7:0] ready_mode;
    reg [7:0] ready_a;
    reg [7:0] ready_b;
    integer ready_phase;
    integer ready_low_remaining;

    // swath, drain and stall tracking
    reg     in_swath;
    integer swath_first_edge;
    integer swath_last_edge;
    integer swath_beats;
    integer swath_line_beat;
    reg     draining;
    integer drain_target;
    reg     previous_in_ready;

    // in_ready after tag-2 beats, and the drain length with out_ready high
    integer ready_steady;
    integer tag2_edge;
    reg     tag2_recovers;
    integer drain_edge;
    reg     drain_steady;

    // latency queue of accepted pixel beats
    integer latency_edges [0:LATENCY_DEPTH-1];
    integer latency_head;
    integer latency_tail;
    integer latency_max;
    integer measured_beats;
    integer measured_edges;
    integer measured_latency;

    // finish
    integer quiet_remaining;

    // coverage
    integer covered_pixel_beats;
    integer covered_config_beats;
    integer covered_margin_beats;
    integer covered_status_beats;
    integer covered_swaths;
    integer covered_drains;
    integer covered_drain_offers;
    integer covered_exact_drains;
    integer covered_tag2_midline;
    integer covered_resets;
    integer covered_min_reset;
    integer covered_reset_offers;
    reg [7:0] covered_reset_delays;
    integer covered_reset_inputs;
    integer covered_reset_outputs;
    integer covered_first_access;
    integer covered_bubbles;
    integer covered_ready_low;
    integer covered_held;
    integer covered_stalls;
    integer covered_stalls_even;
    integer covered_stalls_odd;
    reg [7:0] covered_stall_phases;
    integer covered_stall_gaps [1:4];
    integer covered_stall_lengths [1:4];
    integer last_pixel_edge;
    integer stall_start_edge;
    reg     stalled;
    integer covered_clipped;

    initial begin
        edge_count = 0;
        idle_edges = 0;
        sample_rst_n = 1'b0;
        sample_in_valid = 1'b0;
        sample_in_ready = 1'b0;
        sample_in_tag = 2'd0;
        sample_in_data = 48'd0;
        sample_out_valid = 1'b0;
        sample_out_ready = 1'b1;
        sample_out_tag = 2'd0;
        sample_out_data = 32'd0;

        checks_live = 1'b0;
        reset_edges = 0;
        release_edges = 1000;
        reset_driving = 1'b1;
        reset_length = INITIAL_RESET_EDGES;
        reset_armed = 1'b0;
        reset_counting = 1'b0;
        reset_delay = 0;
        reset_item = 64'd0;

        segment = -1;
        segment_accepted = 0;
        segment_seen = 0;
        tag2_search = 0;
        swath_margin_count = 0;
        swath_index = 0;

        driver_item = 0;
        offer_active = 1'b0;
        gap_started = 1'b0;
        gap_remaining = 0;
        wait_started = 1'b0;
        wait_remaining = 0;
        driver_done = 1'b0;
        in_mode = 8'd0;
        in_bubble_chance = 8'd0;

        ready_mode = READY_HIGH;
        ready_a = 8'd0;
        ready_b = 8'd1;
        ready_phase = 0;
        ready_low_remaining = 0;

        in_swath = 1'b0;
        swath_first_edge = 0;
        swath_last_edge = 0;
        swath_beats = 0;
        swath_line_beat = 0;
        draining = 1'b0;
        drain_target = 0;
        previous_in_ready = 1'b0;

        ready_steady = 0;
        tag2_edge = -1;
        tag2_recovers = 1'b0;
        drain_edge = -1;
        drain_steady = 1'b0;

        latency_head = 0;
        latency_tail = 0;
        latency_max = 0;
        measured_beats = 0;
        measured_edges = 0;
        measured_latency = 0;

        quiet_remaining = -1;

        covered_pixel_beats = 0;
        covered_config_beats = 0;
        covered_margin_beats = 0;
        covered_status_beats = 0;
        covered_swaths = 0;
        covered_drains = 0;
        covered_drain_offers = 0;
        covered_exact_drains = 0;
        covered_tag2_midline = 0;
        covered_resets = 0;
        covered_min_reset = 1000000;
        covered_reset_offers = 0;
        covered_reset_delays = 8'd0;
        covered_reset_inputs = 0;
        covered_reset_outputs = 0;
        covered_first_access = 0;
        covered_bubbles = 0;
        covered_ready_low = 0;
        covered_held = 0;
        covered_stalls = 0;
        covered_stalls_even = 0;
        covered_stalls_odd = 0;
        covered_stall_phases = 8'd0;
        for (edge_count = 1; edge_count <= 4; edge_count = edge_count + 1) begin
            covered_stall_gaps[edge_count] = 0;
            covered_stall_lengths[edge_count] = 0;
        end
        edge_count = 0;
        last_pixel_edge = 0;
        stall_start_edge = 0;
        stalled = 1'b0;
        covered_clipped = 0;
    end

    // Failure report

    reg failed = 1'b0;

    task automatic fail(input string message);
        begin
            if (!failed) begin
                failed = 1'b1;
                $display("BENCH FAIL: %s", message);
                $display("  at edge %0d, segment %0d of %0d, item %0d, input beats %0d, output beats %0d of %0d",
                         edge_count, segment, segment_total, driver_item, segment_accepted, segment_seen,
                         (segment >= 0) ? segment_expected_count[segment] : 0);
                $error("%s", message);
                $finish;
            end
        end
    endtask

    // Segments

    task automatic start_segment(input integer next);
        begin
            if (next >= segment_total) begin
                fail("a reset came after the last segment");
            end
            segment = next;
            segment_accepted = 0;
            segment_seen = 0;
            tag2_search = 0;
            swath_margin_count = 0;
            swath_index = 0;

            driver_item = segment_item_start[next];
            offer_active = 1'b0;
            gap_started = 1'b0;
            wait_started = 1'b0;
            driver_done = 1'b0;
            in_valid = 1'b0;
            in_tag = 2'd0;
            in_data = 48'd0;

            in_swath = 1'b0;
            swath_beats = 0;
            swath_line_beat = 0;
            draining = 1'b0;
            tag2_edge = -1;
            drain_edge = -1;
            latency_head = 0;
            latency_tail = 0;

            reset_item = items[segment_item_end[next]];
            reset_armed = (reset_item[63:60] == ITEM_RESET);
            reset_counting = 1'b0;
        end
    endtask

    // Output beats

    task automatic check_output;
        reg [39:0] entry;
        integer latency;
        begin
            if (segment_seen >= segment_expected_count[segment]) begin
                fail($sformatf("unexpected output beat %0d: tag %0d data %08x", segment_seen, sample_out_tag,
                               sample_out_data));
            end
            entry = expected[segment_expected_start[segment] + segment_seen];
            if ({2'd0, sample_out_tag} !== entry[35:32] || sample_out_data !== entry[31:0]) begin
                if (entry[33:32] == 2'd3) begin
                    fail($sformatf("output beat %0d (status beat): expected tag %0d data %08x, seen tag %0d data %08x",
                                   segment_seen, entry[33:32], entry[31:0], sample_out_tag, sample_out_data));
                end else begin
                    fail($sformatf("output beat %0d (swath %0d line %0d beat %0d): expected tag %0d data %08x, seen tag %0d data %08x",
                                   segment_seen, swath_index, swath_margin_count / LINE_BEATS,
                                   swath_margin_count % LINE_BEATS, entry[33:32], entry[31:0], sample_out_tag,
                                   sample_out_data));
                end
            end
            segment_seen = segment_seen + 1;

            if (entry[33:32] == 2'd3) begin
                covered_status_beats = covered_status_beats + 1;
            end else begin
                covered_margin_beats = covered_margin_beats + 1;
                if (entry[7:0] == 8'h7f || entry[7:0] == 8'h80 || entry[15:8] == 8'h7f || entry[15:8] == 8'h80
                    || entry[23:16] == 8'h7f || entry[23:16] == 8'h80 || entry[31:24] == 8'h7f
                    || entry[31:24] == 8'h80) begin
                    covered_clipped = covered_clipped + 1;
                end
                swath_margin_count = swath_margin_count + 1;
                if (entry[33:32] == 2'd2) begin
                    swath_margin_count = 0;
                    swath_index = swath_index + 1;
                end

                if (latency_head != latency_tail) begin
                    latency = edge_count - latency_edges[latency_head % LATENCY_DEPTH];
                    latency_head = latency_head + 1;
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                end
            end

            if (draining && segment_seen > drain_target) begin
                draining = 1'b0;
            end
        end
    endtask

    // Input beats

    task automatic accept_input;
        reg [63:0] item;
        integer search;
        begin
            item = items[driver_item];
            if (!offer_active || item[63:60] != ITEM_BEAT) begin
                fail("the DUT took a beat that was not offered");
            end
            segment_accepted = segment_accepted + 1;

            // in_ready drops at the edge that takes any tag-2 beat
            if (item[57:56] == 2'd2) begin
                if (in_ready !== 1'b0) begin
                    fail($sformatf("cycle %0d: in_ready is %b after the edge that took a tag-2 beat, not 0",
                                   edge_count, in_ready));
                end
                tag2_edge = edge_count;
                tag2_recovers = !item[59] && ready_steady >= READY_SETTLE;
                if (item[59]) begin
                    drain_edge = edge_count;
                    drain_steady = ready_steady >= READY_SETTLE;
                end
            end

            if (release_edges >= 0 && release_edges <= 8 && segment_accepted == 1) begin
                covered_first_access = covered_first_access + 1;
            end

            if (item[57:56] == 2'd3) begin
                covered_config_beats = covered_config_beats + 1;
            end else begin
                covered_pixel_beats = covered_pixel_beats + 1;
                if (!in_swath) begin
                    in_swath = 1'b1;
                    swath_first_edge = edge_count;
                    swath_beats = 0;
                    swath_line_beat = 0;
                end
                swath_beats = swath_beats + 1;
                swath_last_edge = edge_count;
                last_pixel_edge = edge_count;
                swath_line_beat = (swath_line_beat + 1) % LINE_BEATS;
                if (latency_tail - latency_head >= LATENCY_DEPTH) begin
                    fail("latency queue overflow");
                end
                latency_edges[latency_tail % LATENCY_DEPTH] = edge_count;
                latency_tail = latency_tail + 1;
            end

            // the beat that ends a swath starts its drain
            if (item[59]) begin
                in_swath = 1'b0;
                covered_swaths = covered_swaths + 1;
                if (swath_beats > measured_beats) begin
                    measured_beats = swath_beats;
                    measured_edges = swath_last_edge - swath_first_edge + 1;
                end
                search = tag2_search;
                while (search < segment_expected_count[segment]
                       && (expected[segment_expected_start[segment] + search][33:32] != 2'd2)) begin
                    search = search + 1;
                end
                if (search >= segment_expected_count[segment]) begin
                    fail("the expected stream has no last margin beat for this swath");
                end
                tag2_search = search + 1;
                drain_target = search;
                draining = 1'b1;
                covered_drains = covered_drains + 1;
            end

            offer_active = 1'b0;
            gap_started = 1'b0;
            driver_item = driver_item + 1;
        end
    endtask

    // Driver: offer the next beat, or wait

    task automatic drive_input;
        reg [63:0] item;
        reg        blocked;
        begin
            blocked = 1'b0;
            while (!offer_active && !blocked) begin
                item = items[driver_item];
                case (item[63:60])
                    ITEM_MODE: begin
                        ready_mode = item[47:40];
                        ready_a = item[39:32];
                        ready_b = item[31:24];
                        in_mode = item[23:16];
                        in_bubble_chance = item[15:8];
                        ready_phase = 0;
                        ready_low_remaining = 0;
                        driver_item = driver_item + 1;
                    end
                    ITEM_WAIT: begin
                        if (!wait_started) begin
                            wait_started = 1'b1;
                            wait_remaining = {16'd0, item[31:16]};
                        end
                        if (segment_seen >= {16'd0, item[47:32]}) begin
                            if (wait_remaining == 0) begin
                                wait_started = 1'b0;
                                driver_item = driver_item + 1;
                            end else begin
                                wait_remaining = wait_remaining - 1;
                                blocked = 1'b1;
                            end
                        end else begin
                            blocked = 1'b1;
                        end
                    end
                    ITEM_BEAT: begin
                        if (!gap_started) begin
                            gap_started = 1'b1;
                            gap_remaining = {24'd0, item[55:48]};
                            if (in_mode == 8'd1 && ($urandom % 256) < in_bubble_chance) begin
                                gap_remaining = gap_remaining + 1 + ($urandom % 3);
                            end
                            covered_bubbles = covered_bubbles + gap_remaining;
                        end
                        if (gap_remaining == 0) begin
                            offer_active = 1'b1;
                        end else begin
                            gap_remaining = gap_remaining - 1;
                            blocked = 1'b1;
                        end
                    end
                    ITEM_RESET: begin
                        if (reset_item[59:58] == TRIGGER_REACHED && reset_armed && !reset_counting) begin
                            reset_counting = 1'b1;
                            reset_delay = {16'd0, reset_item[31:16]};
                        end
                        blocked = 1'b1;
                    end
                    ITEM_END: begin
                        driver_done = 1'b1;
                        blocked = 1'b1;
                    end
                    default: begin
                        fail($sformatf("bad stimulus item %0d: %016x", driver_item, item));
                    end
                endcase
            end

            if (offer_active) begin
                item = items[driver_item];
                in_valid = 1'b1;
                in_tag = item[57:56];
                in_data = item[47:0];
            end else begin
                in_valid = 1'b0;
                in_tag = 2'd0;
                in_data = 48'd0;
            end
        end
    endtask

    // Reset controller

    task automatic drive_reset;
        begin
            if (reset_driving) begin
                if (!sample_rst_n && reset_edges >= reset_length) begin
                    rst_n = 1'b1;
                    reset_driving = 1'b0;
                end
            end else if (reset_armed && rst_n) begin
                if (!reset_counting) begin
                    if ((reset_item[59:58] == TRIGGER_ACCEPTED && segment_accepted >= {16'd0, reset_item[47:32]})
                        || (reset_item[59:58] == TRIGGER_EMITTED && segment_seen >= {16'd0, reset_item[47:32]})) begin
                        reset_counting = 1'b1;
                        reset_delay = {16'd0, reset_item[31:16]};
                    end
                end
                if (reset_counting) begin
                    if (reset_delay == 0) begin
                        if (reset_item[59:58] == TRIGGER_ACCEPTED && reset_item[31:16] < 8) begin
                            covered_reset_delays[reset_item[18:16]] = 1'b1;
                        end
                        rst_n = 1'b0;
                        reset_driving = 1'b1;
                        reset_length = {24'd0, reset_item[15:8]};
                        reset_armed = 1'b0;
                        reset_counting = 1'b0;
                    end else begin
                        reset_delay = reset_delay - 1;
                    end
                end
            end
        end
    endtask

    // out_ready pattern

    task automatic drive_ready;
        begin
            case (ready_mode)
                READY_RANDOM: begin
                    out_ready = (($urandom % 256) >= ready_a);
                end
                READY_PERIODIC: begin
                    out_ready = (ready_phase >= ready_a);
                    ready_phase = (ready_phase + 1) % {24'd0, ready_b};
                end
                READY_TOGGLE: begin
                    out_ready = ready_phase[0];
                    ready_phase = ready_phase + 1;
                end
                READY_BURSTS: begin
                    if (ready_low_remaining > 0) begin
                        ready_low_remaining = ready_low_remaining - 1;
                        out_ready = 1'b0;
                    end else if (($urandom % 256) < ready_b) begin
                        ready_low_remaining = $urandom % {24'd0, ready_a};
                        out_ready = 1'b0;
                    end else begin
                        out_ready = 1'b1;
                    end
                end
                default: begin
                    out_ready = 1'b1;
                end
            endcase
        end
    endtask

    // Coverage summary

    task automatic finish_run;
        begin
            $display("COVERED input: %0d pixel beats, %0d configuration beats, %0d bubble cycles",
                     covered_pixel_beats, covered_config_beats, covered_bubbles);
            $display("COVERED output: %0d margin beats (%0d with a clipped margin), %0d status beats compared, %0d cycles with out_ready low, %0d with a beat held",
                     covered_margin_beats, covered_clipped, covered_status_beats, covered_ready_low, covered_held);
            $display("COVERED swaths: %0d ended, %0d drains checked, %0d timed to the edge, %0d cycles offered during a drain",
                     covered_swaths, covered_drains, covered_exact_drains, covered_drain_offers);
            $display("COVERED tag-2 beats in mid-line: %0d with in_ready checked to rise again", covered_tag2_midline);
            $display("COVERED stalls in a swath: %0d, after an even beat %0d, an odd beat %0d, beat phases mod 8 %08b",
                     covered_stalls, covered_stalls_even, covered_stalls_odd, covered_stall_phases);
            $display("COVERED stalls in a swath: starting 1, 2, 3, 4+ cycles after the last beat %0d %0d %0d %0d, lasting 1, 2, 3, 4+ cycles %0d %0d %0d %0d",
                     covered_stall_gaps[1], covered_stall_gaps[2], covered_stall_gaps[3], covered_stall_gaps[4],
                     covered_stall_lengths[1], covered_stall_lengths[2], covered_stall_lengths[3],
                     covered_stall_lengths[4]);
            $display("COVERED resets: %0d after the first, shortest %0d edges, %0d reset cycles with a beat offered, %0d input and %0d output transfers at the first reset edge",
                     covered_resets, (covered_resets > 0) ? covered_min_reset : 0, covered_reset_offers,
                     covered_reset_inputs, covered_reset_outputs);
            $display("COVERED resets: delays after an accepted beat %08b (bit n for n cycles), %0d first beats taken within 8 edges of release",
                     covered_reset_delays, covered_first_access);
            if (test_name == "workload") begin
                if (measured_beats == 0) begin
                    fail("the workload measured no swath");
                end
                $display("FIGURE pixels_per_lane_cycle %0.4f", 1.0 * measured_beats / measured_edges);
                $display("FIGURE latency_line_times %0.4f", latency_max / 128.0);
                if (measured_beats != measured_edges) begin
                    fail($sformatf("the swath took %0d beats in %0d cycles, not one a cycle", measured_beats,
                                   measured_edges));
                end
                if (latency_max > 36 * LINE_BEATS) begin
                    fail($sformatf("latency %0d cycles is over 36 line times", latency_max));
                end
            end
            $display("FIGURE cycles %0d", edge_count);
            if (covered_margin_beats + covered_status_beats == 0) begin
                fail("no output beat was compared");
            end
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Edge handling, one falling edge after each rising edge of whichever
    // clock runs

    // In four states the clock's first assignment is a falling edge, which
    // must not count.
    reg clock_started = 1'b0;

    always @(posedge core_clk or posedge scan_clk) begin
        clock_started <= 1'b1;
    end

    always @(negedge core_clk or negedge scan_clk) begin
        if (clock_started && !failed) begin
            handle_edge();
        end
    end

    task automatic handle_edge;
        integer gap;
        edge_count = edge_count + 1;

        // Reset phase of the rising edge just passed
        if (!sample_rst_n) begin
            reset_edges = reset_edges + 1;
            release_edges = -1;
            if (reset_edges == 1) begin
                checks_live = 1'b1;
                if (segment >= 0) begin
                    covered_resets = covered_resets + 1;
                end
                if (sample_in_valid && sample_in_ready === 1'b1) begin
                    covered_reset_inputs = covered_reset_inputs + 1;
                end
                if (sample_out_valid === 1'b1 && sample_out_ready) begin
                    covered_reset_outputs = covered_reset_outputs + 1;
                end
                start_segment(segment + 1);
            end else if (sample_in_valid) begin
                covered_reset_offers = covered_reset_offers + 1;
            end
        end else if (reset_edges > 0) begin
            if (segment > 0 && reset_edges < covered_min_reset) begin
                covered_min_reset = reset_edges;
            end
            if (reset_edges < 4) begin
                fail($sformatf("the bench held reset for %0d edges, under the minimum", reset_edges));
            end
            reset_edges = 0;
            release_edges = 0;
        end else if (release_edges >= 0 && release_edges < 1000) begin
            release_edges = release_edges + 1;
        end

        // Handshake outputs, known and quiet through reset
        if (checks_live) begin
            if ($isunknown(sample_in_ready) || $isunknown(sample_out_valid)) begin
                fail($sformatf("in_ready %b or out_valid %b is unknown", sample_in_ready, sample_out_valid));
            end
            if (sample_in_ready && (reset_edges >= 2 || (release_edges >= 0 && release_edges <= 3))) begin
                fail("in_ready is high during reset or within three edges of its release");
            end
            if (!sample_in_ready && release_edges == 4) begin
                fail("in_ready did not rise at the third edge after the release of reset");
            end
            if (sample_out_valid && (reset_edges >= 2 || release_edges == 0)) begin
                fail("out_valid is high during reset");
            end
        end

        // East ports in every cycle from the first reset edge on: quiet while
        // out_valid is low, and no unknown beats
        if (checks_live) begin
            if (!sample_out_valid && (sample_out_tag !== 2'd0 || sample_out_data !== 32'd0)) begin
                fail($sformatf("cycle %0d: out_valid low with out_tag %b and out_data %h, not 0", edge_count,
                               sample_out_tag, sample_out_data));
            end
            if (sample_out_valid && $isunknown({sample_out_tag, sample_out_data})) begin
                fail($sformatf("cycle %0d: output beat carries X: tag %b data %h", edge_count, sample_out_tag,
                               sample_out_data));
            end
        end

        // A beat not taken holds, unless this edge started a reset
        if (checks_live && sample_rst_n && sample_out_valid === 1'b1 && !sample_out_ready) begin
            covered_held = covered_held + 1;
            if (out_valid !== 1'b1 || out_tag !== sample_out_tag || out_data !== sample_out_data) begin
                fail($sformatf("cycle %0d: output beat not held while out_ready was low: valid 1 tag %0d data %08x became valid %b tag %b data %h",
                               edge_count, sample_out_tag, sample_out_data, out_valid, out_tag, out_data));
            end
        end

        // Transfers at the rising edge just passed
        if (sample_rst_n) begin
            if (sample_out_valid && sample_out_ready) begin
                check_output();
                idle_edges = 0;
            end
            if (!sample_out_ready) begin
                covered_ready_low = covered_ready_low + 1;
            end

            // A tag-2 beat in mid-line costs one cycle of in_ready, and a
            // swath end exactly the drain, once out_ready has settled high
            if (tag2_edge >= 0 && edge_count == tag2_edge + 1) begin
                if (tag2_recovers && sample_out_ready) begin
                    covered_tag2_midline = covered_tag2_midline + 1;
                    if (in_ready !== 1'b1) begin
                        fail($sformatf("cycle %0d: in_ready is %b two edges after a tag-2 beat in mid-line, not 1",
                                       edge_count + 1, in_ready));
                    end
                end
                tag2_edge = -1;
            end
            if (drain_edge >= 0 && edge_count > drain_edge) begin
                if (!sample_out_ready) begin
                    drain_steady = 1'b0;
                end
                if (sample_in_ready) begin
                    if (drain_steady && edge_count != drain_edge + DRAIN_EDGES + 1) begin
                        fail($sformatf("cycle %0d: in_ready rose %0d edges after the swath end, not %0d",
                                       edge_count, edge_count - drain_edge, DRAIN_EDGES + 1));
                    end
                    if (drain_steady) begin
                        covered_exact_drains = covered_exact_drains + 1;
                    end
                    drain_edge = -1;
                end
            end

            if (draining && sample_in_valid) begin
                covered_drain_offers = covered_drain_offers + 1;
            end
            if (draining && sample_in_ready && drain_target - segment_seen + 1 > DRAIN_SLACK) begin
                fail($sformatf("in_ready is high during a drain, %0d margin beats before the last of the swath",
                               drain_target - segment_seen + 1));
            end

            // stalls: where they start, after which beat, and how long they last
            if (in_swath && previous_in_ready && !sample_in_ready) begin
                covered_stalls = covered_stalls + 1;
                if (swath_line_beat % 2 == 1) begin
                    covered_stalls_even = covered_stalls_even + 1;
                end else begin
                    covered_stalls_odd = covered_stalls_odd + 1;
                end
                covered_stall_phases[(swath_line_beat + LINE_BEATS - 1) % 8] = 1'b1;
                gap = edge_count - last_pixel_edge;
                gap = (gap > 4) ? 4 : gap;
                covered_stall_gaps[gap] = covered_stall_gaps[gap] + 1;
                stalled = 1'b1;
                stall_start_edge = edge_count;
            end
            if (stalled && sample_in_ready) begin
                gap = edge_count - stall_start_edge;
                gap = (gap > 4) ? 4 : gap;
                covered_stall_lengths[gap] = covered_stall_lengths[gap] + 1;
                stalled = 1'b0;
            end
            previous_in_ready = sample_in_ready;

            if (sample_in_valid && sample_in_ready) begin
                accept_input();
                idle_edges = 0;
            end
        end else begin
            previous_in_ready = 1'b0;
            stalled = 1'b0;
        end
        ready_steady = sample_out_ready ? ready_steady + 1 : 0;

        // Next values for the coming rising edge
        drive_reset();
        if (segment >= 0) begin
            drive_input();
        end
        drive_ready();

        // Finish once the last segment has produced all its beats
        if (segment == segment_total - 1 && driver_done && !reset_driving && rst_n
            && segment_seen == segment_expected_count[segment]) begin
            if (quiet_remaining < 0) begin
                quiet_remaining = QUIET_EDGES;
            end else if (quiet_remaining == 0) begin
                finish_run();
            end else begin
                quiet_remaining = quiet_remaining - 1;
            end
        end

        // Watchdog
        if (!reset_driving && !reset_counting) begin
            idle_edges = idle_edges + 1;
        end else begin
            idle_edges = 0;
        end
        if (idle_edges > IDLE_LIMIT) begin
            fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
        end
        if (edge_count > EDGE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d cycles", EDGE_LIMIT));
        end

        // Sample what the next rising edge will see
        sample_rst_n = rst_n;
        sample_in_valid = in_valid;
        sample_in_ready = in_ready;
        sample_in_tag = in_tag;
        sample_in_data = in_data;
        sample_out_valid = out_valid;
        sample_out_ready = out_ready;
        sample_out_tag = out_tag;
        sample_out_data = out_data;
    endtask

endmodule
