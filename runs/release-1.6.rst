release-1.6: eight levels signed off from one clean build, the 1.2 GHz grade's release run
==========================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit ae2a91b with the locked limits beside it, on the
machine's 15 threads. It took 187.7 minutes (11,259 s) and exited 0. For its
first 15 minutes the grade's hand-off ran beside it on two threads in the
working build, and for its last 12 minutes the grade's release run of the
sign-off (below), while the build ran the wide store's single-threaded
proofs, which stop at their wall-clock budget, and the release-equality
check. Nothing else ran. The build ran A0's synthesis and flow to GDS, the
ECOs of B0 and B1 and their syntheses, both speed grades, the compact,
low-power and wide-memory derivatives to GDS with their hold ECOs, the
sign-off command on all eight levels, every own check of all eight, the
flow's two stops and the release equality of the seven released parts.
The grade's layout is the one of route-1g2-01 run 8, which this build
repeated exactly (the final DEF is byte-identical, and every sign-off
figure but the simulator's time equals signoff-1g2-01's).

.. image:: route-1g2-01.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the
figures of all eight levels to ``runs/signoff.csv``, and the file came out
byte-identical to the committed one, so every level's figures equal its
recorded ones: the seven released parts' those of their release, and the
grade's those of signoff-1g2-01. The GDS of the seven released parts equal
their release on every layer::

    PASS release_gds: A0 equals release 1.1: top cell, die, macros and all 42 layers (45 s)
    PASS release_gds: B0 equals release 1.1: top cell, die, macros and all 42 layers (45 s)
    PASS release_gds: B1 equals release 1.5: top cell, die, macros and all 42 layers (46 s)
    PASS release_gds: grade equals release 1.1: top cell, die, macros and all 42 layers (44 s)
    PASS release_gds: compact equals release 1.2: top cell, die, macros and all 42 layers (37 s)
    PASS release_gds: low-power equals release 1.3: top cell, die, macros and all 42 layers (45 s)
    PASS release_gds: wide-memory equals release 1.4: top cell, die, macros and all 42 layers (44 s)
    FAIL release_gds: A0 differs from release 1.1 on 1 of 42 layers: 30/0 M3 drawing (digest) (42 s)

The last line is the bad case, A0's GDS with one M3 shape moved by 1 nm.
B1 is held to the digests of release 1.5's GDS (``release/1.5``), written in
this work from that release's clean build. The wide-memory derivative's
hook after the tree now takes its steps from a file that it shares with
the grade, and its GDS still equals release 1.4's.

Release run
-----------

``signoff run signoff/renderer_1g2.toml --release`` on the same build, with
its own output folder, in about 16 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open under the release bars. Its ``rtl`` check notes that 167 of
34,209 compare points (lane 0's level-1 terms and others) rest on 20,000
random cycles; ``make equiv-1g2`` proves the netlist equal to the grade's
RTL. The records of the seven released levels did not change, so their
release runs were not repeated.

Figures of the 1.2 GHz grade
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.2 GHz grade
   * - Setup SS, func / shift
     - no negative slack
     - +44.2 ps / +5.661 ns
   * - Hold FF, func / shift
     - no negative slack
     - +10.8 ps / +10.8 ps
   * - Mean clock arrival at the registers, func, SS / FF (sign-off)
     - A0's within 5 ps
     - 282.6 ps / 181.5 ps (A0 280.6 / 178.7)
   * - The same against A0's final layout in the same run (own check)
     - 5 ps
     - +1.32 ps / +2.16 ps
   * - Port registers from the mean arrival, SS / FF
     - 41.65 ps
     - 8.9 ps / 7.6 ps
   * - Insertion, skew, SS / FF (own check, macro pins included)
     - 350 ps, 80 ps
     - 315.3, 55.7 ps / 202.2, 41.7 ps
   * - Power on the workload (estimate)
     - none
     - 159.56 mW
   * - Static IR drop, VDD / VSS (estimates)
     - 2%
     - 1.16% / 1.32%
   * - Latency, throughput (bench ``workload``)
     - 36 line times, 1 pixel per lane per cycle
     - 35.20 (4,505 cycles), 1.0
   * - Mutants, all / control
     - 85%, 70%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Utilization at the floorplan, SLVT
     - 54% within 1%, 25%
     - 54.31%, 14.42%
   * - Spares
     - 2%, 30 um
     - 2.06%, every flop within 14.7 um
   * - Cells at synthesis, placed
     - estimate
     - 56,650, 63,505
   * - DRC, router violations, global-route overflow
     - 0
     - 0, 0, 0

Worst paths of the 1.2 GHz grade
--------------------------------

From the sign-off's timing reports (ps, cells from the launching register
or port).

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Cells
   * - ``in_data[38]``
     - ``u_stream_input.input_data[38]``
     - +44.2
     - 7
   * - ``u_line_bank_ring.g_bank[0].u_bank.u_sram`` (``rd_out``)
     - ``u_line_bank_ring.pair_side1[15]``
     - +45.4
     - 16
   * - ``in_data[19]``
     - ``u_stream_input.input_data[19]``
     - +47.1
     - 7

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Cells
   * - ``in_data[38]``
     - ``u_stream_input.input_data[38]``
     - +5,661.1
     - 7
   * - ``in_data[19]``
     - ``u_stream_input.input_data[19]``
     - +5,664.0
     - 7

