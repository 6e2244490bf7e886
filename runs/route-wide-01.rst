route-wide-01: the wide-memory derivative from clock tree to GDS
================================================================

The placed layout of ``place-wide-01`` taken through the clock tree, global
and detailed routing, the final stage and the hold ECO on the routed
database, with the derivative's settings (``flow/config_wide.mk``, hold
repaired to 11 ps). It was laid out and timed with A0's constraints,
which leave the 256x256 macro at a 5% derate, and ``route-wide-02``
replaced it. The
store's two shared channels route: global routing ends with no gcell edge
over capacity, and detailed routing with no violation. The sign-off's slack
and electrical groups pass on it, with +66.9 ps of setup at SS and
+11.4 ps of hold at FF. About 5 minutes from floorplan to GDS on 8 threads.

.. image:: route-wide-01.png
   :width: 640

Global route
------------

We judged the floorplan at global route, before detailed routing. The map
below comes from a global route of the clock-tree layout with the flow's
layers and adjustment (``make pictures-wide``). The two channels and the
column over the seam of the pairs are the busiest places along the store.
The seam column is mostly the write word, whose nets reach both channels
on M6 over banks 1 and 2 (9,045 um of M6 on the nets to bank 1's
``wd_in``). Nothing along the store is over capacity.

.. image:: route-wide-01-congestion.png
   :width: 640

The flow's own global route (``5_1_grt.log``) against respin A0's in the
release 1.3 build:

.. list-table::
   :header-rows: 1

   * - Layer
     - A0, usage
     - Derivative, usage
     - Derivative, edges over capacity
   * - M2
     - 12.80%
     - 12.78%
     - 0
   * - M3
     - 20.17%
     - 21.20%
     - 0
   * - M4
     - 24.63%
     - 24.57%
     - 0
   * - M5
     - 12.96%
     - 14.09%
     - 0
   * - M6
     - 21.32%
     - 20.29%
     - 0
   * - M7
     - 17.19%
     - 17.32%
     - 0
   * - All
     - 18.07%
     - 18.39%
     - 0

The fullest gcell, at (134.5, 93.5) um, is at 88% of what detailed routing
can fill, against 89% at (196.1, 80.9) um in A0, and 0.0% of the die is
above 100%. It lies over bank 0 beside its pin edge, at the west mouth of
the first channel, where that bank's pins leave upward. The wire length is
687,622 um (A0 675,285 um). M3 and M5 carry more than in A0, since the
reads now run down two wide channels, and M6 less.

Clock tree
----------

Respin A0's clock-tree hooks serve unchanged. They find the 17 macros by
query, take their clock pins off before the tree and hang each one back
behind its own BUFx8 pin buffer on the register tree. The split at the
store's west edge falls at x = 104.9 um (A0 105.6 um), and all four store
pins hang on leaves of the east trunk, 16.6 to 23.3 um from their pins.

The derivative's clock-tree check (``make check-clock-tree-wide``)
measures the tree with A0's final layout in the same run, macro clock pins
included:

.. list-table:: Clock tree, derivative against A0
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Registers' mean arrival (ps)
     - Against A0's mean
   * - func, SS
     - 318.1 (A0 311.3)
     - 55.0 (A0 51.9)
     - 281.72 (A0 279.95)
     - +1.77
   * - func, FF
     - 203.6 (A0 200.6)
     - 42.8 (A0 38.7)
     - 178.30 (A0 177.81)
     - +0.50
   * - shift, SS
     - 317.3 (A0 310.3)
     - 55.0 (A0 51.9)
     - 280.87 (A0 278.92)
     - +1.95
   * - shift, FF
     - 202.9 (A0 199.8)
     - 42.8 (A0 38.7)
     - 177.61 (A0 177.06)
     - +0.55

