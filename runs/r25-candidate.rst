Run r25: release 3.1 candidate
==============================

Run r25 builds the final spare plan, the flow of commit 87455a2 on 8 threads, to GDS, then runs ``signoff run`` of ``pagosa_acq`` and ``pagosa_acq-135`` side by side on that database with ``--record``, the own checks at both grades, and the views and their checks. Its group at ``m_axis_tready`` stands at the middle of the port's input buffer and its loads, which is the only change of the plan from run r24. The sign-off run wrote both configurations' rows of ``runs/signoff.csv``.

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=38049 ... cell_area_um2=6.7257e+05 wire_length_um=2.0071e+06 power_mw=47.577
     period_ns=8.333 setup_slack_ns=1.022 hold_slack_ns=0.070389 ... excepted_endpoints=9118
   SIGNOFF PASS pagosa_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=53.523 period_ns=7.407 setup_slack_ns=0.28995 hold_slack_ns=0.070389 ...
   SIGNOFF PASS pagosa_acq-135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: stage slack, current density and the gate-level workload at both grades, and once the clock report, clock slew, scan shift through all twelve chains, the four-state reset check, ``multiplier_cones`` (322 of 322 undecided points decided, 4 s) and ``spare_reach``. The view checks passed (``view_lef``, ``view_liberty``, ``view_sdc``, ``view_lef_frozen``), so the LEF still equals release 1.2's.

.. code-block:: text

   Groups: 42, 21 with a flop on clk, 1 with one on s_axil_aclk
   Registers: 4444 (4350 on clk, 94 on s_axil_aclk)
   register u_fft.u_dl32.g_ring.entry_q\[702\]$_DFF_PN0_  412.56 413.91    g16    203.55
   channel point beside u_code_banks.u_code1.u_mem        1648.57 1029.72  g39    205.63
   register u_fft.u_bf1.out_im\[8\]$_DFF_PN0_  912.72 206.01  g10    293.07
   spare_reach: PASS

Against release 3.0 (run r22), from the two sign-off runs' reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22, 120 MHz
     - r25, 120 MHz
     - r22, 135 MHz
     - r25, 135 MHz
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

The synthesized netlist is release 3.0's (38,049 cells). Without the spares the routed block has 40,023 cells and 664,085 µm², 52 cells fewer than release 3.0, since the flow no longer puts delay cells on the paths from ``scan_en``. The chains now hold 397 or 398 flops on ``clk`` and 95 on ``s_axil_aclk``, 4,466 in all, the 22 spare flops included.

The spares cost 0.56 mW at 120 MHz and 0.62 mW at 135 MHz of sign-off power, which leaves margins of 0.42 and 0.48 mW. Their own cells draw 0.118 and 0.132 mW, all of it the clock pins of the 22 flops, and 0.11 µW of leakage. The rest is the free branch of ``clk``, which grew from 212 to 248 cells and from 2.75 to 3.14 mW at 120 MHz (3.09 to 3.53 mW at 135 MHz), because each spare flop needs a leaf of its own and balance buffers. ``r25-power-by-unit.txt`` holds the power of every unit at both grades against release 3.0, and ``r25-stage-slack.txt`` the stage-slack excerpts. The units on the free branch (``u_sequencer``, ``u_report``, ``u_stream``, ``u_sorter``) draw 0.04 to 0.08 mW more there only because the branch's larger fixed cost is shared over their sinks.

At 135 MHz the worst setup path moved from +0.260 to +0.290 ns, on the same butterfly. The ECO step of the flow ended at +0.290 ns and +0.061 ns of hold, against sign-off's +0.290 and +0.070 ns.
