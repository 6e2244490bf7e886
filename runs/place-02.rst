place-02: timing repair on legal placement
==========================================

The RTL after ``place-01``'s fixes (the along-scan join stage, the wrapper
read-flag copies, the split lane upsampling, the per-unit configuration
copies; the tree between commits f7beebd and 9202241), 54,915 cells and
10,647 registers at synthesis, through detailed placement with spare cells.
Timing at SS with the functional constraints, ideal clocks, 5% derates and
30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ns)
   * - No repair
     - -137.6
     - -0.32
   * - Spares, repair before legalization
     - -199.5
     - -0.74
   * - Legalize, then repair (placement seed of record)
     - +27.2
     - 0
   * - Same, global placement seed 11
     - +61.7
     - 0
   * - Same, global placement seed 22
     - +56.0
     - 0

Diagnosis
---------

Without repair, all four failing endpoints were delay-store reads into
``eval_resist``. Timing-driven global placement had buffered the nets while
the cells were still bunched, and spreading stretched those chains across the
delay store: 16 buffers in series from ``g_bank[7].u_bank.read_fresh[4]``,
one INVx1 driving 22.5 fF at 278 ps of slew. Global placement also ended with
361 cells on the delay-store macros or in their pin channels; legalization
carried them up to 89 um. A repair run before legalization therefore timed
wires that did not exist, and closed at +48.6 ps only to read -199.5 ps after
legalization::

    select_half[15] -> rebuffer3801 (BUFx2, 29.6 fF, 189 ps slew)
      -> rebuffer3818 (BUFx2, 31.1 fF, 247 ps slew, 231 ps) -> AO332x2 (248 ps)
      -> eval_resist[58]                                   slack -199.5 ps

Fix
---

``flow/place_repair.tcl`` legalizes first, estimates placement parasitics and
then repairs setup. The stock detailed placement after it moves nothing. The
repair removed 1,632 buffers, inserted 609, resized 22,930 cells (mostly to a
faster Vt) and cut area by 0.2%. Every seed tried meets, with a spread of
35 ps.

Worst paths after (seed of record)::

    +27.2  u_diffusion_along.g_lane[1].u_lane.taps[22] -> side2_high[16]
           19 levels, an 11-stage carry ripple of the pre-add into the side sum
    +35.7  g_lane[0].u_lane.weights[17] -> level3_term[23]  (lane multiply)
    +44.5  u_diffusion_along.g_lane[3].u_lane.taps[6] -> center_high[18]

Not checked here: hold, the clock tree, routing.
