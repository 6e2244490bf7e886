route-01: first routed layout, GDS and sign-off groups
======================================================

The netlist of commit 0016bb4's RTL (54,917 cells at synthesis) from placement
through the clock tree, routing, fill and GDS, with the spare cells, the
hand-off views and the bump model for static IR drop. About 2 minutes from
floorplan to GDS on 8 threads.

.. image:: route-01.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Other
   * - Placement, ideal clocks
     - +27.2
     - n/a
     - see ``place-02``
   * - Global route
     - +13.8
     - +9.9
     - 42 gcell edges over capacity by one track
   * - Final, extracted
     - +37.5
     - +9.3
     - 0 detailed-route violations
   * - Sign-off groups
     - +43.6 (func), +5.63 ns (shift)
     - +8.8 (func), +8.9 (shift)
     - 62,214 placed cells, 9,424 um2 of cells, 55.3% utilization

Clock tree
----------

Two kept root buffers beside the clock mux at the southwest corner split the
sinks at the delay store's west edge: a west branch of 5,274 sinks (line
banks, input stage, diffusion) and an east trunk of 2,037 sinks and the three
clock gates. The upper levels carry a double-spacing rule on M6 and M7. The
21 SRAM clock pins come off before the tree and hang back one stage above the
nearest leaf, so each macro is clocked 20 to 40 ps ahead of its registers.
With LVT buffers the insertion delay reached 341 to 354 ps, over the 350 ps
limit; the tree uses SLVT buffers.

``scripts/check_clock_tree.tcl`` over 10,938 clock pins, macros included:
insertion 317.7 ps and skew 45.8 ps at the slow corner, 202 ps and 33 ps at
the fast corner, in both modes. The sign-off command reads a mean latency of
285.5 ps and a register skew of 23.9 ps.

A first post-tree repair kept the placement's port delays beside the
re-sourced ones, and hold repair put 10 to 13 buffers on every input. The
hook now removes the port delays before it sources the constraints again.

Routing
-------

The router left 13 spacing markers where macros abutted: their M4
obstructions reach their edges. Back-to-back pairs now stand 0.54 um apart
and stacked line banks 2.16 um, and the markers are gone. Global routing
still ends with 42 to 91 gcell edges one track over capacity, in one column
on M6 along the delay store's west edge: the read-capture logic of the
delay-store wrappers was placed north-west of the banks, so read data from
banks 50 to 130 um east crosses the macros on M6. A wider west channel and a
higher placement density only lowered the count; detailed routing closes
with no violation every time. A placement region for that logic is the fix
not yet tried.

Static IR drop
--------------

Each rail's bumps are 16 um pads on a 50 um grid, VDD at (25 + 50i, 25 + 50j)
um and VSS at (50i, 50j) um, 24 pads a rail; each pad feeds every M9 strap of
its net under it at three points (``scripts/power_sources.tcl``).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8/M9 at 10.8 um, VSS pads at (50 + 50i, 50 + 50j), 15 of them
     - 1.94%
     - 4.55%
   * - VSS pads at (50i, 50j), own M5 straps on each macro
     - 1.55%
     - 2.57%
   * - M8 and M9 at 5.4 um over the whole core
     - 0.97%
     - 1.11%

The drop rests on the sign-off command's power at its typical corner with
the bench workload, and on the macro powers of the specification. A denser
strap set over the line-bank column alone was asked of the grid generator
but not drawn by it, so the closer pitch covers the whole core.

Other checks
------------

Sign-off groups slack, electrical, placement, macros, grid, routing, clocks,
sdc, constrained, exceptions, drc and lvs passed; antenna is not applicable
(the kit has no rules). The first electrical run failed on a 355 ps slew at
the stall replicas (``credit_low`` was kept untouched and ran unbuffered
across the die) and on four ``scan_out`` ports driven by flops directly;
``credit_low`` now gets one slew repair behind its driver, and every
``scan_out`` has a buffer. Spares: 135 groups, 2.07% of the cell area, every
flop within 15.0 um of a group, the five kept nets' drivers within 7.2 um.
SLVT 5.7% of the cells.

Not run here: the whole sign-off (see ``signoff-01``), equivalence of the
final netlist.
