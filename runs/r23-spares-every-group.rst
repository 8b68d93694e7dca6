Run r23: a spare flop in every group
====================================

Run r23 is the first build with spare cells, from the flow of commit 9c2d3fc on 8 threads, to GDS, with ``make power-placed`` at both grades on its clock-tree database and a sign-off run of ``pagosa_acq-135`` on the routed block. Every one of its 41 groups carried a flop on ``clk`` (three also one on ``s_axil_aclk``), 741 cells in all. It was started a few minutes before the plan's section of the specification was written down and before the plan's review, on the plan as first drawn up, so its findings reached runs r24 and r25 only. The plan's placement figures came from the same script run on release 3.0's global placement, which gave the same 41 sites as the run's own.

The first start stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    spare_g36_nand2_1 (sg13g2_nand2_1) overlaps spare_g36_dff_aclk (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had sized up the flop on ``s_axil_aclk`` in place, and the flop was FIRM like the gates beside it, so the legalizer could move neither. Spare flops are now placed but not fixed, and the second start ran through.

Timing and area matched release 3.0 at every stage. The flow's figures at 7.407 ns, slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 3.0 (r22)
     - r23
   * - Global placement, WNS and TNS (ns)
     - −0.555, −60.69
     - −0.555, −60.68
   * - Repair and detailed placement, WNS and TNS (ns)
     - −0.405, −13.21
     - −0.405, −13.21
   * - Clock tree, WNS and hold (ns)
     - −0.016, +0.098
     - −0.009, +0.099
   * - Global route after repair, WNS and hold (ns)
     - −0.231, +0.098
     - −0.042, +0.066
   * - ECO on the routed block, WNS and hold (ns)
     - +0.260, +0.054
     - +0.275, +0.053
   * - Design area after the tree (µm²)
     - 1,355,075
     - 1,365,562
   * - Leaf buffers copied, balance buffers
     - 208, 169
     - 241, 180
   * - Placed power estimate, 120 and 135 MHz (mW)
     - 46.93, 52.79
     - 47.85, 53.83

The power decided against this plan. The placed estimate rose by 0.92 mW at 120 MHz and 1.04 mW at 135 MHz, against sign-off margins of 0.98 and 1.10 mW on release 3.0. The free branch of ``clk`` grew from 316 to 360 sinks and from 212 to 278 cells, and its power from 2.79 to 3.48 mW at 120 MHz. The flops' own clock pins drew 0.22 mW. The rest is tree: each spare flop stands alone, far from the other sinks of the free branch, so it needs a leaf of its own and balance buffers to reach the branch's mean insertion delay of 3.0 ns. One flop in the south-east corner got a zone of its own.

.. code-block:: text

   clk (free)        212     2.79    316  u_sequencer 124, u_report 73, u_stream 71, ...      (r22)
   clk (free)        278     3.48    360  u_sequencer 124, u_report 73, u_stream 71, spares 44 (r23)

The next run (r24) keeps a flop on ``clk`` in half the groups, on alternate tiles, and in a group at the report port registers, and takes the findings of the plan's review (``doc/design_review.rst``, findings P1 to P6).

The sign-off run of ``pagosa_acq-135`` on this routed block checked that spare cells pass every check unchanged. It failed the record check alone, since the spare flops' reset and scan pins add excepted endpoints (9,166 against the 9,074 recorded for release 3.0), and every other check passed, with setup +0.275 ns, hold +0.058 ns, 53.90 mW (0.06 mW above the placed estimate), clock-pin slew 73.4 ps and 0 DRC markers.

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL pagosa_acq-135 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The flow of this run also no longer repairs hold on paths from ``scan_en`` (specification, section Scan).
