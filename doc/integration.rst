Renderer integration notes
==========================

The renderer is delivered as one hard macro, and the inspector's
image-computing ASIC places eight copies of it, one for each sensor swath
segment. Each copy takes aerial-image pixels from the upstream aerial-image
engine on its west edge and sends edge margins to the defect comparator on its
east edge. Both clocks, the reset and the test pins come in on the south edge,
and the clocks enter at the southwest corner, where the ASIC's clock spine
ends. The function is described in the specification (Renderer specification)
and the port protocol in the interface specification (Renderer interface).

This is release 1.6 of the block. Eight parts are delivered. Respin A0 is
the design with its RTL frozen at commit e84b01e. Respin B0 is A0's routed
layout with two functional changes made in metal through spare cells (see
Respin B0 below). The speed grade ``renderer_1g1`` is a drop-in part for A0's
site at 1.1 GHz with B0's function, and has a section of its own (Speed grade
at 1.1 GHz). The compact derivative ``renderer_compact`` carries B0's
function at 1.0 GHz in a smaller outline as a new hard macro, not a drop-in,
and has a section of its own (Compact derivative). The low-power derivative
``renderer_lp`` is a drop-in part for A0's site at 1.0 GHz with B0's
function and gated macro and register clocks, and the wide-memory
derivative ``renderer_wide`` is one with B0's function and the delay store
in four 256x256 SRAMs. Each has a section of its own (Low-power derivative,
Wide-memory derivative). Respin B1 ``renderer_b1``, the A0 die's next
revision, is B0's layout with a count of clipped margin beats added to the
status word in metal (see Respin B1). The second speed grade
``renderer_1g2`` is a drop-in part for A0's site at 1.2 GHz with B1's
function (see Speed grade at 1.2 GHz). All eight parts passed the whole
sign-off in ``release-1.6``, one clean build of commit ae2a91b, and each of
the other seven is held to its release: ``make signoff`` compares the GDS of
A0, B0 and the 1.1 GHz grade layer by layer with the digests of release
1.1's GDS, the compact derivative's with release 1.2's, the low-power
derivative's with release 1.3's, the wide-memory derivative's with release
1.4's and B1's with release 1.5's, and all seven were equal on every
layer. The
figures below name the runs they come from (records in ``runs/``). The IR drop and power
rest on SRAM models with a typical view only and are estimates. Unless a
section says otherwise, everything here holds for A0 and B0.

Outline and layers
------------------

The macro is a rectangle of 1.6:1, wider than tall, sized for 54% starting
utilization and fixed at RTL freeze: a core of 271.296 x 169.56 um in a die of
275.616 x 173.88 um (47,924 um2), eight rows (2.16 um) of margin on every side.
The LEF of either revision gives the same size, pins and obstructions.

The block is designed to be placed unrotated, with its west edge toward the
aerial-image engine and its southwest corner at the end of the clock spine.
Another orientation would move the clock pins away from the spine, and is not
planned.

Signals use M1 to M7. Pins are on M5 along the south edge and on M6 along the
west and east edges. M8 and M9 carry the block's power grid, and the M9 straps
are its supply pins. Routing of the chip over the block is not planned.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Timed by (functional mode)
   * - ``core_clk``
     - in
     - 1
     - south, 2 to 8 um from the west end of the core, in the order
       ``core_clk``, ``scan_clk``, ``rst_n``
     - clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     - south, with ``core_clk``
     - clock, 100 MHz, shift only
   * - ``rst_n``
     - in
     - 1
     - south, with ``core_clk``
     - ``core_clk``
   * - ``in_valid``, ``in_data``, ``in_tag``
     - in
     - 1, 48, 2
     - west
     - ``core_clk``
   * - ``in_ready``
     - out
     - 1
     - west
     - ``core_clk``
   * - ``out_valid``, ``out_data``, ``out_tag``
     - out
     - 1, 32, 2
     - east, below the delay-store macros
     - ``core_clk``
   * - ``out_ready``
     - in
     - 1
     - east, below the delay-store macros
     - ``core_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south, from 10 um east of the west end
     - held low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south, from 10 um east of the west end; chains 14 and 15 east of the
       pyramid banks
     - ``core_clk`` (idle)

Every output comes straight from a register. Every input reaches registers
next to its pin through at most a few gates.
The ports are timed with a BUFx4_ASAP7_75t_R cell driving every input and a
load of 5 fF on every output. A weaker driver or a larger load on the chip must
be checked at the chip level.

Port timing budgets
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - Functional (``func``)
     - ``core_clk``, 1.000 ns
     - 450 ps, 0
     - 500 ps, 0
   * - Scan shift (``shift``)
     - ``scan_clk``, 10.0 ns
     - 4.0 ns, 0
     - 4.0 ns, 0

Both budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip side may take up to 450 ps from
that edge to an input pin, and up to 500 ps from an output pin to the next
edge. With the minimum of 0, the block must hold for an input that changes at
the edge itself. The constraints add a setup uncertainty of 30 ps, a hold
uncertainty of 8 ps and 5% on-chip variation (10% on the SRAM macros, which
have a typical view only). On the routed layout the port registers sit within 8.7 ps of the mean
clock arrival, and every port path meets its budget at both corners
(``signoff-02``).

The delivered SDC is written for each mode and corner
(``renderer_MODE_CORNER.sdc``, such as ``renderer_func_slow.sdc``), for every
part. Each file stands alone. It needs no script of this machine, and gives
every port delay against the clock at its port. The sign-off constraints
count the port delays from the clock's arrival at one register whose
arrival is the mean at the registers, and each file adds that register's
arrival at its own corner to the input delays and takes it from the output
delays, the late arrival for max delays and the early arrival for min
delays. A file therefore holds at its own corner only, since the two
corners' arrivals differ by about 100 ps. Timing the delivered netlist and
SPEF with each file gives every port's setup and hold slack within 1 ps of
the sign-off's (``make handoff``, which checks it for every file).

