place-lp-01: the low-power derivative placed, power of each change
==================================================================

The derivative's netlist (B0's RTL with the power patch of ``lp/``) laid
out by respin A0's flow in A0's outline, floorplan and pins, with the
derivative's own settings (``flow/config_lp.mk``), through detailed
placement. The patch has two parts, and we judged each by its power at
placement before going on. Part 1 gates the clock of the 8 delay-store and
6 pyramid banks on their own access. Part 2 adds 24 register gates: on the
read-hold registers of those 14 banks, on the pyramid windows and on the
level sums. Together they take the power at placement from 129.84 mW in A0
to 95.87 mW, 26.2% less, and setup is met with +48.2 ps.

.. image:: place-lp-01.png
   :width: 640

How the power was measured
--------------------------

The power of a placed layout comes from ``make power-placed-lp`` (and
``make power-by-group`` with the same settings for the other layouts). The
simulator runs the bench's ``workload`` run, with B0's switch, on a netlist
written from the placed database, which gives every pin its activity. The
router then reports the layout's power on that activity at the typical
corner, with the parasitics estimated from the placement, and the
specification's macro powers (3.0 mW for each delay-store bank and 1.5 mW
for each 128x64 bank, 43.5 mW in all) are added as the sign-off adds them.
At placement the clock is ideal, with 29 ps of slew, so the clock group
holds only the clock mux, the clock gates and the clock nets. The buffers of
the tree come with ``route-lp-01``. On A0's final layout the same method
reads 133.41 mW against the sign-off's 133.06 mW.

All of these figures rest on the SRAM model and are estimates. The model
charges its clock pin on every edge whatever ``ce_in`` is, which is where
part 1 saves. A compiled SRAM would save less.

Part 1 alone was never a state of the project's RTL. For this record we
applied only the macro-gate hunks of ``lp/rtl.patch`` (the gate in
``sram_256x128``, the ``scan_en`` port of ``delay_store``, the gated
pyramid bank instances and their clocks in ``pyramid_engine`` and
``renderer``) to B0's RTL, with ``sram_128x64_gated`` written without its
hold gate. This variant was synthesized with A0's constraints and placed
with the derivative's settings in a scratch work area.

Power by group
--------------

.. list-table:: Power at placement on the workload (mW)
   :header-rows: 1

   * - Group
     - A0
     - Part 1
     - Parts 1 and 2
     - Part 1 gave
     - Part 2 gave
   * - Line banks (7 ``fakeram7_128x64``)
     - 20.01
     - 19.91
     - 20.01
     - +0.09
     - -0.09
   * - Delay store (8 ``fakeram_256x128``)
     - 22.67
     - 3.51
     - 3.51
     - 19.16
     - 0.00
   * - Pyramid banks (6 ``fakeram7_128x64``)
     - 17.02
     - 4.92
     - 4.92
     - 12.10
     - 0.00
   * - Registers
     - 15.46
     - 15.49
     - 13.31
     - -0.03
     - 2.18
   * - Combinational cells
     - 8.41
     - 8.43
     - 8.39
     - -0.02
     - 0.04
   * - Clock mux, gates and nets
     - 2.78
     - 2.66
     - 2.24
     - 0.12
     - 0.42
   * - Cells and macros
     - 86.34
     - 54.93
     - 52.37
     - 31.42
     - 2.55
   * - Specification's macro powers, added
     - 43.50
     - 43.50
     - 43.50
     -
     -
   * - Total
     - 129.84
     - 98.43
     - 95.87
     - 31.42
     - 2.55

Part 1 gave 31.42 mW, against the specification's budget of 31.2 mW
(19.1 mW on the delay store and 12.0 mW on the pyramid banks). The
macros' own power falls to the share of cycles with an access, and their
clock nets toggle only then, which is the 0.12 mW of the clock group.

Part 2 gave 2.55 mW more: 2.18 mW in the flops behind the new gates and
0.42 mW in their clock nets. The estimate of the register gates was
3.25 mW, of which 2.30 mW sits in the flops and 0.95 mW in the leaves of the
tree behind them. The leaves do not exist yet at placement, so they show
only in the final layout.

