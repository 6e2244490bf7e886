signoff-02: A0 sign-off of record, the start of respin B0
==========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 FLOW_THREADS=8`` in a
clean clone of commit 8c822c2, with the locked limits beside it, so the lock
was compared. The RTL is the one frozen at e84b01e (the later change to
``stream_output`` is assertion code and gives the same netlist), and the
layout is that of ``route-02``. 19 min 36 s from synthesis to the last own
check on eight cores. This routed database is the fixed start of respin B0.

.. image:: signoff-02.png
   :width: 640

Verdict
-------

::

    PASS  lock         2 of 2 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS renderer: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The goals are the throughput, the latency and the outline on
``die_area_um2`` (47,924 um2 against 47,923 to 47,925). ``record`` wrote
``runs/signoff.csv``.

.. list-table:: Against signoff-01
   :header-rows: 1

   * - Figure
     - signoff-01
     - signoff-02
   * - Setup slack func SS / TT / FF (ps)
     - +43.6 / +243.6 / +330.2
     - +72.8 / +270.5 / +315.7
   * - Hold slack func SS / TT / FF (ps)
     - +25.3 / +18.1 / +8.8
     - +38.9 / +23.1 / +10.1
   * - Setup slack shift SS (ns)
     - +5.63
     - +5.63
   * - Hold slack shift FF (ps)
     - +8.9
     - +10.1
   * - Mean clock arrival func SS / FF (ps)
     - 285.5 / 181.5
     - 280.6 / 178.7
   * - Register skew, port skew, clock slew at TT (ps)
     - 23.9, 12.5, 28.7
     - 23.2, 8.7, 37.7
   * - Global-route overflow
     - 42 to 91 edges
     - 0
   * - Placed cells, cell area (um2), utilization
     - 62,214, 9,424, 55.3%
     - 61,437, 9,352, 55.2%
   * - Static IR drop, worse rail
     - 1.108%
     - 1.109% (7.76 mV)
   * - Power on the workload (mW)
     - 133.3
     - 133.1 (103.1 in the macros)
   * - Router violations, DRC beyond the stock rules, LVS
     - 0, 0, clean
     - 0, 0, clean

Coverage stays at 100% of lines and 98.6% of branches, and mutants at 28 of
30 and 20 of 20. The two survivors change no port in any cycle (design
review V-2).

Own checks (``make checks``, same run)
--------------------------------------

::

    PASS utilization: 53.93% (... 54.13% with taps; 54.0 +- 1.0)
    PASS spares: 134 groups, 2.07% of 9352 um2 (1.9 to 2.3), flop reach 17.1 um,
         kept-net reach 7.0 um over 5 drivers (max 30)
    PASS slvt: 9.08% SLVT (5578 of 61437 cells; max 25%)
    PASS clock tree func slow: insertion 311.3 ps (max 350), skew 51.9 ps (max 80)
    PASS clock tree func fast: insertion 200.6 ps (max 350), skew 38.7 ps (max 80)
    PASS clock tree shift slow: insertion 310.3 ps (max 350), skew 51.9 ps (max 80)
    PASS clock tree shift fast: insertion 199.8 ps (max 350), skew 38.7 ps (max 80)
    PASS scan shift: 1037 bits through 16 chains of up to 683 flops, 747 cycles
    RTL: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges
    netlist: PASS four-state reset: no unknown control output in 300 cycles after 4 reset edges

Worst paths
-----------

From the sign-off's timing reports (five paths each). Levels count the cells
between the launching register and the endpoint.

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Levels
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``...g_lane[1].u_lane.side1_low[15]``
     - +72.8
     - 21
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``...g_lane[1].u_lane.side1_low[16]``
     - +77.6
     - 22
   * - ``u_diffusion_along.g_lane[1].u_lane.taps[10]``
     - ``...g_lane[1].u_lane.side1_low[20]``
     - +85.1
     - 22
   * - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[15]``
     - +88.6
     - 22
   * - ``g_lane[0].u_lane.level3_upper_weight[1]``
     - ``g_lane[0].u_lane.level3_upper_part[14]``
     - +88.9
     - 21

The first three are the along-scan filter's pre-add and first coefficient
product in lane 1, whose ripple of full adders is the longest arithmetic in
one stage. The other two are the lane's level-3 weight product. Both are
limited by the carry chain, not by wire.

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Levels
   * - ``out_ready`` (port)
     - ``u_stream_output.out_data[15]``
     - +5.631
     - 17
   * - ``out_ready``
     - ``u_stream_output.out_data[24]``
     - +5.632
     - 17
   * - ``out_ready``
     - ``u_stream_output.out_data[31]``
     - +5.632
     - 17
   * - ``out_ready``
     - ``u_stream_output.out_data[29]``
     - +5.632
     - 17
   * - ``out_ready``
     - ``u_stream_output.out_data[28]``
     - +5.632
     - 17

In shift mode every port keeps 4 ns outside the block, so the worst paths
are the port's buffer tree to the east port registers, with half the
period to spare.

.. list-table:: Hold at FF, func and shift alike
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Levels
   * - ``u_delay_store.g_bank[3].u_bank.read_hold[67]``
     - ``...g_bank[3].u_bank.read_hold[1]``
     - +10.1
     - 0
   * - ``u_line_bank_ring.g_bank[2].u_bank.read_hold[2]``
     - ``u_line_bank_ring.g_bank[5].u_bank.read_hold[32]``
     - +11.4
     - 0
   * - ``u_delay_store.g_bank[3].u_bank.read_hold[102]``
     - ``...g_bank[3].u_bank.read_hold[38]``
     - +11.7
     - 0
   * - ``spare_121_flop_0``
     - ``u_diffusion_along.g_lane[1].u_lane.result[7]``
     - +11.9
     - 0
   * - ``u_delay_store.g_bank[3].u_bank.read_hold[104]``
     - ``...g_bank[3].u_bank.read_hold[49]``
     - +11.9
     - 0

Every one is a scan link, QN straight to the next flop's SI, between flops
on different leaves. The SI arc keeps its hold check in both modes. They
are limited by the skew between those leaves, and the flow's hold margin of
10 ps is what they keep.

Not checked or open
-------------------

* The IR drop and power rest on the specification's macro powers and on
  SRAM models with a typical view only, so they are estimates.
* Fast-corner hold has 10.1 ps, and chip-level flat timing will take a few
  picoseconds of it.
* The project's own equivalence check of the final netlist was not part of
  this run; CI runs it on the placed netlist, and the sign-off's ``equiv``
  and ``rtl`` passed on the final one.