.. list-table:: Clock arrival in the delivered SDC, late and early (ps)
   :header-rows: 1

   * - Part, clock
     - Slow-corner files
     - Fast-corner files
   * - A0, ``core_clk`` / ``scan_clk``
     - 301.6, 259.8 / 300.7, 258.7
     - 191.6, 165.8 / 190.8, 165.1
   * - B0, ``core_clk`` / ``scan_clk``
     - 304.7, 256.7 / 303.8, 255.6
     - 191.6, 165.6 / 190.9, 164.9
   * - B1, ``core_clk`` / ``scan_clk``
     - 301.8, 259.7 / 300.9, 258.6
     - 191.3, 166.1 / 190.6, 165.4
   * - Speed grade, ``core_clk`` / ``scan_clk``
     - 304.9, 254.8 / 303.9, 253.7
     - 188.8, 162.2 / 188.1, 161.5
   * - Compact derivative, ``core_clk`` / ``scan_clk``
     - 302.9, 254.8 / 301.7, 253.5
     - 186.8, 162.2 / 186.0, 161.4
   * - Low-power derivative, ``core_clk`` / ``scan_clk``
     - 304.3, 258.8 / 302.9, 257.4
     - 193.3, 167.0 / 192.5, 166.1
   * - Wide-memory derivative, ``core_clk`` / ``scan_clk``
     - 303.2, 258.9 / 302.0, 257.6
     - 194.7, 166.5 / 193.9, 165.6

A0, B0 and B1 have the same clock tree, but the sign-off picks the
reference register afresh for each layout, so their files differ by up to
3 ps. Each file is exact for its own layout (``release-1.4``, the same as in
``release-1.1``, ``release-1.2`` and ``release-1.3`` for the five parts
released then; B1's from ``make handoff-b1`` on the layout of
``eco-b1-01``).

The Liberty views are written for each mode and corner too
(``renderer_MODE_CORNER.lib``, such as ``renderer_shift_fast.lib``), so the
chip also has a timing model of scan shift. Each view is written by the
sign-off's timer (OpenROAD) from the delivered netlist, SPEF and SDC of its
mode and corner, with the sign-off's libraries of that corner, one corner a
session, and each session's log names the libraries it read. With both
corners loaded in one session, the timer's fast functional model of A0 got
nearly the slow clock-to-output (537 ps at ``out_valid`` against 304 ps
with the fast libraries alone, and 540 ps in the slow model), which would
hide hold misses at the chip. The
port drivers are taken out of the constraints, since the model would count
them into every arc, and the slew that each driver gives its port is
measured first and set on the port instead. The model alone was
11 to 30 ps optimistic on input setup and hold at SS, since it drops the
derates, and up to 39 ps on output hold, since one table cannot give both
the late and the early delay of an output. Each arc is therefore moved by
what the view, timed alone, misses against the flat timing of the block
with the same SDC, and each view comes with a second file for early paths
(``renderer_MODE_CORNER_min.lib``), which must be read with it
(``read_liberty -min``); read alone, the view shows hold at the outputs up
to 40 ps better than it is. Check arcs carry the block's 5% derates, and
delay tables carry none, so the chip's derates act on them. The views hold
for the SDC's driver (``BUFx4_ASAP7_75t_R``) and its 5 fF load. Timing the
block through each view alone, with the delivered SDC of the same mode and
corner, gives every port's worst setup and hold slack within 2 ps of the
sign-off's, and ``make handoff`` checks it for every view (within 0.11 ps
on the release-1.1 layouts of A0, B0 and the grade). Where the sign-off
keeps no path of its own for a port, the check compares with the flat
timing instead. As with the SDC, a view holds at its own corner only.

Clocks
------

``core_clk`` is the only functional clock. ``scan_clk`` runs scan shift at
100 MHz and is asynchronous to ``core_clk``. Both pins sit at the southwest
corner and meet in one clock mux inside the block, selected by ``test_mode``.
The tree is rooted at that corner, with one branch up the west side to the
line banks and the diffusion datapath, and one trunk east on M6 and M7 to the
eastern part.
Three clock gates inside the block are opened by ``scan_en`` during shift.

The insertion delay from the clock pin to every register and macro clock pin
must be at most 350 ps, with a skew of at most 80 ps, at every corner and in
both modes. The chip balances its neighbours to the block's insertion delay.
Measured on the final layout by the block's own clock-tree check
(``signoff-02``), over every register and macro clock pin: 311.3 ps of
insertion and 51.9 ps of skew at the slow corner, 200.6 ps and 38.7 ps at the
fast corner, in both modes. The sign-off command reads a mean arrival of
280.6 ps (slow) and 178.7 ps (fast) at the registers. B0 keeps A0's clock
tree, and its check gives the same figures (``eco-01``), so the chip balances
either revision against the same latency.

The clock mux is an AO22 gate, not a glitch-free mux. ``test_mode`` must
therefore change only while both clocks are stopped, and the block must be
reset before functional use after any test.

Reset
-----

``rst_n`` is active low and synchronous to ``core_clk``, and it is timed like a
data input (450 ps). The block has no reset synchronizer, so the chip must
deliver ``rst_n`` synchronous to ``core_clk`` at both edges of the pulse. It must
stay low for at least four edges of ``core_clk``.

Reset starts at the first edge that samples ``rst_n`` low. A beat offered at
that edge is taken from the handshake and discarded, and a beat that the
output hands over at that edge is delivered. ``in_ready`` and ``out_valid``
are low from that edge on. ``in_ready`` rises exactly at the third edge after
the first edge that samples ``rst_n`` high, so the first beat can be taken at
the fourth and no transfer is accepted while any logic is in reset. Reset
returns the configuration registers to their defaults, clears
the packet count and error bits, and drops the swath in progress with its
buffered margins. ``scan_clk``, ``scan_en`` and ``test_mode`` take no part in
reset.

