release-1.4: six levels signed off from one clean build, the wide-memory derivative's release run
=================================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit fb83271 with the locked limits beside it, 116 minutes
on eight threads (a CI run of 20 minutes shared the machine for part of it).
The build ran A0's synthesis and flow to GDS, the ECO of B0 on A0's routed
layout, B0's synthesis for equiv, the grade's synthesis at 909 ps and flow
to GDS, the compact and the low-power derivatives to GDS with their hold
ECOs, the wide-memory derivative's sources (B0's RTL with the store of
``wide/``), synthesis and flow to GDS with its hold ECO, the sign-off command
on all six levels, every own check of all six, the flow's two stops and the
release-equality check of the five released parts. It exited 0.
``signoff run --release`` then ran on ``renderer_wide`` on the same build,
and ``make handoff`` wrote and checked the views of all six parts. The
wide-memory derivative's layout is the one of ``route-wide-02``, which this
build repeated exactly (the same sign-off figures to the last digit).

.. image:: route-wide-02.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the
wide-memory derivative's figures to ``runs/signoff.csv`` for the first time
and left the rows of the other five as they were, so their figures are
within 2% of their release (they are equal) and their release runs stand.
The GDS of the five released parts equal their release on every layer::

    PASS release_gds: A0 equals release 1.1: top cell, die, macros and all 42 layers (44 s)
    PASS release_gds: B0 equals release 1.1: top cell, die, macros and all 42 layers (44 s)
    PASS release_gds: grade equals release 1.1: top cell, die, macros and all 42 layers (44 s)
    PASS release_gds: compact equals release 1.2: top cell, die, macros and all 42 layers (38 s)
    PASS release_gds: low-power equals release 1.3: top cell, die, macros and all 42 layers (41 s)
    FAIL release_gds: A0 differs from release 1.1 on 1 of 42 layers: 30/0 M3 drawing (digest) (42 s)

The last line is the bad case, A0's GDS with one M3 shape moved by 1 nm,
which must fail and name M3 alone. The low-power derivative is held to the
digests of release 1.3's GDS (``release/1.3``), written in this work from
that release's clean build.

Release run
-----------

``signoff run signoff/renderer_wide.toml --release`` on the same build, with
the derivative's recorded figures beside it and its own output folder, in
19 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open under the release bars. Its ``rtl`` check notes that it is
not a full proof: 171 of 34,540 compare points (the lanes' level-1 product
terms) rest on 20,000 random cycles; ``make equiv-wide`` proves them all.

The records of the other five levels did not change, so their release runs
were not repeated.

Figures of the wide-memory derivative
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide-memory derivative (1,000 ps)
     - A0 (this build)
   * - Die, core
     - A0's: 275.616 x 173.88 um (47,924 um2), 271.296 x 169.56 um
     - 275.616 x 173.88 um (47,924 um2), 271.296 x 169.56 um
   * - Macros
     - 7 + 6 ``fakeram7_128x64``, 4 ``fakeram7_256x256``
     - 7 + 6 ``fakeram7_128x64``, 8 ``fakeram_256x128``
   * - Starting utilization (own check)
     - 53.91%
     - 53.93%
   * - LEF (own check)
     - equal to A0's: outline, 127 pins with 225 shapes, obstructions on 15 layers
     - reference
   * - Setup slack func SS / TT / FF (ps)
     - +62.0 / +245.3 / +326.9
     - +72.8 / +270.5 / +315.7
   * - Hold slack func SS / TT / FF (ps)
     - +36.5 / +23.4 / +11.7
     - +38.9 / +23.1 / +10.1
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.625, +11.7
     - +5.631, +10.1
   * - Mean clock arrival at the registers, func SS / FF (sign-off, ps)
     - 281.0 / 180.6 (+0.4, +1.9 against A0)
     - 280.6 / 178.7
   * - Mean clock arrival against A0's, func SS / FF (own check, same run)
     - -0.20 / +1.44 (shift -0.47 / +1.33)
     - reference
   * - Insertion, skew SS; FF (own check, ps)
     - 316.1, 51.2; 208.2, 42.6
     - 311.3, 51.9; 200.6, 38.7
   * - Clock slew at the registers' clock pins, TT (ps)
     - 47.0
     - 37.7
   * - Port skew (ps)
     - 8.5
     - 8.7
   * - Static IR drop VDD / VSS (estimates)
     - 0.99% / 1.16%
     - 0.97% / 1.11%
   * - Power on the workload (mW, estimate; goal at most 126.0)
     - 122.15
     - 133.06
   * - SLVT share, spares (share, farthest flop)
     - 8.01%, 2.04%, 20.3 um
     - 9.08%, 2.07%, 17.1 um
   * - Standard cells at synthesis, placed; standard-cell area
     - 55,132, 62,141; 9,489 um2
     - 54,896, 61,437; 9,352 um2
   * - Coverage lines / branches, mutants all / control
     - 100% / 98.7%, 27 of 30 / 100%
     - 100% / 98.6%, 28 of 30 / 100%
   * - DRC, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0

