release-1.2: four levels signed off from one clean build, the derivative's release run
======================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit 3f7ccaa with the locked limits beside it, 81 minutes on
eight cores. The build ran A0's synthesis and flow to GDS, the ECO of B0 on
A0's routed layout, B0's synthesis for equiv, the grade's synthesis at 909 ps
and flow to GDS, the derivative's synthesis at 1,000 ps and flow to GDS with
its hold ECO, the sign-off command on all four levels, every own check of
all four, the flow's two stops and the release-equality check. It exited 0.
``signoff run --release`` then ran on ``renderer_compact`` on the same build,
and ``make handoff`` (from commit b480e04, which changes only the hand-off,
its scripts and documents) wrote and checked the views of all four parts.
The derivative's layout is the one of ``route-compact-03``, which this build
repeated exactly (the same final DEF and netlist).

.. image:: route-compact-03.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the
derivative's figures to ``runs/signoff.csv`` for the first time and left the
rows of A0, B0 and the grade as they were, so their figures are within 2% of
release 1.1's (they are equal) and their release runs of ``release-1.0`` and
``release-1.1`` stand. Their GDS equal release 1.1's on every layer::

    PASS release_gds: A0 equals release 1.1: top cell, die, macros and all 42 layers (39 s)
    PASS release_gds: B0 equals release 1.1: top cell, die, macros and all 42 layers (40 s)
    PASS release_gds: grade equals release 1.1: top cell, die, macros and all 42 layers (40 s)
    FAIL release_gds: A0 differs from release 1.1 on 1 of 42 layers: 30/0 M3 drawing (digest) (38 s)

The last line is the bad case, A0's GDS with one M3 shape moved by 1 nm,
which must fail and name M3 alone.

Release run
-----------

``signoff run signoff/renderer_compact.toml --release`` on the same build,
with the derivative's recorded figures beside it, in 13 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open under the release bars. The records of A0, B0 and the grade
did not change, so their release runs were not repeated.

Figures of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (1,000 ps)
     - A0 (release-1.1)
   * - Die, core
     - 253.584 x 160.11 um (40,601 um2, 84.7%), 249.264 x 155.79 um
     - 275.616 x 173.88 um (47,924 um2), 271.296 x 169.56 um
   * - Starting utilization (own check)
     - 63.88%
     - 53.93%
   * - Setup slack func SS / TT / FF (ps)
     - +60.6 / +255.9 / +323.0
     - +72.8 / +270.5 / +315.7
   * - Hold slack func SS / TT / FF (ps)
     - +33.3 / +21.2 / +10.3
     - +38.9 / +23.1 / +10.1
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.572, +10.3
     - +5.631, +10.1
   * - Mean clock arrival at the registers, func SS / FF (ps)
     - 278.8 / 174.6
     - 280.6 / 178.7
   * - Insertion, skew SS; FF (own check, ps)
     - 322.8, 65.0; 204.7, 44.2
     - 311.3, 51.9; 200.6, 38.7
   * - Port skew (ps)
     - 9.4
     - 8.7
   * - Static IR drop VDD / VSS (estimates)
     - 1.34% / 1.15%
     - 0.97% / 1.11%
   * - Power on the workload (mW, estimate)
     - 132.5
     - 133.1
   * - SLVT share, spares (share, farthest flop)
     - 8.28%, 2.06%, 18.2 um
     - 9.08%, 2.07%, 17.1 um
   * - Standard cells at synthesis, placed; standard-cell area
     - 54,946 (B0 RTL), 61,446; 9,367 um2
     - 54,896, 61,437; 9,352 um2
   * - Coverage lines / branches, mutants all / control
     - 100% / 98.6%, 27 of 30 / 100%
     - 100% / 98.6%, 28 of 30 / 100%
   * - DRC, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0

The derivative's ports are B0's cycle for cycle. The locked bench with B0's
patch shows it at 1,000 ps, in the derivative's own sign-off run:

* Latency of exactly 4,505 cycles: ``FIGURE latency_line_times 35.1953`` of
  run ``workload`` (35.1953 x 128 cycles).
* ``in_ready`` rising 4,505 edges after the edge that takes a swath's tag-2
  beat, checked to the edge wherever ``out_ready`` stays high through the
  drain: ``workload`` (1), ``config`` (4), ``malformed`` (11), ``lengths``
  (10), ``resets`` (3), ``saturation`` (1), ``b0_credits`` (5) and ``b0_flag``
  (11 drains timed to the edge).
* B0's credit window (stall at fewer than two credits): run ``b0_credits``,
  4 credit windows over 2,492 cycles, with ``in_ready`` checked against the
  bench's own credit count in every cycle.

Worst paths of the derivative
-----------------------------

The five worst setup paths at SS and hold paths at FF in each mode, from the
sign-off's reports. Cells counts the cells on the data path.

.. list-table:: func, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``u_line_bank_ring.pair_side1[35]``
     - ``u_diffusion_along.g_lane[2].u_lane.side1_low[20]``
     - +60.6
     - 24
   * - ``u_line_bank_ring.pair_side1[35]``
     - ``u_diffusion_along.g_lane[2].u_lane.side1_low[19]``
     - +62.8
     - 23
   * - ``u_diffusion_along.g_lane[0].u_lane.side3_high[0]``
     - ``u_diffusion_along.g_lane[0].u_lane.high_sum[22]``
     - +62.9
     - 24
   * - ``g_lane[1].u_lane.weights[17]``
     - ``g_lane[1].u_lane.level3_term[13]``
     - +63.8
     - 20
   * - ``u_line_bank_ring.pair_side3[18]``
     - ``u_diffusion_along.g_lane[1].u_lane.side3_low[19]``
     - +64.0
     - 24

