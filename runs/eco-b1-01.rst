eco-b1-01: respin B1 by ECO on the routed B0 layout
====================================================

``make eco-b1`` on B0's routed database as ``make eco-b0`` leaves it,
eight threads, 37 s from B0's ``6_final.odb`` to B1's GDS. The trial step
maps the clip count onto spare cells and times the mapping with wires
estimated from the placement. The edit then applies exactly that mapping to
a fresh read of B0's database, moves the eight write-port inputs of status
bits [22] to [29] to the count, and reroutes only the nets it touched. The
picture shows those nets and the spares over the macro and cell outlines.

.. image:: eco-b1-01.png
   :width: 640

Mapping
-------

The count takes the most compact cluster of whole spare groups near the
write port and ``b0_any_clip``, found by query: the script scores each
whole group with its seven nearest by the half perimeter of their box plus
their mean distance to the port's muxes and the ``any_clip`` gate. The
chosen groups lie in the box from (157.7, 50.0) to (176.2, 85.3) um, and
the script stops if a count cell lies outside it. The bits are ordered so
that the ripple of the prefix AND is shortest, with bit 0 at the end nearer
to the muxes of bits 22 and 23 (about 123, 78 um). ``count_step`` takes a
flop of group 81, 3.8 um from B0's ``any_clip`` gate. Every one of the nine
flops was traced up to ``core_clk`` through buffers and the clock mux with
no clock gate on the way (267 free spare flops are on ungated leaves, none
on a gated one).

.. list-table:: Spares used (group centres in um)
   :header-rows: 1

   * - Group
     - Place
     - Cells
     - Function
   * - 81
     - 144, 70
     - SDFHx1 (``spare_81_flop_0``), AOI22, NOR2, INV, AO22
     - ``count_step`` and its next state, its true value, and the increment
       ``count_step & ~all_ones[8]``
   * - 82
     - 159, 78
     - SDFHx1 (``flop_0``), all six gates
     - ``clip_count[0]``, its next state with reset, ``~keep`` for bits 0 to 3
   * - 97
     - 159, 83
     - SDFHx1 (``flop_1``), INV, NOR2, AO22, XOR2, AOI22
     - ``clip_count[1]``, ``all_ones[1]`` and ``all_ones[2]``
   * - 98
     - 162, 85
     - SDFHx1 (``flop_1``), all six gates
     - ``clip_count[2]``, ``~all_ones[3]``, bits 2 and 3 of the saturation tree
   * - 99
     - 169, 84
     - SDFHx1 (``flop_0``), all six gates
     - ``clip_count[3]``, ``all_ones[3]``, ``all_ones[4]``, ``~ones(3:0)``
   * - 83
     - 171, 78
     - SDFHx1 (``flop_0``), all six gates
     - ``clip_count[4]``, ``~all_ones[5]``, bits 4 and 5 of the saturation tree
   * - 66
     - 159, 64
     - SDFHx1 (``flop_0``), all six gates
     - ``clip_count[5]``, ``all_ones[5]``, ``all_ones[6]``, ``~ones(7:4)``
   * - 50
     - 158, 50
     - SDFHx1 (``flop_0``), all six gates
     - ``clip_count[6]``, ``~all_ones[7]``, ``~keep`` for bits 4 to 7
   * - 51
     - 173, 50
     - SDFHx1 (``flop_0``), INV, NOR2, AO22, XOR2, AOI22
     - ``clip_count[7]``, ``all_ones[7]``, bits 6 and 7 of the saturation tree
   * - 84, 67
     - 186, 70 and 172, 64
     - INV, INV
     - copy of ``~reset`` for the count and the step

