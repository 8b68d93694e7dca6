Run r21: release 3.0 candidate, both grades on one database
===========================================================

Run r21 is ``make release SIGNOFF_FLAGS=--record`` in a clean clone of commit 06f0923 beside the project, so that the sign-off command compared the lock. It built the block to GDS once with the flow of run r20 (8 threads), ran both sign-off configurations side by side on that database, the own checks at both grades, and the views and their checks, in 64 minutes 38 seconds. The first start of the run, on commit 0fdae18, stopped in the scan stage (``runs/r20-speed-changes.rst``).

.. code-block:: text

   figures: ... synth_cells=38049 ... cell_area_um2=6.6432e+05 ... power_mw=47.022 period_ns=8.333
     setup_slack_ns=1.0268 hold_slack_ns=0.061491 ...
   SIGNOFF PASS pagosa_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=52.899 period_ns=7.407 setup_slack_ns=0.26034 hold_slack_ns=0.061491 ...
   SIGNOFF PASS pagosa_acq-135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because ``--record`` wrote both configurations' figures to ``runs/signoff.csv`` (15 each), which the release commit carries. Every own check passed at both grades (stage slack, current density and the gate-level workload at 8.333 and 7.407 ns, and the clock report, clock slew, scan shift and reset check once), and so did every view check, with the LEF equal to release 1.2's.

.. list-table:: Release 3.0 candidate (r21) against release 2.0 (r18)
   :header-rows: 1

   * - Figure
     - r18 at 120 MHz
     - r21 at 120 MHz
     - r21 at 135 MHz
   * - Setup, slow / typical / fast corner (ns)
     - +0.454 / +1.797 / +2.522
     - +1.027 / +2.239 / +2.845
     - +0.260 / +1.313 / +1.919
   * - Hold, slow / typical / fast corner (ns)
     - +0.178 / +0.136 / +0.056
     - +0.235 / +0.133 / +0.061
     - +0.235 / +0.133 / +0.061
   * - Worst pipeline stage (ns)
     - +0.454 (``u_fft.u_tw1`` s2)
     - +1.027 (``u_rst_bank``, reset bound)
     - +0.260 (``u_fft.u_bf8``)
   * - Power on the workload (mW)
     - 47.62
     - 47.02
     - 52.90
   * - Clock network, registers, combinational, SRAM (mW)
     - 11.46, 15.07, 10.23, 10.86
     - 11.43, 15.01, 9.72, 10.86
     - 12.86, 16.89, 10.93, 12.22
   * - Cell area (µm²)
     - 709,187
     - 664,323
     - the same layout
   * - Cells after synthesis, logic cells routed
     - 43,892 and 35,325
     - 38,049 and 29,485
     - the same layout
   * - Utilization at the start and routed
     - 56.7% and 61.9%
     - 54.4% and 60.0%
     - the same layout
   * - Clock-pin slew, typical corner (ps)
     - 87.2
     - 74.7
     - 74.7
   * - Static IR drop, VDD and VSS
     - 0.066% and 0.083%
     - 0.072% and 0.069%
     - 0.081% and 0.077%

At 135 MHz every group draws 12.5% more than at 120 MHz, the ratio of the clocks, since the workload is the same cycles at a shorter period and leakage is 0.011 mW. The energy of the workload is the same at both grades (18,758 nJ).

The worst setup path at 7.407 ns is ``u_fft.u_bf7.out_re[1]`` to ``u_fft.u_bf8.out_im[7]`` (+0.260 ns), followed by ``m_axis_tready`` to ``u_report.tdata_q[6]`` (+0.281 ns) and the first twiddle sum (+0.328 ns). ``r21-stage-slack.txt`` holds the excerpts of both stage-slack tables. No delay or hold cell of the 1,127 lies on a path with less than 0.578 ns of setup at 7.407 ns (``scripts/runs/delay_cells.tcl`` on the 135 MHz sign-off layout), so the ring-write case of finding S3 did not come back.

Power by unit
-------------

Both sign-off power runs were split with ``scripts/runs/power_dump.tcl`` and ``scripts/runs/power_breakdown.py`` on the sign-off layout, its typical-corner parasitics and each grade's workload activity (46.81 and 52.67 mW, 0.2 mW under sign-off's figures, as on release 2.0), and compared them with release 2.0's table by ``scripts/runs/power_compare.py``. In brackets is each unit's share of the clock branches it hangs on:

.. code-block:: text

   unit                                  r18          r21-120          r21-135
   u_code_mult                   3.86 (0.73)      3.47 (0.68)      3.91 (0.77)
   u_fft.u_tw1                   3.18 (0.79)      3.02 (0.74)      3.50 (0.83)
   u_fft.u_tw2                   2.96 (0.78)      2.91 (0.73)      3.32 (0.82)
   u_fft.u_tw3                   2.54 (0.71)      2.62 (0.66)      2.96 (0.74)
   u_sequencer                   1.70 (0.90)      1.78 (1.08)      2.00 (1.21)
   u_stream                      1.02 (0.57)      1.12 (0.67)      1.25 (0.75)
   u_sorter                      1.18 (0.65)      1.09 (0.56)      1.22 (0.63)
   u_report                      0.90 (0.53)      1.00 (0.64)      1.12 (0.72)

   Clock branches: cells, mW and µW per sink
   clk (free)                                 162 2.30 7.3       212 2.75 8.7       212 3.09 9.8
   u_cg_datapath.u_icg                        524 5.79 4.3       518 5.41 4.1       518 6.09 4.6

This answers why units whose clocks did not change drew 0.1 to 0.7 mW more in release 2.0 than in release 1.2. Their clock-pin and data power stayed, and what grew was their share of the tree. Each branch's trunk, zone repeaters and balance buffers are shared out over its sinks, and release 2.0 moved most sinks off the free and datapath branches onto new gates: the free branch fell from 577 to 316 sinks and the datapath branch from 2,727 to 1,333. The fixed part of each branch stayed, so each remaining sink carried more of it (free branch 6.0 to 7.3 µW a sink, datapath branch 2.7 to 4.3 µW), and the gated branches got deeper, so the free branch needed more balance buffers to match them. The code multiply also drew 0.42 mW more combinational power in release 2.0, from its resynthesized adder chains.

In release 3.0 the Booth netlist takes 0.4 mW off the code multiply and 0.5 mW of combinational power in all, and the free branch grows by 50 cells and 0.45 mW, the buf_2 copies for its registers on branch nets and its balance chain. That raises the free-clock units (sequencer, stream unit, report unit) by 0.1 mW each at 120 MHz. At 135 MHz each unit draws 12.5% more again, with the same split.

Not checked here: glitch power, which the zero-delay workload does not see, and the Booth encoders are a new source of it; the SRAMs' cycle time at 7.407 ns, for which the kit gives no figure; and sign-off's RTL-to-netlist check proved 15,078 of 15,400 compare points, while 322 in the code multiply's Booth products rest on 20,000 random cycles (the bench's gate-level runs check the same products against the model).
