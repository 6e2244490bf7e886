eco-01: respin B0 by ECO on the routed A0 layout
=================================================

``make eco-b0`` on the routed database of ``signoff-02``, eight threads,
about a minute from A0's ``6_final.odb`` to B0's GDS. The script rewires ten
spare cells into the two changes of respin B0 and reroutes only the nets it
touched. The picture shows those nets and the spares, highlighted over the macro
and cell outlines.

.. image:: eco-01.png
   :width: 640

Edit
----

.. list-table:: Spares used (cell centres in um)
   :header-rows: 1

   * - Spare
     - Cell
     - Place
     - Function
   * - ``spare_71_nand2``
     - NAND2x1
     - 240.2, 64.1
     - ``credits[2] | credits[1]``
   * - ``spare_69_aoi22``
     - AOI22x1, B on its tie
     - 200.8, 64.1
     - ``credit_low``
   * - ``spare_65_nor2``
     - NOR2x1
     - 144.8, 64.1
     - no clip in lanes 0 and 1
   * - ``spare_80_nor2``
     - NOR2x1
     - 129.4, 78.4
     - no clip in lanes 2 and 3
   * - ``spare_81_nand2``
     - NAND2x1
     - 143.4, 70.6
     - any clip
   * - ``spare_68_nor2``
     - NOR2x1
     - 185.8, 63.6
     - status beat pushed (the clear)
   * - ``spare_84_nor2``
     - NOR2x1
     - 185.1, 70.3
     - flag kept
   * - ``spare_67_ao22``
     - AO22x1
     - 172.0, 63.9
     - flag next state
   * - ``spare_68_flop_1``
     - SDFHx1
     - 188.8, 63.6
     - the saturation flag, on leaf ``clknet_leaf_17_clock_east``
   * - ``spare_68_inv``
     - INVx1
     - 185.6, 63.6
     - status bit 31

The flag needs one NOR2 more than a group holds, so it takes the NOR2 of
the next free group (84) rather than an AOI22 with its pairs joined. The A0
driver of ``credit_low`` and the tie of bit 31 stay in place with their
outputs open (the tie on a net of its own with no load, since a cell with no
net drops out of the netlist and would count as removed). No hold or slew
repair was needed, so no spare inverter pair was used. Detailed routing of
the touched nets ended with no violation (the router's line is in
``tools/log_excerpts.rst``, eco-01), and the script reports::

    Nets rerouted: 29 (28 in the sign-off's count)
    Instances: 170356 before and after; cells, places, orientations, clock nets
    and supply shapes unchanged

Kept nets
---------

From ``make eco-b0-timing``, one corner a session with the flow's own
extraction (slack in ps, functional mode).

.. list-table::
   :header-rows: 1

   * - Path
     - A0 setup SS
     - B0 setup SS
     - A0 hold FF
     - B0 hold FF
   * - ``credit_low`` to the stall replicas and ``in_ready`` (10 ends)
     - +496.7
     - +410.9
     - +65.1
     - +76.2
   * - Clip nets to the flag's D
     - no load (latest arrival 619.3)
     - +361.8
     - no load (earliest 218.7 at FF)
     - +96.3
   * - Flag to bit 31 of the buffer entries (8 ends)
     - tie
     - +468.7
     - tie
     - +127.2
   * - Whole design
     - +66.6
     - +66.6
     - +10.7
     - +10.7

Both kept nets keep far more than the 150 ps of setup slack that the
specification asks for in A0. The clip nets have no load in A0, so their
figure there is the latest arrival at the slow corner: 1,000 ps less 30 ps
of uncertainty and 619.3 ps leaves about 350 ps for the new gates, the wire
to the flag and its setup, and B0 used all but 361.8 ps of it. No slew,
capacitance or fanout limit is broken at either corner.

Checks
------

* Equivalence of B0's netlist with the B0 RTL (``make equiv-b0``):
  proved equal in 29 s. Without hints the check was inconclusive; A0's
  synthesis stages with both changes written in lead it through. A0's
  netlist against the B0 RTL is found not equivalent.
* XOR against A0 (``make xor``): PASS, nothing changed under M1; changed
  area on M2 1.83, M3 1.89, M4 3.88, M5 0.77, M6 6.49 and M7 0.51 um2, and
  on the vias between them. With one NAND2x1 moved by 1 um in B0's GDS
  (``make xor-fails``) it fails on the layers under M1 (fin, gate, active, V0 and nine more).
* A trial sign-off of ``renderer_b0`` on this layout passed every check
  but ``record``, which had no B0 row yet: frozen with 0 cells added,
  removed, resized or moved, equiv and rtl, setup +72.8 ps at SS and hold
  +10.1 ps at FF, the same as A0's.
* Own checks on B0 (``make checks-b0``): utilization, spares (134 groups,
  2.07%, flop reach 17.1 um), SLVT 9.08%, clock tree (311.3 ps and 51.9 ps
  at SS), scan shift through A0's chains and the four-state reset of the
  B0 RTL and netlist all pass, and the B0 bench passes 48 of 48 runs from
  random registers.

Not checked
-----------

The script's hold and slew repair with spare inverter pairs and its retry
after the router stops on a pin it can no longer reach were not needed
here. The repair was only tried on a scratch copy with a raised hold
margin, and the retry path has never run.
