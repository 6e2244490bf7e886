route-lp-01: the low-power derivative from clock tree to GDS
============================================================

The placed layout of ``place-lp-01`` (both parts of the power patch) taken
through the clock tree, global and detailed routing, the final stage and the
hold ECO on the routed database, with the derivative's settings and its own
clock-tree hooks (``flow/clock_tree_pre_lp.tcl`` and
``flow/clock_tree_post_lp.tcl``). This is the layout that ``make gds-lp``
builds, with the flow's hold margin at 11 ps. Its whole sign-off passed 28
checks and failed only ``record``, which has no row for the new level until
a run with ``--record``. It gave +59.8 ps of setup at SS, +10.03 ps of hold
at FF and 99.08 mW on the workload, 25.5% under A0's 133.06 mW and under the
106.0 mW allowed. Global routing ends with no gcell edge over capacity, and
detailed routing and the sign-off's DRC with no violation.

.. image:: route-lp-01.png
   :width: 640

Clock tree
----------

The tree keeps A0's structure, rooted at the clock mux and split into the
west branch and the east trunk. What is new is the 14 macro gates. An ICGx1
can't drive a macro clock pin, so each gated macro keeps A0's BUFx8 pin
buffer as its last stage, with the gate in front of it.

Our first method took the gates off the clock before the tree, like the
ungated macros, and hung each one two stages above its macro's nearest
register leaf, straight on the tree's nets. The gates' wires of 40 to 90 um
then loaded trunk nets, five or six gates to a net. At the clock-tree stage
and the slow corner the registers' mean arrival came out at
310.3 ps against A0's 297.0 ps, the gated macros' clock pins spread from
269 to 343 ps against 274 to 296 ps for all of A0's macros, and the skew
reached 93.8 ps, over the specification's 80 ps. With the gates in RVT the
tree came out about 15 ps later than A0's (307.9 ps against 292.5 ps of mean
arrival), so the hook before the tree now swaps every clock gate to its SLVT
cell.

As built, the hook before the tree places each gate and its pin buffer at
the macro's clock pin and leaves the gate on the ungated core clock, so the
builder balances each gate, with its buffer and macro behind it, as one
sink. The hook after the tree then moves each gate one stage up, so that its
macro is clocked a stage ahead of the registers that drive it, as A0's
ungated macros are. The gates of one leaf net do not hang on that stage's
net itself. They hang on a BUFx12f copy of the stage's buffer, placed beside
it and fed from the same net, which drives the gates alone. The picture
shows the gates with their pin buffers and the nets from the copies to the
gates and from the gates to the macros.

.. image:: route-lp-01-gates.png
   :width: 640

The derivative's own clock-tree check (``make check-clock-tree-lp``)
measures the tree with A0's final layout in the same run. Both include the
macro clock pins.

.. list-table:: Clock tree, derivative against A0
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Registers' mean arrival (ps)
     - Against A0's mean
   * - func, SS
     - 322.3 (A0 311.3)
     - 73.3 (A0 51.9)
     - 280.48 (A0 279.95)
     - +0.53
   * - func, FF
     - 207.0 (A0 200.6)
     - 46.4 (A0 38.7)
     - 179.00 (A0 177.81)
     - +1.19
   * - shift, SS
     - 321.1 (A0 310.3)
     - 73.3 (A0 51.9)
     - 279.21 (A0 278.92)
     - +0.29
   * - shift, FF
     - 206.2 (A0 199.8)
     - 46.4 (A0 38.7)
     - 178.16 (A0 177.06)
     - +1.10

Insertion stays within 350 ps, skew within 80 ps, and the mean arrival
within 5 ps of A0's everywhere. The sign-off's timer reads the mean arrival
at 281.6 ps at SS and 180.2 ps at FF, against 280.6 ps and 178.7 ps for A0 in
``signoff-02``. The earliest pin at both corners is the clock pin of pyramid
bank ``density23_even``, which sets the skew. With the sign-off's extraction
at SS the gated macros' pins arrive at 250 to 287 ps (A0's same macros at
260 to 274 ps) and the line banks' at 272 to 286 ps (A0's at 266 to 275 ps).