The testbench's resets run applies 31 resets in mid-traffic, the shortest of
four edges, and passes.

Test
----

Every flop is a scan flop (SDFHx1), stitched after global placement into 16
chains by location. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and
the chains are given to the ports in west-to-east order. The chains differ in
length by at most one flop, and each one starts and ends at the south edge.
SDFHx1 has only an inverted output, so every stage inverts while shifting. The
flow writes the order of every chain to ``scan_chains.txt`` beside the placed
layout. The 268 spare flops are stitched into the chains with the others, which
hold up to 683 flops each, and B0 keeps every chain as it is, its flag flop
included. The 21 SRAM macros
are not in the chains and have no built-in self-test.

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - Functional
     - 0
     - 0
     - ``core_clk``
   * - Scan shift
     - 1
     - 1 (flops take their scan input, every clock gate is open)
     - ``scan_clk``, 100 MHz
   * - Scan capture
     - 1
     - 0
     - ``scan_clk``

Only the functional and shift modes are timed. Capture runs the functional
paths on ``scan_clk`` at a tenth of the core frequency and is not timed as a
mode of its own. The block's flow produces no test patterns. A simulation that shifts 1,037
bits through every chain of the final netlist passes for both revisions
(``signoff-02``, ``eco-01``).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power gating. Its grid
has rails on M1 and M2, straps on M5 and M6 at a pitch of 5.4 um, on M7 at
10.8 um, and on M8 and M9 at 5.4 um. Each macro has M5 straps of its own on
its M4 supply stripes. The M9 straps, 1.6 um wide, are the block's supply
pins.

The chip's bumps land on the block's M9 straps, with no chip grid in between,
so the whole static IR-drop budget of 2% per rail belongs to the block. The
drop is analysed with each rail's bumps as 16 um pads on a 50 um grid, each pad
modelled as feed points on every M9 strap under it. The chip's bump map must be
at least this dense for the figure to hold. The analysis assumes 3 mW for each
256x128 macro and 1.5 mW for each 128x64 macro, 43.5 mW for the 21 macros,
with the cells at the activity of the testbench's workload run.

With that model the static drop is 0.97% on VDD and 1.11% on VSS, at a
block power of 133.1 mW on the workload (``signoff-02``); these are
estimates, since the SRAMs have typical views only. B0 has the same grid and
the same drop. The share of the 2% that the chip may take between its bumps
and the block's M9 is therefore 0.89 points on the worse rail, and none if
the bumps land on the block as modelled.

Output latency and the comparator offset
----------------------------------------

The margin of input line ``y`` is emitted 35 lines later at the same beat of
the line, and margin line ``y`` belongs to input line ``y``. With a continuous
input stream and ``out_ready`` high, every margin beat is taken exactly 4,505
cycles after its input beat was accepted, which is 35 line times and 25 cycles.
The comparator aligns the margin image to the database image by this fixed
offset. Bubbles on the input and back-pressure on the output lengthen it, but
the order of lines and beats never changes, and ``out_tag`` marks every line
start and the swath end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured (testbench, workload run)
   * - Latency
     - 36 line times (4,608 cycles)
     - 35.20 line times (4,505 cycles)
   * - Throughput within a swath
     - 1 pixel per lane per cycle
     - 1.0000 pixel per lane per cycle

Swath-end drain
---------------

After the tag-2 beat that ends a swath, the block takes no input while it
computes the swath's last 35 margin lines from the bottom boundary. With
``out_ready`` high, ``in_ready`` stays low at the 4,504 edges that follow the
edge that took the tag-2 beat. The next swath or configuration packet can then
start at the same edge at which the last margin beat leaves. A swath of ``L``
lines thus takes ``128 L + 4,504`` cycles, which is 94% of full rate at 512
lines and better than 99% above 4,000 lines.

Every tag-2 beat, even one in mid-line, also holds ``in_ready`` low for one
unstalled cycle, and back-pressure on the output stalls the whole block, input
included.

Respin B0
---------

Respin B0 is a metal-only change, made by a script on the routed A0 database
with spare cells only. No instance is added, removed, moved or remastered, and
the clock tree and the power grid stay as they are. The outline, the pins,
the LEF, the clock insertion and the power grid of B0 are therefore those of
A0, and the chip can take either revision.

Two changes are visible at the ports (Renderer interface, Respin B0).

.. list-table::
   :header-rows: 1

   * - Port
     - A0
     - B0
   * - ``in_ready``
     - Drops when no output credit remains
     - Drops when fewer than two credits remain
   * - ``out_data[31]`` of a status beat
     - 0
     - Saturation flag: a margin of a valid beat has clipped since the
       previous status beat or reset

B0's comparator registers its ready, and B0 stalls with one entry of its
output buffer still free, where A0 stalls with the buffer full. With
``out_ready`` high neither revision stalls, and throughput and latency do not
change. The flag is written into the output buffer with each status beat,
which clears it, so a beat already queued never changes.

In the layout B0 uses ten spare cells around the output buffer and the lanes
(the spare-cell map lists each with its function) and reroutes 29 nets on M2
to M7. The XOR of the two GDS shows no change under M1 (``eco-01``). B0 is
signed off against the same targets as A0, with its own netlist, parasitics
and timing views.

Speed grade at 1.1 GHz
----------------------

