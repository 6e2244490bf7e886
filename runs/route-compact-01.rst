route-compact-01: the derivative's first floorplan, through global routing
==========================================================================

The B0 RTL synthesized at 1,000 ps with A0's constraints (54,946 cells, the
same netlist as B0's own synthesis) in the derivative's first floorplan:
core 577 rows by 4,616 sites (249.264 x 155.79 um), die 253.584 x 160.11 um
(40,601 um2), the line banks in two columns, and the delay store's capture
regions filled at 0.5. ``make route-compact`` on 8 threads, about 4 minutes
from the floorplan. Global routing ended with 8 gcell edges over capacity,
so this outline did not yet route. Detailed routing then started anyway and
finished with 0 violations; the route stage now stops before detailed
routing when global routing ends with overflow (``make
check-route-stop-fails`` shows it stopping on this run's log).

.. image:: route-compact-01-floorplan.png
   :width: 480

.. image:: route-compact-01.png
   :width: 480

Floorplan
---------

The outline script gives 63.87% (8,696 um2 of cells with scan flops, 177 um2
of spares to come, 15,931 um2 of macros over 38,833 um2 of core), and the
floorplan check passes every target with 64% and two line-bank columns. The
rows cover 17,746 um2 after they stop at the macro halos and leave the pin
channels (A0: 25,281 um2), and the cells with taps take 8,787 um2 of them, a
fill of 0.495 (A0: 0.348). The placement density of 0.55 follows from that
fill with about A0's headroom.

The west column (banks 0 to 3) stands against the west edge and the east
column (banks 4 to 6) 14.58 um of rows and two 2 um halos further east, both
mirrored so that every bank's pins face east. The west column's capture
(808 cells, 141.7 um2) had one region over the whole strip.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - Global placement
     - not timed
     - not timed
     - minimum feasible density 0.547, overflow 0.096
   * - Detailed placement (ideal clock)
     - +75.1
     - not timed
     - worst: line bank 4 read into ``pair_side3``
   * - Clock tree
     - +39.7
     - +10.1
     - latency 276.3 to 296.7 ps, skew 20.4 ps, 662 hold buffers
   * - Global route, after repair
     - +50.7
     - +11.0
     - 8 gcell edges over capacity

Global routing
--------------

Every overflowed edge is horizontal, one track over, at x = 180.1 um (six
edges) and 208.1 um (two), between y = 59.9 and 67.3 um. Three of them are
on M2, three on M4 and two on M6. Over all layers 20.99% of the routing
resource is used, and the fullest gcell, at (181.3, 65.0) um, is at 96% of
what detailed routing can fill. The router's lines are in
``tools/log_excerpts.rst`` (route-compact-01).

No congestion map was drawn of this layout: its clock-tree DEF was not
written before the next run replaced the work area, so the report's list of
overflowed edges stands in for it.

The nets on those edges are almost all the delay store's read data and
capture logic (``u_delay_store._3042_`` and the like). At 0.5 the capture
regions were 5.1 to 10.3 um high, so the read data left them eastward in few
rows, just right of region 2 and inside region 3. In A0 the
regions were filled at 0.35 and reach 7 to 15 um down.

Fix: the regions are filled at A0's 0.35 again, which spreads the same
cells over half as many rows again (``route-compact-02``).
