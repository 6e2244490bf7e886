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

The next two sections settle these four with the equivalence check and
show which mutants the bench catches only where a valid is low.

Survivors proved
----------------

``make check-store-survivors-wide`` checks each survivor against the
derivative's store, one changed copy at a time
(``tests/cases/store_survivors.txt``). Both designs are the store with its
four bank wrappers behind the control clock gate, as the renderer drives it
(``wide/tb/delay_store_proof.v``). The check starts both from one clock
edge with reset high. The gate is open while reset is high, so that edge
clears the live and valid bits, the requests and the quarter select.
Registers that reset does not set (772 in the boxed proofs: the data path,
the write word and the hold registers) start as the check's default
allows. After the edge, reset and every other input are free, which covers
longer resets and resets in mid-traffic. An exit code other than 0
(equivalent) or 1 (different) fails the target.

Three proofs take the 256x256 macro as a box whose pins are compared in
every cycle, so they hold whatever the macro does. The fourth change loads
the top quarter of the write word in cycles where the store does not, so
the pins differ (bank 0's ``wd_in[253]`` after 2 s) and the macro model has
to be read as logic. With every input free it is not equivalent
(``eval_resist[18]`` after 614 s, and 680 to 708 s in the target). In the trace, a live resist beat with
``b mod 4 = 3`` stands in the capture stage during a stall while the write
of the beat before it, also with ``b mod 4 = 3``, is pending. The copy
loads the new beat's data over the old one, and that word goes to the
macro. The pass token never gives two such beats in a row, because the beat
after ``b`` is ``b + 1``, so the proof was tried again with the beat taken
from a counter that steps on every live token and returns to 0 after reset
or on a free restart input, as at a swath's start
(``wide/tb/delay_store_stream_proof.v``). That proof gave no answer: the
search used up its share of the 1,200 s budget after 881 s, with the 64
bits of the top quarter differing under a pairing that the names do not
give and no port showing a difference. The module testbench can't show the
free-input difference either, because with beats out of order B0's store
and the unchanged derivative differ as well. This change therefore stays
listed, as unobservable under the interface's beat order but not proved.
The target holds the free-input difference and not the undecided proof.

.. list-table::
   :header-rows: 1

   * - Change
     - Macros
     - Beats
     - Result
     - Time
   * - ``capture_store`` out of reset at 1
     - box
     - free
     - equivalent
     - 7 s
   * - ``access_used`` as ``access_live | access_valid``
     - box
     - free
     - equivalent
     - 86 s
   * - ``select_quarter`` out of reset at 16'd1
     - box
     - free
     - equivalent
     - 83 s
   * - the fourth quarter loads on every enabled cycle
     - box
     - free
     - different (``wd_in`` of bank 0)
     - 2 s
   * - the same
     - model
     - free
     - different (``eval_resist[18]``)
     - 614 to 708 s
   * - the same
     - model
     - in pass order
     - no answer
     - 881 s
   * - ``select_last`` always 1 (a caught mutant, as the bad case)
     - box
     - free
     - different (``eval_last_line``)
     - 1 s

The target runs the five listed checks in about 15 minutes on two threads,
most of it the model's proof. A copy of the unchanged store with only a
comment changed came out equivalent with the model in 41 s, so the model's
power-up contents make no difference of their own. The target fails when a result differs
from the list. With ``select_last_always`` listed as equivalent it stopped
as follows:

::

  FAIL store survivor select_last_always (boxed, free beats): different, equivalent recorded, 1 s

Qualified compare
-----------------

With ``+compare=qualified`` the bench compares ``eval_live & eval_valid``,
the valid that the lanes read, in every cycle and the data outputs only
where it is high. With ``+schedule=off`` it also drops the macro access
checks, so that a run shows whether a change reaches what the lanes use.
``make check-store-mutants-wide`` runs every mutant with both compares on
seed 1 and holds the qualified column of ``tests/cases/store_mutants.txt``.
``make check-store-wide-fails`` runs the wrong quarter with both compares.
The unchanged store passes seeds 1 to 3 with the qualified compare. The
table gives the first failing cycle of each run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Every cycle
     - Qualified
     - Qualified, no schedule check
   * - ``select_valid_in_reset``
     - 17,327 (``eval_valid``)
     - 17,327
     - 17,327
   * - ``read_fresh_stuck_low``, ``read_hold_bit_low``,
       ``fourth_quarter_in_stall``
     - 17,327, 17,332, 17,651 (``eval_resist``)
     - the same
     - the same
   * - ``eval_resist_always``
     - 6 (``eval_resist``, B0 x)
     - 17,344 (``eval_resist``)
     - 17,344
   * - ``select_last_always``
     - 6 (``eval_last_line``)
     - 17,327
     - 17,327
   * - ``write_never``
     - 1,496 (no write)
     - 1,496
     - 17,327 (``eval_resist``)
   * - ``slot_offset``, ``write_without_valid``, ``access_read_reset``,
       ``access_write_reset``, ``read_on_live``, ``read_on_first_beat``,
       ``write_on_fourth_beat``
     - 7 to 1,496 (an access out of schedule)
     - the same
     - passes
   * - ``capture_live_reset``, ``capture_valid_reset``,
       ``access_live_reset``, ``access_valid_reset``, ``select_live_reset``,
       ``select_valid_reset``, ``eval_live_reset``, ``eval_valid_reset``
     - 6 to 9 (``eval_live`` or ``eval_valid``)
     - passes
     - passes
   * - wrong quarter
     - 17,328 (``eval_resist``)
     - 17,328
     - 17,328

The qualified compare catches 14 of the 22 mutants and the wrong quarter.
Seven of them and the wrong quarter differ in a cycle where the valid is
high. The other seven make an access that the specification's access
schedule does not allow ("Beats with ``b mod 4`` of 1 or 2 make no access",
and none outside the swath), which the bench checks under both compares,
and no output shows them. The eight that only the every-cycle
compare catches each hold one live or valid bit at 1 after reset while the
other bit stays 0, so ``eval_live & eval_valid`` stays 0 and the lanes see
nothing. The every-cycle compare is the right one for them, because the
specification states both what the store's outputs are in every cycle and
what reset does to these bits:

- "every ``eval_*`` output of ``delay_store`` is B0's in every cycle"
  (Renderer specification, Wide-memory derivative, Same as B0 at the ports);
- "Reset clears the live and valid bits of every stage, the read and write
  requests and the quarter select" (Wide-memory derivative, Reset and
  drain).

For the data outputs while the valid is low, it also states that "a bubble,
or a token whose margin line is outside the swath, selects nothing and
leaves ``eval_resist`` as it was" (Access schedule). The datapath does not
need these bits alone: the lanes and ``lane_control`` read only
``eval_live & eval_valid``, so none of the eight reaches a port, which is
why the locked testbench passes them.
