function-01: testbench, coverage and mutants
============================================

``signoff run signoff/renderer.toml --only lock,design,bench,coverage,mutants``
on commit 0016bb4 (the RTL of commit 9202241 with the pyramid's constant-offset
byte writes), three cores, 4 min 17 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench, ten runs
     - pass; ``pixels_per_lane_cycle`` 1.0, ``latency_line_times`` 35.1953
   * - coverage
     - lines 100% (1,127 of 1,127), branches 98.6% (580 of 588)
   * - mutants
     - 28 of 30 caught (93.3%, bar 85%), control 20 of 20 (bar 70%)

The first runs of the mutant check failed before any mutant was drawn,
twice. Loop variables shared by a clocked and a combinational block, and
static functions called from several blocks, had several drivers once the
design was flattened, so the mutated copy did not build. Then the
pyramid's write through a variable part select
(``blur1_collect[8*position +: 8] <= ...``) came back from the check's
reading of the RTL as a negative shift, which the simulator took as zero, so
only byte 0 of each blurred word was written and every run failed at the
first margins. Both were fixed in the RTL; synthesis of the second fix is
cell for cell the same.

Mutant 21 (``scan_clk`` stuck at 1 at the clock mux) survived until the
``test_clock`` run was added, which drives the block from ``scan_clk`` with
``test_mode`` high.

Survivors
---------

Both remaining survivors change logic that no valid beat reaches, so no test
can catch them; the check's own proof did not finish in its time for them.

* 6, ``rtl/line_bank_ring.v`` line 131: a constant of the tap select for taps
  0 to 2, which acts only three or more lines past the swath's last line. The
  same stage marks those beats as not valid, and both users of the data
  ignore them.
* 29, ``rtl/pyramid_engine.v`` line 411: the level-1 blur row addresses also
  reload in the odd pass of each two-pass job. Every input of that reload is
  the same as in the even pass.

Not run here: gate simulation of the final netlist (no layout then), and
other mutant draws (``--seed``).
