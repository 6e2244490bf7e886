signoff-01: first whole sign-off
================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e5d0bb0
(the RTL frozen at e84b01e, the layout of ``route-01``), four cores, 34 min
31 s from synthesis to the last own check.

Verdict
-------

::

    SIGNOFF PASS renderer: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

``lock`` was not applicable only because the clone stood where the locked
files are not beside it; ``signoff lock`` and CI's function step compare the
lock and pass. ``record`` wrote ``runs/signoff.csv`` in this run, which later
runs are compared with.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack SS / TT / FF (ps)
     - +43.6 / +243.6 / +330.2
     - +5,626 / +5,733 / +5,782
   * - Hold slack SS / TT / FF (ps)
     - +25.3 / +18.1 / +8.8
     - +25.2 / +18.0 / +8.9
   * - Mean clock arrival SS / FF (ps)
     - 285.5 / 181.5
     - 284.4 / 180.7

Other figures: register skew 23.9 ps, port skew 12.5 ps, clock slew 28.7 ps
at the typical corner; static IR drop 1.108% (7.76 mV) on the worse rail;
power 133.3 mW on the workload, of which 103.1 mW are the macros at the
specification's figures; 62,214 placed cells, 9,424 um2 of cells, 55.3%
utilization; 0 router violations, 0 DRC markers beyond the 89,892 in the
14 rules that stock blocks break too (the deck ran on 101 of 504 windows);
LVS clean, with the SRAMs as black boxes at their LEF pins; coverage lines
100%, branches 98.6%; mutants 93.3% and 100% in control logic; gate
simulation of the synthesized and the final netlist from three random starts
and all ones passed.

Own checks (``make checks``, same run)
--------------------------------------

::

    PASS utilization: 53.93% (... 54.13% with taps; 54.0 +- 1.0)
    PASS spares: 135 groups, 2.07% of 9424 um2 (1.9 to 2.3), flop reach 15.0 um,
         kept-net reach 7.5 um over 5 drivers (max 30)
    PASS slvt: 5.73% SLVT (3566 of 62214 cells; max 25%)
    PASS clock tree func slow: insertion 317.7 ps (max 350), skew 45.8 ps (max 80)
         over 10938 clock pins
    PASS clock tree func fast: insertion 202.3 ps (max 350), skew 33.3 ps (max 80)
    PASS scan shift: 1035 bits through 16 chains of up to 683 flops, 747 cycles
    PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges

The design is a single level, so flat timing across a hierarchy does not
apply.

What stays open
---------------

* Global routing ends with 42 to 91 gcell edges one track over capacity
  along the delay store's west edge (see ``route-01``); detailed routing
  closes without violations.
* The IR drop and power rest on the specification's macro powers and on
  SRAM models with a typical view only, so they are estimates.
* Fast-corner hold has 8.8 ps; a chip-level flat timing run will take some
  of it.
* Equivalence of the final netlist with the synthesized one is the
  sign-off's ``equiv`` (pass); the project's own equivalence check was not run on the final netlist.
