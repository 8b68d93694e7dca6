Run r29: release 3.2
====================

Run r29 is ``make release`` in a clean clone of commit b5effa6 beside the project, so that the sign-off command compared the lock. It rebuilt release 3.1 to GDS on 8 threads, applied the ECO, ran ``pagosa_acq-eco`` and ``pagosa_acq-135-eco`` side by side on the ECO database, the own checks of that database at both grades, and the views and their checks. The whole run took 60 minutes 33 seconds: 27 minutes for release 3.1's flow (9 of them in detailed routing), 66 s for the ECO stage and its GDS, 21 minutes of sign-off (the DRC deck the longest check at 1,221 s), then the own checks and the views.

.. code-block:: text

   7_1_connect: 14 nets touched: moved 6 gain 4 new 4
   7_2_route: 4 overlaps of a branch with its own held wire
   held_def: wiring of 14 nets written, 1 repeated vias left out
   PASS  frozen       13 of 13 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=38054 ... cell_area_um2=6.7257e+05 wire_length_um=2.0077e+06 power_mw=47.577
     period_ns=8.333 setup_slack_ns=1.022 hold_slack_ns=0.070389 ... excepted_endpoints=9118 ...
   SIGNOFF PASS pagosa_acq-eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=53.523 period_ns=7.407 setup_slack_ns=0.28995 hold_slack_ns=0.070389 ...
   SIGNOFF PASS pagosa_acq-135-eco: 31 passed; not applicable: rebuilt, levels, faults

Release 3.1's DEF came out byte for byte run r26's, and the ECO database's DEF byte for byte the candidate run r28's, so every figure of r28 holds for this run (``runs/r28-candidate.rst``). ``make eco-paths`` on this run's database gave r28's paths to the picosecond, and its Liberty models, netlist, LEF and SDC equal r28's. ``frozen`` kept every base layer, the placement, the clock tree, the ports, pins and pin order, the outline, and every layer from Via3 up, with 0 cells added, removed, resized and moved and 14 nets rerouted. The power goals of 48.0 and 54.0 mW were met at 47.58 and 53.52 mW.

Every own check passed: the masks (Metal1, Via1, Metal2, Via2 and Metal3 changed, nothing else), the stall bench at gate level on the final and reference netlists, stage slack, current density and the gate-level workload at both grades, and the clock report, clock slew, scan shift through all twelve chains, the four-state reset check with STATUS read after the resets, ``multiplier_cones`` (322 of 322 undecided points decided) and ``spare_reach`` (5 of 778 spares used, farthest register 203.6 µm from a group, farthest register on ``clk`` 293.1 µm from a spare flop). Every view check passed (``view_lef``, ``view_liberty``, ``view_sdc``, ``view_lef_frozen``), so the LEF still equals release 1.2's.

After the run, the stall bench was run by hand at the 135 MHz grade's 7.407 ns on the same ECO database, since ``make signoff`` runs it at 8.333 ns: ``make stall-gate CHECKS_PERIOD_NS=7.407`` passed all 48 gate-level runs on the final and reference netlists, and ``eco/report_stall_mutants.py --period-ns 7.407`` passed the patched RTL and caught 20 of 20 mutants. The locked top bench's 12 runs also passed at 7.407 ns on the patched RTL (``make bench-grade DESIGN_JSON=build/pagosa_acq_eco/design.json``), with 4,608 cycles a user, and CI now runs that too.

CI (``.ci/run``, the README's test command) on a clean clone of b5effa6 with an empty HOME passed 17 of 17 steps in 16 minutes 13 seconds, the ECO configurations' lock, design and bench and the change's mutants among them.

After that, ``make signoff-3.1`` in the project's checkout at commit ad33a46 ran release 3.1's own configurations on its rebuilt database, which is run r26's, to show that they still work with the shared file split out for release 3.2. It took 25 minutes 30 seconds and gave ``SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and the same for ``pagosa_acq-135``, with the record check, and every own check of release 3.1's database passed. Not run here: the own checks' selftests, which ran on run r28's identical database.
