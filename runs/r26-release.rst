Run r26: release 3.1
====================

Run r26 is ``make release`` in a clean clone of commit b229769 beside the project, so that the sign-off command compared the lock. It built the block to GDS once on 8 threads, ran ``pagosa_acq`` and ``pagosa_acq-135`` side by side on that database, the own checks at both grades, and the views and their checks.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=38049 ... cell_area_um2=6.7257e+05 ... power_mw=47.577 period_ns=8.333
     setup_slack_ns=1.022 hold_slack_ns=0.070389 ... excepted_endpoints=9118 ...
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=53.523 period_ns=7.407 setup_slack_ns=0.28995 hold_slack_ns=0.070389 ...
   SIGNOFF PASS pagosa_acq-135: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: stage slack, current density and the gate-level workload at both grades (the stage tables' worst rows +1.022 ns at 8.333 ns and +0.290 ns at 7.407 ns), and the clock report, clock slew, scan shift through all twelve chains, the four-state reset check, ``multiplier_cones`` (322 of 322 undecided points decided) and ``spare_reach`` (farthest register 203.6 µm from a group, farthest channel point 205.6 µm, farthest register on ``clk`` 293.1 µm from a spare flop). Every view check passed (``view_lef``, ``view_liberty`` against each grade's flat timing, ``view_sdc`` on the four SDCs, ``view_lef_frozen``). The whole run took 51 minutes 54 seconds.

Against release 3.0 (run r22), from the two sign-off runs' reports of each release (r26's equal r25's, see below):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22, 120 MHz
     - r26, 120 MHz
     - r22, 135 MHz
     - r26, 135 MHz
   * - Setup, func, slow / typical / fast corner (ns)
     - +1.027 / +2.239 / +2.845
     - +1.022 / +2.293 / +2.867
     - +0.260 / +1.313 / +1.919
     - +0.290 / +1.367 / +1.941
   * - Setup, shift, slow corner (ns)
     - +7.623
     - +7.866
     - +7.623
     - +7.866
   * - Hold, func, slow / typical / fast corner (ns)
     - +0.235 / +0.133 / +0.061
     - +0.256 / +0.145 / +0.070
     - the same
     - the same
   * - Worst stage of the stage-slack table (ns)
     - +1.027, ``u_rst_bank``
     - +1.022, ``u_rst_bank``
     - +0.260, ``u_fft.u_bf8``
     - +0.290, ``u_fft.u_bf8``
   * - Power (mW)
     - 47.02
     - 47.58
     - 52.90
     - 53.52
   * - Clock network / registers / combinational / SRAM (mW)
     - 11.43 / 15.01 / 9.72 / 10.86
     - 11.87 / 15.13 / 9.71 / 10.86
     - 12.86 / 16.89 / 10.93 / 12.22
     - 13.36 / 17.02 / 10.93 / 12.22
   * - Cell area (µm²)
     - 664,323
     - 672,569, of which spares 8,484
     - the same
     - the same
   * - Placed cells
     - 40,075
     - 40,801, of which spares 778
     - the same
     - the same
   * - Utilization at the start, without and with spares; routed
     - 54.42%; 60.0%
     - 54.42% and 54.79%; 60.3%
     - the same
     - the same
   * - Clock-pin slew, typical corner (ps)
     - 74.7
     - 74.6
     - the same
     - the same
   * - Static IR drop, VDD / VSS
     - 0.072% / 0.069%
     - 0.072% / 0.068%
     - 0.081% / 0.077%
     - 0.081% / 0.077%

Its ``6_final.def`` is byte for byte that of the candidate run r25, which was built from the flow of commit 87455a2, the same flow, RTL and constraints, and every figure of both sign-off reports equals r25's but the RTL simulation's run time. ``r25-candidate.rst`` holds the table against release 3.0 at both grades, the spares' power and the stage-slack and unit power files. The record check compared both configurations' figures with the rows that r25 wrote to ``runs/signoff.csv``. ``runs/spares.tsv`` is the spare inventory of this run's routed block (``make spare-inventory``), and ``runs/layout.png`` its picture, with the spare cells in white.

On this run's layout, the selftests of the two new own checks failed as they must: ``spare_reach: FAIL (130 misses)`` on a copy without the north-east group (``removed spare group g41 at 1752.24 1134.00 um, the only group in reach of 110 registers``), and ``multiplier_cones: FAIL (13 misses)`` on a netlist with one xor2 of ``u_fft.u_tw3.product_rr_s1[12]``'s cone swapped for an xnor2. The check of the spare reach ran in the form of commit 0e57a6c, which gives the same report as the release's.