The speed grade ``renderer_1g1`` is a drop-in part for a chip that runs its
renderers at 1.1 GHz. It carries B0's function in a full-layer layout of its
own, synthesized from the B0 RTL at 909 ps, and takes A0's place on the chip
with nothing else changed. Its design is in the specification (Renderer
specification, Speed grade at 1.1 GHz), and the interface specification gives
the figures that follow the clock (Renderer interface, Speed grade at 1.1
GHz).

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade
   * - Outline
     - A0's, die 275.616 x 173.88 um
   * - Pins
     - A0's positions, layers, shapes and bus order, with both clocks at the
       southwest corner
   * - Layers
     - signals on M1 to M7, A0's power grid with its M9 supply pins
   * - LEF
     - equal to A0's (outline, pins and obstructions) by the own comparison
   * - Ports, cycle for cycle
     - B0's: latency exactly 4,505 cycles, next beat taken 4,505 edges
       after a swath's tag-2 beat, B0's credit window and status bit 31
   * - Core clock
     - 909 ps (1.1 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - 450 ps in and 500 ps out from the mean clock arrival at the
       registers, with A0's driver and load
   * - Scan
     - 16 chains on A0's ports, in an order of its own

The chip can therefore place A0, B0 or the grade at the same site, and only
its clock changes. The comparator keeps its offset of 4,505 cycles, which is
4.095 us at 909 ps.

Clock latency
~~~~~~~~~~~~~

The chip balances the renderers' neighbours against A0's clock arrival, so
the grade's mean arrival at the registers must be within 5 ps of A0's at
both corners. The grade's tree, built by A0's hooks, came out 0.8 ps early at
SS and 3.2 ps early at FF by the sign-off's figures, so its root needed no
pad. The insertion and skew come from the grade's own clock-tree check on
its final layout, over every register and macro clock pin, in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``signoff-02``)
     - Speed grade (``release-1.1``)
   * - Mean arrival at the registers, SS
     - 280.6 ps
     - 279.8 ps
   * - Mean arrival at the registers, FF
     - 178.7 ps
     - 175.5 ps
   * - Insertion delay and skew, SS
     - 311.3 ps, 51.9 ps
     - 326.3 ps, 67.1 ps
   * - Insertion delay and skew, FF
     - 200.6 ps, 38.7 ps
     - 203.3 ps, 46.9 ps

IR drop
~~~~~~~

The grade has A0's grid and A0's supply pins, and the chip's bumps land on
its M9 as on A0's, so the whole 2% static-drop budget per rail is again the
block's. The analysis scales the macro powers with the clock, to 3.3 mW for
each 256x128 macro and 1.65 mW for each 128x64 macro (47.85 mW for the 21
macros), with the cells at the activity of the workload run at 909 ps. With
the same bump model as A0, the drop is 1.06% on VDD and
1.22% on VSS at a block power of 146.1 mW. These are estimates
for the same reason as A0's.

Views
~~~~~

The grade's views are written into a folder of their own
(``build/handoff/1g1``), with the file names of the revisions' views.

.. list-table::
   :header-rows: 1

   * - View
     - Speed grade
   * - GDS
     - its own layout in every layer, with the SRAM macros as empty cells,
       as in A0
   * - LEF
     - equal to A0's
   * - Liberty
     - its own, for each mode and corner, as A0's
   * - Netlist
     - its own final, scanned netlist
   * - SPEF
     - its own, slow and fast
   * - SDC
     - its own for each mode and corner, the functional mode at 909 ps, with
       the grade's measured clock arrival in every port delay
   * - Spare-cell map
     - its own spare groups and places
   * - Scan chain order
     - its own, from its global placement

Compact derivative
------------------