Power by group, from the sign-off's power per instance on each final
layout (mW, estimates on the SRAM model, which charges a macro's clock pin
on every edge whatever its enable). Each cell is put in one group by its
instance name and master:

.. list-table::
   :header-rows: 1

   * - Group
     - A0
     - Wide-memory derivative
     - What limits it
   * - Line banks (7)
     - 19.97
     - 19.97
     - unchanged
   * - Delay store (A0 8, derivative 4)
     - 22.66
     - 11.58
     - the four macros' clock-pin energy on every edge
   * - Pyramid banks (6)
     - 17.01
     - 17.01
     - unchanged
   * - Registers
     - 15.41
     - 15.47
     - 125 more flops, most of them the wider write word
   * - Combinational cells
     - 8.34
     - 8.30
     - the datapath, unchanged
   * - Clock buffers, gates and mux
     - 6.17
     - 6.33
     - the tree to 11,040 registers
   * - Specification's macro powers, added
     - 43.50
     - 43.50
     - fixed by the specification (4 x 6.0 and 13 x 1.5 mW)
   * - Total
     - 133.06
     - 122.15
     -

The delay store's macros take 11.08 mW less than the eight 256x128's,
close to the plan's estimate of about 11.3 mW (clock pins and leakage).

The derivative's ports are B0's cycle for cycle. The locked bench with B0's
patch shows it on the derivative's RTL and netlist, in its own sign-off
run:

* Latency of exactly 4,505 cycles: ``FIGURE latency_line_times 35.1953`` of
  run ``workload`` (35.1953 x 128 cycles).
* ``in_ready`` rising 4,505 edges after the edge that takes a swath's tag-2
  beat, checked to the edge by the bench's drain check in ``workload``,
  ``config``, ``malformed``, ``lengths``, ``resets``, ``saturation``,
  ``b0_credits`` and ``b0_flag``.
* B0's credit window (stall at fewer than two credits): run ``b0_credits``,
  with ``in_ready`` checked against the bench's own credit count in every
  cycle.

The sign-off's mutant draw caught 27 of 30; the three survivors are B0's
(design review V-2 and B0-2), none in the store. The store's own mutants are
in ``store-wide-01``. The ``rtl`` check rests 171 of 34,540 compare points
(the lanes' level-1 product terms) on 20,000 random cycles; the equivalence
of the final netlist with the derivative's RTL (``make equiv-wide``) proves
them all.

Worst paths of the wide-memory derivative
-----------------------------------------

The five worst setup paths at SS and hold paths at FF in each mode, from the
sign-off's reports. Cells counts the cells on the data path.

.. list-table:: func, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``u_line_bank_ring.g_bank[6].u_bank.u_sram`` (``rd_out[32]``)
     - ``u_line_bank_ring.pair_side2[49]``
     - +62.0
     - 20
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[18]``
     - ``u_diffusion_along.g_lane[1].u_lane.side2_low[16]``
     - +62.5
     - 24
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[16]``
     - +64.5
     - 22
   * - ``u_diffusion_across.g_lane[0].u_lane.taps[14]``
     - ``u_diffusion_across.g_lane[0].u_lane.side1_high[15]``
     - +66.7
     - 26
   * - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[15]``
     - +66.7
     - 23

A line-bank read and the diffusion filters' adder trees limit setup, as in
A0. The store's own paths are far from it: its worst read (bank 2
``rd_out`` into ``eval_resist``) has +244.8 ps and its write word +309.6 ps
(``route-wide-02``).

.. list-table:: func and shift, hold at FF (the same five in both modes)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``g_lane[0].u_lane.level1_lower_part[0]``
     - ``g_lane[1].u_lane.level1_upper_part[1]``
     - +11.7
     - 1
   * - ``u_delay_store.g_bank[1].u_bank.read_hold[72]``
     - ``u_delay_store.g_bank[1].u_bank.read_hold[60]``
     - +11.8
     - 1
   * - ``u_delay_store.g_bank[1].u_bank.read_hold[234]``
     - ``u_delay_store.g_bank[1].u_bank.read_hold[238]``
     - +11.8
     - 1
   * - ``spare_31_flop_1``
     - ``g_lane[2].u_lane.level2_upper_part[2]``
     - +12.0
     - 1
   * - ``u_delay_store.g_bank[1].u_bank.read_hold[154]``
     - ``u_delay_store.g_bank[1].u_bank.read_hold[150]``
     - +12.2
     - 1

