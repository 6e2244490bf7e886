route-1g2-01: the 1.2 GHz grade from floorplan to GDS
=====================================================

The netlist of synth-1g2-01 laid out by respin A0's flow and hooks in A0's
outline, with the pins written from A0's floorplan as the first grade's
are, and the grade's constraints at 833 ps. ``make gds-1g2`` on 8 threads
takes about 5 minutes, the hold ECO on the routed layout included. Five
runs decided the grade's own settings (``flow/config_1g2.mk``). Every run
met setup at each stage after the tree, and ended global routing with no
gcell edge over capacity and detailed routing with no violation.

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

Run 5 is the grade's layout. Run 4 repeats run 2 with the same inputs on
the same 8 threads and gave the same figures to the last digit.

Clock arrival
-------------

With A0's hooks alone (run 0) the registers' mean arrival came out 9.1 ps
later than A0's, over the 5 ps that a drop-in part may differ. The tree
builder had put a buffer (BUFx12f) in front of the west root alone, to
balance the west branch against the east trunk, as it did in the wide
derivative. The grade's hook after the tree takes that buffer out and
feeds the west root from its input, which the wide derivative's hook also
does (``flow/clock_tree_west_root.tcl``, now shared by both). The west
branch then arrives earlier, the mean arrival moves by about 6 ps, and the
skew at SS grows from 50.5 ps to 60.4 ps (run 1) and 76.4 ps (run 5),
within the 80 ps limit.

Hold and port buffers
---------------------

After detailed routing, hold at FF fell to -2.0 ps on a path from
``scan_in[7]`` into a spare flop's scan input, which the flow's repair had
left at 10 ps on estimated wires. The grade's layout therefore ends with
respin A0's hold ECO on the routed database (``make eco-hold-1g2``, the
step that the compact, low-power and wide parts also end with). On run 1
the sign-off read 9.4 ps of hold where the ECO's own extraction read
10.2 ps, so the grade repairs to 11 ps, as the low-power and wide parts
do. The same sign-off run failed its port-buffer check on ``in_tag[0]``
and ``in_tag[1]``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_tag[0], in_tag[1]

The repair during placement had taken the port buffers out of those two
input paths at 833 ps. The grade's hook after global placement marks the
flow's port buffers (88 of them in run 5) as not to be touched, so the repair
works on the cells behind them (``flow/global_place_post_1g2.tcl``).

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
     - see signoff-1g2-01

The region gave nothing to the output ports and cost the ready path, so
the grade keeps the registers where the placer puts them. ``out_ready``
keeps +166.1 ps at placement in run 5, against the +14 ps that the plan
feared from A0's shift-mode report: the RTL forms both next states from
registers, and ``out_ready`` only selects one, so its path is the port
buffer, one buffer and the input gate.

Paths named in the plan
-----------------------

Run 5 at placement (ideal clocks) and at the final stage, at 833 ps (ps,
with the number of cell outputs on the path):

.. list-table::
   :header-rows: 1

   * - Path
     - Placement
     - Final
     - First grade's layout at 833 ps (synth-1g2-01)
   * - Line-bank read through the tap gather and pre-add to ``pair_side*``
     - +38.6 (17)
     - +58.3 (14)
     - -15.2 (19)
   * - Stall compare (``credits`` through ``credit_low`` to ``in_ready``)
     - +359.4 (8)
     - +355.8 (8)
     - +300.8 (7)
   * - B0's clip path (``margin_wide`` to ``saturation_flag``)
     - +255.9 (6)
     - +237.7 (6)
     - +297.9 (7)
   * - B1's clip path (``margin_wide`` to ``count_step``)
     - +274.5 (6)
     - +255.6 (6)
     - no such path
   * - ``out_ready`` to the east port registers
     - +166.1 (3)
     - +103.3 (5)
     - +15.5 (6)
   * - Worst of the design
     - +32.5 (level-3 vertical interpolation, 17)
     - +50.1 (lane 3's ``weights[10]`` to ``level2_term[15]``, 22)
     - -25.8 (``taps[10]`` to ``side1_low[15]``, 27)

Global routing used 18.6% of the routing resource with no overflow on any
layer. The congestion map after the tree (the flow's layers and
adjustment, routed again globally):

.. image:: route-1g2-01-congestion.png
   :width: 640

Not checked here: the sign-off of run 5 is in signoff-1g2-01; the region's
runs were judged by the flow's timing and the own clock check only, apart
from one whole sign-off of run 4 (28 checks passed, the record not yet
written).