The line banks read 0.09 mW less with part 1 alone. Their internal power is
the same in all three layouts, and the difference lies in the switching
power of their read-data nets, which follows where the placer put the tap
selection. It is not an effect of the gates.

Timing and area at placement
----------------------------

Slack is at the slow corner with the ideal clock, from the router's
estimate of the placed parasitics under the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (release 1.2 build)
     - Part 1
     - Parts 1 and 2
   * - Cells at synthesis
     - 54,946 (B0's RTL)
     - 55,664
     - 55,003
   * - Worst setup slack, TNS
     - +61.8 ps, 0
     - +43.6 ps, 0
     - +48.2 ps, 0
   * - Worst line-bank read
     - +67.5 ps (bank 5)
     - +72.6 ps (bank 1)
     - +48.2 ps (bank 5)
   * - Worst enable into a macro gate
     - no gate
     - +334.4 ps
     - +332.9 ps
   * - Cells placed, standard-cell area
     - 60,009, 9,183 um2
     - 60,521, 9,280 um2
     - 59,945, 9,220 um2
   * - SLVT share
     - 4.88%
     - 4.28%
     - 5.32%

The starting utilization of the derivative is 53.98% (own utilization
check, 54% within 1%), against A0's 53.93%. Part 1 alone came out 718 cells
above B0's synthesis, and part 2 took 661 of them away again. We did not
trace where synthesis spent them.

The worst setup paths of the derivative at placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``u_line_bank_ring.g_bank[5].u_bank.u_sram`` (``rd_out[0]``)
     - ``u_line_bank_ring.pair_side1[15]``
     - +48.2
     - the macro's access of 240 ps at SS with its 10% derate, then the
       tap selection and the pre-add carry (17 cells, 8 full adders)
   * - ``u_density_decimator.density_line[3]``
     - ``u_pyramid_engine.coarse_offsets[12]``
     - +55.6
     - the coarse row offset sum, 12 full-adder stages
   * - ``g_lane[1].u_lane.weights[9]``
     - ``g_lane[1].u_lane.level2_term[21]``
     - +59.1
     - the lanes' level-2 weight product
   * - ``g_lane[3].u_lane.weights[15]``
     - ``g_lane[3].u_lane.level2_term[21]``
     - +59.2
     - the same product in lane 3
   * - ``g_lane[3].u_lane.weights[1]``
     - ``g_lane[3].u_lane.level1_term[19]``
     - +67.8
     - the level-1 weight product

The line banks are not gated, but a line-bank read is the worst path here.
The worst read of each bank ends in the pre-add registers of the along-scan
filter (``pair_side1`` to ``pair_side3``):

.. list-table::
   :header-rows: 1

   * - Bank
     - Worst read pin, parts 1 and 2
     - Slack (ps)
     - Part 1
     - A0
   * - 0
     - ``rd_out[16]`` to ``pair_side3[32]``
     - +77.9
     - +80.0
     - +71.7
   * - 1
     - ``rd_out[16]`` to ``pair_side2[32]``
     - +84.5
     - +72.6
     - +78.7
   * - 2
     - ``rd_out[16]`` to ``pair_side3[32]``
     - +80.3
     - +75.6
     - +87.9
   * - 3
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +65.2
     - +84.1
     - +80.9
   * - 4
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +51.3
     - +98.0
     - +74.0
   * - 5
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +48.2
     - +77.0
     - +67.5
   * - 6
     - ``rd_out[0]`` to ``pair_side1[15]``
     - +62.7
     - +78.5
     - +79.1

The line-bank RTL is B0's in all three, so these differ by placement alone
(the worst bank moves between the three runs). The clock is ideal here, so
the enable paths into the macro gates read 90 to 210 ps better than after
the tree, where each macro gate is clocked a stage ahead of the registers
that drive its enable. The enables of the
macro gates have at least +332.9 ps (delay-store bank 4), and those of the
register gates at least +339.4 ps (``u_level2_gate``). ``route-lp-01`` gives
them with the real clock.

Not checked here: the power of part 1 after the clock tree, and the timing
of part 1 beyond placement, since only the layout with both parts went on.
