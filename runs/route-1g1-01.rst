route-1g1-01: the speed grade from floorplan to GDS
===================================================

The netlist of synth-1g1-01 laid out by respin A0's flow and hooks in A0's
outline, with the grade's two hooks (``flow/pre_floorplan_1g1.tcl`` and
``flow/pins_1g1.tcl``) and its constraints at 909 ps. No setting of the flow
differs from A0's. ``make gds-1g1`` from commit 68b853f with the pin comment
of the next commit, on 8 threads, in about 5 minutes. Setup is met at every
stage, global routing ends with no gcell edge over capacity, and detailed
routing with no violation.

.. image:: route-1g1-01.png
   :width: 640

Pins
----

A first floorplan with A0's script alone gave 105 of the 125 signal pins
another place than in A0: ``place_pins`` orders the bits of a bus by the
netlist's connections, and the grade's netlist connects them to other
cells. The grade's hook after the power grid now gives every signal pin the
layer and shape it has in A0's floorplan, read from that floorplan by
``flow/pins_write.tcl``. A text comparison of the PINS sections of the two
floorplan DEF files then finds all 127 pins (the 125 signal pins and the two
supply pins) equal, and the pins stay fixed through the later stages.

Stages
------

Slack is from ``flow/stage_timing.tcl`` under the functional constraints at
909 ps, against route-02's at 1,000 ps. The clock is ideal at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS, grade at 909 ps (ps)
     - Hold FF, grade (ps)
     - Setup SS, route-02 at 1,000 ps (ps)
     - Hold FF, route-02 (ps)
   * - Detailed placement
     - +47.4
     - not timed
     - +27.2 (place-02)
     - not timed
   * - Clock tree
     - +16.7
     - +10.1
     - +23.3
     - +10.0
   * - Global route, after repair
     - +49.6
     - +10.4
     - +63.4
     - +10.8
   * - Final, extracted by the flow
     - +50.2
     - +11.0
     - +66.6
     - +10.7

At the final stage the five endpoints that failed in A0's layout at 909 ps
(synth-1g1-01) have +61.1 to +69.0 ps, or are not among the 200 worst. The
five worst setup endpoints are now the along-scan side sums of lane 0 and
one lane's level-1 term, all within 2 ps. The first three:

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - Required (ps)
     - Arrival (ps)
     - Slack (ps)
   * - ``u_diffusion_along.g_lane[0].u_lane.side1_low[15]``
     - 1,133.0
     - 1,082.8
     - +50.2
   * - ``g_lane[3].u_lane.level1_term[15]``
     - 1,105.2
     - 1,054.0
     - +51.2
   * - ``u_diffusion_along.g_lane[0].u_lane.side2_high[15]``
     - 1,122.3
     - 1,070.7
     - +51.6

Global routing ends with no gcell edge over capacity, and 18.27% of the
routing resource is used. The router's lines are in
``tools/log_excerpts.rst`` (route-1g1-01).

Area and cells
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - A0 (route-02)
   * - Starting utilization (own check)
     - 54.20%
     - 53.93%
   * - Cells, final
     - 63,357
     - 61,437
   * - Standard-cell area, final (um2)
     - 9,528
     - 9,352
   * - SLVT share (own check)
     - 10.45%
     - 9.08%
   * - Spare groups, share of cell area
     - 137, 2.08%
     - 135, 2.07%

The cell area grows by 1.9% over A0's, and the starting utilization stays
within the own check's 54% +- 1%. SLVT stays far under the 25% limit.

Clock
-----

The tree is built by A0's hooks, rooted at the corner. With the flow's own
extraction, the mean clock arrival at the registers in ``func`` is 279.5 ps at
SS and 174.9 ps at FF, against A0's 279.9 ps and 177.8 ps from the same
extraction. Both are within 5 ps of A0's, so the root was not padded. The own
clock-tree check and the sign-off give the figures that count (signoff-1g1-01).

The final netlist is equivalent to the B0 RTL (``make equiv-1g1``, proved
in 23 s).

A first run of this record's layout was overwritten in the shared work area
by another make call that had respin A0's netlist and no grade settings, and
a trial sign-off on that mix was stopped. The grade's make settings now name
the grade's netlist, and the run above was rebuilt from an empty work area;
the netlist in its first stage matches the grade's synthesis by sha256.
