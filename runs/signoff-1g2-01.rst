signoff-1g2-01: first whole sign-off of the 1.2 GHz grade
=========================================================

``signoff run signoff/renderer_1g2.toml -j 8 --record`` on the layout of
route-1g2-01, run 8 (the hold variant after the ECO), in the working tree
of commit 80b60d3. Every check passed. The record had no rows of the grade
yet, so this run wrote them (commit ae2a91b) and its own ``record`` check
did not apply. About 16 minutes on 8 threads, with a CI run on 6 threads
beside it.

::

    SIGNOFF PASS renderer_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_pixels_per_lane_cycle=1 bench_latency_line_times=35.195 bench_cycles=43216 synth_cells=56650 die_area_um2=47924 core_area_um2=46001 cell_area_um2=9579.8 wire_length_um=5.5188e+05 power_mw=159.56 period_ns=0.833 setup_slack_ns=0.044158 hold_slack_ns=0.010757 timed_endpoints=47288 exceptions=4 excepted_endpoints=0

The two earlier whole runs decided settings: run 4 of route-1g2-01 passed
28 checks (record not yet written), and run 5 failed ``electrical`` on the
lost port buffers of ``in_tag[0]`` and ``in_tag[1]``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade at 833 ps
     - First grade at 909 ps (release-1.5)
   * - Setup SS, func / shift
     - +44.2 ps / +5.661 ns
     - +55.3 ps / +5.62 ns
   * - Hold FF, func / shift
     - +10.8 ps / +10.8 ps
     - +10.4 ps / +10.4 ps
   * - Mean clock arrival at the registers, func, SS / FF
     - 282.6 ps / 181.5 ps (A0: 280.6 ps / 178.7 ps)
     - 279.8 ps / 175.5 ps
   * - Port skew
     - 8.9 ps
     - 21.3 ps
   * - Static IR drop, VDD / VSS (estimates)
     - 1.16% / 1.32%
     - 1.06% / 1.22%
   * - Power on the workload (estimate)
     - 159.56 mW
     - 146.15 mW
   * - Latency, throughput (bench ``workload``)
     - 35.195 line times (4,505 cycles), 1.0
     - the same
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Line and branch coverage
     - 100% / 98.7%
     - not compared
   * - Cells at synthesis, placed
     - 56,650 / 63,505
     - 56,126 / 63,357
   * - Die area (goal)
     - 47,924 um2
     - the same
   * - DRC, router violations
     - 0, 0
     - 0, 0

The bench ran B1's twelve runs with the core clock at 833 ps, all passing.
The mean arrival is 2.0 ps later than A0's at SS and 2.8 ps at FF by the
sign-off's own measure, and +1.32 ps and +2.16 ps by the own check against
A0's final layout in the same run, all within 5 ps. The power is close to
A0's 133.06 mW times 1.2, and the worst drop lies where the first grade's
does, at line bank 5 on VDD and the pyramid's ``density23_even`` bank on
VSS.

Worst paths
-----------

From the sign-off's timing reports. Cells are counted from the launching
register or port to the endpoint.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells
   * - ``in_data[38]``
     - ``u_stream_input.input_data[38]``
     - +44.2
     - 7
   * - ``u_line_bank_ring.g_bank[0].u_bank.u_sram`` (``rd_out``)
     - ``u_line_bank_ring.pair_side1[15]``
     - +45.4
     - 16
   * - ``in_data[19]``
     - ``u_stream_input.input_data[19]``
     - +47.1
     - 7
   * - ``in_data[7]``
     - ``u_stream_input.input_data[7]``
     - +47.6
     - 7

The worst paths are now the input ports, whose hold buffers (repaired
20 ps inside the budget, route-1g2-01) sit in the setup path from the pin,
and the line-bank read through the tap gather and pre-add that G2-5 named.
The filters' products and the lanes' weight products follow within a few
picoseconds.

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Cells
   * - ``in_data[38]``
     - ``u_stream_input.input_data[38]``
     - +5.661
     - 7
   * - ``in_data[19]``
     - ``u_stream_input.input_data[19]``
     - +5.664
     - 7

.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_delay_store.g_bank[3].u_bank.read_hold[0]``
     - ``u_delay_store.g_bank[3].u_bank.read_hold[64]`` (scan input)
     - +10.8
   * - ``spare_130_flop_0``
     - ``spare_130_flop_1`` (scan input)
     - +11.5
   * - ``spare_59_flop_1``
     - ``u_diffusion_across.g_lane[3].u_lane.side2_high[4]`` (scan input)
     - +11.7

The worst hold paths are chain links between neighbouring flops, which
the hold ECO repaired to 11 ps by its own extraction.

Not checked here: the own checks of the grade (``make checks-1g2``) and its
hand-off views, which the release record gives.
