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

Its ``6_final.def`` is byte for byte that of the candidate run r25, which was built from the flow of commit 87455a2, the same flow, RTL and constraints, so every figure of r25 stands for the release. ``r25-candidate.rst`` holds the table against release 3.0 at both grades, the spares' power and the stage-slack and unit power files. The record check compared both configurations' figures with the rows that r25 wrote to ``runs/signoff.csv``. ``runs/spares.tsv`` is the spare inventory of this run's routed block (``make spare-inventory``), and ``runs/layout.png`` its picture, with the spare cells in white.

On this run's layout, the selftests of the two new own checks failed as they must: ``spare_reach: FAIL (130 misses)`` on a copy without the north-east group (``removed spare group g41 at 1752.24 1134.00 um, the only group in reach of 110 registers``), and ``multiplier_cones: FAIL (13 misses)`` on a netlist with one xor2 of ``u_fft.u_tw3.product_rr_s1[12]``'s cone swapped for an xnor2. The check of the spare reach ran in the form of commit 0e57a6c, which gives the same report as the release's.
