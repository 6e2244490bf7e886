place-01: first placement on the designed floorplan
===================================================

The ``synth-01`` netlist through the floorplan, scan swap, power grid,
global placement, scan stitch and detailed placement, with no timing repair.

Floorplan
---------

Core 266.98 x 166.86 um (1.600:1), die 271.30 x 171.18 um; cells and macros
are 54.07% of the core (54.27% with the 3,057 tap cells). The delay store runs
from x = 95 um to the east edge, because the core came out wider than the
plan's 262 um estimate. 16 scan chains of 599 to 600 flops.

.. image:: place-01.png
   :width: 480

Timing
------

Worst setup slack -139.7 ps, TNS -3,410 ps (``3_place_timing.rpt``). At the
flow's default placement density of 0.60 the cells packed into the western
half and slack read -241 ps; 0.40 spread them over the middle strip.

The worst path runs in lane 3 of the along-scan filter, from
``u_diffusion_along.g_lane[3].u_lane.low_sum[5]`` to ``result[0]``, through
15 FAx1 carry stages, then the saturation and a rebuffered select. Its data
arrive at 1,068.0 ps, against a required time of 928.3 ps. The report's
lines are in ``tools/log_excerpts.rst`` (place-01).

Diagnosis and fix
-----------------

The along-scan lane joined its two half sums and saturated the result in one
stage, a ripple of about 23 gate levels. The joined sum now has its own
register (one more cycle of latency, 4,505 cycles in all). Most other worst
paths started at the SRAM wrappers' read flag, which drove 128 to 256 select
and enable loads through buffer chains of up to 14 stages; it is now kept in
one copy per 16 bits. Results moved by about 100 ps between placement seeds,
so the next run is judged over more than one seed.

Not checked: hold, routing, clock tree.
