route-1g2-01: the 1.2 GHz grade from floorplan to GDS
=====================================================

The netlist of synth-1g2-01 laid out by respin A0's flow and hooks in A0's
outline, with the pins written from A0's floorplan as the first grade's
are, and the grade's constraints at 833 ps. ``make gds-1g2`` on 8 threads
takes about 5 minutes, the hold ECO on the routed layout included. Nine
runs decided the grade's own settings (``flow/config_1g2.mk``). Every run
met setup at each stage after the tree but one at placement, and ended
global routing with no gcell edge over capacity and detailed routing with
no violation.

.. image:: route-1g2-01.png
   :width: 640

Runs
----

Slack is from ``flow/stage_timing.tcl`` under the functional constraints
at 833 ps, with ideal clocks at placement and the router's extraction at
the final stage (ps). The mean clock arrival at the registers is from the
own clock-tree check, against A0's final layout measured in the same run
(A0: 279.95 ps at SS and 177.81 ps at FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Placement
     - Tree
     - Global route
     - Final, setup / hold FF
     - Mean arrival against A0's, SS / FF
   * - 0
     - A0's hooks only (first grade's settings)
     - +38.7
     - +16.5
     - +48.9
     - +54.4 / +0.4
     - +9.10 / +8.72
   * - 1
     - west root one stage up, hold ECO at 10 ps
     - +38.7
     - +16.0
     - +48.8
     - +52.1 / -2.0 (ECO: +10.2)
     - +2.67 / +4.35
   * - 2
     - run 1, the port buffers kept, the east port registers in a region, hold ECO at 11 ps
     - +29.2
     - +13.0
     - +47.9
     - +50.1 / +9.1 (ECO: +11.1)
     - -7.28 / -3.65
   * - 3
     - run 2, two select nets of ``out_ready`` kept
     - -15.8
     - -5.5
     - +43.7
     - +51.1 / +4.2 (ECO: +11.7)
     - not measured
   * - 4
     - run 2 again
     - +29.2
     - +13.0
     - +47.9
     - +50.1 / +9.1 (ECO: +11.1)
     - -7.28 / -3.65
   * - 5
     - run 1, the port buffers kept, hold ECO at 11 ps
     - +32.5
     - +14.1
     - +45.9
     - +50.1 / +10.3 (ECO: +11.1)
     - -3.58 / -0.01
   * - 6
     - run 5, lost port buffers put back
     - +31.1
     - +14.4
     - +46.0
     - +50.2 / -6.4 (ECO: +11.0 by the flow's constraints)
     - not measured
   * - 7
     - run 6, input hold repaired 20 ps inside the budget
     - +30.7
     - +13.9
     - +48.5
     - +53.5 / +10.2 (ECO: +11.5)
     - -6.80 / -3.12
   * - 8
     - run 7, the west pad sized or taken out for the arrival nearest A0's
     - +30.7
     - +12.9
     - +35.3
     - +40.3 / +10.2 (ECO: +11.1)
     - +1.32 / +2.16

Run 8 is the grade's layout. Run 4 repeats run 2 with the same inputs on
the same 8 threads and gave the same figures to the last digit. Hold in
the table is read under the sign-off's functional constraints, and the
ECO's figure under the flow's.

Clock arrival
-------------

With A0's hooks alone (run 0) the registers' mean arrival came out 9.1 ps
later than A0's, over the 5 ps that a drop-in part may differ. The tree
builder had put a buffer in front of the west root alone, to balance the
west branch against the east trunk, as it did in the wide derivative.
Taking that buffer out and feeding the west root from its input, as the
wide derivative's hook does, moved the mean arrival by about 6 ps in run 1
(+2.67 ps) and raised the skew at SS from 50.5 ps to 60.4 ps. But the same
step gave -3.58 ps in run 5, -7.28 ps in run 2 and -6.80 ps in run 7, with
up to 76.4 ps of skew: the tree that the builder draws moves with every
small change of the placement, and a fixed step cannot hold it within 5 ps.

From run 8 the grade's hook after the tree (``flow/clock_tree_post_1g2.tcl``)
measures the choice instead. After respin A0's own hook it estimates the
mean arrival at both corners from placement, with the west pad sized as
each of six buffers and with the west root one stage up, and keeps the
choice whose larger difference from A0's is the smaller. A0's target is
its own mean arrival after its tree stage, estimated in the same way
(296.73 ps at SS and 189.82 ps at FF). In run 8 the hook logged::

    Clock tree: west pad BUFx8_ASAP7_75t_SL, mean arrival against A0's slow -0.84 ps, fast +1.27 ps
    Clock tree: west pad BUFx24_ASAP7_75t_SL, mean arrival against A0's slow +0.42 ps, fast +2.34 ps
    Clock tree: west root one stage up, mean arrival against A0's slow -9.06 ps, fast -4.10 ps
    Clock tree: west pad BUFx8_ASAP7_75t_SL kept (slow -0.84 ps, fast +1.27 ps, built as BUFx8_ASAP7_75t_SL)

The final layout then came out +1.32 ps at SS and +2.16 ps at FF, with
55.7 ps of skew. In runs 2 and 7 the final difference was 0.75 to 0.8
times the estimated one.

Hold and port buffers
---------------------

After detailed routing, hold at FF fell to -2.0 ps on a path from
``scan_in[7]`` into a spare flop's scan input, which the flow's repair had
left at 10 ps on estimated wires. The grade's layout therefore ends with
respin A0's hold ECO on the routed database (``make eco-hold-1g2``, the
step that the compact, low-power and wide parts also end with). On run 1
the sign-off read 9.4 ps of hold where the ECO's own extraction read
10.2 ps, so the grade repairs to 11 ps, as the low-power and wide parts
do. The same sign-off run failed its port-buffer check::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_tag[0], in_tag[1]

