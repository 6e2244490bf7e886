route-compact-02: capture regions at 0.35, the first outline that routes
========================================================================

``route-compact-01`` with the delay store's capture regions filled at 0.35,
as in A0, which makes them 7.3 to 14.6 um high in the 49 um middle strip.
Nothing else changed. Global routing ends with no gcell edge over capacity,
so the outline is fixed here: core 249.264 x 155.79 um, die 253.584 x 160.11
um (40,601 um2, 84.7% of A0's 47,924 um2, under the ceiling of 40,735 um2).
The whole sign-off passes on this layout, and the own spare check does not.

.. image:: route-compact-02.png
   :width: 640

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - route-compact-01
   * - Detailed placement (ideal clock)
     - +38.7
     - not timed
     - +75.1
   * - Clock tree
     - +17.3
     - +10.0
     - +39.7 / +10.1
   * - Global route, after repair
     - +49.7
     - +10.8
     - +50.7 / +11.0
   * - Final, extracted by the flow
     - +54.0
     - +11.2
     - not routed to the end

Setup at placement lost 36 ps against ``route-compact-01``. The worst path
starts in both at line bank 4, in the east column, and ends in
``u_line_bank_ring.pair_side3`` (the SRAM's 240 ps access, then the tap
selection and the pre-add). Why the taller regions cost that path 36 ps was
not traced. The repairs after the tree and after global routing took it
back, and the final layout has +54.0 ps.

Global routing and congestion
-----------------------------

Global routing ends with no gcell edge over capacity, and 20.74% of the
routing resource is used. The tightest area moved from under the delay
store to the east column's pins, where the fullest gcell, at (59.3, 101.5)
um, is at 94% of what detailed routing can fill. The router's lines are in
``tools/log_excerpts.rst`` (route-compact-02).

The map below is a global route of the clock-tree DEF by OpenROAD with the
flow's layers and adjustment (``flow/congestion_map.tcl``), which also ends
without overflow. The macros read as full, because their obstructions
take M1 to M4. Between them the middle strip and the column between the east
line banks and the delay store are the most used, at about 70 to 80%.

.. image:: route-compact-02-congestion.png
   :width: 640

Sign-off and own checks
-----------------------

A whole sign-off of this layout (not recorded) passed 28 checks and failed
only ``record``, which has no row for the new level until a run with
``--record``. Its figures: setup +58.5 ps SS, hold +11.0 ps FF, IR drop 1.31%
on VDD (at line bank 0) and 1.15% on VSS, port skew 5.7 ps, 0 DRC.

The sign-off's IR check needs routed nets: run on the placed DEF first, as
planned, it stopped with "extraction found no routed net", so the first IR
figure is this one, from the first routed layout.

The own checks passed except the spare check::

    FAIL spares: 134 groups, 2.07% of 9349 um2 (1.9 to 2.3), flop reach 33.5 um, ... : flop reach

The flops out of reach are the west line banks' hold registers at x = 23 to
26 um, y = 113 to 121 um, in the strip between the columns. The spare groups
planned in the strip were all moved 15 to 36 um east by legalization, across
the east column, because the placer keeps every cell that is not in a
region's group out of the region, and the west column's capture region
covered the whole strip while its cells filled about a tenth of it.

Fix (``route-compact-03``): one narrow region per west bank against its
pins, as wide as its cells need at 0.35, and the spare groups planned
outside every region.
