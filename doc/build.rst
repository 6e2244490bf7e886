Building, testing and signing off
=================================

Every part of the block is built by make from its own checkout. A0 goes
from its RTL to GDS through synthesis and the flow. B0 is an ECO script on
A0's routed layout and B1 one on B0's, each with its RTL as a patch that
make applies to a copy. The speed grade and the compact, low-power and
wide-memory derivatives are built to GDS by A0's flow, each with settings
of its own, and the derivatives also with hooks of their own. Which tool
runs each step, and the make includes that call them, are described in
``tools/README.rst``.

Three make targets cover the work. ``make ci`` runs on every landing and
checks the function of every level and the full-layer layouts up to global
placement.
``make signoff`` rebuilds everything and signs it off, outside CI, and
``make handoff`` writes the views that chip integration takes. The README
gives the measured time of the first two.

Checks of every landing
-----------------------

``make ci`` first checks that the tools are installed, runs the reference
model's self-check, makes the B0, B1, low-power, wide-memory and 1.2 GHz
grade sources from their patches, synthesizes A0 and builds its floorplan,
and writes A0's pin shapes for the drop-in parts. Three groups then run
side by side, four threads each, so that no drop-in part reads A0's pin
shapes before they exist:

.. list-table::
   :header-rows: 1

   * - Group
     - Steps
   * - Function
     - The sign-off command's lock, design, bench, coverage and mutants
       checks on A0, B0, the speed grade (with its bench at 909 ps) and the
       compact derivative. The bench runs from random register states, and
       the occupancy assertion on a broken buffer.
   * - Layouts of A0, both grades and the wide-memory derivative
     - The parse of every document, which must also fail on a broken
       record. For each of the four parts, synthesis, the flow through
       global placement with the floorplan checks, the bad floorplans, the
       equivalence of the placed netlist with its RTL and the early
       sign-off on the placed layout. The 1.2 GHz grade's lock, design and
       bench checks with its bench at 833 ps, and the proof of its RTL
       against the B1 RTL.
   * - Layouts of the compact and low-power derivatives, remaining checks
     - The stop of detailed routing after a global route with overflow and
       B0's bench runs from random register states. The same layout steps
       for the compact and the low-power derivatives. The lock, design and
       bench checks of the low-power and wide-memory derivatives, the
       wide-memory derivative's store testbench with its bad case, and B1's
       lock, design and bench checks and its bench runs from random
       register states.

The run ends with a line ``N passed, N failed``. No step after the first group makes the sources or the pin
shapes again, so that no two steps write them at once.

The whole build and sign-off
----------------------------

``make signoff`` rebuilds everything from a clean checkout: A0 to GDS, B0
by its ECO on A0's routed layout, B1 by its ECO on B0's, the 1.1 GHz grade
to GDS, and the 1.2 GHz grade and the compact, low-power and wide-memory
derivatives to GDS through their hold ECO stages. It then runs the
sign-off command on ``renderer``, ``renderer_b0``, ``renderer_b1``,
``renderer_1g1``, ``renderer_1g2``, ``renderer_compact``, ``renderer_lp``
and ``renderer_wide``, with ``SIGNOFF_THREADS`` threads and the flags in
``SIGNOFF_FLAGS`` (``--record`` for a release).

Our own checks follow for all eight levels. Each level gets the common set
(clock tree, spares, utilization, SLVT, scan shift and four-state reset),
and the checks of its own below:

.. list-table::
   :header-rows: 1

   * - Level
     - Own checks beyond the common set
   * - ``renderer_b0``
     - The XOR against A0 and its bad cases, and the equivalence with the
       B0 RTL.
   * - ``renderer_b1``
     - The XOR against B0 and A0 and its bad case, the count's flops on
       the scan chains, the spares with both respins' uses, the
       equivalence with the B1 RTL, the count run passing on B1's netlist
       and failing on B0's, and B1's bench from random registers.
   * - ``renderer_1g1``
     - The clock arrival against A0's from the same run, the LEF against
       A0's and its bad cases, and the equivalence with the B0 RTL.
   * - ``renderer_1g2``
     - The clock arrival against A0's from the same run, the LEF against
       A0's and its bad cases, the equivalence of its netlist with its RTL
       and of its RTL with the B1 RTL, which must fail on a copy whose clip
       count saturates at 254, and its bench from random registers.
   * - ``renderer_compact``
     - Its floorplan targets and their bad case, and the equivalence with
       the B0 RTL.
   * - ``renderer_lp``
     - The clock arrival and the LEF against A0's, A0's floorplan targets,
       the test enable of every clock gate and its bad case, the
       equivalence of its netlist with its RTL, and of its RTL with the B0
       RTL in three parts.
   * - ``renderer_wide``
     - The clock arrival and the LEF against A0's, its floorplan targets
       and their bad case, the store testbench with its bad case, the
       store's mutants and the proofs of the store's survivors, and the
       equivalence of its netlist with its RTL.

