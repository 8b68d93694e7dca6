Run r18: release 2.0
====================

Run r18 is ``make release`` in a clean clone of commit 7fe1946, beside the project so that the lock is compared, with its build folder empty at the start, on 8 threads. It built the block to GDS, ran ``signoff run signoff/pagosa_acq.toml`` and the own checks, then wrote the views and ran the view checks, in 61 minutes. Its DEF is byte for byte the one of run r17, so every figure of r17 holds for it.

.. code-block:: text

   PASS  power        4 of 4 items passed, 385 s
   PASS  drc          3 of 3 items passed, 1377 s
   SIGNOFF PASS pagosa_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: bench_user_cycles=4608 bench_batch_cycles=18863 synth_cells=43892 ... cell_area_um2=7.0919e+05
     wire_length_um=2.1529e+06 power_mw=47.617 period_ns=8.333 setup_slack_ns=0.45363 hold_slack_ns=0.055619 ...
   own checks passed
   view_lef_frozen: PASS
   view checks passed

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are those of its release run r14 (the ECO configuration). The power groups are sign-off's figures, and the power by unit comes from ``scripts/runs/power_breakdown.py`` on each run's sign-off parasitics and activity (runs r15 and r18), whose totals read 56.06 and 47.42 mW against sign-off's 56.27 and 47.62, since it reads the kit's SRAM models rather than sign-off's copies.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r14)
     - Release 2.0 (r18)
   * - Power on the workload
     - 56.27 mW
     - 47.62 mW
   * - clock network
     - 12.67 mW
     - 11.46 mW
   * - registers
     - 22.73 mW
     - 15.07 mW
   * - combinational logic
     - 9.90 mW
     - 10.23 mW
   * - SRAM macros
     - 10.97 mW
     - 10.86 mW
   * - Cell area
     - 649,533 µm²
     - 709,187 µm²
   * - Synthesized cells
     - 41,912
     - 43,892
   * - Logic cells and registers, routed
     - 33,601 and 4,357
     - 35,325 and 4,444
   * - Clock gates
     - 5
     - 84
   * - Utilization, start and routed
     - 55.8% and 59.3%
     - 56.7% and 61.9%
   * - Setup, slow corner
     - +0.728 ns
     - +0.454 ns
   * - Hold, worst corner
     - +0.060 ns
     - +0.056 ns
   * - Clock-pin slew, typical corner
     - 44.1 ps
     - 87.2 ps
   * - Static IR drop, VDD and VSS
     - 0.073% and 0.081%
     - 0.066% and 0.083%

.. list-table:: Power by unit in mW, units above 1 mW in either release (clock network shared out by sinks)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 2.0
   * - ``u_fft.u_dl32``
     - 7.12
     - 2.49
   * - ``u_fold``
     - 4.31
     - 2.88
   * - ``u_fft.u_dl64`` (SRAM delay)
     - 4.26
     - 4.43
   * - ``u_fft.u_dl128`` (SRAM delay)
     - 4.05
     - 4.12
   * - ``u_fft.u_dl16``
     - 3.70
     - 1.56
   * - ``u_code_mult``
     - 3.17
     - 3.86
   * - ``u_fft.u_tw1``, ``u_tw2``, ``u_tw3``
     - 8.16
     - 8.68
   * - ``u_code_mult.u_sbuf``
     - 2.56
     - 2.10
   * - ``u_stream``
     - 2.22
     - 1.02
   * - ``u_fft.u_dl8``
     - 1.86
     - 1.04
   * - ``u_code_banks.u_code0`` and ``u_code1``
     - 2.70
     - 2.00
   * - ``u_sequencer``
     - 1.50
     - 1.70
   * - ``u_fold.u_plane``
     - 1.47
     - 1.53
   * - ``u_sorter``
     - 1.06
     - 1.18
   * - ``u_fft.u_dl4``
     - 1.02
     - 0.85

The rings and the fold stages gave most of the saving. Units whose clocks did not change, such as the twiddle stages, the code multiply and the sequencer, read 0.1 to 0.7 mW more. Their combinational and tree shares grew, which points at longer wires in the fuller core, but this was not traced. The clock-pin slew doubled but stays well within 150 ps; its worst pin is a sequencer register on the free clock, whose branch lost most of its sinks to the new gates. Setup fell by 0.27 ns. The worst path is an arithmetic one as before, now in the first twiddle stage (``u_fft.u_tw1.product_ir_s1[1]`` to ``u_fft.u_tw1.im_s2[0]``), whose placement the rings' read logic crowds. The worst hold, +0.056 ns at the fast corner, is from the last butterfly into the fold's first stage (``u_fft.u_bf8.out_im[0]`` to ``u_fold.b_im_s1[0]``), which now hangs on a stage gate and is clocked later than its launch register.

Stage slack
-----------

Every one of the 174 stage rows is positive, the worst the first twiddle stage's s2 at +0.454 ns, the sorter at +1.828 ns and the ring delays at +0.840 ns or more. The excerpt is in ``r18-stage-slack.txt``.

What was not checked
--------------------

The items open at release 1.2 stay open (README, Status). Power is from a run without cell delays, so glitch power is not counted. The power goal is met by 0.38 mW, and no corner or workload other than the locked one was measured.
