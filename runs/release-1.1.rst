release-1.1: A0, B0 and the speed grade signed off from one clean build
=======================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit 109dec9 with the locked limits beside it, 69 minutes on
eight cores. The build ran A0's synthesis and flow to GDS, the ECO of B0 on
A0's routed layout, B0's synthesis for equiv, the grade's synthesis at 909 ps
and flow to GDS, the sign-off command on all three levels and every own check
of all three. ``signoff run --release`` then ran on ``renderer_1g1`` on the
same build, and ``make handoff`` wrote and checked the views of all three.
A0's and B0's figures equal release 1.0's (their rows of
``runs/signoff.csv`` did not change), and the grade's equal those of
``signoff-1g1-01``, so the pictures of ``signoff-02``, ``eco-01`` and
``route-1g1-01`` show these layouts.

.. image:: route-1g1-01.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the grade's
figures to ``runs/signoff.csv`` for the first time and left A0's and B0's
rows as they were. B0's ``frozen`` check against A0's final layout gave 0
cells added, removed, resized and moved, and 28 nets rerouted.

Release run
-----------

``signoff run signoff/renderer_1g1.toml --release`` on the same build, with
the grade's recorded figures beside it, in 18 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open under the release bars. A0's and B0's records did not change,
so their release runs of ``release-1.0`` stand and were not repeated.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (1,000 ps)
     - B0 (1,000 ps)
     - Speed grade (909 ps)
   * - Setup slack func SS / TT / FF (ps)
     - +72.8 / +270.5 / +315.7
     - +72.8 / +269.6 / +315.2
     - +55.3 / +176.5 / +227.2
   * - Hold slack func SS / TT / FF (ps)
     - +38.9 / +23.1 / +10.1
     - +39.0 / +23.2 / +10.1
     - +40.4 / +24.0 / +10.4
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.631, +10.1
     - +5.627, +10.1
     - +5.617, +10.4
   * - Mean clock arrival at the registers, func SS / FF (ps)
     - 280.6 / 178.7
     - 280.6 / 178.7
     - 279.8 / 175.5
   * - Port skew (ps)
     - 8.7
     - 8.7
     - 21.3
   * - Static IR drop VDD / VSS (estimates)
     - 0.97% / 1.11%
     - 0.97% / 1.11%
     - 1.06% / 1.22%
   * - Power on the workload (mW, estimate)
     - 133.1
     - 133.1
     - 146.1
   * - Cells at synthesis, placed
     - 54,896, 61,437
     - 54,946 (B0 RTL), 61,437
     - 56,126 (B0 RTL at 909 ps), 63,357
   * - Standard-cell area (um2)
     - 9,352
     - 9,352
     - 9,528
   * - Coverage lines / branches
     - 100% / 98.6%
     - 100% / 98.6%
     - 100% / 98.6%
   * - Mutants all / control
     - 28 of 30 / 100%
     - 27 of 30 / 100%
     - 27 of 30 / 100%
   * - Latency, throughput (bench ``workload``)
     - 35.195 line times (4,505 cycles), 1.0
     - the same
     - the same

The grade's ports are B0's cycle for cycle. The locked bench with B0's patch
shows it at 909 ps:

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

Own checks
----------

Every own check of all three passed (``make signoff`` exit 0). The lines of
the grade's::

    PASS utilization: 54.20% (8822 um2 of cells with 0 spares, 180 um2 of spares to come, 15931 um2 of macros, core 46001 um2; 54.41% with taps; 54.0 +- 1.0)
    PASS spares: 137 groups, 2.08% of 9528 um2 (1.9 to 2.3), flop reach 15.1 um, kept-net reach 5.5 um over 1 drivers (max 30)
    PASS slvt: 10.45% SLVT (6619 of 63357 cells; max 25%)
    PASS scan shift: 1030 bits through 16 chains of up to 683 flops, 747 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    PASS clock tree func slow: insertion 326.3 ps (max 350), skew 67.1 ps (max 80) over 10943 clock pins
    PASS clock arrival func slow: grade 279.57 ps, A0 279.95 ps, difference -0.38 ps (max 5) over 10922 registers of core_clk
    PASS clock tree func fast: insertion 203.3 ps (max 350), skew 46.9 ps (max 80) over 10943 clock pins
    PASS clock arrival func fast: grade 174.94 ps, A0 177.81 ps, difference -2.87 ps (max 5) over 10922 registers of core_clk
    PASS clock arrival shift slow: grade 278.48 ps, A0 278.92 ps, difference -0.43 ps (max 5) over 10922 registers of scan_clk
    PASS clock arrival shift fast: grade 174.17 ps, A0 177.06 ps, difference -2.89 ps (max 5) over 10922 registers of scan_clk
    PASS lef: grade equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers

The equivalence check proved the grade's final netlist equal to the B0 RTL,
with exit code 0 (its verdict line is in ``tools/log_excerpts.rst``,
release-1.1).

