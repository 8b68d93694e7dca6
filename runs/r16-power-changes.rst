Run r16: the power changes, one at a time
=========================================

Each change of release 2.0 was built through the clock tree (``make cts``) and its power estimated with ``make power-placed`` before the next change went in. That target runs the sign-off command's power check on the placed database, which simulates the workload on that netlist and then stops at extraction, since the database has no wires. Its activity is then read by ``scripts/runs/power_dump.tcl`` with wires estimated from placement, and ``scripts/runs/power_breakdown.py`` splits the result as in run r15. On release 1.2's routed database the estimate read 56.88 mW against sign-off's 56.27, and on change 1's routed database 50.68 against 50.41 (sign-off's power check on that database, below), so the placed figures run 0.3 to 0.6 mW high.

The RTL of changes 1, 2 and 4 passed the locked bench (12 runs, ``signoff run --only design,bench``) before it was placed. Change 3 was placed after the FFT's unit bench alone, and passed the locked bench together with change 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Expected saving (mW)
     - Placed estimate (mW)
     - Measured saving (mW)
   * - base
     - release 1.1 RTL with the batch field
     -
     - 56.81
     -
   * - 1
     - FFT delays of 32, 16, 8 and 4 words as gated flop rings
     - 7.9
     - 50.68
     - 6.13
   * - 2
     - SRAM address, write-data and DOUT pin registers on gates, length counters and host read word on gates
     - 1.8
     - 49.04
     - 1.64
   * - 3
     - ring read as a one-hot AND-OR instead of a multiplexer tree
     - 1.1
     - 48.47
     - 0.57
   * - 4
     - fold stages s1 to s6 clocked only behind a valid word
     - 1.8
     - 47.74
     - 0.73

The expected savings are those of the two reviews (``doc/design_review.rst``), recomputed from the cause table before the RTL was written: the power plan's review for changes 1 to 3 (finding P2 and its table) and the fold review for change 4.

Change 1
--------

The first placed run of change 1 showed what finding P1 had predicted. The tree step built trees only below the branch heads that it lists, and the 56 ring gates, which stand behind the datapath gate, came back with their 24 flops on buffers placed beside the gate:

.. code-block:: text

   typ      register  201.3      u_fft.u_dl32.g_ring.entry_q[676]$_DFF_PN0_/CLK
   504.3          u_fft.u_dl32.g_ring.g_entry\[2\].u_cg_entry.gated_clk_split_2_net14699

``flow/cts.tcl`` now gives every gate behind another gate a tree of its own (the tree builder does not find net names with brackets, so those nets are renamed first). The next run read 50 ps of clock-pin slew at the typical corner and leaf nets of at most 166 µm:

.. code-block:: text

   5_cts: 56 gates behind gates get trees of their own
   typ      register  50.1       u_fft.u_dl16.g_ring.pointer_q[0]$_DFF_PN0_/CLK

The rings fell from 13.70 to 6.01 mW. What is left is mostly data power, 2.88 mW, because the input word reaches the D pin of every entry in every cycle, and the read multiplexers, 1.63 mW of combinational power against 0.5 before.

To see whether the rings close timing, change 1 alone was taken through routing (``make finish``) and the sign-off command's ``power``, ``slack``, ``clocks`` and ``electrical`` checks were run on it. All passed: setup +0.132 ns at the slow corner (``u_code_mult.c_im_s1[3]`` to ``u_code_mult.product_ii_s2[9]``), hold +0.050 ns at the fast corner, clock-pin slew 50.3 ps at the typical corner, and 50.41 mW.

.. code-block:: text

   pass total: 50.41 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass slew/func/typ_1p20V_25C: 50.323 ps (at most 150), u_fft.u_dl16.g_ring.pointer_q[0]$_DFF_PN0_/CLK; 0 of 4371 pins over

Change 2
--------

The stream unit fell from 2.07 to 1.04 mW and each code bank from about 1.5 to 1.0 mW, while ``u_sbuf`` and ``u_plane``, which are busy in most cycles, changed little. Synthesis had shared 68 pin registers of ``u_code1`` and ``u_plane`` with equal registers elsewhere, and the gates keep them apart, so the change adds 73 flops and 0.56% of cell area. The gates on the free clock join the trunk's centre with the other gates, and with 16 gates there the centre buffer's net is split in two.

Change 3
--------

The AND-OR read took the rings' combinational power from 1.63 to 1.25 mW, half of what the review expected, and the clock network fell by 0.25 mW with it.

Change 4
--------

The fold fell from 4.28 to 2.90 mW, but the six stage gates behind the fold gate brought trees of their own, and the clock network as a whole rose from 10.95 to 11.61 mW, so the block gained 0.73 mW, where the review had expected 1.8 to 2.1. The review's finding F1 kept the last stage on the fold clock, so that the sorter's insert path starts no later than before.

Tried and dropped
-----------------

* Trees only below the listed branch heads for the ring gates, as the tree step built them first: 201 ps of clock-pin slew, replaced by a tree for every gate behind a gate (change 1 above).
* Gates on the pin registers of the delay-line macros ``u_dl128`` and ``u_dl64``: dropped before the RTL (finding P3), since both macros are accessed in every datapath cycle.
* A gate on the fold's last stage: dropped before the RTL (finding F1), to keep the sorter's insert path on the fold clock.
* The scan order of the ring entries, which the review put at up to 1.3 mW (an entry's scan input driven by a busy flop), was not tried. The chains are still stitched by place.