All five are scan links, from a flop's ``QN`` straight into the next flop's
``SI``, just above the flow's margin of 11 ps. Hold into the store's macros
at FF is +18.1 ps or more (``wd_in`` of bank 3, ``route-wide-02``).

.. list-table:: shift, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells
   * - ``rst_n`` (port)
     - ``u_stream_input.in_ready``
     - +5.625
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[25]``
     - +5.649
     - 7
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[0]``
     - +5.653
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_tag[0]``
     - +5.655
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[11]``
     - +5.657
     - 6

In shift mode the input budget of 4 ns on ``rst_n`` limits these paths into
the synchronous clears, against the 10 ns scan clock.

Own checks
----------

Every own check of the six levels passed in the same build. The wide-memory
derivative's::

    PASS utilization: 53.91% (8756 um2 of cells with 0 spares, 179 um2 of spares to come, 15867 um2 of macros, core 46001 um2; ...)
    PASS spares: 134 groups, 2.04% of 9489 um2 (1.9 to 2.3), flop reach 20.3 um, kept-net reach 0.7 um over 1 drivers (max 30)
    PASS slvt: 8.01% SLVT (4975 of 62141 cells; max 25%)
    PASS scan shift: 1024 bits through 16 chains of up to 690 flops, 754 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    PASS clock tree func slow: insertion 316.1 ps (max 350), skew 51.2 ps (max 80) over 11057 clock pins, ...
    PASS clock arrival func slow: wide 279.75 ps, A0 279.95 ps, difference -0.20 ps (max 5) over 11040 registers of core_clk
    PASS clock tree func fast: insertion 208.2 ps (max 350), skew 42.6 ps (max 80) over 11057 clock pins, ...
    PASS clock arrival func fast: wide 179.25 ps, A0 177.81 ps, difference +1.44 ps (max 5) over 11040 registers of core_clk
    PASS lef: wide-memory equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers (...)
    PASS macros delay_store: 4 of 4
    PASS store clock pins: 9 of 17 macro clock pins east of x = 137.81 um
    FAIL store clock pins: 8 of 17 macro clock pins east of x = 137.81 um u_delay_store.g_bank\[0\].u_bank.u_sram at x = 134.06 um is west of the centre line
    PASS store bench: seed=1 cycles=444196 swaths=11/23 ... wraps=1 resets=12 phases=3/2/3/3 ...
    PASS store bench fails on the wrong quarter select: cycle 17328: eval_resist differs: B0 a78f8d606e0e5bd1, derivative f2f6acb0cf06cf3a

The ``FAIL`` line is the floorplan check's bad case, bank 0 moved 4.05 um
west, which must fail. The clock-arrival check failed on a reference 6 ps
off as it must, the store's 22 mutants were each caught, and the final
netlist is proved equal to the derivative's RTL. The low-power derivative's
proof against the B0 RTL ran in its three parts, and all four were proved
equivalent. The work-area stops and the route stop acted::

    Error: the netlist in work area .../build/guard/a0 is not the one of renderer (.../build/synth/renderer.v)
    Error: work area .../build/guard/grade belongs to renderer_1g1 .../build/1g1/synth/renderer.v, not to renderer .../build/synth/renderer.v
    Error: global routing ends with '8' gcell edges over capacity, so detailed routing does not start

Hand-off
--------

``make handoff HANDOFF_THREADS=3``, after the sign-off in the same clone,
wrote the views of all six parts into ``build/handoff/a0``, ``b0``, ``1g1``,
``compact``, ``lp`` and ``wide`` in 72 minutes (part of it beside the
derivative's release run and a CI run), and checked each SDC (limit 1 ps)
and each Liberty view (limit 2 ps) of every mode and corner against the
part's sign-off run. All 48 checks passed; the largest difference of each
part:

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
   * - Low-power derivative
     - -0.15 (shift slow)
     - +0.15 (shift slow, ``in_data[27]`` setup)
   * - Wide-memory derivative
     - +0.12 (func slow)
     - +0.12 (func slow, ``in_data[43]`` hold)

The wide-memory derivative's files hold the clock at 303.2 ps late and
258.9 ps early at the slow corner and 194.7 ps and 166.5 ps at the fast one
(``core_clk``). Its views were made with its own constraints and its flow
settings, which name the 256x256 macro's LEF and Liberty. The XOR of B0
against A0 passed (no change under M1).

Not run or open
---------------

No check is open. IR drop and power rest on typical-only SRAM views and are
estimates. The wide-memory derivative meets A0's clock arrival through its
hook after the tree (design review WD-6); a change in its placement gives
the builder another tree, which must be checked again. Its bank 0 clock pin
stands 0.30 um east of the centre line (WD-4). Four distinct changes of the
new store survive both testbenches and are read, not proved, to be
unobservable (``store-wide-01``).
