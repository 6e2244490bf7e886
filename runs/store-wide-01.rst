store-wide-01: the wide-memory derivative's delay store against B0's
=====================================================================

The derivative's RTL outside the delay store is B0's text, so the store is
compared with B0's store directly (design review WD-2). The module
testbench ``wide/tb/delay_store_tb.sv`` runs both stores side by side, each
with its own wrappers and macro models, from one random pass-token stream,
and compares all six ``eval_*`` outputs at every clock after the first
reset. It also holds every access of the new store to the plan's schedule
(a read on the first live beat of a word, a write on the fourth, at macro
``(c mod 32) / 8`` and address ``32 (c mod 8) + b / 4``, none while stalled,
in reset or outside the swath). A seed fails unless it has covered swaths of
1, 7, 9, 31, 33 and 300 lines, resets in each phase of the four-beat word,
the pass count's wrap and a read and a write on every macro.

``make check-store-wide`` runs three seeds in the simulator (under a second
each):

::

  PASS store bench: seed=1 cycles=444196 swaths=11/23 sizes=1:1,7:1,9:1,11:1,31:1,33:1,35:2,40:1,123:1,300:1
    wraps=1 resets=12 phases=3/2/3/3 ... new=7716/9743,5529/7040,4864/6240,4513/5952
  PASS store bench: seed=2 cycles=383448 ... phases=3/3/2/4 ...
  PASS store bench: seed=3 cycles=507670 ... phases=3/2/3/2 ...

Seeds 4 to 40 were also run once and passed. ``make check-store-wide-fails``
runs the bench on a copy with quarters 1 and 2 swapped in every bank
(``tests/cases/store_wrong_quarter.sed``), which must fail:

::

  PASS store bench fails on the wrong quarter select: cycle 17328: eval_resist differs:
    B0 a78f8d606e0e5bd1, derivative f2f6acb0cf06cf3a

Mutants
-------

The sign-off's mutant draw on ``renderer_wide`` (its own seed and seeds 2
and 3) put seven mutants into the store or its wrapper. The locked
testbench caught six, and the sign-off proved the seventh (a read-data bit
of bank 2 inverted on the bypass of quarters 1 to 3, which always read the
hold register) equivalent. We also tried 76 single-operator, constant and
reset changes of the two files against the locked testbench's twelve B0
runs: 31 survived there, and the module testbench caught 26 of them.

``tests/cases/store_mutants.txt`` holds the six drawn mutants and the 16
distinct survivors of the locked testbench that the module testbench
catches, each as a change on a copy. ``make check-store-mutants-wide``
runs the bench on each copy, and every one is caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by the module testbench
   * - ``select_valid_in_reset``, ``capture_live_reset``,
       ``capture_valid_reset``, ``access_live_reset``, ``access_valid_reset``,
       ``select_live_reset``, ``select_valid_reset``, ``eval_live_reset``,
       ``eval_valid_reset``
     - an ``eval_live`` or ``eval_valid`` difference within 9 cycles of the
       first reset, or at cycle 17,327
   * - ``access_read_reset``, ``access_write_reset``, ``read_on_live``,
       ``read_on_first_beat``, ``write_on_fourth_beat``,
       ``write_without_valid``
     - an access that the schedule does not allow (cycles 7 to 22)
   * - ``write_never``, ``slot_offset``
     - a missing write or a write at the wrong address (cycle 1,496)
   * - ``read_fresh_stuck_low``, ``read_hold_bit_low``,
       ``fourth_quarter_in_stall``, ``eval_resist_always``
     - an ``eval_resist`` difference
   * - ``select_last_always``
     - an ``eval_last_line`` difference at cycle 6

No mutant needed a new case: the bench caught each as first written. Five
of the 76 tried changes survive both testbenches, and we read each as
changing nothing that the store's outputs can show:

.. list-table::
   :header-rows: 1

   * - Change
     - Why no output can differ
   * - ``capture_store`` out of reset at 1 (two spellings)
     - ``capture_live`` is 0 in the same cycle, so no write follows
   * - the fourth quarter of the write word loads on every enabled cycle
     - the write of that word is made at the next enabled edge, which the
       macro samples before the new load
   * - ``access_used`` as ``access_live | access_valid``
     - a select without ``select_valid`` never loads ``eval_resist``
   * - ``select_quarter`` out of reset at 16'd1
     - ``select_valid`` is 0 after reset, so the select is not used

These four are listed, not proved: the module testbench and the locked
testbench are the only checks run on them.
