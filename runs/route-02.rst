route-02: read capture under the delay store's pin channels
===========================================================

The frozen netlist (54,896 cells at synthesis) from the floorplan to GDS, as
laid out for signoff-01, with three changes to the layout scripts: each
delay-store pin channel has a placement region for the read capture of its
banks, the scan pins of the two eastern chains sit east of the pyramid banks,
and the repair after global routing aims at 40 ps of setup slack. Global
routing now ends with no gcell edge over capacity, and setup and hold are both
better than in route-01, whose figures below are those of the signoff-01
layout. About 2 minutes from floorplan to GDS on 8 threads.

.. image:: route-02.png
   :width: 640

The picture shows the read-capture cells of each delay-store bank in a colour
of their own, placed as in route-01 (left) and in this run (right).

Cause
-----

In route-01 the 54 overflowing gcell edges (42 after repair) held the delay
store's read data. Each bank's hold registers and read muxes must load the
macro's ``rd_out`` pins, which sit in the top 37 um of the pin edge, but the
8 um pin channels have no rows, so the capture of banks 1 to 7 can only stand
under the store or west of it. The placer drew banks 1 to 3, and part of banks
4 and 6, north-west of the store, next to bank 0's pins and toward the lanes
at x = 70 to 150 um. Their read data then ran up to 87 um west over banks 0
to 2 on M6, the only horizontal layer above the macros' obstructions, and M6
overflowed in one column along the west edge of bank 0.

.. list-table::
   :header-rows: 1

   * - Bank
     - Pins at x (um)
     - Hold registers, route-01: median, x range (um)
     - Hold registers, route-02: median, x range (um)
   * - 0
     - 105.6
     - (92.1, 144.6), 79.9 to 101.6
     - (102.4, 81.9), 91.4 to 114.9
   * - 1
     - 139.6
     - (92.7, 153.2), 77.2 to 102.7
     - (136.6, 78.0), 130.3 to 144.7
   * - 2
     - 147.6
     - (95.5, 160.0), 69.8 to 150.6
     - (150.7, 76.9), 143.8 to 156.9
   * - 3
     - 181.6
     - (94.3, 161.5), 69.4 to 165.3
     - (178.7, 77.4), 172.3 to 186.2
   * - 4
     - 189.6
     - (175.2, 84.0), 82.3 to 204.6
     - (192.9, 78.2), 185.4 to 198.9
   * - 5
     - 223.6
     - (217.9, 79.0), 205.3 to 226.6
     - (220.9, 77.1), 214.3 to 227.8
   * - 6
     - 231.6
     - (191.9, 85.2), 78.1 to 239.0
     - (233.5, 78.7), 227.8 to 240.4
   * - 7
     - 265.6
     - (247.2, 82.2), 204.7 to 267.9
     - (262.9, 80.1), 256.3 to 272.0

Fix
---

The floorplan script now gathers, for each bank, the cells of its wrapper,
the read muxes on its ``rd_out`` nets and the inverters behind its hold and
fresh registers (403 cells, 71 um2 a bank), and keeps those of each pin
channel in a region under that channel. A region is 28 um wide, centred on
the channel, and reaches down from the last row under the store as far as a
density of 35% needs, 7 to 15 um. The read data now runs down the channels on
M3, M5 and M7: the global routes of bank 3's read nets hold 960 um of M6,
against 8,146 um in route-01. The muxed words meet on their way to
``eval_resist``, which the placer now puts at (168.7, 73.4) um between the
banks instead of at (96.5, 138.5) um. The slack of the paths from the macros'
outputs rose from 129 to 280 ps to 267 to 363 ps at the slow corner, that into
``eval_resist`` from 126.5 to 174.9 ps, and the total global-route wire length
fell by 6%. With the regions at a density of 40%, two M2 edges stayed one
track over inside the region of banks 5 and 6, where the outputs of banks 6
and 7 pass west through it.

The scan pin change keeps hold where it was. In every trial, as in route-01,
one chain began on the bottom row east of the pyramid banks, fed from its port
west of them through 150 um of wire in the die margin under the banks. Global routing priced that wire at
27 to 32 fF and 33 to 45 ps, extraction at 13 to 17 fF and 10 to 14 ps. In the
first trial hold repair saw 31.5 ps of slack on that path, and the routed
layout had +0.7 ps; in the third it had -10.6 ps. Route-01 kept its margin
there only because the repair at global route had put a hold buffer on that
path. The ports of the two chains that the stitcher gives the flops east of
the banks (``scan_in[14]``, ``scan_in[15]``, ``scan_out[14]`` and
``scan_out[15]``) now sit on the south edge between the banks and the east end
of the core, at x = 252.7 to 265.3 um.

