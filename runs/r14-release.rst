r14: release 1.2
================

Run r14 is ``make release`` from a clean clone of commit c2cd291, in a checkout beside the project so that the lock is compared, with an empty build folder and 8 threads. It built release 1.1's database from synthesis to GDS and signed it off with ``signoff/pagosa_acq.toml`` and the own checks, then applied the batch-number patch to a copy, synthesized it, ran the ECO on that database, signed the result off with ``signoff/pagosa_acq-eco.toml`` and the own checks on the ECO database, and built the hand-off views of the ECO database with their checks. It took 4,961 s (83 minutes): 22 minutes to release 1.1's GDS, 5 minutes for the ECO to its GDS, and two sign-offs of about 22 minutes each, most of them in the kit's DRC deck.

Both builds repeated the runs before them exactly. Release 1.1's DEF is byte for byte that of r12, and the ECO's DEF that of r13. Each configuration's record check passed 17 of 17 against ``runs/signoff.csv``, which holds r10's figures for ``pagosa_acq`` and r13's for ``pagosa_acq-eco``.

.. code-block:: text

   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed
   7_2_eco: 257 s
   7_eco: new paths as placed, worst setup 1.581 ns, worst hold 0.042 ns
   PASS  frozen       7 of 7 items passed, 126 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pagosa_acq-eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks passed
   view_lef: PASS
   view_liberty: PASS
   view_sdc: PASS
   view_lef_frozen: PASS
   view checks passed

.. list-table:: r14 by configuration
   :header-rows: 1

   * - Figure
     - ``pagosa_acq`` (release 1.1)
     - ``pagosa_acq-eco`` (release 1.2)
   * - setup, slow corner
     - +0.728 ns
     - +0.728 ns
   * - hold, worst corner
     - +0.060 ns
     - +0.060 ns
   * - power on the workload
     - 56.2 mW
     - 56.3 mW
   * - cell area
     - 648,984 µm²
     - 649,533 µm²
   * - synthesized cells (the equivalence check's reference)
     - 42,216
     - 41,912
   * - timed endpoints
     - 27,043
     - 27,091
   * - bench: user, batch cycles
     - 4,608, 18,863
     - 4,608, 18,863
   * - ECO goals
     -
     - 31 cells added (at most 40), 0 moved, 86 nets rerouted (at most 250)
   * - ``frozen``
     -
     - ports, pins, pin order, outline, placement and clock tree unchanged but for the 13 excepted cells

The stage-slack table of the ECO database is in ``r14-stage-slack.txt``, as an excerpt: 91 stages, all positive, the worst +0.728 ns in the fold, the report unit's +0.989 ns from ``m_axis_tready``, and the same four registers over 32 loads as in release 1.1, each with its reason.

Nothing failed. What the run does not check is listed in the README's status and in ``r13-eco.rst``.