Each bit has its own XOR2 for the sum, an AO22 with its B pins on the tie
for ``increment & all_ones[i]``, and a NOR2 (an AOI22 with its pairs joined
in the odd bits) with ``~keep`` for the next state, which goes to the flop's
D since the flop has no reset pin. Bit 0 follows the gate form of B1-3, so
a step in the cycle of a clear is kept. In all, 61 spares are used: 9
SDFHx1, 11 INVx1, 9 AO22x1, 9 AOI22x1, 9 NOR2x1, 8 XOR2x1 and 6 NAND2x1. The
next-state logic of the mapping was compared with the count's rule over all
8,192 combinations of count, step, reset, status push, stall and clip, with
no difference. The full map with every pin is the variant's
``eco_b1_spares.csv``.

Each write-port mux was found from the QN of ``u_stream_input.status_word[i]``
(an OA21x2 or OA22x2, input A2), and its output traced to the D of all eight
buffer entries of the bit with an odd number of inversions, so each input
takes the inverse of the bit and gets the count flop's QN directly. No
inverter was needed and no mux was added. The eight status registers stay
in place, each QN still driving its own next-state NOR2 and its scan load.

Trial and fixes
---------------

The first mapping rippled ``all_ones[8]`` through all eight groups and made
the increment in group 50. The trial passed with +1.8 ps on the count loop,
nearly all of it in the ripple of seven NOR2 and NAND2 stages (431 ps) and
the increment's fan-out to nine loads (134 ps)::

    spare_51_nor2/Y (NOR2x1_ASAP7_75t_R)      58.4   908.3
    spare_50_aoi22/Y (AOI22x1_ASAP7_75t_R)   133.8  1042.1
    ...
                               1.8   slack (MET)