The setup margin keeps setup where it was. The repair after global routing
acts only on failing ends: in route-01 one end at -7.9 ps set off a pass that
resized 4,061 cells and took the slack to +34.6 ps, while in these runs
nothing failed at global route and the layout kept the +11 to +24 ps that
placement left it, in the lanes' multipliers and the along-scan adders. With a
40 ps aim the same pass resized 4,338 cells (3,753 of them to a faster
threshold voltage) and inserted 542 hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - Global route, gcell edges over capacity (M2 / M6 / total)
     - 9 / 45 / 54, then 42 after repair
     - 0 / 0 / 0, and none after repair
   * - Global route, M6 usage / all layers
     - 28.43% / 19.35%
     - 21.32% / 18.07%
   * - Global route wire length
     - 719,404 um
     - 675,285 um
   * - Setup WNS, SS, global route / final / sign-off func
     - +36.9 / +37.5 / +43.6 ps
     - +63.4 / +66.6 / +72.8 ps
   * - Setup TNS, SS
     - 0
     - 0
   * - Hold WNS, FF, global route / final / sign-off func
     - +10.6 / +9.3 / +8.8 ps
     - +10.8 / +10.7 / +10.1 ps
   * - Hold WNS, sign-off shift, FF
     - +8.9 ps
     - +10.1 ps
   * - Setup WNS, sign-off shift, SS
     - +5.63 ns
     - +5.63 ns
   * - Clock insertion and skew, SS (own check)
     - 317.7 ps, 45.8 ps
     - 311.3 ps, 51.9 ps
   * - Clock insertion and skew, FF (own check)
     - 202.3 ps, 33.3 ps
     - 200.6 ps, 38.7 ps
   * - Placed cells, standard-cell area
     - 62,214, 9,424 um2
     - 61,437, 9,352 um2
   * - Utilization (sign-off)
     - 55.3%
     - 55.2%
   * - Routed wire length, of it on M6
     - 584,056 um, 106,294 um
     - 545,379 um, 74,384 um
   * - Static IR drop, VDD / VSS
     - 0.97% / 1.11%
     - 0.97% / 1.11%
   * - SLVT share
     - 5.73%
     - 9.08%
   * - Power at SS, flow estimate (leakage)
     - 84.5 mW (3.04 mW)
     - 86.1 mW (3.12 mW)
   * - Detailed-route violations
     - 0
     - 0

In the global-route log (``5_1_grt.log``) of route-01, M2 used 14.28% of
its routing resource and M6 28.43%, and the fullest gcell, at (137.9, 83.2)
um, was at 102% of what detailed routing can fill. In route-02 M2 uses
12.80% and M6 21.32%, and the fullest gcell, at (196.1, 80.9) um, is at 89%.
In both logs 0.0% of the die is above 100%. The router's lines are in
``tools/log_excerpts.rst`` (route-02).

The floorplan script reports the regions::

    Read capture 0: 403 cells, 70.7 um2, region (87.59 78.03) (115.56 85.32)
    Read capture 1: 806 cells, 141.4 um2, region (129.60 70.74) (157.57 85.32)
    Read capture 2: 806 cells, 141.4 um2, region (171.61 70.74) (199.58 85.32)
    Read capture 3: 806 cells, 141.4 um2, region (213.62 70.74) (241.60 85.32)
    Read capture 4: 403 cells, 70.7 um2, region (255.58 73.98) (273.46 85.32)

Trials
------

Five runs led here, each judged at global route and then to the final
layout. Regions at 40% left 2 M2 edges over, +26.7 ps of setup and +0.7 ps of
hold at the fast corner. At 35%, with the lanes moved whole onto the east
trunk of the clock tree, the overflow was gone, but setup read +18.1 ps and
hold -4.5 ps. The 40 ps between launch and capture clocks on the lanes' worst
paths, which had suggested the move, turned out to come from the 5% derates
on the two clock paths and not from skew, so the move was dropped. At 35% alone: no overflow, +18.3 ps of
setup and -10.6 ps of hold, on the scan-in path above. With the scan pins
moved, hold came back to +10.7 ps and setup stayed at +11.9 ps until the
repair margin.

Checks
------

The floorplan check passes on the floorplan and on the placed layout, as do
our own utilization, spare, SLVT, clock-tree and scan-shift checks (134 spare
groups, 2.07% of the cell area, every flop within 17.1 um of a group, the
kept nets' drivers within 7.0 um). The sign-off groups slack, electrical,
clocks, placement, grid, macros, routing, ir, drc and lvs pass on the final DEF
and GDS. The regions stay in the database and in the DEF of the hand-off
views, as REGIONS and GROUPS.

The SLVT share and the power estimate grew with the faster cells of the
repair, and the share stays well within its limit of 25%. Not run: the whole
sign-off, equivalence of the final netlist.