Timing-driven global placement had taken the buffers of those two inputs
out at 833 ps, and in run 5 the sign-off failed on them again, so from
run 6 the grade's hook after global placement puts a buffer back on every
data input that has lost it and keeps all 90 port buffers from the later
repair (``flow/global_place_post_1g2.tcl``).

Run 6 then read -6.4 ps of hold under the sign-off's functional
constraints on ``in_data[16]`` into ``input_data[16]``, where the flow's
own constraints read +13.7 ps on the same path. Each set times the ports
against the register clock pin whose arrival lies nearest the mean, found
when the constraints are read, and the two pins differed in their early
arrival at FF by 17 ps (153.0 ps against 170.1 ps). The sign-off picks its
own pin again on the final layout. From run 7 the flow's constraints for
the grade repair input hold against an edge 20 ps before the budget
(``constraints/renderer_1g2_flow.sdc``), and the sign-off's constraints
keep the budget of 0.

The east port registers (G2-5)
------------------------------

The plan asks for the output registers beside the east pins with the
``out_ready`` fan-out as a short tree. In run 1 the 40 registers that
``out_ready`` selects (port registers, read pointer, unload flag) stand
about 62 um west of their pins, and the path from the pin is three cells
(the port buffer, one repair buffer driving 13 loads, the registers' input
gate). Runs 2 to 4 tried the plan's form: a placement region of 12 x 5.9 um
against the east edge, level with the output pins and under the delay
store's easternmost read capture, held the 40 registers about 11 um from
their pins. The repair then built the fan-out as chains of inverters
(eight in a row, fanout 1, on the net ahead of the select inverter), and
keeping the two select nets (run 3) only moved the chain to the next net.
The region also changed the tree, so that the mean arrival came out
7.3 ps early at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers from their pins (mean)
     - ``out_ready`` at placement
     - ``out_ready`` at the final stage
     - ``out_valid`` output at the final stage
   * - 0 and 1 (no region; final figures of run 0)
     - 62 um
     - +140.7 ps, 3 cells
     - +134.6 ps
     - +62.7 ps
   * - 2 and 4 (region)
     - 11 um
     - +48.8 ps, 11 cells
     - +66.0 ps, 13 cells
     - +62.7 ps
   * - 3 (region, select nets kept)
     - 11 um
     - +100.1 ps, 8 cells
     - +70.4 ps, 7 cells
     - not read
   * - 5 (no region)
     - 64 um
     - +166.1 ps, 3 cells
     - +103.3 ps, 5 cells
     - not read
   * - 8 (no region, input hold 20 ps inside)
     - not measured
     - +154.0 ps, 3 cells
     - +67.0 ps, 6 cells
     - see signoff-1g2-01

The region gave nothing to the output ports and cost the ready path, so
the grade keeps the registers where the placer puts them. ``out_ready``
keeps +154.0 ps at placement in run 8, against the +14 ps that the plan
feared from A0's shift-mode report: the RTL forms both next states from
registers, and ``out_ready`` only selects one, so its path is the port
buffer, one buffer and the input gate.

Paths named in the plan
-----------------------

Run 8 at placement (ideal clocks) and at the final stage, at 833 ps (ps,
with the number of cell outputs on the path):

.. list-table::
   :header-rows: 1

   * - Path
     - Placement
     - Final
     - First grade's layout at 833 ps (synth-1g2-01)
   * - Line-bank read through the tap gather and pre-add to ``pair_side*``
     - +37.4 (17)
     - +42.3 (17)
     - -15.2 (19)
   * - Stall compare (``credits`` through ``credit_low`` to ``in_ready``)
     - +355.5 (8)
     - +348.2 (9)
     - +300.8 (7)
   * - B0's clip path (``margin_wide`` to ``saturation_flag``)
     - +256.3 (6)
     - +235.0 (6)
     - +297.9 (7)
   * - B1's clip path (``margin_wide`` to ``count_step``)
     - +274.8 (6)
     - +253.6 (6)
     - no such path
   * - ``out_ready`` to the east port registers
     - +154.0 (3)
     - +67.0 (6)
     - +15.5 (6)
   * - Worst of the design
     - +30.7 (across-line ``window_side2[26]`` to ``side2_high[16]``, 24)
     - +40.3 (lane 2's ``weights[2]`` to ``level1_term[15]``, 21)
     - -25.8 (``taps[10]`` to ``side1_low[15]``, 27)

The input hold buffers of run 7 take about 36 ps from ``out_ready``'s
setup at the final stage (+103.3 ps in run 5), and the pad chosen in run 8
moves the west branch after the flow's repair after the tree, which the
repair at global routing then meets (+35.3 ps there, +40.3 ps at the final
stage).

Global routing used 18.2% of the routing resource with no overflow on any
layer. The congestion map after the tree (the flow's layers and
adjustment, routed again globally):

.. image:: route-1g2-01-congestion.png
   :width: 640

Not checked here: the sign-off of run 8 is in signoff-1g2-01. The other
runs were judged by the flow's timing and the own clock check, apart from
whole sign-off runs of run 4 (28 checks passed, no record yet) and run 5
(failed on the two port buffers), and the sign-off's slack and
electrical checks on run 1.
