Run r24: spare flops in half the groups
=======================================

Run r24 builds the plan as changed after run r23 and the review (``doc/design_review.rst``, findings P1 to P6) to GDS on 8 threads, with ``make power-placed`` at both grades on its clock-tree database. A flop on ``clk`` stands only in the groups on alternate tiles and in one extra group at the report port registers, 21 flops in all, and the group in the north-east corner beside ``u_regs`` carries the only flop on ``s_axil_aclk``. Every group gained a delay cell and lost a tie cell, since four ties of seven loads hold every input. The run had 42 groups and 778 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r22)
     - r23
     - r24
   * - Spare groups, cells, flops
     - none
     - 41, 741, 44
     - 42, 778, 22
   * - Repair and detailed placement, WNS and TNS (ns)
     - −0.405, −13.21
     - −0.405, −13.21
     - −0.405, −13.21
   * - Clock tree, WNS and hold (ns)
     - −0.016, +0.098
     - −0.009, +0.099
     - −0.009, +0.098
   * - Leaf buffers copied, balance buffers
     - 208, 169
     - 241, 180
     - 225, 183
   * - ECO on the routed block, WNS and hold (ns)
     - +0.260, +0.054
     - +0.275, +0.053
     - +0.298, +0.045
   * - Placed power estimate, 120 and 135 MHz (mW)
     - 46.93, 52.79
     - 47.85, 53.83
     - 47.56, 53.50

The placed estimate now lies 0.63 mW at 120 MHz and 0.71 mW at 135 MHz above release 3.0's, against 0.92 and 1.04 mW in r23. Both runs also dropped the hold repair on paths from ``scan_en``, so the difference between them is the spare flops and their tree. Sign-off read 0.06 mW above the placed estimate on r23 at 135 MHz, so about 0.35 mW of each margin is left. The power breakdown gives the spares 0.33 mW at 120 MHz, their share of the free branch by sinks, but the branch itself grew by 0.45 mW (from 212 to 252 cells), and the rest of its sinks carry that in their shares.

.. code-block:: text

   clk (free)        212     2.79    316  u_sequencer 124, u_report 73, u_stream 71, ...      (r22)
   clk (free)        252     3.24    338  u_sequencer 124, u_report 73, u_stream 71, spares 22 (r24)
   spares             22     0.11     0.01     0.00     0.21     0.00     0.33   (flops, clk pin, data, comb, clock, SRAM, total)

The extra group did not answer finding P1. It stood at the middle of the 101 registers at the ``m_axis_`` ports (1809, 866 µm), which spread from 673 to 1017 µm along the east edge, so it was 136 µm from the nand2 ``_61273_`` that ANDs ``m_axis_tready`` with ``tvalid_q``, 157 µm from ``u_report.tvalid_q`` and 175 µm from the port's input buffer. The tightest input path would still take the new load over that distance. Run r25 places the group at the middle of the port's input buffer and its loads instead.
