place-wide-01: the wide-memory derivative's floorplan and placement
====================================================================

The derivative's netlist (B0's RTL with the delay store of ``wide/``, four
``fakeram7_256x256`` in place of eight ``fakeram_256x128``) synthesized at
1,000 ps with A0's constraints and laid out by respin A0's flow in A0's
outline and pins, with the derivative's own settings
(``flow/config_wide.mk``) and floorplan (``flow/floorplan_wide.tcl``),
through detailed placement. The store stands as two facing pairs, back to
back, and every one of its clock pins lies east of the core's centre line.
Setup is met at placement with +56.9 ps, and the store's own paths have
more than 200 ps to spare.

.. image:: place-wide-01.png
   :width: 640

The picture shows the placed layout with the delay store's cells
highlighted: the read capture of each shared channel and the write word
between them, under the store.

Floorplan
---------

A0's store is four back-to-back pairs with five 8 um pin channels. With the
wide macros that arrangement would put 523 different nets in front of each
pin edge, about 136% of an 8 um channel's usable tracks. Here each pair
shares one channel instead. In each pair the west macro faces east (R180)
and the east one west (MX), both flipped so that their clock pins sit at
the bottom, and the two pairs stand back to back against the north and
east edges. A channel then carries two macros' reads and the write word and
address that both share, about 782 nets against about 840 usable tracks on
M3, M5 and M7 in 17.5 um.

The floorplan script places the pairs from the east edge on the site grid,
so that the store starts at x = 104.87 um, and stops if a store clock pin
lies on or west of the centre line.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x range (um)
     - Clock pin at x (um)
   * - ``u_delay_store.g_bank[0]``
     - R180, pins east
     - 104.87 to 138.12
     - 138.11
   * - ``u_delay_store.g_bank[1]``
     - MX, pins west
     - 155.63 to 188.88
     - 155.64
   * - ``u_delay_store.g_bank[2]``
     - R180, pins east
     - 189.43 to 222.68
     - 222.67
   * - ``u_delay_store.g_bank[3]``
     - MX, pins west
     - 240.19 to 273.44
     - 240.20

The channels are 17.51 um wide (138.12 to 155.63 um and 222.68 to
240.19 um), and the pairs stand 0.55 um apart. The core's centre line is at
x = 137.81 um, so bank 0's clock pin is 0.30 um east of it. The pyramid banks
stay centred under the store, 3.62 um east of A0's place (130.19 to
248.22 um), and five of their clock pins lie east of the line, so 9 of the
17 macro clock pins are in the eastern half. The line banks, the pins and
the grid are A0's. The starting utilization is 53.92% (A0 53.93%).

Each channel has a placement region under it for the hold registers, read
muxes and fresh flags of its two macros, 40 um wide as the plan asks, as
deep as a density of 35% needs. The write word's flops, the inverters
behind them and their gather cells are found from the macros' ``wd_in``
pins and kept between the two capture regions, under the seam of the
pairs, where each bit reaches both channels over about 40 um. The floorplan
script reports::

    read_capture_0: 1606 cells, 282.3 um2, region (126.90 65.07) (166.86 85.32)
    read_capture_1: 1606 cells, 282.3 um2, region (211.46 65.07) (251.42 85.32)
    write_word: 768 cells, 134.4 um2, region (166.86 76.68) (211.46 85.32)

The spare groups stay off the rows under these regions
(``SPARE_AVOID_REGIONS``), since the placer would move a group planned there
far away. The flow placed 134 groups, 2.09% of the cell area.

Placement
---------

Slack is at the slow corner with the ideal clock, from the router's
estimate of the placed parasitics under the functional constraints
(``3_place_timing.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release 1.2 build)
     - Wide-memory derivative
   * - Cells at synthesis
     - 54,946 (B0's RTL)
     - 55,187 (10,772 registers)
   * - Worst setup slack, TNS
     - +61.8 ps, 0
     - +56.9 ps, 0
   * - Cells placed, standard-cell area
     - 60,009, 9,183 um2
     - 60,200, 9,304 um2
   * - SLVT share
     - 4.88%
     - 10.33%

The derivative has 124 more registers than B0 at synthesis: the write word
grows by 128 flops, and the one-hot bank select of the access stage
shrinks from eight flops to four.

The worst paths at placement are the line-bank reads, as in the low-power
derivative:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``u_line_bank_ring.g_bank[5].u_bank.u_sram`` (``rd_out[0]``)
     - ``u_line_bank_ring.pair_side1[15]``
     - +56.9
     - the macro's access of 240 ps at SS with its 10% derate, then the
       tap selection and the pre-add carry
   * - ``u_line_bank_ring.g_bank[6].u_bank.u_sram``
     - ``u_line_bank_ring.pair_side2[48]``
     - +64.8
     - the same in bank 6
   * - ``u_line_bank_ring.g_bank[4].u_bank.u_sram``
     - ``u_line_bank_ring.pair_side1[32]``
     - +70.4
     - the same in bank 4
   * - ``u_diffusion_along.g_lane[3].u_lane.side1_low[0]``
     - ``u_diffusion_along.g_lane[3].u_lane.low_sum[22]``
     - +78.4
     - the along-scan adder tree of lane 3

The store's own paths at placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
   * - Store reads (``rd_out``) into the capture and ``eval_resist``, banks 0 to 3
     - +259.2, +266.2, +213.7, +218.3
   * - Quarter select into ``eval_resist`` (from ``read_fresh``)
     - +201.5
   * - Write word (``capture_data`` and ``stall_delay`` to ``write_word``)
     - +265.7
   * - Macro inputs: ``wd_in``, ``addr_in``, ``ce_in``, ``we_in``
     - +595.5, +672.4, +313.3, +396.5

Checks
------

The derivative's own floorplan check (``make check-floorplan-wide``) passes
on the floorplan and on the placed layout: A0's core, the pins on A0's edges
and layers, 53.92% utilization, no row under 14 um or inside a halo, no cell
inside a halo, no macro turned, the store flipped with its four clock pins
east of the line, 16 chains of 690 flops. On the floorplan with bank 0
moved 4.05 um west it fails on that clock pin, at x = 134.06 um.

The SLVT share at placement is twice A0's, from the repair at placement. It
stays well within its limit of 25%. Not checked here: power, which waits
for the routed layout.