All five are limited by full-adder ripple: the along-scan filter's pre-add
of a tap pair and its first coefficient product (``side*_low``), its sum of
the high halves (``high_sum``), and the lanes' level-3 weight product, the
same logic that limits A0. The pre-add paths start at the tap-pair registers
of the line-bank ring.

.. list-table:: func and shift, hold at FF (the same five in both modes)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``spare_125_flop_1``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_low[4]``
     - +10.3
     - 1
   * - ``u_pyramid_engine.u_fine_rows.row1[37]``
     - ``u_pyramid_engine.u_fine_rows.row1[56]``
     - +10.5
     - 1
   * - ``spare_74_flop_1``
     - ``u_lane_control.beat_valid[2]``
     - +10.7
     - 1
   * - ``u_delay_store.g_bank[0].u_bank.read_hold[124]``
     - ``u_delay_store.g_bank[0].u_bank.read_hold[61]``
     - +10.9
     - 1
   * - ``u_delay_store.g_bank[0].u_bank.read_hold[31]``
     - ``u_delay_store.g_bank[0].u_bank.read_hold[19]``
     - +11.0
     - 1

All five are scan links, from a flop's ``QN`` straight into the next flop's
``SI`` with no cell between, and both modes' reports list them. They lie
just above the flow's hold repair margin of 10 ps, so the repair left them
without buffers, and that margin is what limits them.

.. list-table:: shift, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells
   * - ``out_ready`` (port)
     - ``u_stream_output.out_data[2]``
     - +5.572
     - 6
   * - ``out_ready`` (port)
     - ``u_stream_output.out_tag[1]``
     - +5.582
     - 6
   * - ``out_ready`` (port)
     - ``u_stream_output.out_tag[0]``
     - +5.583
     - 6
   * - ``out_ready`` (port)
     - ``u_stream_output.out_data[9]``
     - +5.585
     - 6
   * - ``out_ready`` (port)
     - ``u_stream_output.out_data[0]``
     - +5.586
     - 6

In shift mode the input budget of 4 ns on ``out_ready`` limits these paths
into the output registers, against the 10 ns scan clock.

Own checks
----------

Every own check of the four levels passed in the same build. The
derivative's::

    PASS utilization: 63.88% (8698 um2 of cells with 0 spares, 178 um2 of spares to come, 15931 um2 of macros, core 38833 um2; 64.11% with taps; 64.0 +- 1.0)
    PASS spares: 134 groups, 2.06% of 9367 um2 (1.9 to 2.3), flop reach 18.2 um, kept-net reach 5.8 um over 1 drivers (max 30)
    PASS slvt: 8.28% SLVT (5086 of 61446 cells; max 25%)
    PASS clock tree func slow: insertion 322.8 ps (max 350), skew 65.0 ps (max 80) over 10937 clock pins, ...
    PASS clock tree func fast: insertion 204.7 ps (max 350), skew 44.2 ps (max 80) over 10937 clock pins, ...
    PASS scan shift: 1036 bits through 16 chains of up to 683 flops, 747 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges

The shift-mode clock tree gave 321.6 ps and 65.0 ps at SS, 203.8 ps and
44.2 ps at FF. The floorplan check passed at the floorplan and after
placement, and failed on the bad derivative floorplan on the turned and
moved bank and on ``core_clk``; the equivalence of the final netlist with
the B0 RTL passed. The work-area stops and the route stop acted::

    Error: the netlist in work area .../build/guard/a0 is not the one of renderer (.../build/synth/renderer.v)
    Error: work area .../build/guard/grade belongs to renderer_1g1 .../build/1g1/synth/renderer.v, not to renderer .../build/synth/renderer.v
    Error: global routing ends with '8' gcell edges over capacity, so detailed routing does not start

Hand-off
--------

``make handoff`` wrote the views of all four parts into ``build/handoff/a0``,
``b0``, ``1g1`` and ``compact`` in 21 minutes on three jobs, and checked each
SDC (limit 1 ps) and each Liberty view (limit 2 ps) of every mode and corner
against the part's sign-off run. All 32 checks passed; the largest
difference of each part:

.. list-table::
   :header-rows: 1

   * - Part
     - SDC, worst of four (ps)
     - Liberty, worst of four (ps)
   * - A0
     - -0.10 (func slow)
     - -0.10 (func slow, ``scan_out[12]`` hold)
   * - B0
     - +0.11 (func slow)
     - +0.11 (func slow, ``in_data[8]`` hold)
   * - Speed grade
     - +0.05 (func slow)
     - -0.05 (func slow, ``scan_out[5]`` hold)
   * - Compact derivative
     - +0.13 (shift slow)
     - +0.13 (shift slow, ``in_data[7]`` setup)

Where the sign-off keeps no path of its own for a port (up to 21 of 242 in a
view), the Liberty check compares with the flat timing of the block. The bad
cases failed as they must::

    FAIL handoff_liberty: renderer_func_slow.lib: 242 port slacks compared, ... worst out_valid setup -5.19 ps (limit 2.0); 1 off: out_valid setup -5.19 ps
    FAIL handoff_sdc: renderer_func_slow.sdc: 224 port slacks compared with the sign-off's, largest difference -4.95 ps (limit 1.0); 1 off, worst: in_ready setup -4.95 ps

The XOR of B0 against A0 passed (no change under M1).

Not run or open
---------------

The sign-off's IR check needs routed nets, so the derivative's drop was not
run on its placed database. IR drop and power rest on typical-only SRAM
views and are estimates. The Liberty views are fitted to the block's flat
timing by the sign-off's timer, so their check shows mainly that this timer
agrees with the sign-off.