The compact derivative ``renderer_compact`` is a new part for a version of
the ASIC that gives each of its eight renderers less area. It carries B0's
function at 1.0 GHz in a full-layer layout of its own, synthesized from the
B0 RTL, in a smaller outline with pin positions of its own. It is not a
drop-in for A0's site, so the chip places it as a macro of its own, from its
own LEF. Its design is in the specification (Renderer specification, Compact
derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
   * - Outline
     - core 249.264 x 155.79 um in a die of 253.584 x 160.11 um
       (40,601 um2, 84.7% of A0's), eight rows of margin on every side
   * - Placement on the chip
     - unrotated, as A0, with the west edge toward the aerial-image engine
       and the southwest corner at the end of the clock spine
   * - Pins
     - A0's edges, order and layers, at positions of its own
   * - Layers
     - signals on M1 to M7, A0's grid plan with its M9 straps as supply
       pins
   * - Ports, cycle for cycle
     - B0's: latency exactly 4,505 cycles, next beat taken 4,505 edges
       after a swath's tag-2 beat, B0's credit window and status bit 31
   * - Core clock
     - 1,000 ps (1.0 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - 450 ps in and 500 ps out from the mean clock arrival at its own
       registers, with A0's driver and load
   * - Scan
     - 16 chains on A0's ports, in an order of its own

The comparator keeps its offset of 4,505 cycles, and the upstream engine and
the comparator see the same handshakes as with B0.

Pins
~~~~

``core_clk``, ``scan_clk`` and ``rst_n`` sit in that order on the south
edge, 2 to 8 um from the west end of the core. ``in_*`` are on the west edge
and ``out_*`` on the east edge below the delay-store macros, both on M6.
``test_mode``, ``scan_en`` and the scan pins run along the south edge on M5
from 10 um east of the west end, with the pins of chains 14 and 15 east of
the pyramid banks. The positions follow from the shorter edges and are given
by the derivative's LEF (``renderer.lef`` in
``build/handoff/compact``). In the final layout (``route-compact-03``) the
input pins lie between y = 33.3 and 49.9 um and the output pins between
y = 48.1 and 55.7 um.

Clock latency
~~~~~~~~~~~~~

The derivative is not a drop-in, so its clock arrival is not tied to A0's.
The chip balances the derivative's neighbours against its own mean arrival
at the registers, and its port budgets count from that arrival, as A0's do
from A0's. The insertion and skew come from the own clock-tree check on the
final layout, over every register and macro clock pin, in both modes. The
delivered SDC of each mode and corner counts the port delays from the
derivative's own arrival (see Port timing budgets).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Compact derivative (``release-1.2``)
   * - Mean arrival at the registers, SS
     - its own
     - 278.8 ps
   * - Mean arrival at the registers, FF
     - its own
     - 174.6 ps
   * - Insertion delay and skew, SS
     - 350 ps, 80 ps
     - 322.8 ps, 65.0 ps
   * - Insertion delay and skew, FF
     - 350 ps, 80 ps
     - 204.7 ps, 44.2 ps

Before sign-off, the router's own report on ``route-compact-03`` gave 285.9
to 297.8 ps of latency and 11.9 ps of skew at the slow corner, over the
registers alone.

IR drop
~~~~~~~

The chip's bumps land on the derivative's M9 straps as on A0's, so the whole
2% static-drop budget per rail belongs to the block. The analysis takes the
specification's 3 mW for each 256x128 macro and 1.5 mW for each 128x64
macro (43.5 mW for the 21 macros), with the cells at the activity of the
workload run at 1,000 ps, and A0's bump model of 16 um pads on a 50 um grid.
On the smaller die that model gives 45 VDD pad contacts on the straps,
against 64 on A0. The drop is 1.34% on VDD and
1.15% on VSS at a block power of 132.5 mW. These are
estimates for the same reason as A0's, and the chip's bump map must be at
least as dense as the model for them to hold.

Views
~~~~~

The derivative's views are written into a folder of their own
(``build/handoff/compact``), with the file names of the other parts' views
(see Hand-off views) but for the LEF.

.. list-table::
   :header-rows: 1

   * - View
     - Compact derivative
   * - GDS
     - its own layout in every layer, with the SRAM macros as empty cells,
       as in A0
   * - LEF
     - its own outline, pins and obstructions (``renderer.lef``)
   * - Liberty
     - its own, for each mode and corner, as A0's
   * - Netlist
     - its own final, scanned netlist
   * - SPEF
     - its own, slow and fast
   * - SDC
     - its own for each mode and corner, at 1,000 ps, with its own measured
       clock arrival in every port delay
   * - Spare-cell map
     - its own spare groups and places
   * - Scan chain order
     - its own, from its global placement

Low-power derivative
--------------------

The low-power derivative ``renderer_lp`` is a drop-in part for a version of
the ASIC whose eight renderers must fit a lower power budget. It carries
B0's function at 1.0 GHz in a full-layer layout of its own, from the B0 RTL
with a power patch that gates the clocks of the delay-store and pyramid
banks and of register groups that seldom load. It takes A0's place on the
chip with nothing else changed. Its design is in the specification
(Renderer specification, Low-power derivative), and its ports are B0's
(Renderer interface, Low-power derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power derivative
   * - Outline
     - A0's, die 275.616 x 173.88 um
   * - Pins
     - A0's positions, layers, shapes and bus order, with both clocks at the
       southwest corner
   * - Layers
     - signals on M1 to M7, A0's power grid with its M9 supply pins
   * - LEF
     - equal to A0's (outline, pins and obstructions) by the own comparison
   * - Clock arrival
     - mean arrival at the registers within 5 ps of A0's at both corners
   * - Ports, cycle for cycle
     - B0's: latency exactly 4,505 cycles, next beat taken 4,505 edges
       after a swath's tag-2 beat, B0's credit window and status bit 31
   * - Core clock
     - 1,000 ps (1.0 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - 450 ps in and 500 ps out from the mean clock arrival at the
       registers, with A0's driver and load
   * - Scan
     - 16 chains on A0's ports, in an order of its own, with all 41 clock
       gates opened by ``scan_en`` during shift

The chip can therefore place A0, B0, the grade or the derivative at the same
site. The comparator keeps its offset of 4,505 cycles, 4.505 us at
1,000 ps.

Clock latency
~~~~~~~~~~~~~

The chip balances the renderers' neighbours against A0's clock arrival, so
the derivative's mean arrival at the registers is held within 5 ps of A0's
at both corners. Its own clock-tree check measures A0's final layout again
in the same run and compares the two. The insertion and skew are taken over
every register and macro clock pin, the gated macros' pins included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Low-power derivative (``route-lp-01``)
   * - Mean arrival at the registers, SS
     - A0's within 5 ps
     - 0.53 ps later than A0's
   * - Mean arrival at the registers, FF
     - A0's within 5 ps
     - 1.19 ps later than A0's
   * - Insertion delay and skew, SS
     - 350 ps, 80 ps
     - 322.3 ps, 73.3 ps
   * - Insertion delay and skew, FF
     - 350 ps, 80 ps
     - 207.0 ps, 46.4 ps

These are the functional mode's figures. In shift mode the registers arrive
0.44 ps (SS) and 1.23 ps (FF) later than A0's, with 321.2 ps and 206.3 ps
of insertion.

Power
~~~~~

The sign-off measures the power on the workload run at the typical corner,
with the cells at the workload's activity and the specification's macro
powers of 43.5 mW added. For the ASIC's eight renderers that gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - Low-power derivative
   * - One renderer
     - 133.06 mW
     - 99.08 mW
   * - Eight renderers
     - 1,064.5 mW
     - 792.7 mW

The eight derivatives take 271.8 mW less than eight A0s, 25.5%. These are
estimates on the SRAM model. Most of the saving comes from the macros'
clock pins, which the model charges on every clock edge whatever the chip
enable is. A compiled SRAM's view charges far less on an edge with its
enable low, so on a real memory the saving will be smaller.

IR drop
~~~~~~~

The derivative has A0's grid and A0's supply pins, and the chip's bumps land
on its M9 as on A0's, so the whole 2% static-drop budget per rail is again
the block's. With A0's bump model and the specification's macro powers, the
drop is 0.97% on VDD and 1.05% on VSS at a block power of 99.08 mW
(``route-lp-01``), against A0's 0.97% and 1.11%. The worst points lie at
line banks 5 and 6, which the derivative does not change. These are
estimates for the same reason as A0's.

Views
~~~~~

The derivative's views are written into a folder of their own
(``build/handoff/lp``), with the same views and file names as the other
parts' (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - View
     - Low-power derivative
   * - GDS
     - its own layout in every layer, with the SRAM macros as empty cells,
       as in A0
   * - LEF
     - equal to A0's
   * - Liberty
     - its own, for each mode and corner, as A0's
   * - Netlist
     - its own final, scanned netlist, with its 41 clock gates
   * - SPEF
     - its own, slow and fast
   * - SDC
     - its own for each mode and corner, at 1,000 ps, with its own measured
       clock arrival in every port delay
   * - Spare-cell map
     - its own spare groups and places
   * - Scan chain order
     - its own, from its global placement

Wide-memory derivative
----------------------

The wide-memory derivative ``renderer_wide`` is a drop-in part for a
version of the ASIC whose memory set offers the kit's 256x256 SRAM in place
of the 256x128. It carries B0's function at 1.0 GHz in a full-layer layout
of its own, from the B0 RTL with a delay store of four ``fakeram7_256x256``
in place of eight ``fakeram_256x128``, so the block has 17 macros instead of
21. It takes A0's place on the chip with nothing else changed. Its design is
in the specification (Renderer specification, Wide-memory derivative), and
its ports are B0's (Renderer interface, Wide-memory derivative).

.. list-table::
   :header-rows: 1

   * - Item
     - Wide-memory derivative
   * - Outline
     - A0's, die 275.616 x 173.88 um
   * - Pins
     - A0's positions, layers, shapes and bus order, with both clocks at the
       southwest corner
   * - Layers
     - signals on M1 to M7, A0's power grid with its M9 supply pins
   * - LEF
     - equal to A0's (outline, pins and obstructions) by the own comparison
   * - Clock arrival
     - mean arrival at the registers within 5 ps of A0's at both corners
   * - Ports, cycle for cycle
     - B0's: latency exactly 4,505 cycles, next beat taken 4,505 edges
       after a swath's tag-2 beat, B0's credit window and status bit 31
   * - Core clock
     - 1,000 ps (1.0 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - 450 ps in and 500 ps out from the mean clock arrival at the
       registers, with A0's driver and load
   * - Memories
     - 7 line banks and 6 pyramid banks ``fakeram7_128x64`` as in A0, and 4
       delay-store banks ``fakeram7_256x256``
   * - Scan
     - 16 chains on A0's ports, in an order of its own

The chip can therefore place A0, B0, the grade, the low-power or the
wide-memory derivative at the same site, where its memory set allows. The
comparator keeps its offset of 4,505 cycles.

.. list-table:: Clock latency against A0's, from the same run
   :header-rows: 1

   * - Figure
     - Limit
     - Wide-memory derivative (``route-wide-02``)
   * - Mean arrival at the registers, SS
     - A0's within 5 ps
     - 0.20 ps earlier than A0's
   * - Mean arrival at the registers, FF
     - A0's within 5 ps
     - 1.44 ps later than A0's
   * - Insertion delay and skew, SS
     - 350 ps, 80 ps
     - 316.1 ps, 51.2 ps
   * - Insertion delay and skew, FF
     - 350 ps, 80 ps
     - 208.2 ps, 42.6 ps

These are the functional mode's figures, with the macro clock pins in the
insertion and skew. In shift mode the registers arrive 0.47 ps earlier
(SS) and 1.33 ps later (FF) than A0's.

The sign-off measures the power on the workload run at the typical corner,
with the specification's macro powers added (6.0 mW for each 256x256, the
256x128's power per bit, so 43.5 mW in all, as in A0):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - Wide-memory derivative
   * - One renderer
     - 133.06 mW
     - 122.15 mW
   * - Eight renderers
     - 1,064.5 mW
     - 977.2 mW

The four macros' clock pins take about half the energy of the eight's,
which the SRAM model charges on every clock edge. These are estimates on
the SRAM model. The IR drop, with A0's grid, supply pins and bump model, is
0.99% on VDD and 1.16% on VSS (``route-wide-02``), against A0's 0.97% and
1.11%.

The derivative's views are written into ``build/handoff/wide``, with the
same views and file names as the other parts' (see Hand-off views). Its
LEF equals A0's, and its GDS, Liberty, netlist, SPEF, SDC, spare-cell map
and scan chain order are its own. Its SDC derates the 256x256 macro, which
has a typical view only, by 10% each way, as A0's does for its macros.

Respin B1
---------

Respin B1 ``renderer_b1`` is the A0 die's next revision after B0. It is
made for the next version of the defect comparator, which weighs how much
of a swath clipped and not only whether it did. Like B0 it is a metal-only
change, made by a script on the routed B0 database with spare cells only.
No instance is added, removed, moved or remastered, the clock tree and the
power grid stay as they are, and nothing changes below M1. The outline, the
pins, the LEF, the clock tree, the port timing and the power grid of B1 are
therefore those of A0 and B0, and the chip can take A0, B0 or B1 at the
same site. Its design is in the specification (Renderer specification,
Respin B1), and its ports in the interface specification (Renderer
interface, Respin B1).

.. list-table::
   :header-rows: 1

   * - Item
     - Respin B1
   * - Outline
     - A0's, die 275.616 x 173.88 um
   * - Pins and LEF
     - A0's positions, layers, shapes and bus order, and a LEF equal to
       A0's
   * - Layers
     - signals on M1 to M7, A0's power grid with its M9 supply pins, no
       change below M1 against B0 or A0
   * - Clock
     - A0's tree, as in B0, so the chip balances B1 against the same
       latency
   * - Core clock
     - 1,000 ps (1.0 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - B0's: 450 ps in and 500 ps out from the mean clock arrival at the
       registers with A0's driver and load, 4.0 ns each side in shift
   * - Ports, cycle for cycle
     - B0's (latency exactly 4,505 cycles, ``in_ready``, the credit window,
       status bit 31), with the clip count in status bits [29:22]
   * - Scan
     - A0's 16 chains in A0's order and length, with the count's nine flops
       in the places that they hold as spares

Against B0, only the status beat changes at the ports.

.. list-table::
   :header-rows: 1

   * - Status beat bits
     - A0
     - B0
     - B1
   * - ``out_data[31]``
     - 0
     - saturation flag
     - saturation flag
   * - ``out_data[30]``
     - 0
     - 0
     - 0
   * - ``out_data[29:22]``
     - 0
     - 0
     - clip count
   * - ``out_data[21:0]``
     - packet count and error bits
     - the same
     - the same

The comparator's driver reads bits [29:22] of each status beat as the number
of margin beats with at least one clipped pixel since the previous status
beat. With one packet after every swath, that is the clipped beats of the
swath before the packet. A beat is four pixels and counts once however many
of them clipped. The count saturates at 255, so a driver that reads it must
treat 255 as "255 or more". Bit 31 keeps B0's meaning, a flag that some beat
clipped, and it is 1 exactly when bits [29:22] are not 0, so a driver
written for B0 that reads bit 31 alone reads B1 correctly. Bit 30 reads 0.
A driver that expects bits [30:22] to read 0, as A0 and B0 give them, must
mask bits [29:22] on B1. The block reports no revision at its ports, so the
driver must be told which revision it serves.

B1's views are written into ``build/handoff/b1``, with the same views and
file names as the other parts' (see Hand-off views), and ``make handoff``
checks its SDC and Liberty views against the sign-off's port slacks as for
the others. Its LEF equals A0's (outline, 127 pins with 225 shapes, and
obstructions on 15 layers), its constraints are A0's, and the mean clock
arrival at the registers is 280.7 ps at the slow corner and 178.7 ps at the
fast one, B0's. On the layout of ``eco-b1-01`` its four SDC files gave
every port's slack within 0.10 ps of the sign-off's and its four Liberty
views within 0.10 ps (func slow, ``out_data[12]`` hold).

.. list-table::
   :header-rows: 1

   * - View
     - Respin B1
   * - GDS
     - B0's layout with B1's change in metal, the SRAM macros as empty
       cells as in A0
   * - LEF
     - equal to A0's
   * - Liberty
     - its own, for each mode and corner, as A0's
   * - Netlist
     - the final, scanned netlist after the ECO
   * - SPEF
     - its own, slow and fast
   * - SDC
     - its own for each mode and corner, at 1,000 ps, with B1's measured
       clock arrival in every port delay
   * - Spare-cell map
     - A0's spare groups and places, with the function and nets of every
       spare that B0 and B1 use and the column ``respin`` (B0 or B1): 1,206
       spares, 10 used by B0 and 61 by B1
   * - Scan chain order
     - A0's, from its global placement

Speed grade at 1.2 GHz
----------------------

The second speed grade ``renderer_1g2`` is a drop-in part for a chip that
runs its renderers at 1.2 GHz. It carries B1's function in a full-layer
layout of its own, synthesized at 833 ps from the B1 RTL with the grade's
patch, and takes A0's place on the chip with nothing else changed. Its
design is in the specification (Renderer specification, Speed grade at
1.2 GHz), and its ports are B1's (Renderer interface, Respin B1).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
   * - Outline
     - A0's, die 275.616 x 173.88 um
   * - Pins
     - A0's positions, layers, shapes and bus order, with both clocks at the
       southwest corner
   * - Layers
     - signals on M1 to M7, A0's power grid with its M9 supply pins
   * - LEF
     - A0's outline, pins and obstructions, compared shape for shape with
       A0's LEF by the own check
   * - Clock arrival
     - mean arrival at the registers within 5 ps of A0's at both corners
   * - Ports, cycle for cycle
     - B1's: latency exactly 4,505 cycles, next beat taken 4,505 edges
       after a swath's tag-2 beat, B0's credit window, B1's status word
   * - Core clock
     - 833 ps (1.2 GHz), ``scan_clk`` at 100 MHz
   * - Port budgets
     - 450 ps in and 500 ps out from the mean clock arrival at the
       registers, with A0's driver and load
   * - Scan
     - 16 chains on A0's ports, in an order of its own

The chip can therefore place the grade at the site of A0, B0 or B1, and only
its clock changes. The comparator keeps its offset of 4,505 cycles, which is
3.753 us at 833 ps. The status word is B1's (see Respin B1 above), so a
comparator driver written for B1 reads the grade unchanged. As with the
other parts, the block reports no revision at its ports. The grade is
signed off in release 1.6.

Clock latency
~~~~~~~~~~~~~

The chip balances the renderers' neighbours against A0's clock arrival, so
the grade's mean arrival at the registers is held within 5 ps of A0's at
both corners. With A0's hooks alone it came out 9.1 ps late at SS, so the
grade's hook after the tree sizes the buffer in front of the west root, or
takes it out, for the arrival nearest A0's at both corners. The grade's own clock-tree check measures
A0's final layout again in the same run and compares the two, and takes the
insertion and skew over every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - A0
     - 1.2 GHz grade
   * - Mean arrival at the registers, SS (own check, same run)
     - A0's within 5 ps
     - 279.95 ps
     - 281.27 ps (+1.32 ps)
   * - Mean arrival at the registers, FF (own check, same run)
     - A0's within 5 ps
     - 177.81 ps
     - 179.97 ps (+2.16 ps)
   * - Mean arrival at the registers, SS and FF (sign-off)
     - A0's within 5 ps
     - 280.6 ps, 178.7 ps
     - 282.6 ps, 181.5 ps (+2.0 ps, +2.8 ps)
   * - Insertion delay and skew, SS
     - 350 ps, 80 ps
     - 311.3 ps, 51.9 ps
     - 315.3 ps, 55.7 ps
   * - Insertion delay and skew, FF
     - 350 ps, 80 ps
     - 200.6 ps, 38.7 ps
     - 202.2 ps, 41.7 ps

The own check's differences are taken before rounding. A0's insertion,
skew and sign-off arrival are those of ``release-1.5``. The grade's
figures are those of ``signoff-1g2-01`` and of the own check on the same
layout.

Port timing
~~~~~~~~~~~

The port budgets are A0's, 450 ps in and 500 ps out, counted from the mean
clock arrival at the registers, and at 833 ps they leave the block less of
the cycle than at 1.0 GHz. After the 30 ps setup uncertainty, an input has
353 ps inside the block from its pin to the first register, and an output
303 ps from its register to its pin. In the grade's sign-off the port
registers sit within 8.9 ps of the mean clock arrival at SS and 7.6 ps at
FF, and every port path meets its budget at both corners. The least input
setup slack is +44.2 ps at SS, on ``in_data[38]``.

Power
~~~~~

The sign-off measures the power on the workload run at the typical corner,
with the cells at the workload's activity and the specification's macro
powers, scaled with the clock to 3.6 mW and 1.8 mW (52.2 mW for the 21
macros), added. For the ASIC's eight renderers that gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - First grade
     - 1.2 GHz grade
   * - One renderer
     - 133.06 mW
     - 146.15 mW
     - 159.56 mW
   * - Eight renderers
     - 1,064.5 mW
     - 1,169.2 mW
     - 1,276.5 mW

These are estimates on the SRAM model, which has a typical view only. The
grade takes 13.4 mW more than the first grade, close to A0's 133.06 mW times
the clock ratio of 1.2, since the cells, the macro models and the added
macro powers all scale with the clock.

IR drop
~~~~~~~

The grade has A0's grid and A0's supply pins, and the chip's bumps land on
its M9 as on A0's, so the whole 2% static-drop budget per rail is again the
block's. The analysis scales the macro powers with the clock, to 3.6 mW and
1.8 mW, with the cells at the activity of the workload run at 833 ps. With
A0's bump model the drop is 1.16% on VDD, at line bank 5, and 1.32% on VSS,
at the pyramid's ``density23_even`` bank, against the first grade's 1.06%
and 1.22%. This is an estimate for the same reason as the power.

Views
~~~~~

The grade's views are written into a folder of their own
(``build/handoff/1g2``), with the same views and file names as the other
parts' (see Hand-off views), and ``make handoff`` checks its SDC and
Liberty views against the sign-off's port slacks as for the others.

.. list-table::
   :header-rows: 1

   * - View
     - 1.2 GHz grade
   * - GDS
     - its own layout in every layer, with the SRAM macros as empty cells,
       as in A0
   * - LEF
     - A0's outline, pins and obstructions, compared shape for shape with
       A0's LEF by the hand-off
   * - Liberty
     - its own, for each mode and corner, as A0's
   * - Netlist
     - its own final, scanned netlist, after the hold ECO
   * - SPEF
     - its own, slow and fast
   * - SDC
     - its own for each mode and corner, the functional mode at 833 ps,
       with the grade's measured clock arrival in every port delay
   * - Spare-cell map
     - its own spare groups and places
   * - Scan chain order
     - its own, from its global placement

Hand-off views
--------------

``make handoff`` writes each part's views into a folder of its own
(``build/handoff/a0``, ``b0``, ``b1``, ``1g1``, ``compact``, ``lp``, ``wide``
and ``1g2``), checks each SDC and each Liberty view against the sign-off's
port slacks, and then runs the XOR between A0's and B0's GDS. The LEF of B1
and of the 1.2 GHz grade is compared with A0's there as well.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
   * - GDS
     - ``renderer.gds``
     - the final layout merged with the kit's cells; the SRAM macros are
       empty cells there, since the kit has no layout of them
   * - LEF
     - ``renderer.lef``
     - the final layout's outline, pins and obstructions
   * - Liberty
     - ``renderer_func_slow.lib``, ``renderer_func_fast.lib``,
       ``renderer_shift_slow.lib``, ``renderer_shift_fast.lib``, each with
       its ``_min.lib`` for early paths
     - the delivered netlist, SPEF and SDC of each mode and corner, by the
       sign-off's timer, one corner a session, and checked against the
       sign-off's port slacks within 2 ps
   * - Netlist
     - ``renderer.v``
     - the final, scanned layout (B0 and B1: after the ECO)
   * - SPEF
     - ``renderer_slow.spef``, ``renderer_fast.spef``
     - the final layout (the kit has one set of extraction rules, so the two
       are equal)
   * - SDC
     - ``renderer_func_slow.sdc``, ``renderer_func_fast.sdc``,
       ``renderer_shift_slow.sdc``, ``renderer_shift_fast.sdc``
     - the constraints of each mode, with the layout's clock arrival
       measured at each corner in every port delay
   * - Spare-cell map
     - ``renderer_spares.csv``
     - every spare group and cell with its place (instance, cell, x, y in
       um); in B0 and B1 also the function and nets of each spare that the ECOs
       used
   * - Scan chain order
     - ``scan_chains.txt`` beside the placed layout
     - global placement (the same in A0, B0 and B1)