The clock slew stays within the library's 320 ps at every pin of the tree,
and the sign-off's slew check of the register clock pins passed with 29.9 ps
at TT against its 60 ps. That check does not read the gates' own clock pins,
so we read the slew at every pin of the tree with OpenROAD on the sign-off's
extraction. The register, macro and tree buffer pins stay under 71 ps at SS,
but the clock pins of five macro gates are well above that. Delay-store
banks 5 to 7 have 106 to 115 ps at TT and 111 to 119 ps at SS, and the two ``density23`` banks
77 to 82 ps at TT. Each of the three BUFx12f copies drives four or five
gates, some of them far off (bank 7's gate is 151 um from its copy in x
plus y), and the slew comes from those wires. The gates' setup time on
their enables grows with it (58 ps at bank 5, against 42 ps at a register
gate with 24 ps of clock slew).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - First run, hold margin 10 ps
   * - Detailed placement (ideal clock)
     - +48.2
     - not timed
     - +48.2
   * - Clock tree
     - +21.1
     - +7.1
     - +21.1 / +5.9
   * - Global route, after repair
     - +50.0
     - +11.6
     - +47.3 / +10.5
   * - Final, extracted by the flow
     - +51.7
     - +10.0
     - not recorded
   * - Hold ECO, by its own extraction
     - not timed
     - +10.0 before, +11.0 after
     - not recorded
   * - Final after the ECO, extracted by the flow
     - +53.2
     - +10.0
     - +53.2 / +10.0
   * - Sign-off
     - +59.8
     - +10.03
     - +57.9 / +9.6

The first run repaired hold to the flow's 10 ps, and its sign-off read
+9.6 ps at FF, because the sign-off's extraction reads up to 0.4 ps less
hold than the flow's. The derivative's settings now repair hold to 11 ps
(``HOLD_SLACK_MARGIN = 11`` in ``flow/config_lp.mk``), and the flow was run
again from the start. The hold ECO then started from +10.0 ps (at the scan
input of ``read_hold[26]`` of delay-store bank 7) and added two buffers. After it the ECO's own extraction reads +11.0 ps, the
flow's final report +10.0 ps and the sign-off +10.03 ps. The sign-off's
margin over the 10 ps is 0.03 ps, so a later layout may need a flow margin
of 12 ps.

Global routing ends with no gcell edge over capacity on any layer, with
18.16% of the routing resource used. The fullest gcell, at (172.1, 80.9) um
in the middle strip below the delay store, is at 89% of what detailed
routing can fill.

Enable paths into the gates
---------------------------

The enables are timed against each gate's own clock, which arrives a stage
ahead of the registers that drive them. Worst slack at SS, from OpenROAD on
the sign-off's database and extraction:

.. list-table::
   :header-rows: 1

   * - Gates
     - Worst (ps)
     - Best (ps)
     - Worst gate
   * - Macro gates, delay store (8)
     - +212.1
     - +250.4
     - bank 5
   * - Macro gates, pyramid banks (6)
     - +300.6
     - +500.0
     - ``blur1``
   * - Read-hold gates, delay store (8)
     - +474.9
     - +559.8
     - bank 7
   * - Read-hold gates, pyramid banks (6)
     - +535.2
     - +655.7
     - ``blur23``
   * - Window gates (7)
     - +391.7
     - +535.8
     - ``u_window3.g_ahead.u_top_gate``
   * - Level-sum gates (3)
     - +305.3
     - +486.9
     - ``u_level2_gate``
   * - B0's gates (3)
     - +346.3
     - +512.2
     - ``u_config_gate`` (A0: +293.5)

The worst path runs from ``reset_delay`` through the delay store's access
decode to the gate of bank 5. The plan expected about +130 ps here.

::

    Startpoint: reset_delay$_DFF_P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_delay_store.g_bank[5].u_bank.u_macro_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock core_clk (rise edge)
     303.7  303.7   clock network delay (propagated)
       0.0  303.7 ^ reset_delay$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      95.4  399.2 ^ reset_delay$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      52.8  451.9 ^ rebuffer296/Y (BUFx6f_ASAP7_75t_R)
      48.4  500.3 v _3250_/Y (INVx2_ASAP7_75t_L)
      49.0  549.3 v u_delay_store._5883_/Y (OR3x1_ASAP7_75t_L)
      54.9  604.2 ^ rebuffer1489/Y (INVx2_ASAP7_75t_R)
      93.2  697.5 v rebuffer1491/Y (INVx2_ASAP7_75t_R)
      96.2  793.6 ^ u_delay_store.g_bank[5].u_bank._008_/Y (NOR2x1_ASAP7_75t_R)
      88.2  881.8 ^ u_delay_store.g_bank[5].u_bank._010_/Y (OR2x2_ASAP7_75t_R)
       2.8  884.6 ^ u_delay_store.g_bank[5].u_bank.u_macro_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
            884.6   data arrival time

    1000.0 1000.0   clock core_clk (rise edge)
     162.2 1162.2   clock network delay (propagated)
     -30.0 1132.2   clock uncertainty
      22.5 1154.7   clock reconvergence pessimism
           1154.7 ^ u_delay_store.g_bank[5].u_bank.u_macro_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
     -58.0 1096.8   library setup time
           1096.8   data required time
    -------------------------------------------------------
           1096.8   data required time
           -884.6   data arrival time
    -------------------------------------------------------
            212.1   slack (MET)

