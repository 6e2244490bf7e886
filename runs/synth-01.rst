synth-01: first synthesis at full size
======================================

The whole RTL at four lanes, with every unit and all 21 SRAMs, mapped onto
the slow-corner libraries (RVT, LVT and SLVT) by ``make synth``.

Result
------

51,709 standard cells and 21 macros, 9,614 flops (all DFFHQN, so each can be
swapped for a scan flop), SLVT 3.7% of the cells. The count is close to the
planned 51,000, so the plan's four lanes stand, and the planned size needs no
correction. Synthesis' own estimate, which allows for layout buffering, met
1 GHz by 4 ps; its plain report with ideal clocks read -85.5 ps worst and
-8,549 ps total.

.. list-table:: Cells by unit (``build/synth/cell_counts.txt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``pyramid_engine``
     - 14,028
     - 3,287
   * - ``diffusion_along``
     - 7,932
     - 977
   * - ``diffusion_across``
     - 7,346
     - 1,165
   * - ``line_bank_ring``
     - 5,196
     - 913
   * - ``delay_store``
     - 4,532
     - 1,393
   * - ``lane_evaluator`` (each of four)
     - 2,164 to 2,241
     - 269
   * - ``stream_output``, ``stream_input``, ``config_registers``
     - 986, 823, 394
     - 321, 265, 156
   * - top glue and the rest
     - 1,665
     - 61

Against the plan's estimate (12,000 diffusion, 9,000 pyramid, 8,000 lanes,
8,000 stage enables, 4,000 the rest), diffusion and the pyramid came out
larger and carry the enables themselves: ASAP7 has no enable flop, so every
register that holds on a stall has a mux in front of it.

Worst paths
-----------

::

    -85.5 ps  g_lane[0] level3_lower_weight -> level3_value
    -85.1 ps  g_lane[2] level1_upper_weight -> level1_value
    -71.4 ps  g_lane[1] level2_lower_weight -> level2_value
    -60.6 ps  config_registers.across_kernel -> diffusion_across g_lane[1] side3_low

The lanes did two products and a sum in one stage (about 24 gate levels),
and the configuration registers fed every multiplier across the die.

What followed
-------------

The lane upsampling stage was split in two, and the consuming units got their
own copies of the configuration values (see ``place-02``).

Equivalence of this netlist with the RTL passed in 19 s only with the RTL's
undefined values taken as don't-care, because the pyramid engine read past
the end of two 5-entry arrays; that read was removed at the cause.
