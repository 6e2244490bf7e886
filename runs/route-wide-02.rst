route-wide-02: the wide-memory derivative with its own constraints and clock hook
=================================================================================

``route-wide-01`` was laid out and timed with A0's constraints, whose 10%
derate for a typical-only timing view names the 256x128 and the 128x64
macros but not the 256x256. The whole sign-off of that layout stopped on
it:

::

  FAIL  sdc          19 of 21 items passed
        fail derate/func: u_delay_store.g_bank[0].u_bank.u_sram, ... and 1 more: derated 5%,
          with a typical view only (at least 10% each way)

The derivative now has constraints of its own
(``constraints/renderer_wide_func.sdc``, ``_shift.sdc`` and ``_flow.sdc``),
which are A0's with the 256x256 macro in the derate in place of the
256x128. Synthesis, the flow, our own checks, the hand-off and the sign-off
read them. CI's early sign-off of the placed derivative had failed on the
same item.

The flow then ran again from synthesis. The layout met every sign-off
target but one of our own: the registers' mean clock arrival came out
5.78 ps later than A0's at SS and 5.41 ps later at FF, over the 5 ps that a
drop-in part may differ. This record is of that diagnosis and the fix. The
layout it ends with is the one that ``make gds-wide`` builds.

.. image:: route-wide-02.png
   :width: 640

Clock arrival
-------------

The tree builder reported a latency of 298.7 to 313.1 ps (14.4 ps of skew)
on the derivative against 292.7 to 310.4 ps on A0, with one level more
(11 against 10). On the final layouts the derivative's registers on the
west branch (line banks, input stage, diffusion datapath) were 7.6 ps later
than A0's on average, and those on the east trunk 4.3 ps later. The builder
balances the two root buffers as sinks of the clock mux's net, and here it
put a buffer of its own (BUFx12f, 13.8 ps) in front of the west root alone
to bring the west branch up to the east trunk. With the shared buffer in
front of both roots, it pads the west branch more than A0's tree does.