Hold at FF into every gate's enable is at least +99.9 ps
(``u_level1_gate``), and at least +131.7 ps into a macro gate.

Setup paths at SS
-----------------

The sign-off's five worst setup paths are the diffusion filters' pre-adds
and first coefficient products, as in A0, all within 1.6 ps of each other:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``u_diffusion_across.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_across.g_lane[0].u_lane.side1_low[14]``
     - +59.8
     - pre-add and first product across the line, 24 cells, most of them
       a full-adder carry chain. The capture clock arrives 60.6 ps before
       the launch clock.
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[15]``
     - +60.2
     - pre-add and first product along the scan, 20 cells, most of them
       a carry chain. Capture 46.8 ps before launch.
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[16]``
     - +60.3
     - the same path, next bit
   * - ``u_line_bank_ring.pair_center[32]``
     - ``u_diffusion_along.g_lane[2].u_lane.center_high[19]``
     - +61.0
     - centre tap product along the scan, 25 cells. Capture 53.6 ps
       before launch.
   * - ``u_diffusion_along.g_lane[2].u_lane.taps[17]``
     - ``u_diffusion_along.g_lane[2].u_lane.side2_low[19]``
     - +61.4
     - second product along the scan, 26 cells. Capture 46.5 ps before
       launch.

A0's worst path, of the same kind, has +72.8 ps with the capture clock
42.4 ps before the launch. The derivative's launch and capture registers
on these paths sit 47 to 61 ps apart, which accounts for part of the 13 ps
lost. We did not trace the rest.

The line banks are not gated, but their reads lost slack against A0's. The
worst read of each bank, from OpenROAD on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Bank
     - Worst read
     - Slack (ps)
     - A0's worst read
     - A0 (ps)
   * - 0
     - ``rd_out[21]`` to ``pair_side2[32]``
     - +75.4
     - ``rd_out[16]`` to ``pair_side1[32]``
     - +113.7
   * - 1
     - ``rd_out[21]`` to ``pair_side2[32]``
     - +93.4
     - ``rd_out[16]`` to ``pair_side1[32]``
     - +116.2
   * - 2
     - ``rd_out[48]`` to ``pair_side1[66]``
     - +67.7
     - ``rd_out[21]`` to ``pair_side3[32]``
     - +125.0
   * - 3
     - ``rd_out[48]`` to ``pair_side1[66]``
     - +65.5
     - ``rd_out[16]`` to ``pair_side1[32]``
     - +123.6
   * - 4
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +62.8
     - ``rd_out[16]`` to ``pair_side1[32]``
     - +116.3
   * - 5
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +66.1
     - ``rd_out[0]`` to ``pair_side3[15]``
     - +103.9
   * - 6
     - ``rd_out[4]`` to ``pair_side3[15]``
     - +63.3
     - ``rd_out[16]`` to ``pair_side1[32]``
     - +99.4

The worst, bank 4's ``rd_out[0]`` to ``pair_side1[15]`` with +62.8 ps, is
the eighth worst endpoint of the layout. Against A0's worst (bank 6,
+99.4 ps) its macro is clocked 10 ps later and its register 3 ps earlier,
and the tap selection and pre-add after the macro's 240 ps take 27 ps more.
The case against a gate in front of the line banks (Design review, LP-3)
holds all the more: a gate stage would now leave them about -97 ps.

The other macros' reads keep at least +183.7 ps (pyramid bank
``density23_even`` into the level-3 sums) and +225.6 ps on the delay store.

Hold into the gated macros
--------------------------

