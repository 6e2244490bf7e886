synth-1g2-01: the B1 RTL synthesized at 833 ps, and the first grade's layout at 833 ps
======================================================================================

The 1.2 GHz grade starts from the B1 RTL with the first part of the grade's
patch (``grade_1g2/rtl.patch``), which takes out the kept net
``status_replaced``, so that synthesis drops B1's eight replaced status
registers. The netlist is synthesized against
``constraints/renderer_1g2_func.sdc``, which differs from the first grade's
functional constraints only in the 833 ps period. The script and the cell
choices are A0's: all three threshold flavours may be used, SLVT is priced
higher than its area so that it goes only where a path needs it, and the
sign-off's cap of 25% of cells is checked after layout. Run with
``make synth-1g2`` on 8 threads, in about 10 seconds.

The first grade's layout at 833 ps
----------------------------------

Before any work on the grade, the first grade's final layout (release 1.5,
its B0 netlist synthesized at 909 ps) was timed with the grade's functional
constraints at 833 ps, with the router's extraction and the tree as built.
It misses by -25.8 ps, with a TNS of -2,492.7 ps on 262 endpoints, as the
plan expected (about -21 ps). Hold at FF stays +11.0 ps. The failing
endpoints by unit and path shape, worst first (ps):

.. list-table::
   :header-rows: 1

   * - Path shape (endpoint registers)
     - Worst slack
     - Failing endpoints
   * - Along-scan half products (``side1_low``, ``side2_high``, ``center_low``, ``center_high``, ``side2_low``, ``side1_high``, ``side3_*``)
     - -25.8
     - 75
   * - Lanes' weight products (``level1_term``, ``level3_term``, ``level2_term``)
     - -24.8
     - 59
   * - Across-line half products (``side*``, ``center*``)
     - -24.0
     - 45
   * - Pyramid coarse and fine blur sums, row bases and offsets
     - -19.6
     - 15
   * - Lanes' margin sum (``margin_wide``)
     - -19.0
     - 16
   * - Filter half sums (``low_sum``, ``high_sum``, ``g_join.joined``)
     - -16.7
     - 19
   * - Lanes' vertical interpolation (``level3_upper_part``, ``level3_lower_part``, ``level3_upper``, ``level3_lower``)
     - -16.0
     - 16
   * - Line-bank read through the tap gather and pre-add (``pair_side1`` to ``pair_side3``)
     - -15.2
     - 15
   * - Across-line result and window (``result``, ``window_side2``)
     - -1.4
     - 2

The worst path runs from the kernel copy ``taps[10]`` of along-scan lane 0
to ``side1_low[15]`` through 27 cell outputs. The paths that the plan names
(G2-5) read as follows in this layout:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 833 ps (ps)
     - Cell outputs
   * - Line-bank read: ``u_sram/rd_out`` of bank 0 to ``pair_side1[15]``
     - -15.2
     - 19
   * - Stall compare: ``credits[3]`` through ``credit_low`` to ``in_ready``
     - +300.8
     - 7
   * - B0's clip path: ``margin_wide[8]`` of lane 2 to ``saturation_flag``
     - +297.9
     - 7
   * - ``out_ready`` to ``read_pointer[1]``
     - +15.5
     - 6

The grade's own synthesis
-------------------------

Synthesis at 833 ps reports the period met with 1 ps to spare by its own
estimate of wires, tree and port buffers, with the latest path in lane 1's
level-2 weight product (``level2_value[13]`` to ``level2_term[20]``). Its
log line is in ``tools/log_excerpts.rst`` (synth-1g2-01).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Period (ps)
     - Cells
     - Registers
     - Std-cell area (um2)
     - SLVT
   * - A0 (synth-1g1-01)
     - 1,000
     - 54,917
     - 10,647
     - 7,470
     - 2.7%
   * - First grade (synth-1g1-01)
     - 909
     - 56,147
     - 10,648
     - 7,592
     - 5.5%
   * - 1.2 GHz grade
     - 833
     - 56,671
     - 10,649
     - 7,642.5
     - 5.2%

The standard-cell area is the reported 23,573.5 um2 less the macros. It is
172.5 um2 over A0's, within the 460 um2 that keeps the starting
utilization at 54% within 1%. The registers are B1's less the eight
replaced status registers, so no stage was added. SLVT gathers in the
filters and lanes (642 and 648 cells in the along-scan and across-line
diffusion, 192 to 226 per lane).

Result
------

The netlist was then laid out by A0's flow and hooks in A0's outline
(route-1g2-01). At every stage the worst setup slack stayed positive
(+38.7 ps after placement, +52.1 ps at the final stage), so none of the
path shapes above fails in the grade's own layout, and no RTL change of
timing was made: the grade's patch holds only its first part. The plan's
candidates (a product kept in carry-save form across its register, a
two-cycle path from the kernel copies and weight registers) were not
needed and are not in the design.

Not checked here: the raw path report of synthesis has no wires or
buffers, so it is not read as a timing result. The failing endpoints are
counted on the first grade's layout only; the grade's own layout is in
route-1g2-01.
