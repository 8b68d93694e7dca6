Run r28: release 3.2 candidate
==============================

Run r28 is the ECO stage of commit 6f86631 on release 3.1's rebuilt routed database (its DEF byte for byte run r26's), then ``signoff run`` of ``pagosa_acq-eco`` and ``pagosa_acq-135-eco`` side by side with ``--record``, the own checks on the ECO database at both grades with their selftests, and the views and their checks. The stage took 70 s on 8 threads: 2 s to reconnect the spares, 4 s for the scratch DEF, 50 s of detailed routing, 7 s to put the wires back and 6 s for the GDS.

.. code-block:: text

   7_1_connect: bit-4 read path has 3 delay cells up to u_regs.rdata_q\[4\]$_DFFE_PN0P_
   7_1_connect: 14 nets touched: moved 6 gain 4 new 4
   held_def: 40189 nets held with 582338 shapes; to route: _24588_ (whole), _27605_ (whole), net12487 (branch),
     net16233 (branch), report_stall_next (whole), ... spare_g41_tielo_1_net (whole)
   7_2_route: 4 overlaps of a branch with its own held wire
   held_def: wiring of 14 nets written, 1 repeated vias left out
   7_3_finish: spare_g00_dff scan input from u_report.tdata_q\[43\]$_DFFE_PN0P_/Q, output to {u_report.tlast_q$_DFFE_PN0P_/SCD}
   [INFO ANT-0002] Found 0 net violations.

Both configurations signed off, each with 30 checks passed and the record written. The DRC deck took 21 minutes, the longest check.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 53 s
   PASS  bench        16 of 16 items passed, 148 s
   PASS  frozen       13 of 13 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pagosa_acq-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pagosa_acq-135-eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` found no change to the base layers, the placement, the clock tree, the ports, the pins, their order or the outline, and none on Via3, Metal4, Via4, Metal5, TopVia1 or TopMetal1. Its figures are 0 cells added, removed, resized and moved and 14 nets rerouted, the count made before the first run. ``equiv`` proved all 4,447 registers of the reference netlist, ``spare_g00_dff`` among them under its own name. ``rtl`` proved 4,217 of 4,539 registers against the patched RTL and left the same 322 product points undecided as in release 3.1, and ``u_report.stall_q`` is not among the registers found only in the RTL, so it was paired with ``spare_g00_dff``. The locked bench passed on the patched RTL (``bench``) and on both netlists (``gatesim``). The stall bench ran there only as an extra bench for coverage and mutants, so its RTL and gate-level runs are the project's own (below).

Own checks
----------

Every own check passed: the masks, the stall bench at gate level, stage slack, current density and the gate-level workload at both grades, and once the clock report, clock slew, scan shift through all twelve chains, the four-state reset check, ``multiplier_cones`` and ``spare_reach``. ``make eco-own-checks-selftest`` showed each of them failing on its bad input, and ``make eco-mutants`` caught 20 of 20 mutants of the change on the RTL.

.. code-block:: text

   Layer  GDS  top-cell shapes changed  via or cell placements changed
   Metal1           8/0          0        9
   Metal2           10/0         65       75
   Via1             19/0          0        9
   Via2             29/0          0       66
   Metal3           30/0         31       66
   compare_masks: PASS, changed only Metal1, Metal2, Metal3, Via1, Via2
   stall_gate: PASS        (12 runs on the final and on the reference netlist, each from a random start and from all ones)
   STATUS[4:0], [15:8] in the first read  0000100000000000  -               ok
   reset_xcheck: PASS
   Used spares: 5 of 778
   spare_reach: PASS

The scan shift check flushed every chain, with ``spare_g00_dff`` the 243rd of 398 flops of chain 10, between ``u_report.tdata_q[43]`` and ``u_report.tlast_q`` as in release 3.1. In the stage-slack table the new register counts in the stage of ``u_report``, which has 365 endpoints against release 3.1's 364 (``eco/registers.tsv`` names the RTL register of the used flop).

Against release 3.1
-------------------

Release 3.1's figures are those of run r26, and its paths were timed here with parasitics that sign-off extracted from release 3.1's database again (``signoff run ... --only parasitics``). The paths come from ``make eco-paths``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1, 120 MHz
     - 3.2, 120 MHz
     - 3.1, 135 MHz
     - 3.2, 135 MHz
   * - Setup, func, slow / typical / fast corner (ns)
     - +1.022 / +2.293 / +2.867
     - +1.022 / +2.273 / +2.855
     - +0.290 / +1.367 / +1.941
     - +0.290 / +1.347 / +1.929
   * - Hold, func, slow / typical / fast corner (ns)
     - +0.256 / +0.145 / +0.070
     - +0.256 / +0.145 / +0.070
     - the same
     - the same
   * - Setup from ``m_axis_tready``, to ``u_report.tdata_q[6]`` (ns)
     - +1.304
     - +1.272
     - +0.378
     - +0.346
   * - Hold from ``m_axis_tready``, fast corner (ns)
     - +0.118
     - +0.126
     - +0.118
     - +0.126
   * - Setup at the stall flop's D, from ``m_axis_tready`` (ns)
     - tied low
     - +2.448
     - tied low
     - +1.522
   * - Hold at the stall flop's D, fast corner (ns)
     - tied low
     - +0.152
     - tied low
     - +0.152
   * - Setup at read data bit 4, worst / from the stall flop (ns)
     - +3.330 / none
     - +2.890 / +3.838
     - +2.404 / none
     - +1.964 / +2.912
   * - Hold at read data bit 4, fast corner (ns)
     - +0.211
     - +0.213
     - +0.211
     - +0.213
   * - Worst stage of the stage-slack table (ns)
     - +1.022, ``u_rst_bank``
     - +1.022, ``u_rst_bank``
     - +0.290, ``u_fft.u_bf8``
     - +0.290, ``u_fft.u_bf8``
   * - Stage ``u_report``: endpoints, worst setup (ns)
     - 364, +1.304
     - 365, +1.272
     - 364, +0.378
     - 365, +0.346
   * - Power on the workload (mW)
     - 47.58
     - 47.58
     - 53.52
     - 53.52
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 14
     -
     - 14
   * - Masks changed
     -
     - Metal1, Via1, Metal2, Via2, Metal3
     -
     - the same layout

The new term lengthens the worst read of bit 4 (from ``long_count_q[4]``) by 0.44 ns, since it adds the a21oi, the inverter and about 200 µm of wire ahead of the three delay cells, and the tap on the handshake nand2 costs the tightest input path 0.032 ns. Hold at the read register and at the flop's D kept more than 0.15 ns, so no delay cell was used. Power did not move in the second decimal. In sign-off's power report of the workload the and2 and or2 have no switching power, so no beat stalled and the flop's Q never toggled, while the a21oi and the inverter, which pass bit 4 of every register read, draw 0.08 µW together at 120 MHz. The taps add the and2's inputs and a few µm of wire to nets that toggle about once a beat.

Not checked here: the stall bench's runs at 7.407 ns (the bench and its gate-level runs use 8.333 ns), glitch power, and the power of a workload that stalls.