.. list-table:: Hold at FF, func (shift the same within 0.1 ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_delay_store.g_bank[3].u_bank.read_hold[0]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[64]`` (scan input)
     - +10.8
   * - ``spare_130_flop_0``
     - ``spare_130_flop_1`` (scan input)
     - +11.5
   * - ``spare_59_flop_1``
     - ``u_diffusion_across.g_lane[3].u_lane.side2_high[4]`` (scan input)
     - +11.7

Own checks
----------

Every own check of the eight levels passed in the same build (475 PASS
lines; the 19 FAIL lines are the bad cases, each of which must fail). The
grade's, from ``make checks-1g2``::

    PASS utilization: 54.31% (8871 um2 of cells with 0 spares, 181 um2 of spares to come, 15931 um2 of macros, core 46001 um2; 54.52% with taps; 54.0 +- 1.0)
    PASS spares: 137 groups, 2.06% of 9580 um2 (1.9 to 2.3), flop reach 14.7 um, kept-net reach 2.3 um over 1 drivers (max 30)
    PASS slvt: 14.42% SLVT (9159 of 63505 cells; max 25%)
    PASS scan shift: 1029 bits through 16 chains of up to 683 flops, 747 cycles
    PASS four-state reset (RTL and netlist): no unknown control output in 300 cycles after 4 reset edges
    PASS clock arrival func slow: 1g2 281.27 ps, A0 279.95 ps, difference +1.32 ps (max 5) over 10923 registers of core_clk
    PASS clock arrival func fast: 1g2 179.97 ps, A0 177.81 ps, difference +2.16 ps (max 5) over 10923 registers of core_clk
    FAIL clock arrival func slow: A0 279.95 ps, reference 285.95 ps, difference -6.00 ps (max 5) over 10915 registers of core_clk
    PASS lef: 1.2 GHz grade equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers
    FAIL lef: moved differs from A0 in 1 item: in_data[3]
    FAIL lef: renamed differs from A0 in 2 items: out_tag[1], out_tag[2]
    PASS equiv-1g2-b1: the grade's RTL against the B1 RTL
    PASS equiv-1g2-b1-fails: a clip count saturating at 254 is not B1's
    PASS random start: 48 runs from random registers (seeds 1 2 3 4)

The FAIL lines are the bad cases: A0's figures moved by 6 ps, and A0's LEF
with one pin moved by one track and with one pin renamed. In the same run
``make equiv-1g2`` proved the grade's final netlist equivalent to its RTL.
Shift mode gives the same skew and an insertion 1.3 ps shorter at SS.

Hand-off
--------

``make handoff-1g2`` ran in the working build, on the layout that this
build repeated exactly, and checked the views against that build's
sign-off of ``renderer_1g2`` (14.7 minutes)::

    PASS handoff_sdc: build/handoff/1g2/renderer_func_slow.sdc: core_clk 303.6 ps late (max delays) and 261.6 ps early (min delays) at ... mean of the registers 282.6 ps
    PASS handoff_sdc: build/handoff/1g2/renderer_func_fast.sdc: core_clk 194.6 ps late (max delays) and 168.4 ps early (min delays) at ... mean of the registers 181.5 ps
    PASS handoff_sdc: renderer_func_slow.sdc: 242 port slacks compared with the sign-off's, largest difference -0.06 ps (limit 1.0)
    PASS handoff_sdc: renderer_func_fast.sdc: 242 port slacks compared with the sign-off's, largest difference -0.07 ps (limit 1.0)
    PASS handoff_sdc: renderer_shift_slow.sdc: 242 port slacks compared with the sign-off's, largest difference +0.13 ps (limit 1.0)
    PASS handoff_sdc: renderer_shift_fast.sdc: 242 port slacks compared with the sign-off's, largest difference -0.03 ps (limit 1.0)
    PASS handoff_liberty: renderer_func_slow.lib: ... worst out_data[23] hold -0.06 ps (limit 2.0)
    PASS handoff_liberty: renderer_func_fast.lib: ... worst out_tag[1] hold -0.07 ps (limit 2.0)
    PASS handoff_liberty: renderer_shift_slow.lib: ... worst in_data[8] setup +0.13 ps (limit 2.0)
    PASS handoff_liberty: renderer_shift_fast.lib: ... worst in_data[28] hold +0.03 ps (limit 2.0)
    PASS lef: 1.2 GHz grade equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers

Each corner's timing view is written in a session that reads only that
corner's libraries, from constraints without ``set_driving_cell``. The
whole ``make handoff`` of the eight parts was not run in this build, for
time; the seven released parts' GDS equal their release, so their views
are those of their releases' hand-offs.

Not run or open
---------------

Nothing is listed in ``signoff/pending``. IR drop and power rest on
typical-only SRAM views and are estimates. The caveats of the README's open
table stand, three of them new with the grade: its clock arrival rests on
its hook's choice of the west pad from a placement estimate, its output
registers stand about 64 um from their pins, and its input ports are its
worst setup paths after the input hold margin of its flow.
