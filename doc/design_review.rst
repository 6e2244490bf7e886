Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan added cases R2-1 and R2-2, and cases V-1 to V-3 were
found while verifying and laying out A0. Each row gives the failing case, its severity, the fix
now in the design (or the reason for none), and the test or run that covers
it. Bench runs are named by their ``+test`` argument (see
``tb/renderer_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``in_ready`` was the stall register, so after a swath end it stayed high
       through the drain. A packet in the next cycle rewrote the kernels under
       the last 35 lines and its status beat overtook their margins.
     - high
     - ``in_ready`` has its own register, low during the drain and in reset,
       fed from the same credit-compare net as the stall replicas.
     - Bench ``config``: a packet, and separately the next swath, offered in
       the cycle after tag 2, with and without back-pressure.
   * - DR-2
     - A stall in the cycle after a bank read let the kit model drive
       ``rd_out`` to X, so bank taps and the second beat of a delay-store word
       were lost. The kit model ORs writes.
     - high
     - Each wrapper holds the word read before a stall; own models with
       whole-word writes; the delay store alternates by live-beat parity and
       makes no access while stalled.
     - Bench ``backpressure`` (stalls of 1 to 3 cycles at each phase), on RTL
       and both netlists (gate simulation).
   * - DR-3
     - A 4-entry buffer with a zero-credit stall that lags one cycle took a
       fifth push. A 3-entry buffer halves B0's throughput.
     - high
     - Credits allow for the lag. The buffer holds eight beats; with the
       credit count as built, five is the least that keeps B0 at full rate.
     - Occupancy assertion in ``stream_output``; bench ``backpressure``
       (``out_ready`` low for 20 cycles, toggling 1010).
   * - DR-4
     - A clock tap in the eastern half put the line banks 370 ps from the pin.
     - high
     - Tree rooted at the southwest corner, west branch and east trunk;
       delay-store macros flipped; SRAM clock pins on the register tree.
     - Own insertion and skew script on the final layout, every corner and
       mode, macro pins included: 311.3 ps and 51.9 ps at SS
       (``signoff-02``, ``release-1.0``).
   * - DR-5
     - The delay-store row did not fit the eastern half, and the line-bank
       column left 13 um.
     - medium
     - Floorplan redrawn with real macro widths.
     - Floorplan check in CI and the placed picture.
   * - DR-6
     - One feed point per bump gave about 2.4% static drop.
     - high
     - Bumps modelled as 16 um pads on every M9 strap under them. A denser
       strap set over the line banks alone was not drawn by the grid
       generator, so M8 and M9 run at 5.4 um over the whole core, and each
       macro has its own M5 straps.
     - Sign-off ``ir`` on the routed database: 1.11% on the worse rail
       (``signoff-02``, ``release-1.0``).
   * - DR-7
     - A constant status bit gave no clip-to-status path in A0, and late clip
       nets fired on invalid beats.
     - high
     - Saturation is its own stage; kept clip nets from a register,
       qualified by valid; kept tie-driven status bit at the buffer's
       write-data input.
     - A0 timing report on the kept nets; bench ``saturation`` (bit 31 reads 0).
   * - DR-8
     - At 2 lanes the single enable accepted a beat every cycle.
     - medium
     - 4 lanes planned; 2 lanes only with a half-rate input phase.
     - Trial synthesis record with the cell count.
   * - DR-9
     - Registers behind a closed clock gate missed their reset; the beat in
       the first reset cycle had no outcome.
     - medium
     - Gates open during reset; that cycle's beat is discarded.
     - Bench ``resets`` at the minimum length; gate simulation from random
       and all-ones starts.
   * - DR-10
     - Each swath end drains for 35 line times.
     - low
     - Kept; stated in the interface specification.
     - Bench ``workload``: ``FIGURE pixels_per_lane_cycle``.
   * - DR-11
     - Exact 5- and 7-bit sums of levels 2 and 3 did not fit one bank.
     - medium
     - Two banks for those histories.
     - Specification's pyramid bank table; bench ``lengths`` and
       ``workload`` reach the deepest rows.
   * - DR-12
     - Hold repair on the SRAM inputs may add thousands of buffers.
     - medium
     - Macros clocked no later than their drivers; hold buffers counted apart.
     - Hold at the fast corner in sign-off; cell counts by stage in runs/.
   * - DR-13
     - ``out_tag`` came from unreset buffer entries and was X after reset.
     - low
     - ``out_tag`` and ``out_data`` read 0 while ``out_valid`` is low.
     - Checked every cycle in every bench run; four-state simulation after
       reset.
   * - DR-14
     - In ``shift``, ports timed by ``core_clk`` reached ``scan_clk``
       registers.
     - low
     - Every port timed against ``scan_clk`` in ``shift``.
     - Sign-off ``constrained`` in both modes; ``--early`` in CI.
   * - R2-1
     - A line bank read in cycle 0 and cycle 1 with a stall in cycle 2: a
       capture register loaded whatever the stall loses word A.
     - high
     - The consumer loads only on ``advance``, from ``rd_out`` in the cycle
       after a read and from the wrapper's hold register otherwise, and reads
       are issued only in enabled cycles.
     - Bench ``backpressure`` (stalls started one and two cycles after ring
       reads and at each delay-store parity).
   * - R2-2
     - The pyramid's top edge could be read as a replicated image line or as
       the level's own first row, and the model and RTL could differ.
     - medium
     - Every level replicates its own edge rows and columns, at all four
       edges; a level with an odd row count counts its last row twice in the
       next level.
     - Bench ``lengths`` (first line printing, next seven not; lengths that
       are not a multiple of 8).
   * - V-1
     - From a random start (every register random, as in gate simulation)
       the occupancy assertions in ``stream_output`` fired at the first
       edge, before reset had reached the unit, because their guard was set
       by reset but had no value before it.
     - low
     - The guard starts cleared and is set by two cycles of reset, since
       after a random start the first cycle of the unit's reset replica may
       be its own. The guard drives no logic, so the netlist is unchanged.
     - ``make check-random-start`` (every bench run from random registers,
       four seeds) and ``make check-occupancy-fails`` (a buffer whose write
       pointer misses one push, in which the assertion must fire).
   * - V-2
     - Mutants ``line_bank_ring.v:131`` (tap 0's source when six or more
       bottom-boundary lines have passed) and ``pyramid_engine.v:411`` (a
       second reload of the fine-row base on odd passes) survive.
     - low
     - None. The first changes only resist data whose valid bit is low, which
       the decimator and the delay store drop, and the second reloads the
       value already held. Neither changes a port in any cycle after reset.
     - The bench checks the east ports in every cycle from the first reset
       edge. 24 M cycles of random port traffic gave traces equal to the
       unmutated design's for both, while other mutants differed.
   * - V-3
     - Global routing of A0 ended with 42 gcell edges one track over
       capacity on M6 along the delay store's west edge: the read capture
       of banks 1 to 3 sat north-west of the store, and their read data
       crossed the macros. A metal-only respin needs free tracks there.
     - medium
     - A placement region under each delay-store pin channel holds that
       channel's read capture. The pins of the two eastmost scan chains
       moved east of the pyramid banks, since their first flop then missed
       hold by 10.6 ps with 150 um of wire under the banks.
     - ``route-02`` and ``signoff-02`` (no overflow before or after
       repair, setup +72.8 ps, hold +10.1 ps).

Respin B0
---------

The plan of respin B0 (Renderer specification, Respin B0, with the B0
section of the interface specification) was reviewed in the same way by one
reviewer who had only the requirements and that plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-1
     - The flag's D is an AO22x1, but the plan did not say that a spare group
       holds one, so against the requirements' list (MUX2, no AO22) the
       change could not be built from spares.
     - high
     - The plan now states what a group holds. The AO22x1 with the group's
       INVx1 stands in for the MUX2 that the library lacks (Scan and spare
       cells), so no gate changes.
     - The ECO script finds every cell it uses by query and stops if one is
       missing; its map lists each.
   * - B0-2
     - A clear without its enable (``status_push`` alone) would clear the
       flag in a stalled cycle before the status beat is written.
     - medium
     - None in the design. No status beat is ever pushed in a stalled cycle,
       because the count only rises between the last margin beat of a swath
       and the next status beat, so the case cannot be reached at the ports.
       The mutant of that enable survives the B0 bench for this reason.
     - Equivalence of the B0 layout with the B0 RTL (sign-off ``equiv`` and
       ``rtl``, and the project's equivalence check).
   * - B0-3
     - The nearest free spare flop may sit on a gated leaf, and would then
       miss clips while its gate is off.
     - medium
     - The flag takes only a flop whose clock comes from the core clock
       through buffers alone, and the script stops otherwise.
     - ECO script's check and spare map (the leaf net of the flop).
   * - B0-4
     - The clip nets have no load in A0, so a slack report through them is
       empty and the 150 ps rule would pass with nothing measured.
     - medium
     - The script measures the slow-corner arrival at each clip driver and
       reports what is left of the cycle, and fails without a figure.
     - ECO script's kept-net timing report, A0 and B0.
   * - B0-5
     - The lane runs might clip neighbours too, since the filters spread
       one pixel over seven, so a missing lane in the OR could pass.
     - medium
     - The case generator asserts from the reference model that exactly one
       pixel clips, in the lane under test, and no margin sits at a limit
       without clipping.
     - Bench ``b0_flag``; a B0 RTL without lane 3 in the OR fails it.
   * - B0-6
     - If the swath before a waiting status beat clipped, an RTL that reads
       the live flag at the port would also pass the waiting run.
     - low
     - The swath before the waiting beat is clean, so the waiting beat must
       stay 0 while the flag is set.
     - Bench ``b0_flag``; a flag cleared when the status beat leaves the port
       fails it.
   * - B0-7
     - With a beat pushed in every cycle a stall lasts at least two cycles,
       so the planned stalls of one cycle cannot be made that way.
     - low
     - The interface states it. The bench's credit windows give the stall
       lengths, and a one-cycle stall needs a cycle without a push.
     - Bench ``b0_credits`` (stalls of 1, 2 and 3 cycles over a clipping
       beat).
   * - B0-8
     - In B0 the count never falls below 0, so the ``credits[3]`` term of the
       compare never rises, and a mutant of it shows at no port.
     - low
     - None. The term keeps the compare safe for any count.
     - Recorded here and in the specification.
   * - B0-9
     - The plan's text said the count settles well above the threshold, but
       after a stall it sits at 3 credits, and did not bound when a status
       beat enters the buffer after its packet.
     - low
     - The interface gives both (3 credits after a stall, the second enabled
       edge after the packet's last beat).
     - Bench ``b0_credits`` credit windows.

Speed grade at 1.1 GHz
----------------------

The plan of the speed grade ``renderer_1g1`` (Renderer specification, Speed
grade at 1.1 GHz) was reviewed in the same way by one reviewer who had the
requirements, that plan and the released figures. Case SG-6 was found while
laying out the grade. The bench runs named below check ``in_ready`` at the
exact edge after a swath end, since ``out_ready`` stays high through their
drains. Credit windows are opened by ``b0_credits`` alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan let the grade's RTL gain a register where synthesis could not
       close, bounded only by the 36 line times. With one more stage the
       latency is 4,506 cycles, the next beat is taken 4,506 edges after a
       swath's tag-2 beat where the locked bench expects 4,505, B0's credit
       window moves, and the comparator's fixed offset puts the margin image
       one beat off.
     - medium
     - The grade is B0 cycle for cycle at its ports, with the latency exactly
       4,505 cycles and no stage added. A patch of the grade may only move
       logic between existing registers.
     - Sign-off bench on ``renderer_1g1`` at 909 ps: the drain check in
       ``workload``, ``config``, ``malformed``, ``lengths``, ``resets``,
       ``saturation``, ``b0_credits`` and ``b0_flag``, the credit windows of
       ``b0_credits``, and ``FIGURE latency_line_times`` of ``workload``
       (``release-1.1``).
   * - SG-2
     - Only the 350 ps insertion cap bound the grade's tree. With its mean
       arrival at FF 30 ps later than A0's, the grade passes its own
       sign-off, yet on the unchanged chip an input that changes at A0's edge
       misses hold by up to 30 ps. Arriving 30 ps early cuts the upstream
       engine's 450 ps to 420 ps.
     - medium
     - The mean clock arrival at the registers stays within 5 ps of A0's at
       SS and FF (280.6 ps and 178.7 ps), by padding the root of the tree
       where it comes out early. The grade's tree came out 0.8 ps and
       3.2 ps early, within the bound, so it has no pad.
     - Own clock-tree check on the grade's final layout, against A0's
       figures measured in the same run, at both corners and in both modes
       (``make check-clock-tree-1g1``; ``release-1.1``).
   * - SG-3
     - The plan gave up the 54% starting utilization with no bound. From
       A0's 53.93%, 5.5% more cell area passes 55%, and 10% from SLVT and
       upsizing gives 55.9%, which fails the own check or widens it.
     - medium
     - Starting utilization stays 54% within the own check's 1%, and the
       cell area grows only by what the failing paths need.
     - Own utilization check on the grade's floorplan, and no overflow at
       the end of global routing (``route-1g1-01``).
   * - SG-4
     - The locked bench alone runs A0's cases. Its ``saturation`` run expects
       the status word 0x00000001, and the grade's sticky flag gives
       0x80000001, so the bench fails on correct B0 behaviour.
     - low
     - The grade's bench is the locked bench with the locked B0 patch on a
       copy, running B0's twelve runs at 909 ps.
     - Sign-off bench on ``renderer_1g1`` (``release-1.1``).
   * - SG-5
     - The setup gap counted the uncertainty twice. +72.8 ps at 1,000 ps is
       -18.2 ps at 909 ps, not 48 ps short, and the stall compare's slack was
       A0's instead of B0's 410.9 ps, which leaves about 320 ps. A gap that
       large pushes the work toward RTL changes.
     - low
     - Gap restated: every path under 91 ps of slack at 1,000 ps fails, and
       the worst five are 2 to 19 ps short.
     - Synthesis and placed timing records of the grade (``synth-1g1-01``,
       ``route-1g1-01``).
   * - SG-6
     - A0's floorplan script, run on the grade's netlist, placed 105 of the
       125 signal pins elsewhere, because ``place_pins`` orders the bits of a
       bus by the netlist's connections. The grade would not have fitted
       A0's site on the chip.
     - high
     - The grade's hook after the power grid (``flow/pins_1g1.tcl``) places
       every signal pin with the layer and shape it has in A0's floorplan,
       and stops on a pin that either netlist lacks.
     - Own comparison of the grade's LEF with A0's (``release-1.1``).

Compact derivative
------------------

The plan of the compact derivative ``renderer_compact`` (Renderer
specification, Compact derivative) was reviewed in the same way by one
reviewer who had the requirements, that plan and the released figures.
Cases CD-5 to CD-8 were found while laying out the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The first outline broke its own ceiling. A core of 249.7 x 156.1 um
       with A0's margin of 2.16 um gives a die of 254.02 x 160.42 um, or
       40,750 um2, over the 40,735 um2 allowed, and even the nearest whole
       rows (578) give 40,739 um2. A floorplan at that size would have been
       frozen over its limit.
     - medium
     - A core of 577 rows by 4,616 sites (249.264 x 155.79 um) in a die of
       253.584 x 160.11 um, 40,601 um2, at 63.87%. It is also the largest
       core at 1.6:1 under the ceiling, so an overflow is fixed inside it.
     - Sign-off goal ``die_area_um2`` (at most 40,735 um2) on
       ``renderer_compact``, and the own utilization check at 64% within 1%
       (``make checks-compact``).
   * - CD-2
     - The plan put the rows at about 21,000 um2. Rows stop at the macro
       halos and the 8 um pin channels hold none, so they cover about
       17,500 to 18,000 um2, a fill of 0.49 at global placement and 0.53 at
       the end (A0: 0.37). A density of 0.45 lies below the fill, and the
       placer stops.
     - medium
     - The derivative sets its own placement density of 0.55, derived from
       the row area in its settings, and its setup is judged at placement.
       The rows came out at 17,746 um2, a fill of 0.495.
     - Placement figures of ``route-compact-01`` to ``-03``: fill 0.495,
       density 0.55, setup at placement +75.1, +38.7 and +59.8 ps.
   * - CD-3
     - Both line-bank arrangements in the plan broke the pin rule. Back to
       back, the west column's pins face the die edge. Facing a shared 8 um
       channel with no rows, the east column's pins face west, and the
       capture of all seven banks sits outside the channel, so 448 read
       nets cross the east column on M6, as in A0's overflow in
       ``route-01``.
     - low
     - Both columns mirrored with their pins east, and a strip of rows
       14.58 um wide between them for the west column's capture. About 320
       nets cross the east column on M6, against about 930 free tracks.
     - Floorplan check with two columns (orientation, pins facing east,
       west column against the edge, the strip, pin sides), and no overflow
       at the end of global routing, with the congestion map
       (``make congestion-map``) in ``route-compact-02``.
   * - CD-4
     - Nothing showed that the speed grade stays as released. The
       derivative had to change what the grade also runs (the outline, the
       floorplan script that stops on a core under 164.16 um, the placement
       density in A0's settings), and the XOR against the release covered
       A0 and B0 alone, by hand. An edit that acts only on a B0 netlist
       would change the grade with every check passing.
     - medium
     - Every setting and hook of the derivative stands in files of its own,
       and the shared scripts act on the released parts as before. The GDS
       of A0, B0 and the grade are compared layer by layer with release
       1.1's, from the clean checkout.
     - ``make signoff``: ``make check-release-gds`` compares the four GDS
       with the per-layer digests of their release, A0's, B0's and the
       grade's with release 1.1's in ``release/1.1`` and the compact
       derivative's with release 1.2's in ``release/1.2``, and ``make
       check-release-gds-fails`` must fail on A0's GDS with one M3 shape
       moved by 1 nm, naming M3 alone.
   * - CD-5
     - With the capture regions under the delay-store pin channels filled
       at 0.5, near the placement density, they were 5 to 10 um high, and
       global routing ended with 8 gcell edges over capacity, horizontal,
       at x = 180 and 208 um and y = 60 to 67 um, right of and inside the
       capture regions (``route-compact-01``).
     - medium
     - The regions are filled at A0's 0.35 and reach 7.3 to 14.6 um down
       into the 48.6 um strip.
     - No overflow at the end of global routing in ``route-compact-02``,
       which the route stage now requires (CD-6).
   * - CD-6
     - Detailed routing started even when global routing ended with
       overflow. ``route-compact-01`` went on to detailed routing with 8
       edges over capacity, so a layout that the specification does not
       allow could reach GDS, and its time was lost.
     - low
     - The route stage stops before detailed routing when the last total of
       global routing shows any gcell edge over capacity.
     - The stop in the route stage of every level, which
       ``route-compact-02`` passed with 0, and ``make
       check-route-stop-fails`` (in CI and ``make signoff``), which must
       stop on the congestion table of ``route-compact-01``'s log.
   * - CD-7
     - A make call with another level's settings could overwrite a work
       area. With A0's settings, the grade's work area was overwritten with
       A0's netlist, and nothing would have stopped a later stage of the
       grade from running on it.
     - medium
     - A record in each work area names its level and netlist. The import
       stops when the record names another level or netlist, and every
       later stage stops when the work area's netlist differs in content
       from its level's own. Release 1.4 showed that a refused run had
       already rewritten the stage keys, so the owning level's next make
       reran every stage. The checks now run before any key is hashed.
     - ``make check-work-area-fails`` in ``make signoff``: a stage of an A0
       work area that holds the grade's netlist, A0's settings on the
       grade's work area, and the grade's settings on an A0 work area must
       each stop before the flow runs, with every key, stamp and record
       byte-identical before and after.
   * - CD-8
     - The floorplan check knew only A0's utilization target (54%) and
       A0's line-bank rule (every bank against the west edge), so it would
       fail the derivative's correct floorplan, or pass one with the
       columns wrong once those rules were loosened.
     - low
     - The check takes the target (``CHECK_UTILIZATION``, 64 for the
       derivative) and the number of line-bank columns
       (``CHECK_LINE_COLUMNS``, 2). With two, the first four banks by name
       must stand against the west edge, and the others 14 to 20 um of rows
       plus halos east of them, all with their pins east.
     - ``make check-floorplan-compact``, and
       ``make check-floorplan-compact-fails`` (in CI and
       ``make checks-compact``): the derivative's floorplan with bank 6
       turned and moved 2 um from the west column, and ``core_clk`` off the
       corner, must fail on both.
   * - CD-9
     - One placement region over the whole strip between the line-bank
       columns held the west column's capture, 141.7 um2 in about
       1,360 um2 of rows. The placer keeps every cell outside a region's
       group out of the region, so the spare groups planned in the strip
       were moved 15 to 36 um east across the east column, and the west
       banks' hold registers were left 33.5 um from the nearest group
       (``route-compact-02``).
     - medium
     - One region a west bank, against its pins and as high as the bank,
       4.6 um wide (its cells at 0.35). The derivative's settings set
       ``SPARE_AVOID_REGIONS``, so its spare groups are planned outside every
       region; without it the spare script plans as before.
     - Own spare check on ``route-compact-03``: farthest flop 18.2 um.
       The release-equality check shows A0's and the grade's layouts
       unchanged.
   * - CD-10
     - Detailed routing left two scan-in ports' first flops 0.6 ps (the
       flow's report) and -2.2 ps (extracted again) from hold at FF, after
       the last hold repair at global routing had left them above the
       flow's 10 ps margin (``route-compact-03``). No stage after detailed
       routing repairs hold.
     - medium
     - A scripted ECO stage on the routed database (``flow/eco_hold.tcl``)
       extracts it and puts a buffer in front of every endpoint under the
       margin, with every other cell locked, and routes the touched nets
       again, until the margin holds.
     - ``route-compact-03``: three buffers, hold +10.7 ps by the stage's
       own extraction, +10.3 ps at sign-off.

Low-power derivative
--------------------

The plan of the low-power derivative ``renderer_lp`` (Renderer
specification, Low-power derivative) was reviewed in the same way by one
reviewer who had the requirements, that plan, the released design and the
power and activity files of a clean sign-off build of release 1.2. The
reviewer recomputed the power budget and found it sound. Cases LP-6 to LP-10 were found while laying out and checking the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - An ICGx1 as the last stage before a macro clock pin (25 fF) takes
       about 190 ps at SS with a slew of about 371 ps, over the library's
       320 ps and outside the SRAM model's 9 to 227 ps. In the pin buffer's
       place it makes the macro clock about 160 ps later at SS, and the
       gated macros' inputs, with 13.3 to 36.6 ps of hold at FF, fail by 22
       to 46 ps. Behind A0's pyramid gate the pyramid banks' pins arrive at
       381.6 ps, over the 350 ps cap.
     - high
     - A0's BUFx8 pin buffer stays the last stage, with the gate in front
       of it. Both are placed at the macro's clock pin before the tree, and
       the builder balances each gate as a sink. After the tree each gate
       moves one stage up, onto a BUFx12f copy of that stage's buffer, so
       that its macro is clocked a stage ahead of the registers. The pyramid
       banks' gates take the ungated core clock. The worst enable path
       (``reset_delay`` to the gate of delay-store bank 5) has +212.1 ps at
       SS.
     - ``make check-clock-tree-lp`` (insertion and skew with macro pins, at
       both corners and in both modes); the sign-off's ``clocks``,
       ``electrical`` and ``slack`` (hold at FF) on ``renderer_lp``; the
       worst enable paths in ``route-lp-01``.
   * - LP-2
     - A settings file that includes A0's runs A0's clock-tree hooks. The
       hook before the tree takes every macro clock pin off its net, the
       gated ones too, and the hook after it finds no register leaf below a
       gate and stops the flow. Editing the shared hooks would put A0's GDS
       at risk.
     - medium
     - Hooks of the derivative's own (``flow/clock_tree_pre_lp.tcl`` and
       ``flow/clock_tree_post_lp.tcl``), named in its settings, keep each
       gated pin on its gate and place the gate and the pin buffer where A0
       put the buffer. A0's hooks are unchanged.
     - The derivative's flow through the clock tree and to GDS
       (``route-lp-01``); ``make check-release-gds`` on the four released
       parts.
   * - LP-3
     - ``sram_128x64`` serves the line banks as well as the pyramid banks,
       so a gate inside it would gate all seven line banks for 0.14 mW
       (enable high in 99.27% of cycles). Their read paths have the least
       slack of any macro (+99.4 ps at SS, bank 6 ``rd_out[16]`` to
       ``pair_side1[32]``), and a gate stage would take them to about
       -61 ps.
     - low
     - The pyramid banks have a gated wrapper of their own
       (``sram_128x64_gated``). The line banks keep ``sram_128x64`` on the
       free clock.
     - Worst setup paths at SS in ``route-lp-01``, with the line-bank read
       paths named; the sign-off's ``power`` on ``renderer_lp``, with the
       line banks at A0's 19.98 mW.
   * - LP-4
     - The first IR-drop estimate of 0.75% to 0.85% ignored where the worst
       drop is. A0's worst VDD point (0.97%) is at line bank 5 and its worst
       VSS point outside the pyramid banks (1.05%) at line bank 6, and the
       line-bank column and its logic do not change.
     - low
     - The plan expects about 0.97% on VDD and 1.05% on VSS, under the 2%.
     - The sign-off's ``ir`` on ``renderer_lp``: 0.97% on VDD at line bank
       5, 1.05% on VSS at line bank 6 (``route-lp-01``).
   * - LP-5
     - No register sits behind the 14 macro gates, so a macro gate whose
       test enable is tied low stops no chain, and the scan shift
       simulation through every chain still passes.
     - low
     - The derivative's scan checks also read the netlist, and trace the
       SE pin of every clock gate back to ``scan_en`` through buffers and
       pairs of inverters.
     - ``make check-gate-test-enable`` on the final netlist, and ``make
       check-gate-test-enable-fails``, which ties the test enable of
       delay-store bank 3's macro gate low and must fail on that gate
       alone.
   * - LP-6
     - With the gates hung two stages above their macro's nearest register
       leaf, straight on the tree's nets, the wires of five or six gates,
       40 to 90 um each, loaded trunk nets. The skew reached 94 ps, and the
       registers arrived 13 ps later than A0's.
     - medium
     - The builder balances each gate as a sink, and the gate then moves
       one stage up onto a copy of that stage's buffer, which drives the
       gates alone (LP-1).
     - ``make check-clock-tree-lp``: 73.3 ps of skew at SS, registers
       0.53 ps from A0's (``route-lp-01``).
   * - LP-7
     - With the clock gates in RVT, the tree came out about 15 ps later
       than A0's at SS.
     - medium
     - The hook before the tree swaps every clock gate to its SLVT cell.
     - ``make check-clock-tree-lp``; the own SLVT check (7.67%,
       ``route-lp-01``).
   * - LP-8
     - The sign-off's extraction reads up to 0.4 ps less hold than the
       flow's, so the flow's 10 ps margin came out at +9.6 ps at FF.
     - low
     - The derivative's flow repairs hold to 11 ps.
     - The sign-off's ``slack`` (hold at FF) on ``renderer_lp``: +10.03 ps
       in ``route-lp-01``.
   * - LP-9
     - The equivalence check takes one clock gate as the enable of the
       registers behind it, but not two in series, and it compares a boxed
       macro's clock at its pin, where a gated clock differs from B0's in
       every cycle without an access. A single proof of the derivative's
       RTL against B0's came out not equivalent at the 14 gated macro
       clock pins, and gave no answer within 900 s with the macro models as
       logic.
     - medium
     - None in the design. The proof is split into three parts that close:
       the whole design with the bank wrappers and the pyramid engine as
       boxes, each gated bank wrapper against B0's with the macro model as
       logic, and the pyramid engine alone with its banks as boxes. The
       gated 128x64 wrapper's two clocks are taken as one, and B0's idle
       macro output as the held word, both read from the RTL.
     - ``make equiv-lp-b0`` (``equiv-lp-b0-boxed``, ``-wrappers``,
       ``-gates``): four proofs, each proved equivalent, on 13,424, 16,712,
       66,192 and 6,523 compare points, each failing on a mutant of a gate's
       enable; the twelve B0 bench runs on the derivative's RTL and netlist.
   * - LP-10
     - Each of the three buffer copies that feed the macro gates drives
       four or five gates, some up to 151 um away, so the clock pins of the
       gates of delay-store banks 5 to 7 see 111 to 119 ps of slew at SS
       (the registers' clock pins at most 71 ps). That is inside the
       library's 320 ps, but the gates' setup time on their enables grows
       to 58 ps.
     - low
     - None in this layout; the enables keep over 200 ps of slack. A copy
       for each group of nearby gates would shorten the wires.
     - The sign-off's ``electrical`` (slew at every pin against the
       library) on ``renderer_lp``; the slew table and enable paths in
       ``route-lp-01``.

Wide-memory derivative
----------------------

The plan of the wide-memory derivative ``renderer_wide`` (Renderer
specification, Wide-memory derivative) was reviewed in the same way, with
the requirements, that plan, the kit's views of the 256x256 macro and the
released design. Cases WD-4 to WD-6 were found while building and
checking the derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WD-1
     - The channels were first sized by pins. A0's inner channels face two
       pin edges whose write and address pins are the same nets, so they
       carry about 398 nets, but a channel in front of one wide macro
       carries 523 different nets. An 8 um channel has about 385 usable
       tracks on M3, M5 and M7, so four one-edge channels run at about
       136% and push about 550 nets up to M6 over the macros, where A0's
       first route overflowed. The write word would also drop into four
       channels.
     - high
     - The store stands as two facing pairs, back to back, each pair
       sharing one channel of 17.5 um (about 782 nets against about 840
       tracks), so each write bit drops into two channels. The store starts
       at x = 104.9 um. Each channel's capture region holds its two macros'
       512 read-hold registers in 40 um, and the write word has a region
       between the channels.
     - Congestion map, overflow by layer and the fullest gcell at global
       route in ``route-wide-01`` (0 edges over capacity, fullest gcell
       88%) and ``route-wide-02`` (0 edges over capacity); the sign-off's
       ``routing`` and ``drc`` on ``renderer_wide``.
   * - WD-2
     - The patch changes only ``delay_store`` and its wrapper, so a proof
       of the derivative's RTL against B0's with the store boxed compares
       B0's text with itself. The new addressing, quarter select and
       four-beat gather would rest on the twelve top-level runs alone,
       where a wrong resist value reaches a port only through an 8-bit
       margin that can clip.
     - medium
     - A module testbench runs B0's store and the new one side by side
       with the macro models from one random pass-token stream (random
       stalls and bubbles, resets in each phase of the word, swaths of 1,
       7, 9, 31, 33 and 300 lines, the pass-count wrap), compares every
       ``eval_*`` output in every cycle and holds every macro access to
       the plan's slot, address and beat. It fails on a store with
       quarters 1 and 2 swapped. Each mutant of the store that survives
       the locked testbench has a line in ``tests/cases/store_mutants.txt``.
     - ``make check-store-wide``, ``check-store-wide-fails`` and
       ``check-store-mutants-wide`` (22 of 22 caught), in ``make signoff``
       and CI; the sign-off's ``mutants`` on ``renderer_wide``.
   * - WD-3
     - With four macros flipped about x against the east edge, the store's
       clock pins sit at about x = 116.5, 157.7, 199.0 and 240.2 um
       against the core's centre line at 137.8 um, so only 8 of the 17
       macro clock pins lie in the eastern half, which the requirements'
       clock entry item asks for.
     - low
     - The facing pairs of WD-1 from x = 104.9 um put all four store clock
       pins east, at 138.11, 155.64, 222.67 and 240.20 um, 9 of 17.
     - ``make check-floorplan-wide`` (store clock pins east of the centre
       line) and its bad case with bank 0 moved 4.05 um west
       (``check-floorplan-wide-fails``).
   * - WD-4
     - Bank 0's clock pin stands 0.30 um east of the centre line. A later
       change of the store's start or of the channel width by one site
       would move it west, and the floorplan would no longer meet WD-3.
     - low
     - The floorplan script stops when a store clock pin lands on or west
       of the centre line, and the floorplan check fails on it.
     - ``make check-floorplan-wide`` and its bad case.
   * - WD-5
     - The four-beat gather assumes, as B0's two-beat gather does, that
       ``resist_valid`` and ``margin_valid`` stay constant across a line
       and that the pass token restarts at beat 0 after a reset. A change
       of either flag in mid-line would leave a word with stale quarters,
       now over four beats instead of two.
     - low
     - None needed: the pass token as specified never changes either flag
       inside a line, and the store's specification states the
       assumption.
     - The module testbench, whose stream keeps both flags per line, and
       the twelve B0 runs at the top.
   * - WD-6
     - The tree builder balanced the west branch against the east trunk
       with a buffer of its own in front of the west root, and the
       registers' mean clock arrival came out 5.8 ps later than A0's at SS,
       over the 5 ps that a drop-in part may differ. Resized root buffers
       only gave trees that were later still (up to 12.7 ps).
     - medium
     - The derivative's own hook after the tree moves the west root onto
       the input of that buffer and removes it, then runs A0's hook. The
       mean arrival is 0.20 ps earlier than A0's at SS and 1.44 ps later at
       FF, with 51.2 ps of skew.
     - ``make check-clock-tree-wide`` (mean arrival against A0's from the
       same run, at both corners and in both modes); ``route-wide-02``.

Respin B1
---------

The plan of respin B1 ``renderer_b1``, on which the specification's section
Respin B1 rests, was reviewed in the same way by one reviewer who had the
requirements, that plan, the released design and a clean rebuild of release
1.4 (A0's final netlist, B0's final DEF, parasitics and spare map). The
reviewer found the update rule sound against the beat timing (a clipped
beat held through a stall is taken once, and before any status beat),
saturation at 255, reset in mid-traffic, a packet with no swath and scan
shift. Whether one group's six gates can make one bit of the count with the
flop's QN and the inverted write net was left open, so no group is tied to
a bit, and the ECO script's trial timing settles the mapping.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1-1
     - The plan drove each write-data net of status bits [22] to [29] from
       a new AO22 of the true margin and count bits. In A0 these nets carry
       the inverse of the bit (entry 0's D for bit 22 is an OAI22 of a net
       two inverters after the OA21x2 of the port's mux), and bit 23 has no
       net of the true value at all. A margin beat with lane 2 at +1 and
       lane 3 at 0 would read 0xC1 and 0x3F at the port, and a status beat
       with a count of 0 would read 255. The status bits also come from
       registers of ``stream_input`` that load 0 at each packet end, not
       from a gate of ``margin_push``.
     - high
     - The QN of each count flop takes the place of the status register's
       QN at the input of the existing mux, which has the same polarity. No
       mux is added, and the old registers stay in place with no load on
       the write port. The ECO script traces each net to the entries' D, as
       B0's script does, and stops on the other polarity.
     - ``make equiv-b1``; the B1 bench runs, which compare every margin and
       status beat at the port; the ECO script's polarity check
       (``eco-b1-01``); the sign-off of ``renderer_b1``.
   * - B1-2
     - The plan said the carry settles early and the step can enter at the
       last gates. B0's +361.8 ps at the flag puts ``any_clip`` at about
       519 ps into the cycle at SS. With the groups nearest each bit's mux
       (72 to 132 um from ``any_clip``, 54 x 35 um apart) the step's path
       arrives at about 1,049 ps against 970 ps (about -80 ps), and the
       prefix rippled in bit order over 272 um at about 1,156 ps (about
       -186 ps).
     - high
     - ``count_step`` is a register in a spare flop beside ``any_clip``,
       which no status beat can see. The count takes the most compact
       cluster of free groups, ordered along the prefix, with a prefix tree
       where the ripple does not close. The ECO script makes a trial timing
       of its mapping on the B0 database before it edits and stops on
       negative slack.
     - The ECO script's trial timing and the count's paths before and after
       in ``eco-b1-01``; setup at SS and hold at FF in the sign-off of
       ``renderer_b1``; the bench's assertion on every status beat of the
       B1 runs (bit 31 is 1 exactly when bits [29:22] are not 0).
   * - B1-3
     - The gate form ``next[i] = keep & (...)`` with
       ``keep = ~(reset | clear)`` sets bit 0 to 0 at the end of a cycle with
       a clear and a step, where the RTL's rule keeps the step for the next
       status beat. The ports cannot reach the case, but the equivalence check
       leaves the registers free, so it would fail on bit 0.
     - medium
     - Bit 0 is ``~reset & ((keep & clip_count[0]) ^ (count_step & (clear |
       ~all_ones[8])))``, about two gates more.
     - ``make equiv-b1`` and the sign-off's equivalence on ``renderer_b1``.
       The bench's assertion holds on every status beat that the ports can
       produce, which never includes this case.
   * - B1-4
     - The B1 RTL reads no bit of status bits [29:22] of the status word, so
       its synthesis drops their eight registers, which the metal-only
       layout keeps with no load on the write port. The sign-off proves the
       layout against that synthesis register by register, and its first
       run on B1 left the eight registers undecided.
     - medium
     - ``stream_output`` of the B1 RTL reads the eight bits into a kept net
       without a load (``status_replaced``), so the synthesis keeps the
       registers as the layout does.
     - The sign-off's equivalence on ``renderer_b1``, which then passed.
   * - B1-5
     - B0's netlist differs from the B1 RTL only after a clear, a clipped
       beat and a second status beat, more than 6,000 cycles after reset.
       The equivalence tool gave no answer on it with any set of hints, so
       that bad case could not show the difference.
     - low
     - The difference is shown at the ports instead: the count run of the
       B1 bench on B0's final netlist at gate level fails on a status beat's
       count, and the same run passes on B1's final netlist.
     - ``make check-b1-b0-differs`` in ``make signoff``.

Speed grade at 1.2 GHz
----------------------

The plan of the second speed grade ``renderer_1g2`` (Renderer specification,
Speed grade at 1.2 GHz) was worked through in the same way before its work
began. In the event the grade's synthesis and layout met 833 ps with no
RTL change of timing, so the carry-save products and the two-cycle path of
G2-1 and G2-2 are not in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G2-1
     - A signed product kept in carry-save form at its own 20-bit width
       gives wrong sums once each vector is sign-extended. With weight -100
       and value 2047, ``level1_term`` is -204,700, but both vectors of a
       3:2 tree kept to 20 bits have bit 19 clear, so the 28-bit
       ``margin_sum`` sees the product plus 2^20. A true margin of -10 then
       reads +246, saturates and sets the clip. About 4.7% of weight and
       value pairs fail, every one with a negative weight.
     - medium
     - A product kept in carry-save form is built at the width of the sum
       that resolves it (in the lanes ``margin_sum``, 28 bits, four terms),
       with its partial products sign-extended inside the tree. The grade
       needed no such product and keeps B1's, whose carry-propagate add
       stays in the product stage.
     - ``synth-1g2-01`` and ``route-1g2-01``: the grade meets 833 ps with
       B1's products (+40.3 ps at the final stage, worst path lane 2's
       ``weights[2]`` to ``level1_term[15]``; +44.2 ps in the sign-off); ``make equiv-1g2-b1``,
       which pairs every product register with B1's; B1's twelve bench runs
       at 833 ps in the grade's sign-off.
   * - G2-2
     - The plan's first example summed the paired taps into the product's
       tree. The worst path (``taps[10]`` to ``side1_low[15]``) holds no
       pre-add, since the taps are paired one register earlier. Folding the
       pair in turns 4 partial-product rows of 17 bits into 8 rows of 16,
       two more carry-save levels (about 70 ps), which take the endpoint
       from about -21 ps to about -90 ps at 833 ps and add about 310 flops.
     - medium
     - Only a change that takes the carry-propagate add out of the product
       stage shortens these paths, and a two-cycle path from the kernel
       copies needs its reason, an assertion or proof and a failing copy.
       Neither was needed. The first grade's layout misses 833 ps by
       25.8 ps on these paths, but the grade's own synthesis at 833 ps
       meets them, so the design has no such change and its constraints no
       timing exception.
     - ``synth-1g2-01`` (the first grade's layout at 833 ps by path shape,
       and the grade's synthesis), ``route-1g2-01`` (the worst paths at
       every stage: +30.7 ps at placement, +40.3 ps at the final stage);
       ``make equiv-1g2-b1`` and the bench at 833 ps.
   * - G2-3
     - A module compare of every output in every cycle from a random start
       fails at cycle 0, because the data registers (all of
       ``diffusion_lane``) have no reset. With ``advance`` low, B1's
       ``result`` holds one random value and the grade's another. A bounded
       proof from reset fails at depth 0 for the same reason.
     - medium
     - A module testbench compares data outputs only in cycles with their
       valid bit set and control outputs in every cycle, and a bounded
       proof starts after as many enabled cycles as the pipeline is deep.
       The grade changes no module's registers, so it needs no module
       testbench.
     - ``make equiv-1g2-b1``, which pairs all 10,660 registers of the
       grade's RTL one to one with B1's.
   * - G2-4
     - The proof of the grade's RTL against the B1 RTL meets B1's eight
       kept status registers (``status_word[29:22]``), which the grade
       drops. B1's first sign-off left exactly these registers undecided
       when its synthesis had dropped them (B1-4).
     - low
     - They are listed as registers of B1 alone with no observable output,
       and the runs at the ports cover them.
     - ``make equiv-1g2-b1``: proved equivalent with
       ``u_stream_input.status_word[29:22]`` on B1's side alone and no port
       reading them. ``make equiv-1g2-b1-fails``: a clip count that
       saturates at 254 is not equivalent. B1's twelve bench runs at
       833 ps, which check bits [29:22] of every status beat.
   * - G2-5
     - The plan called every port registered next to its pin and the SRAM
       read safe. ``out_ready`` also holds the 35 output registers, and
       A0's shift-mode report puts its path at about 340 ps over 8 levels,
       which at 833 ps with 450 ps in and 30 ps of uncertainty leaves about
       +14 ps. The line banks' ``rd_out`` also runs through the tap gather
       and a 17-bit pre-add before ``pair_side*``, so the 240 ps access is
       not the whole path.
     - medium
     - The SRAM, stall, clip and ``out_ready`` paths were read on the first
       grade's layout at 833 ps, and again at placement and at the final
       stage of the grade. A placement region that held the output
       registers beside the east pins made the repair build the ready
       fan-out as chains of inverters and cost the ready path, so the
       registers stay where the placer puts them. The ready path is then
       the port buffer, one buffer and the input gate.
     - ``route-1g2-01``: line-bank read +37.4 ps at placement and +42.3 ps
       at the final stage, ``out_ready`` +154.0 ps and +67.0 ps, and the
       region's runs; the grade's sign-off (``signoff-1g2-01``: line-bank
       read +45.4 ps, the second worst path).
