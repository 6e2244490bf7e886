release-1.0: both revisions signed off from one clean build
============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit feb4bd3 with the locked limits beside it, 38 min 22 s
on eight cores. The build ran synthesis, A0's flow to GDS, the ECO of B0 on
A0's routed layout, B0's synthesis for equiv, the sign-off command on both
levels and every own check of both. Each level then ran once more with
``signoff run --release`` on the same build. A0's final DEF is byte for byte
the one of ``signoff-02``, and B0's the one of ``eco-01``, so the pictures of
those records show this layout.

.. image:: signoff-02.png
   :width: 640

Verdicts
--------

::

    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS renderer_b0: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The lock was compared and passed on both. ``record`` wrote both levels'
figures to ``runs/signoff.csv`` (B0's for the first time). B0's ``frozen``
check against A0's final layout gave 0 cells added, removed, resized and
moved, and 28 nets rerouted. ``equiv`` proved each final netlist equal to its
synthesized RTL (B0: the resynthesized B0 RTL), and ``rtl`` compared each with
its RTL, 160 or so of 34,230 points resting on random cycles as the note says.

Release runs
------------

``signoff run --release`` on each level, with the build above and the
recorded figures committed beside it (16 min 38 s and 17 min 14 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS renderer: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS renderer_b0: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Nothing is open under the release bars, and each run's figures lie within
2% of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack func SS / TT / FF (ps)
     - +72.8 / +270.5 / +315.7
     - +72.8 / +269.6 / +315.2
   * - Hold slack func SS / TT / FF (ps)
     - +38.9 / +23.1 / +10.1
     - +39.0 / +23.2 / +10.1
   * - Setup slack shift SS (ns), hold shift FF (ps)
     - +5.631, +10.1
     - +5.627, +10.1
   * - Port skew (ps)
     - 8.7
     - 8.7
   * - Static IR drop VDD / VSS (estimates)
     - 0.97% / 1.11%
     - 0.97% / 1.11%
   * - Power on the workload (mW, estimate)
     - 133.1
     - 133.1
   * - Cells at synthesis, placed
     - 54,896, 61,437
     - 54,946 (B0 RTL), 61,437
   * - Coverage lines / branches
     - 100% / 98.6%
     - 100% / 98.6%
   * - Mutants all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Router violations, DRC beyond stock rules, LVS
     - 0, 0, clean
     - 0, 0, clean

Own checks
----------

Both revisions, from the same run::

    PASS utilization: 53.93% (... 54.13% with taps; 54.0 +- 1.0)
    PASS spares: 134 groups, 2.07% of 9352 um2 (1.9 to 2.3), flop reach 17.1 um
    PASS slvt: 9.08% SLVT (5578 of 61437 cells; max 25%)
    PASS clock tree func slow: insertion 311.3 ps (max 350), skew 51.9 ps (max 80)
    PASS clock tree func fast: insertion 200.6 ps (max 350), skew 38.7 ps (max 80)
    PASS scan shift: 1037 bits through 16 chains of up to 683 flops, 747 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges

B0 only::

    PASS xor: 25 layers from M1 up, 17 under M1, 1 unnamed; changed from M1 up:
         M2 1.8292 um2, M3 1.8925, M4 3.8838, M5 0.7744, M6 6.4866, M7 0.5084,
         V1 to V6 0.0227 to 0.0554
    FAIL xor: ... under M1 or unnamed: well 1/0 0.0437 um2, fin 2/0 0.0227 um2,
         Gate 7/0 0.0650 um2, ...     (the bad case: B0 with one NAND2x1 moved)
    PASS random start: 48 runs from random registers (seeds 1 2 3 4)

The unnamed layer 31/0 holds the outlines of the five read-capture regions
that the flow writes into the GDS. It is the same in both revisions, and a
change on it would fail the check. The equivalence check proved B0's
netlist equal to the B0 RTL, with exit code 0 (its verdict line is in
``tools/log_excerpts.rst``, release-1.0).

Not checked or open
-------------------

* The IR drop and power rest on the specification's macro powers and on
  SRAM models with a typical view only, so they are estimates.
* Fast-corner hold keeps 10.1 ps in both revisions; chip-level flat timing
  will take a few picoseconds of it.
* The mutant survivors change no port in any cycle: two in A0's RTL
  (design review V-2) and, in B0, the enable of the flag's clear, which no
  status beat can exercise (B0-2). Equivalence covers the latter.
* The ECO's repair with spare inverter pairs and its retry after the router
  stops on a pin it can no longer reach were not needed and have not run on
  this layout.