Then the flow's two stops are shown acting: a stage in a work area of
another level, and detailed routing after a global route with overflow.
Last, the GDS of the seven released parts are compared layer by layer
with the digests of their release (``make check-release-gds``): A0, B0
and the 1.1 GHz grade with ``release/1.1``, the compact derivative with
``release/1.2``, the low-power derivative with ``release/1.3``, the
wide-memory derivative with ``release/1.4`` and B1 with ``release/1.5``,
whose digests were written from release 1.5's clean build. That comparison
must fail on A0's GDS with one M3 shape moved by 1 nm, and name M3 alone.
Every step runs to the end, and the target fails if any step failed.

Hand-off views
--------------

``make handoff``, run after ``make signoff``, writes the views of each
part into ``build/handoff/a0``, ``b0``, ``b1``, ``1g1``, ``1g2``,
``compact``, ``lp`` and ``wide``:

* GDS and LEF
* Liberty for each mode and corner
* SPEF at both corners
* the netlist
* SDC for each mode and corner
* the spare-cell map

It checks each SDC and each Liberty view against the sign-off's port
slacks, and runs the XOR. ``make handoff-a0`` to ``make handoff-wide``
write one part alone, and ``make handoff-1g2`` also compares the grade's
LEF with A0's.

Make targets
------------

Beside ``make ci``, ``make signoff`` and ``make handoff``, the targets are
grouped by part. A range such as ``make synth-1g1`` to ``make gds-1g1``
covers the flow's stages of that part (``synth``, ``floorplan``,
``global-place``, ``place``, ``cts``, ``route``, ``final`` and ``gds``),
and each stage target makes the stages before it. The 1.2 GHz grade and
the compact, low-power and wide-memory derivatives add a hold ECO stage
(``eco-hold-1g2``, ``eco-hold-compact`` and so on) before their ``gds``
target.

.. list-table::
   :header-rows: 1

   * - Part
     - Targets
   * - A0
     - ``make synth``, ``make place``, ``make gds``, ``make picture``,
       ``make check-floorplan``, ``make early``, ``make checks``, ``make
       equiv``
   * - Respin B0
     - ``make b0-sources``, ``make eco-b0``, ``make checks-b0``, ``make
       equiv-b0``
   * - Respin B1
     - ``make b1-sources``, ``make b1-synth``, ``make eco-b1``, ``make
       eco-b1-timing``, ``make checks-b1``, ``make equiv-b1``, ``make
       check-b1-b0-differs``, ``make check-b1-every-cycle-fails``, ``make
       check-b1-mutants``
   * - Speed grade at 1.1 GHz
     - ``make synth-1g1`` to ``make gds-1g1``, ``make checks-1g1``, ``make
       equiv-1g1``
   * - Speed grade at 1.2 GHz
     - ``make 1g2-sources``, ``make synth-1g2`` to ``make gds-1g2``,
       ``make checks-1g2``, ``make equiv-1g2``, ``make equiv-1g2-b1``,
       ``make equiv-1g2-b1-fails``, ``make check-random-start-1g2``,
       ``make power-sources-1g2``, ``make pictures-1g2``
   * - Compact derivative
     - ``make synth-compact`` to ``make gds-compact``, ``make
       checks-compact``, ``make equiv-compact``, ``make pictures-compact``
   * - Low-power derivative
     - ``make lp-sources``, ``make synth-lp`` to ``make gds-lp``, ``make
       checks-lp``, ``make equiv-lp``, ``make equiv-lp-b0``, ``make
       power-placed-lp`` (power by group at placement, on the workload's
       activity), ``make enable-duty-lp``, ``make pictures-lp``
   * - Wide-memory derivative
     - ``make wide-sources``, ``make synth-wide`` to ``make gds-wide``,
       ``make checks-wide``, ``make equiv-wide``, ``make
       check-store-wide``, ``make pictures-wide``
   * - Documents and releases
     - ``make check-docs``, ``make check-release-gds``, ``make
       release-digests``
