release-1.3: five levels signed off from one clean build, the low-power derivative's release run
================================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit ca28a27 with the locked limits beside it, 94
minutes on eight cores. The build ran A0's synthesis and flow to GDS, the ECO
of B0 on A0's routed layout, B0's synthesis for equiv, the grade's synthesis
at 909 ps and flow to GDS, the compact derivative's synthesis and flow to GDS
with its hold ECO, the low-power derivative's sources (B0's RTL with the
patch of ``lp/``), synthesis and flow to GDS with its hold ECO, the sign-off
command on all five levels, every own check of all five, the flow's two
stops and the release-equality check of the four released parts. It exited
0. ``signoff run --release`` then ran on ``renderer_lp`` on the same
build, and ``make handoff`` wrote and checked the views of all five parts.
The low-power derivative's layout is the one of ``route-lp-01``, which this
build repeated exactly (the same final DEF), and A0's final DEF equals
release 1.2's.

.. image:: route-lp-01.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the
low-power derivative's figures to ``runs/signoff.csv`` for the first time
and left the rows of the other four as they were, so their figures are
within 2% of their release (they are equal) and their release runs stand.
The GDS of the four released parts equal their release on every layer::

    PASS release_gds: A0 equals release 1.1: top cell, die, macros and all 42 layers (42 s)
    PASS release_gds: B0 equals release 1.1: top cell, die, macros and all 42 layers (43 s)
    PASS release_gds: grade equals release 1.1: top cell, die, macros and all 42 layers (41 s)
    PASS release_gds: compact equals release 1.2: top cell, die, macros and all 42 layers (34 s)
    FAIL release_gds: A0 differs from release 1.1 on 1 of 42 layers: 30/0 M3 drawing (digest) (43 s)

The last line is the bad case, A0's GDS with one M3 shape moved by 1 nm,
which must fail and name M3 alone. This also shows that the floorplan procs
that every part's outline and floorplan scripts now share left the released
parts' layouts unchanged.

Release run
-----------

``signoff run signoff/renderer_lp.toml --release`` on the same build, with
the derivative's recorded figures beside it, in 16 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open under the release bars. Its ``rtl`` check notes that it is
not a full proof: 171 of 34,220 compare points (the lanes' level-1 product
terms) rest on 20,000 random cycles; the equivalence of the final netlist
with the derivative's RTL (``make equiv-lp``) proves them all.

The records of A0, B0, the grade and the compact derivative did not change,
so their release runs were not repeated.

Figures of the low-power derivative
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power derivative (1,000 ps)
     - A0 (this build)
   * - Die, core
     - A0's: 275.616 x 173.88 um (47,924 um2), 271.296 x 169.56 um
     - 275.616 x 173.88 um (47,924 um2), 271.296 x 169.56 um
   * - Starting utilization (own check)
     - 53.98%
     - 53.93%
   * - LEF (own check)
     - equal to A0's: outline, 127 pins with 225 shapes, obstructions on 15 layers
     - reference
   * - Setup slack func SS / TT / FF (ps)
     - +59.8 / +250.1 / +309.9
     - +72.8 / +270.5 / +315.7
   * - Hold slack func SS / TT / FF (ps)
     - +41.5 / +23.9 / +10.0
     - +38.9 / +23.1 / +10.1
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.608, +10.0
     - +5.631, +10.1
   * - Mean clock arrival at the registers, func SS / FF (sign-off, ps)
     - 281.6 / 180.2 (+1.0, +1.5 against A0)
     - 280.6 / 178.7
   * - Mean clock arrival against A0's, func SS / FF (own check, same run)
     - +0.53 / +1.19 (shift +0.29 / +1.10)
     - reference
   * - Insertion, skew SS; FF (own check, ps)
     - 322.3, 73.3; 207.0, 46.4
     - 311.3, 51.9; 200.6, 38.7
   * - Clock slew at the registers' clock pins, TT (ps)
     - 29.9
     - 37.7
   * - Port skew (ps)
     - 17.4
     - 8.7
   * - Static IR drop VDD / VSS (estimates)
     - 0.97% / 1.05%
     - 0.97% / 1.11%
   * - Power on the workload (mW, estimate; goal at most 106.0)
     - 99.08
     - 133.06
   * - SLVT share, spares (share, farthest flop)
     - 7.67%, 2.05%, 16.6 um
     - 9.08%, 2.07%, 17.1 um
   * - Clock gates (test enable on ``scan_en``, own check)
     - 41 (14 on macros)
     - 3
   * - Standard cells at synthesis, placed; standard-cell area
     - 55,003, 61,743; 9,424 um2
     - 54,896, 61,437; 9,352 um2
   * - Coverage lines / branches, mutants all / control
     - 100% / 97.3%, 27 of 30 / 100%
     - 100% / 98.6%, 28 of 30 / 100%
   * - DRC, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0

