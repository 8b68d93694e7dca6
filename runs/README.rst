Runs
====

Each row is one build of the full design at PEAK_DEPTH 8 unless it says otherwise. Timing figures are the sign-off command's, at the slow corner for setup and the worst corner for hold, with extracted parasitics, unless the stage column says placement. Overflow is global routing's. Area is the standard-cell area without fill, in µm². A record of each run that decided something sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area
     - Record
   * - r01
     - RTL of 0959b32
     - synthesis, depth 16 and 8
     -
     -
     -
     -
     -
     - 626,135 (16), 574,413 (8)
     - r01-first-synthesis.rst
   * - r02
     - RTL of 8aee912, flow of 16f8fc5 with the edits of 2a85390
     - GDS, full sign-off
     - −0.946
     - −7.76
     - −0.138
     - 0
     - 0
     - 662,280
     - r02-first-signoff.rst
   * - r03
     - RTL of 8aee912, flow with the rebuilt clock trees
     - GDS, slack, clocks, electrical and antenna checks
     - −0.258
     - −0.47
     - −0.024
     - 0
     - 0
     - 579,876 (synthesis)
     - r05-eco.rst
   * - r05
     - r03 with the ECO of flow/eco.tcl
     - GDS, full sign-off; DRC, LVS and IR at the feed points judged again with ``--only``
     - +0.002
     - 0
     - +0.053
     - 0
     - 0
     - 579,876 (synthesis)
     - r05-eco.rst
   * - r06
     - r03's route with the ECO stage as first written, setup margin 0.05 ns
     - GDS, sign-off stopped after slack and clocks
     - −0.019
     - −0.02
     - pass
     - 0
     - not judged
     -
     - r07-signoff-pass.rst
   * - r07
     - r03's route with the ECO stage of 0a043ab, setup margin 0.12 ns
     - GDS, full sign-off: SIGNOFF PASS
     - +0.036
     - 0
     - +0.054
     - 0
     - 0
     - 668,213
     - r07-signoff-pass.rst
   * - r08
     - RTL of 8aee912, flow of commit bf1eda4 (branch ``closure-r08``): scan pin pocket, clock trees by zone, revised timing method
     - detailed routing's global route, stopped with overflow
     - −2.171 (global route)
     - −17.81 (global route)
     - +0.023 (global route)
     - 134
     - not judged
     - not recorded
     - r08-clock-trees.rst
   * - r09
     - clean clone of commit 625d412 (release 1.0), flow of r07
     - GDS, full sign-off, own checks, views and view checks: SIGNOFF PASS
     - +0.036
     - 0
     - +0.054
     - 0
     - 0
     - 668,213
     - r09-release.rst
   * - r10
     - RTL and flow of branch ``closure-r10``, merged for release 1.1: counters from flops, read data without the acknowledge's enable, the ``s_axil_aclk`` window at its middle, r08's trees and timing method, ECO sizing for slew
     - GDS, full sign-off (``--record``), own checks, views and view checks: SIGNOFF PASS
     - +0.728
     - 0
     - +0.060
     - 0
     - 0
     - 648,984
     - r10-closure.rst
   * - r11
     - clean clone of commit c95d5d9 (release 1.1), flow of r10
     - GDS, full sign-off, own checks, views and view checks: SIGNOFF PASS
     - +0.728
     - 0
     - +0.060
     - 0
     - 0
     - 648,984
     - r11-release.rst
   * - r12
     - clean clone of commit f611a4f (release 1.1 with its records), flow of r10
     - GDS, full sign-off, own checks: SIGNOFF PASS
     - +0.728
     - 0
     - +0.060
     - 0
     - 0
     - 648,984
     - r11-release.rst
   * - r13
     - r12's database of release 1.1 with the batch-number ECO of ``eco/`` (release 1.2)
     - ECO to GDS, sign-off of ``pagosa_acq-eco``: 30 checks passed (``frozen`` and goals included), the record failed for want of a row and was then written with ``--record``; own checks, views and view checks passed
     - +0.728
     - 0
     - +0.060
     - 0 (incremental)
     - 0
     - 649,533
     - r13-eco.rst
   * - r14
     - clean clone of commit c2cd291 (release 1.2): release 1.1's flow, then the ECO of r13
     - both configurations to GDS, full sign-off, own checks, views and view checks: SIGNOFF PASS for ``pagosa_acq`` and ``pagosa_acq-eco``
     - +0.728
     - 0
     - +0.060
     - 0
     - 0
     - 648,984 and 649,533
     - r14-release.rst
   * - r15
     - release 1.2's database of r14, sign-off's power check alone
     - power on the workload, split by unit and group: 56.27 mW
     -
     -
     -
     -
     -
     - 649,533
     - r15-power-cause.rst
   * - r16
     - RTL of 828409a (the base with the batch field), then the working checkout with each power change in turn, committed as 2f93ac5 (changes 1 to 3) and d074ab8 (change 4)
     - clock tree and placed power estimate for each step, 56.81 to 47.74 mW; change 1 alone also to GDS with sign-off's power, slack, clocks and electrical checks (50.41 mW, +0.132 ns)
     - +0.132 (change 1)
     - 0
     - +0.050 (change 1)
     - 0
     -
     - 588,882 (synthesis, change 1)
     - r16-power-changes.rst
   * - r17
     - working checkout at 6e67fdf (RTL of d074ab8, all four power changes)
     - GDS, full sign-off and own checks: structure, goals and record failed on the configuration, the clock report on the starting utilization
     - +0.454
     - 0
     - +0.056
     - 0
     - 0
     - 709,187
     - r17-signoff.rst
   * - r18
     - clean clone of commit 7fe1946 (release 2.0)
     - GDS, full sign-off, own checks, views and view checks: SIGNOFF PASS with the power goal (47.62 mW), LEF equal to release 1.2's; DEF byte for byte r17's
     - +0.454
     - 0
     - +0.056
     - 0
     - 0
     - 709,187
     - r18-release.rst
   * - r19
     - release 2.0's database of r17, sign-off's slack, clocks and electrical checks of ``pagosa_acq-135`` alone
     - timing at 7.407 ns: 83 endpoints miss, split by unit, stage and path class
     - −0.472
     - −10.01
     - +0.056
     -
     -
     - 709,187
     - r19-timing-cause.rst
   * - r20
     - RTL of 7fe1946, then the working checkout with each flow change in turn, committed as 2838093, 0fdae18 and 06f0923
     - clock tree (placement parasitics, 7.407 ns) and placed power estimate at 120 MHz for each step; build c4 also to GDS with sign-off's slack, clocks and power at both grades (+0.166 ns at 7.407 ns, 46.87 and 52.73 mW)
     - −0.047 (c4 at the tree)
     - −0.21
     - −0.149 (flow's own view)
     - 0
     -
     - 545,217 (synthesis)
     - r20-speed-changes.rst
   * - r21
     - clean clone of commit 06f0923 (release 3.0 candidate), ``make release SIGNOFF_FLAGS=--record``
     - GDS, both sign-off configurations, own checks at both grades, views and view checks: SIGNOFF PASS at 120 MHz (47.02 mW) and at 135 MHz (52.90 mW), LEF equal to release 1.2's
     - +1.027 (120), +0.260 (135)
     - 0
     - +0.061
     - 0
     - 0
     - 664,323
     - r21-candidate.rst
   * - r22
     - clean clone of commit 7ebe156 (release 3.0)
     - GDS, both sign-off configurations, own checks at both grades, views and view checks: SIGNOFF PASS at 120 MHz (47.02 mW) and at 135 MHz (52.90 mW) with the record check; DEF byte for byte r21's
     - +1.027 (120), +0.260 (135)
     - 0
     - +0.061
     - 0
     - 0
     - 664,323
     - r22-release.rst
   * - r23
     - flow of 9c2d3fc (a spare flop in every group)
     - GDS, ``make power-placed`` at both grades, sign-off of ``pagosa_acq-135``: every check passed but the record (excepted endpoints 9,166 against 9,074); placed power 0.92 mW over release 3.0 at 120 MHz, too much of the margin
     - +0.275 (135)
     - 0
     - +0.058
     - 0
     - 0
     - 675,345
     - r23-spares-every-group.rst
   * - r24
     - flow of the plan after the review (flops in half the groups, group at the report port registers)
     - GDS and ``make power-placed`` at both grades: placed power 0.63 mW over release 3.0 at 120 MHz; the extra group stood 136 to 175 µm from the ``m_axis_tready`` logic
     - +0.298 (135, flow's ECO step)
     - 0
     - +0.045 (flow)
     - 0
     - 0
     - 672,702
     - r24-spares-half-flops.rst
   * - r25
     - flow of 87455a2 (release 3.1 candidate), sign-off with ``--record``
     - GDS, both sign-off configurations, own checks at both grades, views and view checks: SIGNOFF PASS at 120 MHz (47.58 mW) and at 135 MHz (53.52 mW), LEF equal to release 1.2's
     - +1.022 (120), +0.290 (135)
     - 0
     - +0.070
     - 0
     - 0
     - 672,569
     - r25-candidate.rst
   * - r26
     - clean clone of commit b229769 (release 3.1)
     - GDS, both sign-off configurations, own checks at both grades, views and view checks: SIGNOFF PASS at 120 MHz (47.58 mW) and at 135 MHz (53.52 mW) with the record check; DEF byte for byte r25's
     - +1.022 (120), +0.290 (135)
     - 0
     - +0.070
     - 0
     - 0
     - 672,569
     - r26-release.rst
   * - r27
     - ECO stage as first committed (b227a6f) on release 3.1's rebuilt database, sign-off with ``--only logic,timing,layout,decks``
     - routing trials in a scratch copy, then the ECO database: SIGNOFF FAIL on ``frozen`` (layers named the wrong way round) and ``routing`` (a repeated Via1 on a branched net)
     - +1.022 (120), +0.290 (135)
     - 0
     - +0.070
     - 0
     - 1 (routing check)
     - 672,569
     - r27-eco-first.rst
   * - r28
     - ECO stage of 6f86631 on release 3.1's rebuilt database (release 3.2 candidate), sign-off with ``--record``
     - ECO database and GDS, both ECO configurations, own checks at both grades, views and view checks: SIGNOFF PASS of ``pagosa_acq-eco`` (47.58 mW) and ``pagosa_acq-135-eco`` (53.52 mW), 0 cells added, removed, resized or moved, 14 nets rerouted, masks Metal1 to Metal3, Via1 and Via2
     - +1.022 (120), +0.290 (135)
     - 0
     - +0.070
     - 0
     - 0
     - 672,569
     - r28-candidate.rst
   * - r29
     - clean clone of commit b5effa6 (release 3.2)
     - release 3.1 rebuilt to GDS (DEF byte for byte r26's), ECO database and GDS (DEF byte for byte r28's), both ECO configurations, own checks at both grades, views and view checks: SIGNOFF PASS of ``pagosa_acq-eco`` (47.58 mW) and ``pagosa_acq-135-eco`` (53.52 mW) with ``frozen`` and the record check
     - +1.022 (120), +0.290 (135)
     - 0
     - +0.070
     - 0
     - 0
     - 672,569
     - r29-release.rst
   * - r30
     - release 3.2's routed database (run r29)
     - glitch power estimate, one user's window and the whole workload, typical corner
     -
     -
     -
     -
     -
     - 672,569
     - r30-glitch-power.rst
   * - r31
     - RTL of 3215592 in scratch copies of the flow
     - synthesis, placement and the clock tree of the area steps, on release 3.1's outline and on each step's own
     - −0.407 (placement), −0.106 (tree)
     - −13.27 (placement)
     -
     -
     -
     - 527,005 (start)
     - r31-area-trials.rst
   * - r32
     - commit 628965a (shared ties, ABC without upsizing), 8 threads
     - GDS, sign-off slack and power at both grades
     - −0.094 (135)
     - −0.34 (flow)
     - +0.069
     - 0
     -
     - 672,036
     - r32-first-pass.rst
   * - r33
     - commit 628965a with ABC's ``&nf``, 7 threads
     - detailed route, ECO stopped (RSZ-0074)
     - −0.317 (before the ECO, flow)
     - −5.94 (flow)
     -
     - 0
     -
     -
     - r32-first-pass.rst
   * - r34
     - commit c624eba (shared ties, ABC with upsizing, new outline), 8 threads
     - GDS, full sign-off with ``--record``, own checks, views: every check but the die goal, spare reach failed on one channel point
     - +0.953 (120), +0.137 (135)
     - 0
     - +0.038
     - 0
     - 0
     - 662,334
     - r34-first-release-netlist.rst
   * - r35
     - commit 97578a8 (one inverter a spare group), 8 threads
     - ECO, spare reach on the placed database (one channel point 212.3 µm from a group)
     - +0.239 (135, flow)
     - 0 (flow)
     - +0.037 (flow)
     - 0
     -
     -
     - r34-first-release-netlist.rst
   * - r36
     - commit 53830e0 (and ``spare_shift`` 110 µm), 8 threads
     - GDS, full sign-off with ``--record``: power goals missed (48.10 and 54.11 mW)
     - +1.051 (120), +0.220 (135)
     - 0
     - +0.071
     - 0
     - 0
     - 666,814
     - r34-first-release-netlist.rst
   * - r37
     - run r34's database, commit 3e028d0's configurations
     - full sign-off with ``--record``, own checks, views: SIGNOFF OPEN at both grades (the die goal open), ``spare_reach`` failed
     - +0.953 (120), +0.137 (135)
     - 0
     - +0.038
     - 0
     - 0
     - 662,334
     - r38-release.rst
   * - r38
     - clean clone of commit 3e028d0 (release 4.0)
     - GDS (DEF byte for byte r34's), both configurations, own checks at both grades, views and view checks: SIGNOFF OPEN at both grades with the lock and record checks (the die goal open), ``spare_reach`` failed, 61 min 10 s
     - +0.953 (120), +0.137 (135)
     - 0
     - +0.038
     - 0
     - 0
     - 662,334
     - r38-release.rst
   * - r39
     - RTL and top bench of commit 88e76d8, the bench with monitors in a copy outside the repository
     - RTL simulation at 8.333 ns: cycles of ``s_axis_tready``, STATUS, ENABLE and the AXI4-Lite responses, and a code load across a user's inverse frames
     -
     -
     -
     -
     -
     -
     - r39-interface-cycles.rst