Attempts, each from the same placement, judged on the final layout by our
own clock-tree check against A0's layout in the same run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mean arrival against A0's, SS / FF (ps)
     - Result
   * - A0's hooks unchanged
     - +5.78 / +5.41
     - over 5 ps
   * - Root buffers BUFx12f in place of BUFx16f
     - +8.58 / +8.26
     - the builder built another tree, later still
   * - Root buffers BUFx24
     - +12.67 / +7.88
     - later
   * - East root BUFx24, west root BUFx16f
     - +11.95 / +8.41
     - later
   * - Leaf slew aimed at 50 ps (A0's largest at a register)
     - builder latency up to 347.8 ps
     - stopped after the tree
   * - Insertion delay behind the roots ignored by the builder
     - builder skew 203.9 ps
     - stopped after the tree
   * - West root moved up onto the input of the builder's buffer in front of it
     - -0.20 / +1.44
     - kept

Resizing the roots only gave the builder another starting point, and each
tree came out later. The kept fix acts after the builder: the derivative's
own hook after the tree (``flow/clock_tree_post_wide.tcl``) connects the
west root to the net that feeds the buffer in front of it, removes that
buffer, and then runs A0's hook. The west branch arrives about 14 ps
earlier, and the latest pins are then on the east trunk, so the skew falls
from 53.2 to 51.2 ps at SS. Hold across the two branches is repaired by the
flow as before (3 buffers in the hold ECO).

.. list-table:: Clock tree, derivative against A0 in the same run
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Mean arrival (ps)
     - Against A0's
   * - func, SS
     - 316.1 (A0 311.3)
     - 51.2 (A0 51.9)
     - 279.75 (A0 279.95)
     - -0.20
   * - func, FF
     - 208.2 (A0 200.6)
     - 42.6 (A0 38.7)
     - 179.25 (A0 177.81)
     - +1.44
   * - shift, SS
     - 314.8 (A0 310.3)
     - 51.2 (A0 51.9)
     - 278.45 (A0 278.92)
     - -0.47
   * - shift, FF
     - 207.3 (A0 199.8)
     - 42.6 (A0 38.7)
     - 178.39 (A0 177.06)
     - +1.33

The sign-off's own figures agree: mean arrival 281.0 ps at SS and 180.6 ps
at FF (A0 280.6 and 178.7 ps in its release), port skew 8.5 ps, clock slew
at most 47.0 ps at a register pin (TT).

Global route
------------

0 gcell edges over capacity on every layer (usage 18.72% in all, wire
698,855 um at global route). The congestion map along the store:

.. image:: route-wide-02-congestion.png
   :width: 640

Store paths
-----------

The store's paths on the final layout, with the derivative's constraints
(10% derate on the macros), its extracted parasitics and one corner a
session:

.. list-table::
   :header-rows: 1

   * - Path
     - Banks 0, 1, 2, 3 (ps)
   * - Read (``rd_out``) into ``eval_resist``, setup at SS
     - +267.2, +281.7, +244.8, +251.1
   * - Quarter select into ``eval_resist``, setup at SS
     - +218.7 (``select_quarter``), +181.5 (``read_fresh``)
   * - Into the write word, setup at SS
     - +309.6
   * - Into ``wd_in`` and ``addr_in``, setup at SS
     - +560.4 or more
   * - Into ``wd_in``, hold at FF
     - +21.7, +23.7, +21.3, +18.1
   * - Into ``addr_in``, hold at FF
     - +24.1, +22.3, +28.4, +31.7
   * - Into ``ce_in`` and ``we_in``, hold at FF
     - +67.6 and +37.5, +67.2 and +34.9, +81.1 and +49.1, +93.4 and +71.8

Hold into the wide macros is 18.1 ps or more at FF, against 14 to 37 ps
into A0's delay-store inputs. The five worst setup paths at SS are the
line-bank reads and the diffusion filters' adder trees, as in A0:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``u_line_bank_ring.g_bank[6].u_bank.u_sram`` (``rd_out[32]``)
     - ``u_line_bank_ring.pair_side2[49]``
     - +62.0
     - 20
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[18]``
     - ``u_diffusion_along.g_lane[1].u_lane.side2_low[16]``
     - +62.5
     - 24
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[14]``
     - ``u_diffusion_along.g_lane[1].u_lane.side1_high[16]``
     - +64.5
     - 22
   * - ``u_diffusion_across.g_lane[0].u_lane.taps[14]``
     - ``u_diffusion_across.g_lane[0].u_lane.side1_high[15]``
     - +66.7
     - 26
   * - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[15]``
     - +66.7
     - 23

The store's worst read (bank 2, +244.8 ps) and its write word (+309.6 ps)
are far from limiting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-wide-01`` (A0's constraints)
     - A0's hooks, own constraints
     - ``route-wide-02``
   * - Sign-off ``sdc``
     - 19 of 21 (derate)
     - 21 of 21
     - 21 of 21
   * - Setup WNS, func SS / shift SS
     - +66.9 ps / +5.63 ns
     - +61.7 ps / +5.63 ns
     - +62.0 ps / +5.63 ns
   * - Hold WNS, FF (func and shift)
     - +11.4 ps
     - +10.3 ps
     - +11.7 ps
   * - Mean clock arrival against A0's, func SS / FF (own check)
     - +1.77 / +0.50 ps
     - +5.78 / +5.41 ps
     - -0.20 / +1.44 ps
   * - Power on the workload (estimate)
     - not run
     - 122.21 mW
     - 122.15 mW
   * - IR drop VDD / VSS (estimate)
     - not run
     - 0.99% / 1.16%
     - 0.99% / 1.16%
   * - DRC, routing violations
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path at SS is now a line-bank read (bank 6 ``rd_out[32]``
into ``pair_side2[49]``, +62.0 ps), and the worst hold at FF a scan link
between two lanes (+11.7 ps). The whole sign-off on this layout passed
28 checks; only ``record`` failed, since ``runs/signoff.csv`` had no row
for the level before the release run.

Not checked here: the first four attempts' other figures, which were not
read once their arrival was over the limit.
