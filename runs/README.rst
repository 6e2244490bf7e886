Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, against the
1,000 ps period, unless the record says otherwise; the speed grades' rows
(``1g1``, ``1g2``) are against their 909 ps and 833 ps periods. Each run has a record
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - ``synth-01``
     - d708a79
     - synthesis
     - -85.5 (ideal clocks)
     - -8,549
     - not run
     - n/a
     - n/a
     - 51,709
     - 7,013
   * - ``place-01``
     - d708a79
     - detailed placement
     - -139.7
     - -3,410
     - not run
     - not routed
     - not routed
     - 51,709 before scan and repair
     - not read
   * - ``place-02``
     - f7beebd to 9202241
     - detailed placement, repaired
     - +27.2
     - 0
     - not run
     - not routed
     - not routed
     - 54,915 at synthesis
     - not read
   * - ``route-01``
     - 0016bb4
     - GDS, sign-off groups
     - +43.6
     - 0
     - +8.8
     - 42 to 91 edges by one track
     - 0
     - 62,214 placed
     - 9,424
   * - ``signoff-01``
     - e84b01e (frozen)
     - whole sign-off, SIGNOFF PASS
     - +43.6
     - 0
     - +8.8
     - 42 to 91 edges by one track
     - 0
     - 62,214 placed
     - 9,424
   * - ``route-02``
     - e84b01e (frozen)
     - GDS, sign-off groups
     - +72.8
     - 0
     - +10.1
     - 0
     - 0
     - 61,437 placed
     - 9,352
   * - ``signoff-02``
     - e84b01e (frozen)
     - whole sign-off, SIGNOFF PASS, lock compared
     - +72.8
     - 0
     - +10.1
     - 0
     - 0
     - 61,437 placed
     - 9,352
   * - ``eco-01``
     - e84b01e with eco/rtl.patch (B0)
     - ECO to GDS on signoff-02's layout, trial sign-off
     - +72.8
     - 0
     - +10.1
     - 0 (incremental)
     - 0
     - 61,437 placed, 0 added
     - 9,352
   * - ``release-1.0`` (A0)
     - e84b01e (frozen)
     - whole sign-off and release bars, SIGNOFF PASS
     - +72.8
     - 0
     - +10.1
     - 0
     - 0
     - 61,437 placed
     - 9,352
   * - ``release-1.0`` (B0)
     - e84b01e with eco/rtl.patch
     - whole sign-off and release bars, SIGNOFF PASS
     - +72.8
     - 0
     - +10.1
     - 0 (incremental)
     - 0
     - 61,437 placed, 0 added
     - 9,352
   * - ``synth-1g1-01``
     - e84b01e with eco/rtl.patch (B0), at 909 ps
     - synthesis
     - +2 (estimate of synthesis)
     - not read
     - not run
     - n/a
     - n/a
     - 56,147
     - 7,592
   * - ``route-1g1-01``
     - the same
     - GDS
     - +50.2 (router's extraction)
     - 0
     - +11.0
     - 0
     - 0
     - 63,357 placed
     - 9,528
   * - ``signoff-1g1-01``
     - the same
     - whole sign-off, all passed but the first record
     - +55.3
     - 0
     - +10.4
     - 0
     - 0
     - 63,357 placed
     - 9,528
   * - ``release-1.1`` (A0)
     - e84b01e (frozen)
     - whole sign-off, SIGNOFF PASS
     - +72.8
     - 0
     - +10.1
     - 0
     - 0
     - 61,437 placed
     - 9,352
   * - ``release-1.1`` (B0)
     - e84b01e with eco/rtl.patch
     - whole sign-off, SIGNOFF PASS
     - +72.8
     - 0
     - +10.1
     - 0 (incremental)
     - 0
     - 61,437 placed, 0 added
     - 9,352
   * - ``release-1.1`` (grade)
     - e84b01e with eco/rtl.patch, at 909 ps
     - whole sign-off and release bars, SIGNOFF PASS
     - +55.3
     - 0
     - +10.4
     - 0
     - 0
     - 63,357 placed
     - 9,528
   * - ``route-compact-01``
     - e84b01e with eco/rtl.patch, compact outline
     - global route (detailed routing ran on)
     - +50.7 (global route)
     - 0
     - +11.0
     - 8 edges
     - 0
     - not counted
     - not counted
   * - ``route-compact-02``
     - the same
     - GDS, whole sign-off not recorded
     - +58.5
     - 0
     - +11.0
     - 0
     - 0
     - 61,497 placed
     - 9,349
   * - ``route-compact-03``
     - the same
     - GDS after the hold ECO, whole sign-off not recorded
     - +60.6
     - 0
     - +10.3
     - 0
     - 0
     - 61,446 placed
     - 9,367
   * - ``release-1.2`` (compact)
     - e84b01e with eco/rtl.patch, compact outline
     - whole sign-off and release bars, SIGNOFF PASS
     - +60.6
     - 0
     - +10.3
     - 0
     - 0
     - 61,446 placed
     - 9,367
   * - ``place-lp-01``
     - 45f4c67 (B0 with lp/rtl.patch), and its macro gates alone
     - detailed placement, power by group
     - +48.2 (macro gates alone +43.6)
     - 0
     - not run
     - not routed
     - not routed
     - 55,003 at synthesis, 59,945 placed
     - 9,220
   * - ``route-lp-01``
     - 45f4c67 (B0 with lp/rtl.patch)
     - GDS after the hold ECO, whole sign-off not recorded
     - +59.8
     - 0
     - +10.0
     - 0
     - 0
     - 61,743 placed
     - 9,424
   * - ``release-1.3`` (low-power)
     - e84b01e with eco/rtl.patch and lp/rtl.patch, A0's outline
     - whole sign-off and release bars, SIGNOFF PASS
     - +59.8
     - 0
     - +10.0
     - 0
     - 0
     - 61,743 placed
     - 9,424
   * - ``place-wide-01``
     - 94737ad (B0 with wide/rtl.patch)
     - detailed placement
     - +56.9 (ideal clock)
     - 0
     - not run
     - not routed
     - not routed
     - 55,187 at synthesis, 60,200 placed
     - 9,304
   * - ``route-wide-01``
     - the same
     - GDS after the hold ECO, sign-off slack and electrical groups
     - +66.9
     - 0
     - +11.4
     - 0
     - 0
     - 61,573 placed
     - 9,452
   * - ``route-wide-02``
     - the same, with the derivative's own constraints
     - GDS after the hold ECO, whole sign-off (all but ``record``)
     - +62.0
     - 0
     - +11.7
     - 0
     - 0
     - 62,141 placed
     - 9,489
   * - ``eco-b1-01``
     - e84b01e with eco/rtl.patch and b1/rtl.patch (B1)
     - ECO to GDS on B0's routed layout, own checks, whole sign-off
     - +72.8
     - 0
     - +10.1
     - 0 (incremental, 85 nets)
     - 0
     - 61,437 placed, 0 added
     - 9,352
   * - ``release-1.5`` (B1)
     - the same
     - whole sign-off and release bars, SIGNOFF PASS
     - +72.8
     - 0
     - +10.1
     - 0
     - 0
     - 61,437 placed
     - 9,352
   * - ``synth-1g2-01``
     - B1 with grade_1g2/rtl.patch, at 833 ps
     - synthesis; the first grade's layout timed at 833 ps
     - +1 (synthesis's estimate); -25.8 on the first grade's layout
     - -2,493 on the first grade's layout
     - not run
     - n/a
     - n/a
     - 56,671
     - 7,643
   * - ``route-1g2-01``
     - the same, at 833 ps
     - GDS after the hold ECO, nine runs of the grade's settings
     - +40.3 (router's extraction)
     - 0
     - +10.2 (+11.1 after the ECO)
     - 0
     - 0
     - 63,505 placed
     - 9,580
   * - ``signoff-1g2-01``
     - the same, at 833 ps
     - whole sign-off, SIGNOFF PASS
     - +44.2
     - 0
     - +10.8
     - 0
     - 0
     - 63,505 placed
     - 9,580
   * - ``release-1.6`` (1.2 GHz grade)
     - B1 with grade_1g2/rtl.patch, at 833 ps
     - whole sign-off and release bars, SIGNOFF PASS
     - +44.2
     - 0
     - +10.8
     - 0
     - 0
     - 63,505 placed
     - 9,580
