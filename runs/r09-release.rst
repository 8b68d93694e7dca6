r09: release 1.0
================

Run r09 is ``make release`` from a clean clone of commit 625d412, in a checkout beside the project so that the lock is compared, with an empty build folder and 8 threads. It rebuilt every stage from synthesis to GDS, the ECO included, ran ``signoff run signoff/pagosa_acq.toml`` and the own checks, and then built the hand-off views and ran their checks. It took 3,191 s (53 minutes): 22 minutes to GDS, 23 minutes of it in the kit's DRC deck.

The flow is that of r07, and r09 repeated it exactly: the record check passed 17 of 17 against ``signoff.csv``.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks passed
   view_lef: PASS
   view_liberty: PASS
   view_sdc: PASS
   view checks passed

.. list-table:: r09 against the README
   :header-rows: 1

   * - Figure
     - r09
     - r07
   * - setup, slow corner
     - +0.036 ns
     - +0.036 ns
   * - hold, worst corner
     - +0.054 ns
     - +0.054 ns
   * - clock-pin slew, typical
     - 124.7 ps
     - 124.7 ps
   * - IR drop
     - 0.31%
     - 0.31%
   * - power
     - 58.0 mW
     - 58.0 mW
   * - die area (goal at most 2,306,103 µm²)
     - 2,306,102 µm²
     - 2,306,102 µm²
   * - placed cells, cell area
     - 43,074, 668,213 µm²
     - 43,074, 668,213 µm²
   * - bench: user, batch
     - 4,608, 18,863 cycles
     - 4,608, 18,863 cycles

The stage-slack table counts 510 endpoints with no constrained path in ``func``: 266 clock-tree dummy loads, 160 SRAM read bits that nothing reads and 84 antenna diodes, none of them functional. It also finds 6 inputs with no constrained path: ``scan_en`` and ``test_mode``, held by case analysis, and bits 1:0 of both AXI4-Lite addresses, which nothing reads.

Not checked: density in the DRC run, the inside of the SRAM macros in DRC and LVS, dynamic IR drop, the GDS and netlist copies among the views, and the shift mode in the Liberty models. The view checks bound the resets only in flat timing, since their ``set_max_delay`` has no Liberty arc.
