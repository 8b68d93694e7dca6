Run r22: release 3.0
====================

Run r22 is ``make release`` in a clean clone of commit 7ebe156 beside the project, so that the sign-off command compared the lock. It built the block to GDS once on 8 threads, ran ``pagosa_acq`` and ``pagosa_acq-135`` side by side on that database, the own checks at both grades, and the views and their checks.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=38049 ... cell_area_um2=6.6432e+05 ... power_mw=47.022 period_ns=8.333
     setup_slack_ns=1.0268 hold_slack_ns=0.061491 ...
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=52.899 period_ns=7.407 setup_slack_ns=0.26034 hold_slack_ns=0.061491 ...
   SIGNOFF PASS pagosa_acq-135: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed: stage slack, current density and the gate-level workload at both grades (the stage tables' worst rows +1.027 ns at 8.333 ns and +0.260 ns at 7.407 ns), and the clock report, clock slew, scan shift and four-state reset check. Every view check passed (``view_lef``, ``view_liberty`` against each grade's flat timing, ``view_sdc`` on the four SDCs, ``view_lef_frozen``). The whole run took 64 minutes 16 seconds. The LEF, both Liberty models and the SDCs are the same files as r21's; the GDS differs only in its header.

Its ``6_final.def`` is byte for byte that of the candidate run r21, which was built from commit 06f0923 with the same RTL, flow and constraints, and its synthesized netlist and clock-tree database are too. Every figure of r21 therefore stands for the release, and ``r21-candidate.rst`` holds the table against release 2.0 at both grades, the power by unit at both grades and the stage-slack excerpts (``r21-stage-slack.txt``). The record check compared both configurations' figures with the rows that r21 wrote to ``runs/signoff.csv``.

Between r21 and r22 only the documents, the records and ``make bench-grade`` changed, which no stage of the build reads. ``make ci`` passed on a clean clone of 7ebe156 with an empty ``HOME`` (13 passed, 0 failed, 15 minutes 18 seconds, the flow on 4 threads beside this run).
