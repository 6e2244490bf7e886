synth-1g1-01: the B0 RTL synthesized at 909 ps
==============================================

The speed grade's netlist is the B0 RTL (the frozen A0 RTL with
``eco/rtl.patch``) synthesized against ``constraints/renderer_1g1_func.sdc``,
which differs from A0's functional constraints only in the 909 ps period. The
script and the cell choices are A0's, so the only lever here is the period:
synthesis may spend SLVT and larger cells where the paths need them. Run from
commit 68b853f with ``make synth-1g1`` on 8 threads, in about 40 seconds.

Before
------

Respin A0's final layout timed at 909 ps with the router's own extraction (the
flow's figure for A0 at 1,000 ps is +66.6 ps, 6 ps under the sign-off's
+72.8 ps) misses on 11 endpoints, WNS -24.4 ps and TNS -81.7 ps. The worst
five are the paths that the plan names: the along-scan pre-add and first
coefficient product, and the lanes' level-3 weight product.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack at 909 ps in A0's layout (ps)
   * - ``u_diffusion_along.g_lane[1].u_lane.side1_low[15]``
     - -24.4
   * - ``u_diffusion_along.g_lane[1].u_lane.side1_low[16]``
     - -19.6
   * - ``u_diffusion_along.g_lane[1].u_lane.side1_low[20]``
     - -12.5
   * - ``g_lane[0].u_lane.level3_upper_part[14]``
     - -6.7
   * - ``u_diffusion_across.g_lane[0].u_lane.side1_high[15]``
     - -6.5

Result
------

Synthesis reports the period met with 2 ps to spare by its own estimate of
wires, tree and port buffers (A0's netlist at 1,000 ps: 1 ps; B0's: 5 ps). The
netlist grows by 1.6% in cell area over B0's synthesis at 1,000 ps, and SLVT
goes from 2.8% to 5.5% of the cells. The log reports 56,147 cells, 10,648
of them registers, in an area of 23,523.3 um2 (its line is in
``tools/log_excerpts.rst``, synth-1g1-01), and ``cell_counts.txt`` gives::

    SLVT share: 5.5% of 56126 cells

.. list-table::
   :header-rows: 1

   * - Netlist
     - Period (ps)
     - Cells
     - Registers
     - Std-cell area (um2)
     - SLVT
   * - A0 (``build/synth``)
     - 1,000
     - 54,917
     - 10,647
     - 7,470
     - 2.7%
   * - B0 (``build/b0/synth``)
     - 1,000
     - 54,967
     - 10,648
     - 7,469
     - 2.8%
   * - Speed grade
     - 909
     - 56,147
     - 10,648
     - 7,592
     - 5.5%

The standard-cell area is the reported area less the 15,931 um2 of macros.
The largest growth is in the along-scan and across-line diffusion (9,047 and
8,043 cells) and in the lanes, where the SLVT cells gather (782, 598 and 195
to 310 per lane). The registers are B0's exactly, so no stage was added and
the ports keep B0's cycle timing.

The synthesized netlist is equivalent to the B0 RTL (``make equiv`` with the
grade's settings, proved in 28 s). The layout record route-1g1-01 takes
this netlist to GDS. No RTL change was needed, so the grade has no patch of
its own.

Not checked here: the raw path report of synthesis (``paths.txt``) has no
wires or buffers and shows high-fanout nets unbuffered, so it is not read as
a timing result.
