--- a/tb/renderer_tb.sv
+++ b/tb/renderer_tb.sv
@@ -173,8 +173,8 @@
         integer entry;
         integer segment;
         begin
-            item_file = $sformatf("tests/cases/%s.in.hex", test_name);
-            expected_file = $sformatf("tests/cases/%s.out.hex", test_name);
+            item_file = $sformatf("tests/cases/%s.in.hex", b0_case());
+            expected_file = $sformatf("tests/cases/%s.out.hex", b0_case());
             for (item = 0; item < ITEM_DEPTH; item = item + 1) begin
                 items[item] = {ITEM_NONE, 60'd0};
             end
@@ -827,6 +827,7 @@
             if (covered_margin_beats + covered_status_beats == 0) begin
                 fail("no output beat was compared");
             end
+            b0_finish();
             $display("BENCH PASS");
             $finish;
         end
@@ -1008,6 +1009,7 @@
             drive_input();
         end
         drive_ready();
+        b0_edge();
 
         // Finish once the last segment has produced all its beats
         if (segment == segment_total - 1 && driver_done && !reset_driving && rst_n
@@ -1046,4 +1048,490 @@
         sample_out_data = out_data;
     endtask
 
+    // Respin B0
+
+    // +respin=B0 takes the B0 stall compare (fewer than two credits) in the
+    // credit windows, and +case=NAME runs another case file than the run's
+    // own, such as the B0 expectations of an A0 run. B0 cases add two
+    // out_ready patterns to the mode item:
+    //   comparator   out_ready is the registered ready of a two-entry
+    //                comparator queue, whose sink stops for a cycles of
+    //                every b (b = 0: once, when the item is reached)
+    //   hold status  out_ready low for {a, b} cycles from the arrival of the
+    //                next status beat at the port
+    // and input mode 2, a credit window: no random bubbles, and the bench
+    // follows the output buffer's credit count in every cycle and checks
+    // in_ready against it. A window lies inside a swath, from its line 36 on
+    // and before its last beat, and opens with out_ready high since the
+    // swath's first beat, so that the count rests at five.
+
+    localparam [7:0] READY_COMPARATOR = 8'd8;
+    localparam [7:0] READY_HOLD_STATUS = 8'd9;
+    localparam [7:0] INPUT_CREDIT_WINDOW = 8'd2;
+
+    // A queue behind a registered ready needs two entries to take a beat in
+    // every cycle.
+    localparam integer COMPARATOR_DEPTH = 2;
+
+    // With out_ready high and a margin beat in every cycle the count rests
+    // at five, with one entry held and one unload not yet counted.
+    localparam integer STEADY_CREDITS = 5;
+    localparam integer WINDOW_QUIET = 64;
+
+    // The across-line filter passes each beat on when the next one arrives,
+    // so a margin beat enters the output buffer 22 enabled cycles after the
+    // input beat that follows it was taken.
+    localparam integer PUSH_DELAY = 22;
+
+    string  respin;
+    reg     respin_b0;
+    integer credit_threshold;
+    integer b0_segment;
+
+    // comparator and status hold
+    reg     comparator_running;
+    integer comparator_count;
+    reg     hold_armed;
+    integer hold_remaining;
+
+    // credit window: the count, entries, unload flag and port register of
+    // the cycle being checked
+    reg     window_open;
+    integer window_credits;
+    integer window_entries;
+    reg     window_unloaded;
+    reg     window_port;
+    integer window_credits_before;
+    reg     window_ready_before;
+    reg     window_out_ready_before;
+    reg     window_taken [0:PUSH_DELAY-1];
+    integer window_pushed;
+    integer window_enabled_last;
+    integer window_enabled_before;
+    integer bubble_quiet;
+
+    // out_ready dips from the steady count, as in the interface's table
+    integer dip_start;
+    integer dip_rise;
+    integer dip_fall;
+    reg     dip_steady;
+
+    // swaths and status beats
+    reg     b0_in_swath;
+    integer b0_swaths_seen;
+    reg     swath_ready_low;
+    reg     swath_comparator;
+    integer status_in_segment;
+
+    // coverage
+    integer covered_windows;
+    integer covered_window_cycles;
+    integer covered_window_credits [0:2];
+    integer covered_ready_falls [0:8];
+    integer covered_ready_rises [0:8];
+    integer covered_table_dips;
+    integer covered_held_clips [0:4];
+    integer covered_full_rate_swaths;
+    integer covered_holds;
+    integer covered_flag_high;
+    integer covered_flag_low;
+    integer covered_reset_flag_low;
+    integer covered_reset_flag_high;
+    integer covered_prompt_accesses;
+
+    initial begin : b0_setup
+        integer index;
+        if (!$value$plusargs("respin=%s", respin)) begin
+            respin = "A0";
+        end
+        respin_b0 = (respin == "B0");
+        credit_threshold = respin_b0 ? 1 : 0;
+        b0_segment = -1;
+
+        comparator_running = 1'b0;
+        comparator_count = 0;
+        hold_armed = 1'b0;
+        hold_remaining = 0;
+
+        window_open = 1'b0;
+        window_credits = 0;
+        window_entries = 0;
+        window_unloaded = 1'b0;
+        window_port = 1'b0;
+        window_credits_before = 0;
+        window_ready_before = 1'b0;
+        window_out_ready_before = 1'b0;
+        for (index = 0; index < PUSH_DELAY; index = index + 1) begin
+            window_taken[index] = 1'b0;
+        end
+        window_pushed = 0;
+        window_enabled_last = 0;
+        window_enabled_before = 0;
+        bubble_quiet = 0;
+
+        dip_start = -1;
+        dip_rise = -1;
+        dip_fall = -1;
+        dip_steady = 1'b0;
+
+        b0_in_swath = 1'b0;
+        b0_swaths_seen = 0;
+        swath_ready_low = 1'b0;
+        swath_comparator = 1'b0;
+        status_in_segment = 0;
+
+        covered_windows = 0;
+        covered_window_cycles = 0;
+        for (index = 0; index <= 2; index = index + 1) begin
+            covered_window_credits[index] = 0;
+        end
+        for (index = 0; index <= 8; index = index + 1) begin
+            covered_ready_falls[index] = 0;
+            covered_ready_rises[index] = 0;
+        end
+        covered_table_dips = 0;
+        for (index = 0; index <= 4; index = index + 1) begin
+            covered_held_clips[index] = 0;
+        end
+        covered_full_rate_swaths = 0;
+        covered_holds = 0;
+        covered_flag_high = 0;
+        covered_flag_low = 0;
+        covered_reset_flag_low = 0;
+        covered_reset_flag_high = 0;
+        covered_prompt_accesses = 0;
+    end
+
+    function automatic string b0_case;
+        string name;
+        begin
+            if (!$value$plusargs("case=%s", name)) begin
+                name = test_name;
+            end
+            return name;
+        end
+    endfunction
+
+    task automatic b0_edge;
+        begin
+            if (segment != b0_segment) begin
+                b0_segment = segment;
+                window_open = 1'b0;
+                comparator_count = 0;
+                hold_armed = 1'b0;
+                hold_remaining = 0;
+                status_in_segment = 0;
+                dip_start = -1;
+            end
+            b0_ready();
+            b0_window();
+            b0_status();
+            b0_swath();
+        end
+    endtask
+
+    // out_ready of the B0 patterns, for the coming edge. ready_phase counts
+    // the cycles since the mode item, which sets it to 0.
+
+    task automatic b0_ready;
+        reg busy;
+        begin
+            if (ready_mode == READY_COMPARATOR) begin
+                if (!comparator_running) begin
+                    comparator_count = 0;
+                end
+
+                // at the edge just passed the sink took a beat unless it was
+                // stopped, and the beat transferred there arrived
+                if (ready_b == 8'd0) begin
+                    busy = ready_phase < ready_a;
+                end else begin
+                    busy = (ready_phase % ready_b) < ready_a;
+                end
+                if (comparator_count > 0 && !busy) begin
+                    comparator_count = comparator_count - 1;
+                end
+                if (sample_rst_n && sample_out_valid === 1'b1 && sample_out_ready) begin
+                    comparator_count = comparator_count + 1;
+                end
+                out_ready = comparator_count < COMPARATOR_DEPTH;
+                ready_phase = ready_phase + 1;
+            end else if (ready_mode == READY_HOLD_STATUS) begin
+                // a hold in progress runs to its end, and the item arms the
+                // next one for a status beat that arrives at the port
+                if (ready_phase == 0) begin
+                    hold_armed = 1'b1;
+                end
+                ready_phase = ready_phase + 1;
+                if (hold_remaining == 0 && hold_armed && out_valid === 1'b1 && out_tag == 2'd3
+                    && !(sample_out_valid === 1'b1 && !sample_out_ready)) begin
+                    hold_remaining = {16'd0, ready_a, ready_b};
+                    hold_armed = 1'b0;
+                    covered_holds = covered_holds + 1;
+                end
+                if (hold_remaining > 0) begin
+                    out_ready = 1'b0;
+                    hold_remaining = hold_remaining - 1;
+                end else begin
+                    out_ready = 1'b1;
+                end
+            end else begin
+                hold_remaining = 0;
+            end
+            comparator_running = (ready_mode == READY_COMPARATOR);
+        end
+    endtask
+
+    // Credit window, one step for the cycle that ended at the edge just
+    // passed. The count follows the interface: it falls with each push and
+    // rises with each unload one cycle late. In a swath in_ready is the
+    // enable, and a push is the margin beat behind a live token.
+
+    function automatic reg b0_clipped(input integer index);
+        reg [39:0] entry;
+        begin
+            b0_clipped = 1'b0;
+            if (index < segment_expected_count[segment]) begin
+                entry = expected[segment_expected_start[segment] + index];
+                b0_clipped = entry[33:32] != 2'd3
+                             && (entry[7:0] == 8'h7f || entry[7:0] == 8'h80 || entry[15:8] == 8'h7f
+                                 || entry[15:8] == 8'h80 || entry[23:16] == 8'h7f || entry[23:16] == 8'h80
+                                 || entry[31:24] == 8'h7f || entry[31:24] == 8'h80);
+            end
+        end
+    endfunction
+
+    task automatic b0_window;
+        integer index;
+        integer held;
+        reg     push;
+        reg     unload;
+        reg     port_next;
+        reg     ready_expected;
+        begin
+            if (in_swath && !sample_in_valid) begin
+                bubble_quiet = 0;
+            end else begin
+                bubble_quiet = bubble_quiet + 1;
+            end
+
+            if (in_mode != INPUT_CREDIT_WINDOW || !sample_rst_n || segment < 0) begin
+                window_open = 1'b0;
+            end else begin
+                if (!window_open) begin
+                    if (!in_swath || draining || swath_beats < 36 * LINE_BEATS || swath_ready_low
+                        || bubble_quiet < WINDOW_QUIET) begin
+                        fail("a credit window must open after line 35 of a swath, with out_ready high since its first beat and no recent bubble");
+                    end
+                    window_open = 1'b1;
+                    covered_windows = covered_windows + 1;
+                    window_credits = STEADY_CREDITS;
+                    window_entries = 1;
+                    window_unloaded = 1'b1;
+                    window_port = 1'b1;
+                    window_credits_before = STEADY_CREDITS;
+                    window_ready_before = 1'b1;
+                    window_out_ready_before = 1'b1;
+                    for (index = 0; index < PUSH_DELAY; index = index + 1) begin
+                        window_taken[index] = 1'b1;
+                    end
+                    window_pushed = segment_seen - ((sample_out_valid && sample_out_ready) ? 1 : 0) + 2;
+                    window_enabled_last = edge_count - 1;
+                    window_enabled_before = edge_count - 2;
+                    dip_start = -1;
+                end
+                if (!in_swath || draining || (sample_in_valid && sample_in_tag == 2'd2)) begin
+                    fail("a credit window reached the end of its swath");
+                end
+                covered_window_cycles = covered_window_cycles + 1;
+
+                // the port and in_ready against the count
+                if (sample_out_valid !== window_port) begin
+                    fail($sformatf("cycle %0d: out_valid is %b, but the credit count gives %b", edge_count,
+                                   sample_out_valid, window_port));
+                end
+                ready_expected = window_credits_before > credit_threshold;
+                if (sample_in_ready !== ready_expected) begin
+                    fail($sformatf("cycle %0d: in_ready is %b after a cycle with %0d credits, not %b (%s)", edge_count,
+                                   sample_in_ready, window_credits_before, ready_expected, respin));
+                end
+                if (window_ready_before && !sample_in_ready) begin
+                    covered_ready_falls[window_credits_before + 1] = covered_ready_falls[window_credits_before + 1] + 1;
+                end
+                if (!window_ready_before && sample_in_ready) begin
+                    covered_ready_rises[window_credits_before + 1] = covered_ready_rises[window_credits_before + 1] + 1;
+                end
+                if (window_credits >= 0 && window_credits <= 2) begin
+                    covered_window_credits[window_credits] = covered_window_credits[window_credits] + 1;
+                end
+
+                // out_ready low from the steady count: in_ready falls 6 cycles
+                // after out_ready (A0: 7) and rises 4 cycles after it
+                if (window_out_ready_before && !sample_out_ready) begin
+                    dip_start = edge_count;
+                    dip_rise = -1;
+                    dip_fall = -1;
+                    dip_steady = window_credits == STEADY_CREDITS && window_entries == 1 && window_unloaded
+                                 && window_port && bubble_quiet >= WINDOW_QUIET;
+                end
+                if (dip_start >= 0) begin
+                    if (!sample_in_valid) begin
+                        dip_steady = 1'b0;
+                    end
+                    if (!window_out_ready_before && sample_out_ready && dip_rise < 0) begin
+                        dip_rise = edge_count;
+                        if (dip_rise - dip_start < 7 - credit_threshold) begin
+                            dip_steady = 1'b0;
+                        end
+                    end
+                    if (!sample_in_ready && dip_fall < 0) begin
+                        dip_fall = edge_count;
+                        if (dip_steady && dip_fall != dip_start + 7 - credit_threshold) begin
+                            fail($sformatf("cycle %0d: in_ready fell %0d cycles after out_ready, not %0d", edge_count,
+                                           dip_fall - dip_start, 7 - credit_threshold));
+                        end
+                    end
+                    if (sample_in_ready && dip_fall >= 0 && dip_rise >= 0) begin
+                        if (dip_steady) begin
+                            if (edge_count != dip_rise + 4) begin
+                                fail($sformatf("cycle %0d: in_ready rose %0d cycles after out_ready, not 4", edge_count,
+                                               edge_count - dip_rise));
+                            end
+                            covered_table_dips = covered_table_dips + 1;
+                        end
+                        dip_start = -1;
+                    end
+                end
+                window_ready_before = sample_in_ready;
+                window_out_ready_before = sample_out_ready;
+
+                // the push of this cycle, and how long its beat stood stalled
+                // in the saturation stage
+                push = sample_in_ready && window_taken[PUSH_DELAY - 1];
+                if (sample_in_ready) begin
+                    for (index = PUSH_DELAY - 1; index > 0; index = index - 1) begin
+                        window_taken[index] = window_taken[index - 1];
+                    end
+                    window_taken[0] = sample_in_valid;
+                end
+                if (push) begin
+                    held = window_enabled_last - window_enabled_before - 1;
+                    held = (held > 4) ? 4 : held;
+                    if (b0_clipped(window_pushed)) begin
+                        covered_held_clips[held] = covered_held_clips[held] + 1;
+                    end
+                    window_pushed = window_pushed + 1;
+                end
+                if (sample_in_ready) begin
+                    window_enabled_before = window_enabled_last;
+                    window_enabled_last = edge_count;
+                end
+
+                // next cycle
+                unload = window_entries > 0 && (sample_out_ready || !window_port);
+                port_next = sample_out_ready ? (window_entries > 0) : (window_port || window_entries > 0);
+                window_credits_before = window_credits;
+                window_credits = window_credits - (push ? 1 : 0) + (window_unloaded ? 1 : 0);
+                window_entries = window_entries + (push ? 1 : 0) - (unload ? 1 : 0);
+                window_unloaded = unload;
+                window_port = port_next;
+            end
+        end
+    endtask
+
+    // Status beats and the first access after each reset
+
+    task automatic b0_status;
+        begin
+            if (sample_rst_n && sample_out_valid === 1'b1 && sample_out_ready && sample_out_tag == 2'd3) begin
+                if (sample_out_data[31]) begin
+                    covered_flag_high = covered_flag_high + 1;
+                end else begin
+                    covered_flag_low = covered_flag_low + 1;
+                end
+                if (status_in_segment == 0 && segment > 0) begin
+                    if (sample_out_data[31]) begin
+                        covered_reset_flag_high = covered_reset_flag_high + 1;
+                    end else begin
+                        covered_reset_flag_low = covered_reset_flag_low + 1;
+                    end
+                end
+                status_in_segment = status_in_segment + 1;
+            end
+            if (release_edges == 4 && sample_in_valid && sample_in_ready) begin
+                covered_prompt_accesses = covered_prompt_accesses + 1;
+            end
+        end
+    endtask
+
+    // A swath behind a comparator that kept its ready high is taken at one
+    // beat a cycle
+
+    task automatic b0_swath;
+        begin
+            if (in_swath && !b0_in_swath) begin
+                swath_ready_low = 1'b0;
+                swath_comparator = 1'b1;
+            end
+            if (in_swath && !sample_out_ready) begin
+                swath_ready_low = 1'b1;
+            end
+            if (in_swath && ready_mode != READY_COMPARATOR) begin
+                swath_comparator = 1'b0;
+            end
+            if (covered_swaths != b0_swaths_seen) begin
+                b0_swaths_seen = covered_swaths;
+                if (swath_comparator && !swath_ready_low) begin
+                    if (swath_beats != swath_last_edge - swath_first_edge + 1) begin
+                        fail($sformatf("a swath behind a ready comparator took %0d beats in %0d cycles", swath_beats,
+                                       swath_last_edge - swath_first_edge + 1));
+                    end
+                    covered_full_rate_swaths = covered_full_rate_swaths + 1;
+                end
+            end
+            b0_in_swath = in_swath;
+        end
+    endtask
+
+    task automatic b0_finish;
+        begin
+            $display("COVERED B0 (%s): %0d credit windows over %0d cycles, cycles at 2, 1, 0 credits %0d %0d %0d, in_ready falls after 1, 0 credits %0d %0d, rises after 2, 1 credits %0d %0d, %0d dips as in the credit table",
+                     respin, covered_windows, covered_window_cycles, covered_window_credits[2], covered_window_credits[1],
+                     covered_window_credits[0], covered_ready_falls[2], covered_ready_falls[1], covered_ready_rises[3],
+                     covered_ready_rises[2], covered_table_dips);
+            $display("COVERED B0 (%s): clipping beats that stood stalled in the saturation stage for 0, 1, 2, 3, 4+ cycles %0d %0d %0d %0d %0d, swaths at one beat a cycle behind the comparator %0d",
+                     respin, covered_held_clips[0], covered_held_clips[1], covered_held_clips[2], covered_held_clips[3],
+                     covered_held_clips[4], covered_full_rate_swaths);
+            $display("COVERED B0 (%s): status beats with bit 31 high %0d, low %0d, first after a reset low %0d, high %0d, status beats held at the port %0d, first beats taken at the first edge of in_ready after a reset %0d",
+                     respin, covered_flag_high, covered_flag_low, covered_reset_flag_low, covered_reset_flag_high,
+                     covered_holds, covered_prompt_accesses);
+
+            // what the directed runs are for
+            if (test_name == "b0_credits") begin
+                if (covered_window_credits[2] == 0 || covered_window_credits[1] == 0 || covered_window_credits[0] == 0
+                    || covered_ready_falls[credit_threshold + 1] == 0 || covered_ready_rises[credit_threshold + 2] == 0
+                    || covered_table_dips == 0) begin
+                    fail("the credit windows did not reach 2, 1 and 0 credits, the stall at the threshold and a dip as in the table");
+                end
+                if (covered_held_clips[1] == 0 || covered_held_clips[2] == 0 || covered_held_clips[3] == 0) begin
+                    fail("no clipping beat stood stalled in the saturation stage for 1, 2 and 3 cycles");
+                end
+                if (covered_full_rate_swaths == 0) begin
+                    fail("no swath ran behind a comparator that kept its ready high");
+                end
+            end
+            if (test_name == "b0_flag") begin
+                if (covered_flag_high == 0 || covered_flag_low == 0 || covered_holds == 0) begin
+                    fail("the flag run saw no status beat with bit 31 high, none low, or no status beat held at the port");
+                end
+                if (covered_reset_flag_high != 0 || covered_reset_flag_low != covered_resets
+                    || covered_prompt_accesses != covered_resets + 1) begin
+                    fail($sformatf("after %0d resets: %0d first status beats low and %0d high, %0d first beats taken at the first edge",
+                                   covered_resets, covered_reset_flag_low, covered_reset_flag_high,
+                                   covered_prompt_accesses));
+                end
+            end
+        end
+    endtask
+
 endmodule
