r32 and r33: first full passes on the new outline
==================================================

Run r32 took commit 628965a's flow (shared macro ties, ABC without ``upsize``, the outline sized from the area, 20 µm north channels) through routing and the flow's ECO, with 8 threads. Run r33 ran beside it with 7 threads on the same flow with ABC's ``&nf`` mapper, to settle the mapper step of the plan at the routed stage. Sign-off judged r32's slack and power at both grades (``--only slack,power``).

.. code-block:: text

   die 1825.92 x 1217.16 um, core 1816.32 x 1209.60 um
   cell area 527179 um2, macro area 702762 um2
   utilization 56.0%
   macro pin ties removed by sharing: 1123
   6_1_groute_before_repair: wns -1.069 ns, tns -290.73 ns
   6_1_groute: wns -0.537 ns, tns -2.99 ns
   6_5_eco: wns -0.095 ns, tns -0.34 ns
   figures: power_mw=48.26 period_ns=8.333 setup_slack_ns=0.83172 hold_slack_ns=0.068778
   figures: power_mw=54.292 period_ns=7.407 setup_slack_ns=-0.094277 hold_slack_ns=0.068778

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (r29)
     - r32
   * - die (µm²)
     - 2,306,102
     - 2,222,437
   * - cells at the start / routed (µm²)
     - 538,048 / 672,569
     - 527,179 / 672,036
   * - buffers routed (cells, µm²)
     - 6,481, 60,338
     - 7,640, 70,486
   * - ties routed (cells, µm²)
     - 1,347, 9,776
     - 224, 1,626
   * - slack at the tree / global route / ECO, 7.407 ns
     - −0.016 / −0.106 / +0.289
     - −0.167 / −0.537 / −0.095
   * - power at 120 MHz and 135 MHz (mW)
     - 47.58, 53.52
     - 48.26, 54.29
   * - buffer power at 120 MHz (mW)
     - 5.07
     - 5.79

r32 misses both power goals (by 0.26 and 0.29 mW) and setup at 7.407 ns by 0.094 ns, in the second twiddle multiply's sum stage (``u_fft.u_tw2.product_rr_s1[1]`` to ``re_s2[0]``) and the fold's squares. The routed cell area is the same as release 3.2's although the start is 10,869 µm² smaller: placement's timing-driven repair left 5,881 buffers where release 3.1 had 4,768, and global route's repair resized 1,182 cells and added 1,065 buffers with 434 endpoints still failing (release 3.1: 956, 1,039 and 87). Without ABC's upsizing the drivers of the wide nets come out of synthesis weak, and placement buffers them instead, which the placed trials of run r31 did not show in their slack but shows here in the buffers' 0.72 mW. The ECO's repair reached +0.050 ns by swapping five pins on parasitics read before the swap, and the routed result was −0.095 ns.

r33 (``&nf``) routed at −0.317 ns before the ECO (r32: −0.122 ns), and the ECO's timing repair stopped with ``RSZ-0074`` (no tree from the global routes for a net being buffered). With its tree-stage power 0.23 mW above r32's (run r31), the mapper step is dropped: its die would meet the goal, but its timing and power do not hold.

The ECO stage was run again on r32's route in a scratch folder with its setup repair changed. Without pin swaps and with a 0.1 ns margin it stopped with ``RSZ-0074`` as r33 did, and again with buffering left out. With sizing alone it resized seven cells and kept −0.122 ns. The ECO stage stays as it was, and the miss has to be closed before it.

ABC's upsizing comes back (runs r34 and r35). Without the mapper and without the upsizing step, the die goal cannot be met by the steps left.
