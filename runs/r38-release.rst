Run r38: release 4.0
====================

Run r38 is ``make release`` in a clean clone of commit 3e028d0 beside the project, so that the sign-off command compared the lock. It built the block from RTL to GDS on 8 threads, ran ``pagosa_acq`` and ``pagosa_acq-135`` side by side, the own checks at both grades, and the views and their checks. The whole run took 61 minutes 10 seconds: 28 minutes for the flow (10 of them in detailed routing), about 24 minutes of sign-off (the DRC deck the longest check at 1,197 s), then the own checks and the views.

.. code-block:: text

   6_5_eco: wns 0.137 ns, tns 0.00 ns
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=2.2358e+06 ... power_mw=47.676 period_ns=8.333 setup_slack_ns=0.9531 hold_slack_ns=0.0379 ...
   SIGNOFF OPEN pagosa_acq (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=53.635 period_ns=7.407 setup_slack_ns=0.13713 hold_slack_ns=0.0379 ...
   SIGNOFF OPEN pagosa_acq-135 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The DEF came out byte for byte run r34's, so every figure of the candidate run r37 holds for this run, and the record check found every main figure within 2% of ``runs/signoff.csv``. Both grades end in SIGNOFF OPEN: 29 checks pass, and the goals check is open on release 4.0's own die-area goal (2,235,785 µm² against 2,213,859 µm²), which ``signoff/pending`` carries. The locked ceiling of 2,306,103 µm² and both power goals are met. Every own check passed at both grades except ``spare_reach``, which finds one channel point beside ``u_code1`` 211.6 µm from a group, so ``make signoff`` and ``make release`` end with a failure. Every view check passed, ``view_lef_frozen`` against ``frozen/pagosa_acq-4.0.lef`` included.

.. list-table:: Sign-off figures (release 3.2 from run r29; release 4.0 from the candidate run r37, whose database run r38 rebuilt byte for byte)
   :header-rows: 1

   * - Figure
     - 3.2, 120 MHz (r29)
     - 4.0, 120 MHz (r37)
     - 3.2, 135 MHz (r29)
     - 4.0, 135 MHz (r37)
   * - die (µm²)
     - 2,306,102
     - 2,235,785
     - 2,306,102
     - 2,235,785
   * - die width (µm)
     - 1,860.00
     - 1,831.20
     - 1,860.00
     - 1,831.20
   * - die height (µm)
     - 1,239.84
     - 1,220.94
     - 1,239.84
     - 1,220.94
   * - core (µm²)
     - 2,280,211
     - 2,210,293
     - 2,280,211
     - 2,210,293
   * - routed utilization (%)
     - 60.3
     - 61.8
     - 60.3
     - 61.8
   * - cell area routed (µm²)
     - 672,569
     - 662,334
     - 672,569
     - 662,334
   * - placed cells
     - 40,801
     - 39,419
     - 40,801
     - 39,419
   * - registers
     - 4,445
     - 4,445
     - 4,445
     - 4,445
   * - wire length (µm)
     - 2,007,654
     - 1,954,163
     - 2,007,654
     - 1,954,163
   * - … Metal1
     - 0
     - 0
     - 0
     - 0
   * - … Metal2
     - 598,071
     - 553,301
     - 598,071
     - 553,301
   * - … Metal3
     - 888,021
     - 875,566
     - 888,021
     - 875,566
   * - … Metal4
     - 247,804
     - 221,474
     - 247,804
     - 221,474
   * - … Metal5
     - 273,758
     - 303,822
     - 273,758
     - 303,822
   * - setup, func, slow (ns)
     - +1.022
     - +0.953
     - +0.290
     - +0.137
   * - setup, func, typical (ns)
     - +2.273
     - +2.185
     - +1.347
     - +1.259
   * - setup, func, fast (ns)
     - +2.855
     - +2.796
     - +1.929
     - +1.870
   * - hold, func, slow (ns)
     - +0.256
     - +0.221
     - +0.256
     - +0.221
   * - hold, func, typical (ns)
     - +0.145
     - +0.098
     - +0.145
     - +0.098
   * - hold, func, fast (ns)
     - +0.070
     - +0.038
     - +0.070
     - +0.038
   * - setup, shift, slow (ns)
     - +7.866
     - +7.824
     - +7.866
     - +7.824
   * - hold, shift, fast (ns)
     - +0.070
     - +0.038
     - +0.070
     - +0.038
   * - port skew (ns)
     - 0.416
     - 0.294
     - 0.416
     - 0.294
   * - clock insertion (ns)
     - 2.892
     - 2.819
     - 2.892
     - 2.819
   * - clock skew (ns)
     - 1.105
     - 0.948
     - 1.105
     - 0.948
   * - clock-pin slew (ps)
     - 74.6
     - 73.5
     - 74.6
     - 73.5
   * - power (mW)
     - 47.58
     - 47.68
     - 53.52
     - 53.64
   * - … clock network
     - 11.87
     - 12.07
     - 13.36
     - 13.58
   * - … registers
     - 15.13
     - 15.14
     - 17.02
     - 17.03
   * - … logic
     - 9.71
     - 9.62
     - 10.93
     - 10.82
   * - … SRAM macros
     - 10.86
     - 10.85
     - 12.22
     - 12.21
   * - IR drop, worst rail (%)
     - 0.072
     - 0.077
     - 0.081
     - 0.087
   * - DRC markers
     - 0
     - 0
     - 0
     - 0

.. list-table:: Cell area in µm² by class, at the start (floorplan) and routed (``scripts/area/area_by_unit.py``; release 3.2's cells are release 3.1's, run r26)
   :header-rows: 1

   * - Class
     - 3.2 start
     - 4.0 start
     - 3.2 routed
     - 4.0 routed
   * - flops
     - 217,706
     - 217,755
     - 217,706
     - 217,755
   * - scan (the scan twin's extra area)
     - 64,506
     - 64,520
     - 64,879
     - 64,852
   * - clock gates
     - 2,591
     - 2,591
     - 2,591
     - 2,591
   * - ties
     - 9,863
     - 1,713
     - 9,776
     - 1,626
   * - xor and xnor
     - 75,435
     - 74,956
     - 75,435
     - 74,956
   * - muxes
     - 3,407
     - 3,351
     - 3,409
     - 3,351
   * - other logic
     - 147,663
     - 148,590
     - 149,949
     - 149,770
   * - inverters
     - 16,876
     - 16,756
     - 16,937
     - 16,809
   * - buffers
     -
     -
     - 60,338
     - 56,105
   * - hold delay cells
     -
     -
     - 17,358
     - 19,938
   * - clock tree
     -
     -
     - 45,465
     - 45,476
   * - spares
     -
     -
     - 8,484
     - 8,784
   * - antenna diodes
     -
     -
     - 240
     - 321
   * - total
     - 538,048
     - 530,233
     - 672,569
     - 662,334

Starting utilization is 55.8% (54.4% in release 3.2), 56.2% with the spares, and the routed block fills 61.8% of the core (60.3%).

.. list-table:: Port paths and the worst stages at 7.407 ns (own check ``stage_slack``, slow corner)
   :header-rows: 1

   * - Path
     - 3.2
     - 4.0
   * - ``m_axis_tready`` to ``u_report.tdata_q``
     - +0.346 ns
     - +0.201 ns
   * - ``s_axis_tvalid`` into ``u_stream``
     - +0.633 ns
     - +0.533 ns
   * - ``m_axis_*`` outputs
     - +2.040 ns
     - +1.958 ns
   * - ``s_axis_tready`` output
     - +2.506 ns
     - +2.800 ns
   * - ``s_axil_*`` outputs
     - +6.168 ns
     - +6.281 ns
   * - worst stage
     - +0.290 ns (``u_fft.u_bf8``)
     - +0.137 ns (``u_fft.u_tw1`` s0)

Every stage is positive at both grades. At 8.333 ns the worst stage is the reset bound of ``u_rst_bank`` (+0.953 ns).

.. list-table:: Power by unit in mW at 120 MHz (sign-off power check, instances summed by the unit in their name; the clock tree, repair buffers and port cells carry no unit)
   :header-rows: 1

   * - Unit
     - 3.2
     - 4.0
   * - clock tree, repair buffers, ports
     - 20.43
     - 20.55
   * - FFT ring and SRAM delays
     - 12.24
     - 12.22
   * - twiddle multiplies
     - 3.18
     - 3.17
   * - code multiply with ``u_sbuf``
     - 3.13
     - 3.12
   * - fold with ``u_plane``
     - 2.36
     - 2.35
   * - FFT butterflies
     - 1.96
     - 1.96
   * - code banks
     - 1.95
     - 1.95
   * - sequencer, stream, sorter, report, registers
     - 2.23
     - 2.24
   * - spares
     - 0.12
     - 0.13
   * - total
     - 47.58
     - 47.68

.. list-table:: Clock insertion and skew in ns, registers (own check ``clock_report``)
   :header-rows: 1

   * - Clock, corner
     - 3.2 min / mean / max
     - 4.0 min / mean / max
   * - ``clk``, slow
     - 2.344 / 2.990 / 3.504
     - 2.361 / 2.960 / 3.357
   * - ``clk``, fast
     - 0.997 / 1.269 / 1.495
     - 1.004 / 1.255 / 1.425
   * - ``s_axil_aclk``, slow
     - 2.443 / 2.511 / 2.579
     - 2.261 / 2.430 / 2.503
   * - ``s_axil_aclk``, fast
     - 1.027 / 1.083 / 1.113
     - 0.968 / 1.057 / 1.090

.. list-table:: Spare reach (own check ``spare_reach``)
   :header-rows: 1

   * - Figure
     - 3.2
     - 4.0
   * - groups, spares
     - 42, 778 (1.9%)
     - 43, 798 (2.02%)
   * - farthest register from a group
     - 203.6 µm
     - 201.6 µm
   * - farthest channel point from a group
     - 205.6 µm
     - 211.6 µm (limit 210 µm)
   * - farthest register on ``clk`` from a spare flop
     - 293.1 µm
     - 282.8 µm

The glitch estimate of ``make glitch-power`` on this database (run r37's parasitics) is 13.32 mW, 16.1% of 82.57 mW in one user's window, against 12.86 mW on release 3.2 (run r30). It is not part of ``make release``.

The candidate run r37's own checks of the final netlist (scan shift, the reset check, the gate-level workload, the stall bench and the multiplier cones) read a netlist of run r36 that was left in the project's build folder, because the rule for that netlist follows file dates and r36's netlist was newer than r34's database. Their figures are not used here. This run's own checks ran on its own netlist, which equals r34's. The own checks' selftests were run again afterwards on the project's copy of r34's database with the right netlist.