Power by group, from the sign-off's power per instance on each final
layout (mW, estimates on the SRAM model, which charges a macro's clock pin
on every edge whatever its enable):

.. list-table::
   :header-rows: 1

   * - Group
     - A0
     - Low-power derivative
     - What limits it
   * - Line banks (7)
     - 19.98
     - 19.99
     - read in 99.3% of cycles, so left ungated
   * - Delay store (8)
     - 22.66
     - 3.50
     - clock-pin energy in the 10.7 to 11.9% of cycles with an access
   * - Pyramid banks (6)
     - 17.01
     - 4.92
     - clock-pin energy in the 10 to 56% of cycles with an access
   * - Registers
     - 15.41
     - 13.25
     - the lanes' and filters' registers, which load every cycle
   * - Combinational cells
     - 8.30
     - 8.19
     - the datapath, unchanged
   * - Clock buffers and gates
     - 6.20
     - 5.73
     - the tree to the registers that load every cycle, and the 38 new gates
   * - Specification's macro powers, added
     - 43.50
     - 43.50
     - fixed by the specification
   * - Total
     - 133.06
     - 99.08
     -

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

Of the mutants that the sign-off drew in the clock gates, one kept the
configuration gate open (``|config_write`` stuck at 1), which changes no
port, and the sign-off proved it equivalent; the others (a read-hold gate's
enable stuck at 0, a pyramid macro's gated clock stuck at 1) were caught.
The three survivors are those of B0 (design review V-2 and B0-2).

Worst paths of the low-power derivative
---------------------------------------

The five worst setup paths at SS and hold paths at FF in each mode, from the
sign-off's reports. Cells counts the cells on the data path.

.. list-table:: func, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``u_diffusion_across.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_across.g_lane[0].u_lane.side1_low[14]``
     - +59.8
     - 25
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[15]``
     - +60.2
     - 21
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[16]``
     - +60.3
     - 21
   * - ``u_line_bank_ring.pair_center[32]``
     - ``u_diffusion_along.g_lane[2].u_lane.center_high[19]``
     - +61.0
     - 26
   * - ``u_diffusion_along.g_lane[2].u_lane.taps[17]``
     - ``u_diffusion_along.g_lane[2].u_lane.side2_low[19]``
     - +61.4
     - 27

All five are limited by full-adder ripple in the diffusion filters: the
pre-add of a tap pair and its first coefficient product, as in A0. Their
capture clocks arrive 47 to 61 ps before their launch clocks (``route-lp-01``),
against 42 ps on A0's worst path, which is most of the 13 ps lost against
A0. The worst line-bank read (bank 3 ``rd_out`` into the tap-pair registers)
has +62.8 ps, so the line banks, which stay ungated, do not limit the
derivative.

.. list-table:: func and shift, hold at FF (the same five in both modes)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``u_config_registers.loading_weights[12]``
     - ``u_stream_input.config_value[6]``
     - +10.0
     - 1
   * - ``u_delay_store.g_bank[2].u_bank.read_fresh[6]``
     - ``u_delay_store.g_bank[1].u_bank.read_hold[74]``
     - +10.7
     - 1
   * - ``u_delay_store.g_bank[2].u_bank.read_fresh[5]``
     - ``u_delay_store.g_bank[2].u_bank.read_hold[14]``
     - +11.0
     - 1
   * - ``u_pyramid_engine.u_cascade.level3_counts[29]``
     - ``u_pyramid_engine.u_coarse_rows.row[0][0]``
     - +11.0
     - 1
   * - ``u_pyramid_engine.u_window3.g_ahead.top_next[57]``
     - ``u_pyramid_engine.u_window3.top_word[3]``
     - +11.0
     - 1

All five are scan links, from a flop's ``QN`` straight into the next flop's
``SI``, and both modes' reports list them. The first is the worst endpoint
that the hold ECO left, at 11.0 ps by its own extraction; the others lie
just above the flow's margin, so the repair left them without buffers. The
flow's margin is what limits them. Two of them end on read-hold registers
behind a gate.

.. list-table:: shift, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[17]``
     - +5.608
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[21]``
     - +5.608
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[20]``
     - +5.608
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[14]``
     - +5.608
     - 6
   * - ``rst_n`` (port)
     - ``u_stream_output.out_data[10]``
     - +5.608
     - 6

In shift mode the input budget of 4 ns on ``rst_n`` limits these paths into
the output registers' synchronous clear, against the 10 ns scan clock.

Own checks
----------

Every own check of the five levels passed in the same build, and the one
open item printed its row. The low-power derivative's::

    PASS utilization: 53.98% (8724 um2 of cells with 0 spares, 178 um2 of spares to come, 15931 um2 of macros, core 46001 um2; 54.19% with taps; 54.0 +- 1.0)
    PASS spares: 134 groups, 2.05% of 9424 um2 (1.9 to 2.3), flop reach 16.6 um, kept-net reach 2.0 um over 1 drivers (max 30)
    PASS slvt: 7.67% SLVT (4737 of 61743 cells; max 25%)
    PASS scan shift: 1036 bits through 16 chains of up to 683 flops, 747 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    PASS gate test enable: 41 clock gates in 6_final.v, every SE on scan_en (at most 13 buffers and inverters between)
    FAIL gate test enable: u_delay_store.g_bank[3].u_bank.u_macro_gate.u_icg SE is tied low (1'b0)
    PASS clock tree func slow: insertion 322.3 ps (max 350), skew 73.3 ps (max 80) over 10937 clock pins, ...
    PASS clock arrival func slow: lp 280.48 ps, A0 279.95 ps, difference +0.53 ps (max 5) over 10916 registers of core_clk
    PASS clock tree func fast: insertion 207.0 ps (max 350), skew 46.4 ps (max 80) over 10937 clock pins, ...
    PASS clock arrival func fast: lp 179.00 ps, A0 177.81 ps, difference +1.19 ps (max 5) over 10916 registers of core_clk
    PASS lef: low-power equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers (...)
    OPEN equiv-lp-b0  the equivalence check compares the 14 gated macro clock pins ...

The ``FAIL`` line is the bad case, the derivative's netlist with bank 3's
macro gate tied low, which must fail and name that gate alone. The shift
mode's tree gave 321.1 ps and 73.3 ps at SS and 206.2 ps and 46.4 ps at FF,
with the mean arrival +0.29 ps and +1.10 ps from A0's. A0's floorplan check
passed on the derivative's floorplan and placement, the clock-arrival check
failed on a reference 6 ps off as it must, and the final netlist is proved
equal to the derivative's RTL. The proof of the derivative's RTL against the
B0 RTL ended not equivalent at the 14 gated macro clock pins, as listed in
``signoff/pending``, so it is open (design review LP-9). The work-area stops
and the route stop acted::

    Error: the netlist in work area .../build/guard/a0 is not the one of renderer (.../build/synth/renderer.v)
    Error: work area .../build/guard/grade belongs to renderer_1g1 .../build/1g1/synth/renderer.v, not to renderer .../build/synth/renderer.v
    Error: global routing ends with '8' gcell edges over capacity, so detailed routing does not start

Hand-off
--------

``make handoff HANDOFF_THREADS=3`` wrote the views of all five parts into
``build/handoff/a0``, ``b0``, ``1g1``, ``compact`` and ``lp`` in 45 minutes,
and checked each SDC (limit 1 ps) and each Liberty view (limit 2 ps) of
every mode and corner against the part's sign-off run. A first try with
``make -j 3 handoff`` stopped: B0's spare map needs A0's, which another job
was still writing, and two jobs checked A0's synthesis stamp at once. A0's
views and checks from that try were complete and kept; the second run made
the other four. All 40 checks passed; the largest difference of each part:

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

The low-power derivative's files hold the clock at 304.3 ps late and
258.8 ps early at the slow corner and 193.3 ps and 167.0 ps at the fast one
(``core_clk``). The XOR of B0 against A0 passed (no change under M1), and
the derivative's LEF, as the check above shows, equals A0's.

Not run or open
---------------

The proof of the low-power derivative's RTL against the B0 RTL is open: the
equivalence check compares the gated macro clock pins as box pins, gave no
answer with the macros as logic, and pairs no register behind the gates
that sit behind the pyramid gate; the derivative's RTL rests on the twelve
B0 bench runs. IR drop and power rest on typical-only SRAM views and are
estimates; on a compiled SRAM, whose standby energy is smaller, the
derivative's macro saving is smaller. The derivative's hold margin at FF is
10.0 ps (the flow repairs to 11 ps), its skew 73.3 ps of 80, and five of
its macro gates' clock pins see 111 to 119 ps of slew at SS (design review
LP-10). The Liberty views are fitted to the block's flat timing by the
sign-off's timer, so their check shows mainly that this timer agrees with
the sign-off.