Worst hold at FF into the inputs of each gated macro, from OpenROAD on the
sign-off's extraction, against A0's same macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Derivative (ps)
     - A0 (ps)
   * - Delay-store banks 0 to 7
     - +26.4, +26.8, +30.8, +36.8, +38.3, +40.2, +36.9, +39.9
     - +14.2, +21.5, +27.4, +31.3, +30.6, +35.4, +35.1, +36.6
   * - ``blur1``, ``blur23``
     - +18.5, +18.1
     - +13.3, +15.6
   * - ``density1_even``, ``density1_odd``
     - +14.9, +15.4
     - +23.8, +23.1
   * - ``density23_even``, ``density23_odd``
     - +16.3, +21.8
     - +17.8, +15.2

The worst is ``we_in`` of ``density1_even`` with +14.9 ps, from its write
flag ``density1_write_q[0]`` through two cells. Every gated macro keeps
more than the flow's 10 ps. The line banks' inputs have +16.2 ps at the
least (bank 5), and the layout's worst hold endpoint is a scan input,
``u_stream_input.config_value[6]``, with +10.0 ps.

Power by group
--------------

From the sign-off's power per instance on each final layout, grouped by the
cells of each netlist (release 1.2's A0 against this layout):

.. list-table:: Power on the workload, final layouts (mW)
   :header-rows: 1

   * - Group
     - A0
     - Derivative
     - Saved
   * - Line banks
     - 19.98
     - 19.99
     - -0.01
   * - Delay store
     - 22.66
     - 3.50
     - 19.16
   * - Pyramid banks
     - 17.01
     - 4.92
     - 12.09
   * - Registers
     - 15.41
     - 13.25
     - 2.15
   * - Combinational cells
     - 8.30
     - 8.19
     - 0.11
   * - Clock buffers and gates (444 and 604 cells)
     - 6.20
     - 5.73
     - 0.47
   * - Cells and macros
     - 89.56
     - 55.58
     - 33.98
   * - Specification's macro powers, added
     - 43.50
     - 43.50
     -
   * - Total
     - 133.06
     - 99.08
     - 33.98

The register gates' flops save what they did at placement: 1.07 mW on the
delay store's 1,024 read-hold flops, 0.31 mW on the pyramid banks' 348,
0.65 mW on the 688 window flops and 0.16 mW on the 145 level-sum flops. The
clock group saves 0.47 mW net, because the leaves behind the gates stop
with them while the 38 new gates and the buffer copies that feed them cost
their own. The lanes and the other registers stay within 0.03 mW of A0's.
These are estimates on the SRAM model.

Own checks and sign-off
-----------------------

The own checks (``make checks-lp``) on this layout::

    PASS utilization: 53.98% (8724 um2 of cells with 0 spares, 178 um2 of spares to come, 15931 um2 of macros, core 46001 um2; 54.19% with taps; 54.0 +- 1.0)
    PASS spares: 134 groups, 2.05% of 9424 um2 (1.9 to 2.3), flop reach 16.6 um, kept-net reach 2.0 um over 1 drivers (max 30)
    PASS slvt: 7.67% SLVT (4737 of 61743 cells; max 25%)
    PASS scan shift: 1036 bits through 16 chains of up to 683 flops, 747 cycles
    PASS gate test enable: 41 clock gates in 6_final.v, every SE on scan_en (at most 13 buffers and inverters between)
    PASS lef: low-power equals A0 in outline, 127 pins with 225 shapes, and obstructions on 15 layers (build/handoff/lp/renderer.lef against build/handoff/a0/renderer.lef)

The four-state reset passes on the RTL and the netlist, the floorplan check
passes, the test-enable check fails as it must on the netlist with bank 3's
gate tied low, naming that gate alone, and the final netlist is proved equal
to the derivative's RTL. The proof of the derivative's RTL against B0's
RTL (``make equiv-lp-b0``) failed, because it compares the macros at their
pins, and the 14 gated clock pins differ from B0's in every cycle without an
access, by design. So ``make checks-lp`` as a whole failed.

The sign-off also gave: IR drop 0.97% on VDD at line bank 5 and 1.05% on
VSS at line bank 6, port skew 17.4 ps at SS, 61,743 cells placed with
9,424 um2 of standard cells, and the mean clock arrival above.

Not done or not checked:

* The proof against B0's RTL, as above. The macros behind the gated pins
  rest on the bench's twelve B0 runs.
* Neither the sign-off nor the own checks hold the five macro gates' clock
  pins above to more than the library's 320 ps of slew. The sign-off's
  60 ps applies to the register clock pins alone.
* The SLVT share fell from 9.15% in the first run to 7.67% here, with one
  cell less. We did not trace which repair made the difference.
* Why the filter paths and the line-bank reads lost 13 and 37 ps against
  A0's was traced only as far as the clock arrivals above.