The earliest pin at SS is store bank 3's clock pin, at FF a pyramid bank's.
The comparison's bad case (A0 against itself with the reference 6 ps off)
fails as it must.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - Detailed placement (ideal clock)
     - +56.9
     - not timed
   * - Clock tree (540 hold buffers)
     - +46.9
     - +6.9
   * - Global route, after repair (450 hold buffers)
     - +52.0
     - +12.1
   * - Final, extracted by the flow
     - +60.0
     - +6.0
   * - Hold ECO, by its own extraction (4 buffers)
     - not timed
     - +8.7 before, +11.2 after
   * - Final after the ECO, extracted by the flow
     - +60.0
     - +11.15
   * - Sign-off, func / shift
     - +66.9 / +5.63 ns
     - +11.4 / +11.4

The five worst setup paths at SS by the sign-off are the datapath's, as in
A0, and none touches the store:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_diffusion_across.window_side3[39]``
     - ``u_diffusion_across.g_lane[3].u_lane.side3_low[16]``
     - +66.9
   * - ``u_diffusion_along.g_lane[2].u_lane.taps[11]``
     - ``u_diffusion_along.g_lane[2].u_lane.side1_low[15]``
     - +70.9
   * - ``g_lane[1].u_lane.weights[2]``
     - ``g_lane[1].u_lane.level1_term[19]``
     - +73.4
   * - ``u_diffusion_across.window_side3[13]``
     - ``u_diffusion_across.g_lane[1].u_lane.side3_low[16]``
     - +74.9
   * - ``u_line_bank_ring.g_bank[6].u_bank.u_sram``
     - ``u_line_bank_ring.pair_side3[15]``
     - +75.6

The store's paths, with the sign-off's parasitics, constraints and derates
in a session of our own for each corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Banks 0, 1, 2, 3 (ps)
   * - Read (``rd_out``) into ``eval_resist``, setup at SS
     - +277.5, +289.5, +232.8, +267.1
   * - Quarter select from ``read_fresh`` into ``eval_resist``, setup at SS
     - +173.1 (bank 2)
   * - Write word (``stall_delay`` to ``write_word``), setup at SS
     - +247.2
   * - Into ``wd_in``, hold at FF
     - +31.1, +30.8, +27.9, +29.0
   * - Into ``addr_in``, hold at FF
     - +39.0, +38.8, +32.3, +33.7
   * - Into ``ce_in`` and ``we_in``, hold at FF
     - +83.5 and +69.8, +79.7 and +50.4, +76.7 and +46.5, +81.2 and +63.0

The write data and address hold into the wide macros is 27.9 ps or more at
FF, against 14 to 37 ps into A0's delay-store inputs. The macros are clocked
a stage ahead of the registers that drive them, and the write word's wires
to both channels are 40 um or more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``route-02``)
     - Derivative
   * - Global route, gcell edges over capacity
     - 0
     - 0
   * - Detailed-route violations
     - 0
     - 0
   * - Setup WNS, sign-off func SS / shift SS
     - +72.8 ps / +5.63 ns
     - +66.9 ps / +5.63 ns
   * - Hold WNS, sign-off func FF / shift FF
     - +10.1 ps / +10.1 ps
     - +11.4 ps / +11.4 ps
   * - Placed cells, standard-cell area
     - 61,437, 9,352 um2
     - 61,573, 9,452 um2
   * - SLVT share (own check)
     - 9.08%
     - 10.55%
   * - Spares (own check)
     - 134 groups, 2.07%, 17.1 um
     - 134 groups, 2.05%, 20.6 um
   * - Starting utilization (own check)
     - 53.93%
     - 53.92%

Checks
------

Passed: the sign-off's ``slack`` (36 items) and ``electrical`` (13 items)
on the final DEF, our own utilization, spare, SLVT and clock-tree checks,
and the derivative's floorplan check on the floorplan and the placed layout
with its bad case. The flow's stages from the floorplan through the hold
ECO ran a second time after a comment in the settings changed, and wrote
the same final DEF byte for byte.

Not run here: the whole sign-off (DRC, LVS, IR drop, power on the
workload, clock slew at every pin of the tree), the LEF against A0's, scan
shift, the four-state reset, the equivalence of the final netlist with its
RTL and the power by group. The power figures, when they come, rest on the
SRAM model and are estimates.
