release-1.5: seven levels signed off from one clean build, respin B1's release run
==================================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit 8242842 with the locked limits beside it, 160
minutes on eight threads (B1's release run of the sign-off, then B1's
hand-off, shared the machine for part of it). The build ran A0's synthesis
and flow to GDS, the ECO of B0 on A0's routed layout, B0's synthesis, the
ECO of B1 on B0's routed layout (trial, edit and final stages), B1's
synthesis, the grade to GDS at 909 ps, the compact, low-power and
wide-memory derivatives to GDS with their hold ECOs, the sign-off command
on all seven levels, every own check of all seven, the flow's two stops and
the release-equality check of the six released parts. It exited 0.
``signoff run --release`` ran on ``renderer_b1`` in the same build, and
``make handoff-b1`` wrote and checked B1's views there. B1's layout is the
one of ``eco-b1-01``, which this build repeated exactly (the same spares,
the same 85 rerouted nets and the same sign-off figures to the last digit).

.. image:: eco-b1-01.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS renderer_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared and passed on each level. ``record`` wrote the
figures of all seven levels to ``runs/signoff.csv``, and the file came out
byte-identical to the committed one, so every level's figures equal its
recorded ones: the six released parts' those of their release, and B1's
those of its first whole sign-off (``eco-b1-01``). The release runs of the
six stand. The GDS of the six released parts equal their release on every
layer::

    PASS release_gds: A0 equals release 1.1: top cell, die, macros and all 42 layers (40 s)
    PASS release_gds: B0 equals release 1.1: top cell, die, macros and all 42 layers (40 s)
    PASS release_gds: grade equals release 1.1: top cell, die, macros and all 42 layers (41 s)
    PASS release_gds: compact equals release 1.2: top cell, die, macros and all 42 layers (33 s)
    PASS release_gds: low-power equals release 1.3: top cell, die, macros and all 42 layers (40 s)
    PASS release_gds: wide-memory equals release 1.4: top cell, die, macros and all 42 layers (41 s)
    FAIL release_gds: A0 differs from release 1.1 on 1 of 42 layers: 30/0 M3 drawing (digest) (40 s)

The last line is the bad case, A0's GDS with one M3 shape moved by 1 nm,
which must fail and name M3 alone. The wide-memory derivative is held to
the digests of release 1.4's GDS (``release/1.4``), written in this work
from that release's clean build.

Release run
-----------

