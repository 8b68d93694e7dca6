r34 to r36: the release netlist on its outline, and the spare groups
====================================================================

Run r34 built commit c624eba (shared macro ties, ABC with its upsizing, the outline sized on that netlist and frozen) from RTL to GDS on 8 threads, wrote the feed points and ran ``make signoff`` with ``--record``, then the views. It is the first full pass of the release netlist, and its outline (core 1,821.60 × 1,213.38 µm) is the one that ``frozen_core`` holds.

.. code-block:: text

   die 1831.20 x 1220.94 um, core 1821.60 x 1213.38 um
   cell area 530233 um2, macro area 702762 um2
   utilization 55.8%
   5_cts: wns -0.020 ns, tns -0.09 ns
   6_1_groute: wns 0.036 ns, tns 0.00 ns
   6_5_eco: wns 0.137 ns, tns 0.00 ns
   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL pagosa_acq (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL pagosa_acq-135 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
   spare_reach: FAIL (1 miss)

Every sign-off check passed at both grades except the die-area goal of release 4.0 (2,235,785 µm² against 2,213,859 µm²), which the locked ceiling of 2,306,103 µm² does not bind. A trial of the same commit on 7 threads in a scratch folder gave the same slack at every stage and the same sign-off figures, so the flow repeats across thread counts here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (r29), 120 MHz
     - r34, 120 MHz
     - Release 3.2 (r29), 135 MHz
     - r34, 135 MHz
   * - die (µm²)
     - 2,306,102
     - 2,235,785
     - 2,306,102
     - 2,235,785
   * - cells routed (µm²)
     - 672,569
     - 662,334
     - 672,569
     - 662,334
   * - wire length (µm)
     - 2,007,654
     - 1,954,163
     - 2,007,654
     - 1,954,163
   * - setup, slow corner (ns)
     - +1.022
     - +0.953
     - +0.290
     - +0.137
   * - hold, worst corner (ns)
     - +0.070
     - +0.038
     - +0.070
     - +0.038
   * - power (mW)
     - 47.58
     - 47.68
     - 53.52
     - 53.64

Two own checks of the plan failed on the routed block. The groups held 798 spares, 43 groups and 2.02% of the 39,419 cells without fill, above the plan's 2% (design review, finding A6), and the group with flops on both clocks put an eighth input on a tie (finding A4). Commit 97578a8 takes the second inverter out of every group, which leaves every tie at seven or fewer. Run r35 took that commit from the floorplan through the ECO on 8 threads (slack +0.239 ns at 7.407 ns after the ECO), and the reach check, run on its placed database, failed on the same point as r34:

.. code-block:: text

   Beyond a group's reach
   channel point beside u_code_banks.u_code1.u_mem  1608.57 1210.82  g42    212.27

The tile whose centre falls inside ``u_code1`` got no group. Its nearest free place, east of ``u_code1``'s halo in the north-east corridor, lies 103 µm from the centre for a group with flops on both clocks (40.3 µm wide), beyond ``spare_shift`` of 100 µm. With the 40 µm north channel of release 3.2 the corridor began 40 µm further east, and release 3.1's groups covered it.

Run r36 took commit 53830e0 (one inverter a group and ``spare_shift`` 110 µm) from the floorplan to GDS and through sign-off with ``--record``. Its groups passed the reach check (44 groups, 774 spares, 1.95% of 39,789 cells, every channel point within 167 µm) and every tie held seven inputs or fewer, and the ECO closed at +0.220 ns. But its placement missed both power goals:

.. code-block:: text

   FAIL  goals        3 of 5 items passed, 0 s
   figures: ... power_mw=48.101 period_ns=8.333 setup_slack_ns=1.0511 hold_slack_ns=0.07142
   figures: ... power_mw=54.113 period_ns=7.407 setup_slack_ns=0.21959 hold_slack_ns=0.0714

Against r34, its buffers drew 0.24 mW more and its clock tree 0.13 mW more (one more spare flop on ``clk`` and one more on ``s_axil_aclk``, and the tree and repairs of a new placement). One placement differs from the next by a few tenths of a milliwatt here, and r34's margins are 0.32 and 0.36 mW, so the spare groups go back to release 3.1's plan (commit 01e3d03), r34's database is the candidate (run r37), and the spare share of 2.02% and the channel point 211.6 µm from a group stay open. Run r36's glitch estimate on its own netlist, which has r34's synthesis, was 13.20 mW (15.9%) in the window.