The bad cases failed as they must: the clock arrival against a reference
6 ps off, the LEF with a pin moved by one track and with a pin renamed, the
XOR on B0 with one cell moved and on GDS with a layer outside the kit's map.
The own clock check reads the router's extraction, which puts A0 0.7 ps
(SS) and 0.9 ps (FF) below the sign-off's figures, so its differences and the
sign-off's (-0.8 and -3.2 ps) agree within 0.4 ps. A0's and B0's own checks
gave release 1.0's figures; B0's XOR against A0 changed only M2 to M7 and
V1 to V6 again.

Hand-off
--------

``make handoff`` on the same build wrote the views of A0, B0 and the grade
into ``build/handoff/a0``, ``b0`` and ``1g1``. Its first run stopped at the
grade's spare map, which looked for A0's clip nets; with commit 0df391f (a
hand-off setting only, no change to any signed-off input) it ran to the end
with exit 0. Every SDC of every part held the sign-off's port slacks within
1 ps:

.. list-table:: Largest difference of a port slack from the sign-off's (ps)
   :header-rows: 1

   * - File
     - A0
     - B0
     - Speed grade
   * - ``renderer_func_slow.sdc`` (224 to 242 ports)
     - -0.10
     - +0.11
     - +0.05
   * - ``renderer_func_fast.sdc``
     - +0.04
     - +0.04
     - -0.01
   * - ``renderer_shift_slow.sdc``
     - +0.04
     - +0.09
     - -0.03
   * - ``renderer_shift_fast.sdc``
     - +0.03
     - -0.07
     - -0.03

The XOR of the new GDS against release 1.0's (``make xor-release``) found
every kit layer of A0 and of B0 unchanged, and only the region outlines gone::

    a0: PASS xor: 25 layers from M1 up, 17 under M1; changed from M1 up: nothing; removed: 31/0 (5 shapes in the reference and 0 in the revision)
    b0: PASS xor: 25 layers from M1 up, 17 under M1; changed from M1 up: nothing; removed: 31/0 (5 shapes in the reference and 0 in the revision)

The grade's GDS holds the kit's layers only: the XOR, which fails on any
unnamed layer, passed on it against itself (25 layers from M1 up and 17
under, none unnamed), and B0 against A0 passed as in release 1.0. The grade's
spare map lists its own 137 groups (1,233 cells).

Worst paths of the grade
------------------------

From the sign-off's timing reports, five paths each.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells between
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[0].u_lane.side1_low[15]``
     - +55.3
     - 26
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[22]``
     - ``u_diffusion_along.g_lane[0].u_lane.side2_high[15]``
     - +56.4
     - 20
   * - ``u_diffusion_across.window_center[36]``
     - ``u_diffusion_across.g_lane[3].u_lane.center_high[14]``
     - +56.8
     - 20
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[0].u_lane.side1_low[16]``
     - +57.1
     - 26
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[2]``
     - ``u_diffusion_along.g_lane[1].u_lane.center_low[19]``
     - +57.1
     - 23

The along-scan pre-add and first coefficient product (lanes 0 and 1) and
the across-line centre sum (lane 3), within 2 ps of each other: the carry
chains that limit A0, now mostly in SLVT full adders. Cells are counted
between the launching register and the endpoint, buffers included.


.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells between
   * - ``rst_n``
     - ``u_stream_output.out_data[13]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[7]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[11]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[8]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[10]``
     - +5.617
     - 8

Every port keeps 4 ns outside the block in shift mode, so the worst paths
run from ``rst_n`` through its buffer tree to the east port registers.


.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells between
   * - ``u_delay_store.select_last``
     - ``u_diffusion_along.join_line[7]``
     - +10.4
     - 0
   * - ``u_pyramid_engine.u_bank_density1_odd.read_hold[25]``
     - ``u_pyramid_engine.u_cascade.level2_counts[18]``
     - +10.6
     - 0
   * - ``u_pyramid_engine.u_window2.bottom_next[44]``
     - ``u_pyramid_engine.u_window2.bottom_word[21]``
     - +10.6
     - 0
   * - ``u_pyramid_engine.u_fine_rows.row3[49]``
     - ``u_pyramid_engine.u_fine_rows.row1[31]``
     - +10.7
     - 0
   * - ``u_pyramid_engine.u_bank_density1_odd.read_hold[28]``
     - ``u_pyramid_engine.u_cascade.level2_counts[19]``
     - +10.9
     - 0

Every one is a scan link, QN straight to the next flop's SI, between flops
on different leaves; shift mode has the same five. They keep the flow's hold
margin of 10 ps, and the grade's +10.4 ps is not below A0's +10.1 ps.

Not checked or open
-------------------

* The IR drop and power rest on the specification's macro powers (scaled by
  1.1 for the grade) and on SRAM models with a typical view only, so they are
  estimates.
* The grade's sign-off ``rtl`` check rests 1,714 of 34,207 compare points on
  random cycles, as its note says; ``make equiv-1g1`` proves the final
  netlist equal to the B0 RTL in full.
* The Liberty views are written by the router's own timer from its own
  extraction. That timer put the ``out_ready`` paths 7 to 11.5 ps off the
  sign-off's on the same netlist, SPEF and constraints, so the views were
  not checked against the sign-off; the SDC check uses the delivered SPEF
  and OpenROAD.
* The grade's clock arrives 3.2 ps before A0's at FF, inside the 5 ps
  allowed, and its root has no pad.
