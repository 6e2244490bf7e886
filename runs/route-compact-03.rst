route-compact-03: narrow line capture regions, spares off the regions, hold ECO
===============================================================================

``route-compact-02`` with two fixes for its spare check, and a hold repair on
the routed layout. This is the derivative's layout as ``make`` builds it.

* The west line banks' capture goes into one region a bank, against the
  bank's pins and as high as the bank, 4.6 um wide (its 202 cells fill it at
  0.35). The rest of the strip between the columns is free for other cells.
* The derivative's settings set ``SPARE_AVOID_REGIONS``, so the spare groups
  are planned on the parts of rows outside every placement region. Without
  the setting the spare script plans as before, so A0's and the grade's
  groups do not change.
* Detailed routing left two scan-in ports' first flops under the flow's
  10 ps hold margin at FF, which no stage after it repairs. A scripted ECO
  stage (``flow/eco_hold.tcl``, ``make eco-hold-compact``) reads the final
  database, extracts it, and puts a buffer in front of every endpoint under
  the margin, legalizes the new cells with all others locked, routes the
  touched nets again and repeats, into the variant ``hold``.

.. image:: route-compact-03.png
   :width: 640

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - route-compact-02
   * - Detailed placement (ideal clock)
     - +59.8
     - not timed
     - +38.7
   * - Clock tree
     - +41.8
     - +10.1
     - +17.3 / +10.0
   * - Global route, after repair
     - +49.7
     - +11.3
     - +49.7 / +10.8
   * - Final, extracted by the flow
     - +52.1
     - +0.6
     - +54.0 / +11.2
   * - Hold ECO, own extraction
     - not timed
     - -2.2 before, +10.7 after
     - no ECO
   * - Sign-off of the ECO's layout
     - +60.6
     - +10.3
     - +58.5 / +11.0

The worst setup path at placement is now the lanes' level-3 weight product
(``g_lane[3].u_lane.weights[17]`` to ``level3_term[23]``), as in A0.

The global route ends with no gcell edge over capacity, and detailed
routing with no violation.

.. image:: route-compact-03-congestion.png
   :width: 640

Hold ECO
--------

The two endpoints are the first flops of chains 3 and 4, reached from
``scan_in[3]`` and ``scan_in[4]`` through two hold buffers each. In the
functional mode those ports are timed against the mean clock arrival, and
the flops' clock arrives about 25 ps after it at FF::

    Hold before the repair: -2.2 ps at u_pyramid_engine.u_fine_blur.blurred[5]$_DFFE_PP_/SI, margin 10.0 ps
    Hold after round 0: 9.6 ps at u_pyramid_engine.u_fine_blur.blurred[5]$_DFFE_PP_/SI
    Hold after round 1: 10.7 ps at u_diffusion_along.g_lane[1].u_lane.side1_low[4]$_DFFE_PP_/SI
    Hold buffers added: 3

The flow's own repair (``repair_timing -hold``) found the two endpoints and
left them as they were, so the stage inserts the buffers itself. Its own
extraction reads 2.8 ps less than the flow's final report on the same path.

Own checks
----------

::

    PASS utilization: 63.88% (8698 um2 of cells with 0 spares, 178 um2 of spares to come, 15931 um2 of macros, core 38833 um2; ...; 64.0 +- 1.0)
    PASS spares: 134 groups, 2.06% of 9367 um2 (1.9 to 2.3), flop reach 18.2 um, kept-net reach 5.8 um over 1 drivers (max 30)
    PASS slvt: 8.28% SLVT (5086 of 61446 cells; max 25%)
    PASS clock tree func slow: insertion 322.8 ps (max 350), skew 65.0 ps (max 80) over 10937 clock pins, ...
    PASS clock tree func fast: insertion 204.7 ps (max 350), skew 44.2 ps (max 80) over 10937 clock pins, ...
    PASS scan shift: 1036 bits through 16 chains of up to 683 flops, 747 cycles

The floorplan check, the four-state reset and the equivalence of the final
netlist with the B0 RTL pass too, and the floorplan check fails on the bad
derivative floorplan, as it must.

A whole sign-off of this layout (not recorded) passed 28 checks and failed
only ``record``, as ``route-compact-02``'s did: setup +60.6 ps SS, hold
+10.3 ps FF, IR drop 1.34% on VDD and 1.15% on VSS, power 132.5 mW, port
skew 9.4 ps, 0 DRC. The release run repeats it from a clean checkout.