``signoff run signoff/renderer_b1.toml --release`` on the same build, with
its own output folder, in 32 minutes beside the rest of the build::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open under the release bars. Its ``rtl`` check notes that 160 of
34,256 compare points (the lanes' level-1 terms) rest on 20,000 random
cycles; ``make equiv-b1`` proves the netlist equal to the B1 RTL. The
records of the other six levels did not change, so their release runs were
not repeated.

Figures of respin B1
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B1
     - B0 (this build)
   * - Frozen against B0's final DEF
     - 0 cells added, removed, resized or moved; 88 nets rerouted
     - against A0's: 0 of each; 28 nets rerouted
   * - Setup slack func SS / TT / FF (ps)
     - +72.8 / +269.6 / +315.6
     - +72.8 / +269.6 / +315.2
   * - Hold slack func SS / TT / FF (ps)
     - +37.4 / +22.7 / +10.1
     - +39.0 / +23.2 / +10.1
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.630, +10.1
     - +5.627, +10.1
   * - Mean clock arrival at the registers, func SS / FF (ps)
     - 280.7 / 178.7
     - 280.6 / 178.7
   * - Port skew (ps), clock slew at the registers (TT, ps)
     - 8.6, 37.7
     - 8.7, 37.7
   * - Static IR drop (estimate)
     - 1.11%
     - 1.11%
   * - Power on the workload (mW, estimate)
     - 133.06
     - 133.06
   * - Standard cells at synthesis of its RTL, placed; cell area
     - 54,802, 61,437; 9,352 um2
     - 54,946, 61,437; 9,352 um2
   * - Coverage lines / branches, mutants all / control
     - 100% / 98.7%, 28 of 30 / 100%
     - 100% / 98.6%, 27 of 30 / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0

B1's synthesis has 144 fewer cells than B0's, although its RTL adds the
count. The RTL differs only in ``stream_output``, which gains 54 cells with
the count's nine registers, and the other 198 fewer cells lie in units
whose RTL and registers are the same in both, so they come from the
synthesis mapping unchanged logic differently, not from the change itself.
Cells by unit in this build's two syntheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - B0
     - B1
     - B1 - B0
   * - ``u_stream_output`` (the count)
     - 1,016
     - 1,070
     - +54
   * - ``u_diffusion_across``
     - 7,862
     - 7,757
     - -105
   * - Lane evaluators (``g_lane[0]`` to ``g_lane[3]``)
     - 10,549
     - 10,506
     - -43
   * - Top level
     - 1,415
     - 1,372
     - -43
   * - ``u_diffusion_along``
     - 8,675
     - 8,661
     - -14
   * - Other units
     - 25,429
     - 25,436
     - +7
   * - Whole design
     - 54,946
     - 54,802
     - -144

Both keep the same 10,648 registers with the same polarity and remove the
same 136, and B1 adds only the count's nine. In the unchanged units B1 has
155 fewer INVx1 and 125 fewer NOR2x1 cells among others, and 262 fewer LVT
cells against 51 more SLVT. The same RTL has given the same count in every
recorded build (B0's 54,946 since ``release-1.0``), but no run shows why
the mapping of the unchanged units moves. The layout is B0's, so B1's
placed count is B0's. The count's paths, from ``make eco-b1-timing`` in
this build (the router's extraction, ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``any_clip`` to ``count_step`` (1 end)
     - +364.9
     - +98.6
   * - ``count_step`` to the count (8 ends)
     - +400.0
     - +81.0
   * - The count loop (8 ends)
     - +189.3
     - +59.0
   * - The count to the buffer entries (64 ends)
     - +344.2
     - +119.3
   * - Write data of status bit 22, the worst of the eight (B0: +203.5, +158.3)
     - +201.8
     - +189.3
   * - Whole design (B0: +66.6, +10.7)
     - +66.6
     - +10.7

These equal the figures of ``eco-b1-01``. No slew, capacitance or fanout
limit is broken at either corner.

Worst paths of respin B1
------------------------

The five worst setup paths at SS and hold paths at FF in each mode, from the
sign-off's timing reports (slack in ps, cell levels between the start and
the end):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Start
     - End
     - Slack
     - Levels
   * - func, setup SS
     - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_low[15]``
     - +72.8
     - 22
   * - func, setup SS
     - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_low[16]``
     - +77.6
     - 23
   * - func, setup SS
     - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_low[20]``
     - +85.1
     - 23
   * - func, setup SS
     - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[15]``
     - +88.6
     - 23
   * - func, setup SS
     - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[14]``
     - +88.9
     - 22
   * - func, hold FF
     - ``u_delay_store.g_bank[3].u_bank.read_hold[67]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[1]``
     - +10.1
     - 1
   * - func, hold FF
     - ``u_line_bank_ring.g_bank[2].u_bank.read_hold[2]``
     - ``u_line_bank_ring.g_bank[5].u_bank.read_hold[32]``
     - +11.4
     - 1
   * - func, hold FF
     - ``u_delay_store.g_bank[3].u_bank.read_hold[102]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[38]``
     - +11.7
     - 1
   * - func, hold FF
     - ``spare_121_flop_0``
     - ``u_diffusion_along.g_lane[1].u_lane.result[7]``
     - +11.9
     - 1
   * - func, hold FF
     - ``spare_85_flop_0``
     - ``spare_85_flop_1``
     - +11.9
     - 1
   * - shift, setup SS
     - ``out_ready``
     - ``u_stream_output.out_data[15]``
     - +5,630.2
     - 8
   * - shift, setup SS
     - ``out_ready``
     - ``u_stream_output.out_data[24]``
     - +5,630.8
     - 8
   * - shift, setup SS
     - ``out_ready``
     - ``u_stream_output.out_data[31]``
     - +5,630.9
     - 8
   * - shift, setup SS
     - ``out_ready``
     - ``u_stream_output.out_data[29]``
     - +5,631.0
     - 8
   * - shift, setup SS
     - ``out_ready``
     - ``u_stream_output.out_data[28]``
     - +5,631.0
     - 8
   * - shift, hold FF
     - ``u_delay_store.g_bank[3].u_bank.read_hold[67]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[1]``
     - +10.1
     - 1
   * - shift, hold FF
     - ``u_line_bank_ring.g_bank[2].u_bank.read_hold[2]``
     - ``u_line_bank_ring.g_bank[5].u_bank.read_hold[32]``
     - +11.4
     - 1
   * - shift, hold FF
     - ``u_delay_store.g_bank[3].u_bank.read_hold[102]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[38]``
     - +11.7
     - 1
   * - shift, hold FF
     - ``spare_121_flop_0``
     - ``u_diffusion_along.g_lane[1].u_lane.result[7]``
     - +11.9
     - 1
   * - shift, hold FF
     - ``u_delay_store.g_bank[3].u_bank.read_hold[104]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[49]``
     - +11.9
     - 1

They are B0's paths: the along-scan filter's pre-add and first product in
lane 1 and the level-3 weight product of lane 0 at SS, and scan links (a
flop's ``QN`` straight into the next flop's scan input) at FF. Register
names are given without the suffix that synthesis adds. No path of the count is among them; its worst is
the count loop above. In shift mode the output budget of 4 ns on
``out_ready`` limits the setup paths into the port registers.

Own checks
----------

Every own check of the seven levels passed in the same build (423 PASS
lines; the 16 FAIL lines are the bad cases, each of which must fail). B1's,
from ``make checks-b1``::

    PASS utilization: 53.93% (... 54.0 +- 1.0)
    PASS spares: 134 groups, 118 whole, 71 cells used by b0 and b1, 1.96% free of 9352 um2 (1.9 to 2.3),
      flop reach 17.1 um to a group with a free flop, kept-net reach 6.8 um over 6 drivers (max 30)
    PASS slvt: 9.08% SLVT (5578 of 61437 cells; max 25%)
    PASS clock tree func slow: insertion 311.3 ps (max 350), skew 51.9 ps (max 80) over 10936 clock pins
    PASS clock tree func fast: insertion 200.6 ps (max 350), skew 38.7 ps (max 80) over 10936 clock pins
    PASS scan shift: 1037 bits through 16 chains of up to 683 flops, 747 cycles
    PASS four-state reset (RTL and netlist): no unknown control output in 300 cycles after 4 reset edges
    PASS scan chains: the 9 flops of eco_b1_spares.csv are on A0's chains
    against b0: PASS xor: 25 layers from M1 up, 17 under M1; changed from M1 up: M2 ... (nothing under M1)
    against a0: PASS xor: 25 layers from M1 up, 17 under M1; changed from M1 up: M2 ... (nothing under M1)
    PASS B1 netlist on the count run: 112844 cycles in 25 s
    PASS B0 netlist differs from the B1 RTL: status beat 1536 at cycle 6055 has count 0, not 255
      (data 80000001, not bfc00001), in 2 s
    PASS random start: 48 runs from random registers (seeds 1 2 3 4)

In the same run ``make equiv-b1`` proved B1's netlist equivalent to the B1
RTL. Shift mode gives the same insertion and skew within 1 ps. The XOR's bad
case (B1's GDS with one NAND2x1 moved by 1 um) failed on the layers under
M1, as it must. The wide-memory derivative's checks now include the proofs
of its store's survivors::

    PASS store survivor capture_store_reset (boxed, free beats): equivalent as recorded, 5 s
    PASS store survivor access_used_either (boxed, free beats): equivalent as recorded, 86 s
    PASS store survivor select_quarter_reset (boxed, free beats): equivalent as recorded, 86 s
    PASS store survivor select_last_always (boxed, free beats): different as recorded, 1 s
    PASS store survivor fourth_quarter_any_beats (model, free beats): different as recorded, 475 s

and the store's 22 mutants with both compares, each as listed (8 caught by
the every-cycle compare alone). The work-area guard refused all three runs
and left every key as it was, and the route stop acted::

    PASS work-area guard: three runs refused, keys, stamps and level records unchanged
    PASS route stop: it stops on tools/grt_overflow.log

Hand-off
--------

``make handoff-b1`` in the same build, during the sign-off of the other
levels (15 minutes), wrote ``build/handoff/b1`` and checked it against this
build's sign-off of ``renderer_b1``::

    PASS spare map: 1206 spares, 10 used by B0 and 61 by B1, same spares and places as A0
    PASS handoff_sdc: renderer_func_slow.sdc: 224 port slacks compared with the sign-off's, largest difference -0.10 ps (limit 1.0)
    PASS handoff_sdc: renderer_func_fast.sdc: 242 port slacks compared with the sign-off's, largest difference +0.07 ps (limit 1.0)
    PASS handoff_sdc: renderer_shift_slow.sdc: 242 port slacks compared with the sign-off's, largest difference -0.05 ps (limit 1.0)
    PASS handoff_sdc: renderer_shift_fast.sdc: 242 port slacks compared with the sign-off's, largest difference +0.04 ps (limit 1.0)
    PASS handoff_liberty: renderer_func_slow.lib: worst out_data[12] hold -0.10 ps (limit 2.0)
    PASS handoff_liberty: renderer_func_fast.lib: worst in_data[39] hold +0.07 ps (limit 2.0)
    PASS handoff_liberty: renderer_shift_slow.lib: worst scan_in[0] setup +0.05 ps (limit 2.0)
    PASS handoff_liberty: renderer_shift_fast.lib: worst scan_out[12] hold -0.04 ps (limit 2.0)
    PASS lef: B1 equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers

B1's files hold ``core_clk`` at 301.8 ps late and 259.7 ps early at the
slow corner and 191.3 ps and 166.1 ps at the fast one (mean of the
registers 280.7 ps and 178.7 ps). The whole ``make handoff`` of the seven
parts was not run in this build, for time; the six released parts' GDS
equal their release, so their views are those of ``release-1.4``'s
hand-off, whose checks all passed.

Not run or open
---------------

Nothing is listed in ``signoff/pending``. IR drop and power rest on
typical-only SRAM views and are estimates. B0's difference from the B1 RTL
is shown by a run at the ports, since the equivalence tool gave no answer
on it (design review B1-5). One change of the wide store stays unproved
(``store-wide-01``). The ECO scripts' repair with spare inverter pairs and
their retry after an unreachable pin have still never run on a real edit.
The caveats of the README's open table stand.
