r11: release 1.1, and r12
=========================

Run r11 is ``make release`` from a clean clone of commit c95d5d9, in a checkout beside the project so that the lock is compared, with an empty build folder and 8 threads. It rebuilt every stage from synthesis to GDS, the ECO included, ran ``signoff run signoff/pagosa_acq.toml`` and the own checks, and then built the hand-off views and ran their checks. It took 3,066 s (51 minutes): 23 minutes to GDS, 21 minutes of it in the kit's DRC deck.

The flow is that of r10 (``r10-closure.rst``), and r11 repeated it exactly: every stage printed r10's figures, the record check passed 17 of 17 against the ``signoff.csv`` that r10 wrote, 89 of the 90 figures of sign-off's report equal r10's (the other is the RTL simulation's wall time), and the clock-tree report after routing, the clock report and the Liberty models' port tables (``scripts/runs/liberty_ports.py``) are the same.

.. code-block:: text

   6_5_eco: 0 clock-pin buffers
   6_5_eco: 2 nets over the fanout limit only by antenna diodes, kept from the repairs
   6_5_eco: place10772 sized up to sg13g2_buf_4, its worst load at 96% of the slew limit
   PASS  drc          3 of 3 items passed, 1245 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed
   view_lef: PASS
   view_liberty: PASS
   view_sdc: PASS
   view checks passed

.. list-table:: r11 against the README
   :header-rows: 1

   * - Figure
     - r11
     - r10
   * - setup, slow corner
     - +0.728 ns
     - +0.728 ns
   * - hold, worst corner
     - +0.060 ns
     - +0.060 ns
   * - clock-pin slew, typical
     - 44.1 ps, no ECO clock buffer
     - 44.1 ps, no ECO clock buffer
   * - IR drop
     - 0.08%
     - 0.08%
   * - power
     - 56.2 mW
     - 56.2 mW
   * - die area (goal at most 2,306,103 µm²)
     - 2,306,102 µm²
     - 2,306,102 µm²
   * - placed cells, cell area
     - 41,593, 648,984 µm²
     - 41,593, 648,984 µm²
   * - bench: user, batch
     - 4,608, 18,863 cycles
     - 4,608, 18,863 cycles

Run r12
-------

Run r12 is ``make signoff`` from a clean clone of commit f611a4f, which adds the records of r10 and r11 and a report script's change to release 1.1, in a checkout beside the project, with an empty build folder and 8 threads. It took 2,931 s (49 minutes) and repeated r11: every stage printed the same figures, the ECO added no clock-pin buffer, sign-off printed the same figures line and passed its record check 17 of 17, and every own check passed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed

Not checked: density in the DRC run, the inside of the SRAM macros in DRC and LVS, dynamic IR drop, the GDS and netlist copies among the views, and the shift mode in the Liberty models. The view checks bound the resets only in flat timing, since their ``set_max_delay`` has no Liberty arc.
