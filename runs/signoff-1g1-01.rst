signoff-1g1-01: first whole sign-off of the speed grade
=======================================================

``signoff run signoff/renderer_1g1.toml -j 8`` on the layout of route-1g1-01,
in the working tree of commit 7631618 (the grade's inputs as in that commit,
with the pin hook's corrected comment). Every check passed but ``record``,
which needs a first run with ``--record``; that is left to the release run.
About 22 minutes on 8 threads.

::

    SIGNOFF FAIL renderer_1g1 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
            error run: runs/signoff.csv has no row for renderer_1g1: run once with --record, and commit it
    figures: bench_pixels_per_lane_cycle=1 bench_latency_line_times=35.195 bench_cycles=43216 synth_cells=56126 die_area_um2=47924 core_area_um2=46001 cell_area_um2=9528.3 wire_length_um=5.5307e+05 power_mw=146.15 period_ns=0.909 setup_slack_ns=0.055286 hold_slack_ns=0.0104 timed_endpoints=47284 exceptions=4 excepted_endpoints=0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade at 909 ps
     - A0 at 1,000 ps (signoff-02)
   * - Setup SS, func / shift
     - +55.3 ps / +5.617 ns
     - +72.8 ps / +5.63 ns
   * - Hold FF, func / shift
     - +10.4 ps / +10.4 ps
     - +10.1 ps / +10.1 ps
   * - Mean clock arrival at the registers, func, SS / FF
     - 279.8 ps / 175.5 ps
     - 280.6 ps / 178.7 ps
   * - Port skew
     - 21.3 ps
     - 8.7 ps
   * - Static IR drop, VDD / VSS (estimates)
     - 1.06% / 1.22%
     - 0.97% / 1.11%
   * - Power on the workload (estimate)
     - 146.1 mW
     - not compared
   * - Latency, throughput (bench ``workload``)
     - 35.195 line times (4,505 cycles), 1.0
     - the same
   * - Die area (goal)
     - 47,924 um2
     - the same

The bench ran B0's twelve runs at 909 ps, all passing. The mean clock arrival
is 0.8 ps earlier than A0's at SS and 3.2 ps earlier at FF, both within the
5 ps that the specification allows, so the root was not padded. The IR drop
follows the macro powers scaled by 1.1 with the clock.

Worst paths
-----------

From the sign-off's timing reports, five paths each.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells between
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[0].u_lane.side1_low[15]``
     - +55.3
     - 26
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[22]``
     - ``u_diffusion_along.g_lane[0].u_lane.side2_high[15]``
     - +56.4
     - 20
   * - ``u_diffusion_across.window_center[36]``
     - ``u_diffusion_across.g_lane[3].u_lane.center_high[14]``
     - +56.8
     - 20
   * - ``u_diffusion_along.g_lane[0].u_lane.taps[10]``
     - ``u_diffusion_along.g_lane[0].u_lane.side1_low[16]``
     - +57.1
     - 26
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[2]``
     - ``u_diffusion_along.g_lane[1].u_lane.center_low[19]``
     - +57.1
     - 23

The worst paths are the along-scan filter's pre-add and first coefficient
product in lanes 0 and 1 and the across-line centre sum in lane 3, all within
2 ps of each other. They are the same carry-chain arithmetic that limits A0,
now with SLVT full adders on most of the chain, and they leave 55 ps at
909 ps. Cells are counted between the launching register and the endpoint,
buffers included.


.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells between
   * - ``rst_n``
     - ``u_stream_output.out_data[13]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[7]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[11]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[8]``
     - +5.617
     - 8
   * - ``rst_n``
     - ``u_stream_output.out_data[10]``
     - +5.617
     - 8

In shift mode every port keeps 4 ns outside the block, so the worst paths
run from the reset port through its buffer tree to the east port registers.


.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells between
   * - ``u_delay_store.select_last``
     - ``u_diffusion_along.join_line[7]``
     - +10.4
     - 0
   * - ``u_pyramid_engine.u_bank_density1_odd.read_hold[25]``
     - ``u_pyramid_engine.u_cascade.level2_counts[18]``
     - +10.6
     - 0
   * - ``u_pyramid_engine.u_window2.bottom_next[44]``
     - ``u_pyramid_engine.u_window2.bottom_word[21]``
     - +10.6
     - 0
   * - ``u_pyramid_engine.u_fine_rows.row3[49]``
     - ``u_pyramid_engine.u_fine_rows.row1[31]``
     - +10.7
     - 0
   * - ``u_pyramid_engine.u_bank_density1_odd.read_hold[28]``
     - ``u_pyramid_engine.u_cascade.level2_counts[19]``
     - +10.9
     - 0

Every one is a scan link, QN straight to the next flop's SI, between flops
on different leaves, as in A0. The SI arc keeps its hold check in both modes,
and the flow's hold margin of 10 ps is what they keep. The fast-corner hold
margin of the grade, +10.4 ps, is not below A0's +10.1 ps.

Not checked or open
-------------------

* The sign-off's equivalence passed with a note that 1,714 of 34,207 compare
  points rest on 20,000 random cycles rather than a proof (the lanes'
  level-1 terms). Our own ``make equiv-1g1`` proves the final netlist equal to
  the B0 RTL in full.
* The IR drop and power rest on the specification's macro powers and on
  SRAM models with a typical view only, so they are estimates.
* The mutant survivors are B0's three (design review V-2 and B0-2).
* The own checks of the grade ran apart from this run. A first
  ``make checks-1g1`` read a grade work area that another make call had
  just filled with A0's netlist (its utilization and SLVT were A0's
  figures); those figures were discarded, the grade was rebuilt with its
  netlist named, and the checks passed on it and again in ``release-1.1``.