A tree of depth three now makes the saturation term (pairs of bits by NOR,
halves by NAND), and the increment is one AO22 of ``count_step`` with the
two halves. That gave +173.4 ps in the trial. The edit then stopped on the
slew of ``~keep``, one AOI22x1 driving twelve pins over the whole cluster,
which the inverter pairs of the repair could not mend. ``~keep`` is now made
twice, one AOI22 for each half of the count. The next trial stopped on
``reset_output``'s QN: its six new loads took the slew to 418.9 ps against
the limit of 320 ps. A pair of spare inverters from groups that B0 had
opened already now copies ``~reset`` for the count, and the trial checks
the slew and load limits of every net it touches. The trial of the final
mapping (estimated wires, ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - Count loop, setup at SS
     - +201.5
   * - ``count_step`` to the count, setup at SS
     - +405.0
   * - ``any_clip`` to ``count_step``, setup at SS
     - +326.5
   * - Count to the entries, setup at SS (128 ends)
     - +377.9
   * - Hold at FF into the count, into ``count_step``, count to the entries
     - +61.5, +74.0, +134.4

Detailed routing of the 85 touched nets ended with no violation (8, 1 and
then 0 in the router's iterations, an empty DRC report), and no pin was
unreachable. No hold or slew repair was needed, so no inverter pair was
added. The script reports::

    Inverter pairs added for hold and slew: 0
    Instances: 170356 before and after; cells, places, orientations, clock nets
    and supply shapes unchanged

Paths
-----

From ``make eco-b1-timing``, one corner a session with the flow's own
extraction (slack in ps, functional mode). In B0 the count's flops are tied
spares, so the count has no paths there.

.. list-table::
   :header-rows: 1

   * - Path
     - B0 setup SS
     - B1 setup SS
     - B0 hold FF
     - B1 hold FF
   * - Bit 22 write data (8 ends)
     - +203.5
     - +201.8
     - +158.3
     - +189.3
   * - Bit 23 write data
     - +317.7
     - +316.7
     - +124.9
     - +127.5
   * - Bit 24 write data
     - +358.4
     - +357.8
     - +108.3
     - +123.7
   * - Bit 25 write data
     - +331.9
     - +331.0
     - +106.5
     - +121.0
   * - Bit 26 write data
     - +336.8
     - +336.1
     - +110.0
     - +112.3
   * - Bit 27 write data
     - +319.1
     - +318.1
     - +114.9
     - +118.5
   * - Bit 28 write data
     - +342.2
     - +341.6
     - +105.1
     - +110.2
   * - Bit 29 write data
     - +363.4
     - +363.0
     - +110.1
     - +120.2
   * - ``any_clip`` to ``count_step``
     - no path
     - +364.9
     - no path
     - +98.6
   * - Count loop (8 ends)
     - no path
     - +189.3
     - no path
     - +59.0
   * - ``count_step`` to the count
     - no path
     - +400.0
     - no path
     - +81.0
   * - Count to the entries (64 ends)
     - no path
     - +344.2
     - no path
     - +119.3
   * - Whole design
     - +66.6
     - +66.6
     - +10.7
     - +10.7

The write-data nets keep their setup slack within 2 ps, because their
worst paths start at ``u_lane_control.beat_valid[5]`` and the lane margins,
not at the status bit, and their hold slack rises a little where the
count's QN adds wire. The count loop is the closest new path, and its
worst end is the ripple to ``all_ones[7]``. No slew, capacitance or fanout
limit is broken at either corner.

Checks
------

* ``signoff run signoff/renderer_b1.toml --only
  frozen,goals,slack,electrical,routing,antenna,drc,lvs`` on this layout
  (about 22 minutes, most of it DRC): frozen passed (11 of 11 items against
  B0's final DEF) with 0 cells added, removed, resized and moved, which are
  the four frozen goals; slack passed with setup +72.8 ps at SS and hold
  +10.1 ps at FF in the functional mode, B0's sign-off figures; routing,
  electrical, DRC (0 violations beyond the stock block's markers) and LVS
  passed; antenna is N/A for the kit. The sign-off counts 88 rerouted nets.
  The goals on the bench's figures and the die area failed only because
  this run left out the checks that measure them.
* Spare groups (``scripts/spare_reach_b1.tcl`` on the final databases):
  118 of 134 groups stay whole after B0 and B1 (126 after B0), 71 spare
  cells are used and 258 spare flops are free. The largest distance from a
  flop to a free spare flop is 16.6 um, the same as in A0 and B0, within the
  specification's 30 um.

Checks of this layout
---------------------

``make checks-b1`` on this layout passed: utilization 53.93%, spares (134
groups, 118 whole, 71 cells used, B0 10 and B1 61, every flop within
17.1 um of a group with a free flop; this check measures to the group,
where ``spare_reach_b1.tcl`` above measures to the flop), SLVT 9.08%, the
clock tree (311.3 ps and 51.9 ps at SS, 200.6 ps and 38.7 ps at FF in func,
as B0), scan shift of 1,037 bits through the 16 chains with the nine flops
on A0's chains, the four-state reset of the B1 RTL and netlist, the XOR
against B0 and against A0 (none of the 17 layers under M1 changed) and its
bad case, ``make equiv-b1`` (proved equivalent in 42 s), ``make
check-b1-b0-differs`` (B1's netlist passes the count run in 33 s, B0's
fails on status beat 1,536 at cycle 6,055 with a count of 0 for 255) and
the B1 bench from random registers (48 runs). The whole sign-off of
``renderer_b1`` with ``--record`` on this layout gave::

    SIGNOFF PASS renderer_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +72.8 ps at SS and +5.63 ns in shift, hold +10.1 ps at FF,
port skew 8.6 ps, IR drop 1.11%, 133.06 mW on the workload (an estimate),
0 cells added, removed, resized or moved, and 88 nets rerouted. Its first
run had failed ``equiv`` on the eight old status registers, which the
synthesis of the B1 RTL had dropped; the B1 RTL keeps them on a kept net
since (design review B1-4).

Not checked
-----------

The repair with spare inverter pairs and the retry after an
unreachable pin were not needed and have still never run on a real edit.
The first edit's slew failure showed that the pairs, placed halfway, do not
help a net whose load is spread over the cluster, so that case is caught
in the trial now instead.
