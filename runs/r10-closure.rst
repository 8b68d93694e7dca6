r10: closure at the cause
=========================

Run r10 rebuilt the block from synthesis with the flow of r08 (``r08-clock-trees.rst``) and three changes at the causes that stopped r08, and signed off with every own check passing: setup +0.728 ns, hold +0.060 ns, clock-pin slew 44 ps at the typical corner, and no clock buffer added after routing. Its sign-off run wrote ``signoff.csv`` (``--record``). It was built in a worktree of the project with 8 threads; the release run r11 repeated it exactly from a clean clone (``r11-release.rst``).

What changed against r08
------------------------

r08 stopped with 134 overflows in the north-east corner and setup at −2.171 ns at global route, on ``m_axis_tready`` into ``u_report.user_count_q``. Reading r08's databases gave three causes.

- The RTL took the port into a carry chain. ``user_count_q`` was incremented on ``accept_last``, which holds ``m_axis_tready``, and ABC folded that enable into the 16-bit increment as its carry-in, so the port's 4.1 ns passed about fifteen gates. Legalization in the crowded corner then moved those gates up to 140 µm apart (``_73790_`` from (1,782, 1,142) to (1,728, 1,145) µm, ``_73795_`` from (1,796, 1,119) to (1,792, 1,024) µm), and the path took 5.4 ns. The short and long counters of the stream unit had the same form on ``s_axis_tvalid`` and ``s_axis_tlast``. From r10 each counter counts its event a cycle late, from a flop (``sent_q`` for the reports, ``short_event_q`` and ``long_event_q`` for the length errors). The counters are read through the AXI4-Lite slave only, and the interface specification now says that each changes one ``clk`` edge after its event's acceptance edge.
- ``host_ack``, a ``clk`` signal, enabled the load of ``u_regs.rdata_q`` on ``s_axil_aclk``, and hold repair put 2.7 ns of delay cells on ``ack_q``'s net, which every read-data bit shares. From r10 a code read loads ``rdata_q`` in every cycle of its state; the word is held from the acknowledge on, which ends the state, so the last load takes it.
- The SDC gave ``s_axil_aclk`` its 0 to 1.0 ns window behind ``clk`` as an early and a late source latency. The timer removes common pessimism only inside the tree, so every path from ``s_axil_aclk`` to ``s_axil_aclk``, the AXI4-Lite port paths among them, had 1.0 ns of skew, and hold repair filled the north-east corner with delay cells: 10,598 µm² of ``sg13g2_dlygate4sd3_1`` in x ≥ 1,600 µm, y ≥ 1,000 µm after the tree in r08 (10,353 in r07), where the densest 100 µm tile held 83% cells. From r10 the window is a source latency at its middle, 0.5 ns, and its half width is added to the uncertainty between the two clocks, for setup and hold in both directions. Every crossing is timed as the window's early and late ends would time it, and the same-clock paths carry no window. After the tree the same area held 3,805 µm² of delay cells and its densest tile 71%.

The ECO of the first attempt at r10 added two more faults, both found at sign-off (electrical: 10 pins over their slew limit) and mended in the ECO stage, which then ran again on the same route:

- Two nets over the fanout limit of 8 only by their antenna diodes were buffered by ``repair_design``, which sign-off does not ask for (it leaves diodes out of the count). They are now kept from the repairs.
- ``repair_design`` buffers nets within its 10% margin, and new nets have no parasitics in the ECO's session, so it put ``sg13g2_buf_1`` cells beside their drivers: on the 450 µm net to ``u_code1``'s ``A_DIN[11]`` (0.80 ns at sign-off, limit 0.595 ns) and on a scan-enable net that it had split (1.18 ns, limit 1.0 ns). The ECO now sizes up a buffer or inverter whose load is within 10% of its slew limit, which keeps the extracted parasitics valid (``place10772`` went from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, 0.573 to 0.308 ns at ``A_DIN[11]`` in the flow's timing), and ``repair_design`` there mends only what is over a limit. Resized cells' nets are now routed again too.

.. list-table:: r10 by stage (flow timing, both corners in one session; from the ECO on with extracted parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement
     - −0.000
     - 0
     -
     -
   * - clock tree, after repair
     - −0.343
     - −0.57
     - +0.100
     -
   * - global route, before repair
     - −0.886
     - −93.24
     -
     - 0
   * - global route, after repair
     - −0.209
     - −0.21
     - +0.086
     - 0
   * - detailed route
     -
     -
     -
     - 0 violations
   * - ECO, before its repairs
     - +0.603
     - 0
     - −0.036
     -
   * - ECO, after
     - +0.136
     - 0
     - +0.015
     -
   * - sign-off
     - +0.728
     - 0
     - +0.060
     -

The flow's figures up to the ECO count paths from ``scan_en``, which the flow leaves free so that shift paths get hold repair, against ``func``'s 8.333 ns; sign-off holds ``scan_en`` in both modes. The only miss at global route was such a path, ``scan_en`` into ``u_report.u_cg_report.u_icg/SCE``, and the ECO's final +0.136 ns, against sign-off's +0.728 ns, is another, ``scan_en`` into the scan enables of ``u_regs.wdata_q``. 187 hold buffers went in after the tree (347 in r08), 17 at global route and 1 in the ECO.

Clock trees
-----------

``r10-clock-trees.txt`` holds the reports of ``flow/clock_tree_report.tcl`` after the tree and after routing. The ECO found no register clock pin over its 180 ps rule at the slow corner and added no clock buffer.

.. list-table:: Clock trees of r10 (after the tree with placement estimates; routed with the flow's extraction)
   :header-rows: 1

   * - Figure
     - after the tree
     - routed
   * - worst register clock pin, slow
     - 69.7 ps
     - 66.3 ps
   * - worst register clock pin, typical (limit 150 ps)
     - 46.3 ps
     - 46.3 ps
   * - worst register clock pin, fast
     - 32.7 ps
     - 30.0 ps
   * - worst SRAM clock pin, slow, typical, fast
     - 45.6, 28.4, 18.6 ps
     - 45.0, 28.7, 17.8 ps
   * - longest leaf net, driver to clock pin
     - 153.8 µm
     - 153.8 µm
   * - clock buffers added by the ECO
     -
     - 0

Sign-off read 44.1 ps as the worst clock-pin slew at the typical corner. The longest leaf is 3.8 µm over the leaf reach of 150 µm, since the reach is measured between cell origins before legalization and the report from the pins after it. The static IR drop fell from 0.31% in r09 to 0.08%: r09's worst drop sat in the row at y = 907 µm where the old tree builder had stacked its buffers.

The pocket
----------

The south-west pocket below ``u_ibuf`` and west of ``u_dl128`` (x = 4.8 to 224.6 µm, y = 3.8 to 140.8 µm) lies beside the south-edge scan pins and is cut off from every other unit's logic by the two macros, so it is kept for the scan ports: a hard blockage in the floorplan, turned into a fence for the 26 scan port buffers at detailed placement. In r10's final database it holds 31 cells, all members of the fence: the port buffers and the repair cells on their paths (2 of them hold delay cells) and 3 antenna diodes. It holds no register.

Timing of the flow against sign-off
-----------------------------------

``r10-correlation.txt`` (``make correlation``) times r10's final database by two methods with the flow's extraction. The revised method is the flow's own from r08 on: the SDC is read again once the parasitics are in, and the port budgets count from the register nearest the slow corner's mean arrival, as sign-off picks it at that corner. It equals sign-off at the slow corner to the picosecond in both modes, on WNS, TNS, hold and the ten worst endpoints. One reference register serves both corners in the flow's session, while sign-off picks one at each corner alone. On r10's final database the flow picked ``u_fft.u_dl32.line_q[109]`` for ``clk``, 0.3 ps from the mean arrival at the slow corner and 0.7 ps at the fast one, and ``u_regs.wdata_q[27]`` for ``s_axil_aclk``, 0.5 ps and 8.6 ps (no ``s_axil_aclk`` register within 1 ps of the slow corner's mean stands nearer the fast one's). So its budgets equal sign-off's at the slow corner to about a picosecond, and those of ``s_axil_aclk`` may stand up to about 9 ps apart at the fast corner, where sign-off reads 0.099 ns of hold (``s_axil_araddr[7]`` into ``u_regs.address_q[5]``) and 7.7 ns of setup on its input ports. At the fast corner the flow reads hold 4 ps worse and setup 19 ps better than sign-off (2.86 ns of setup slack there); which endpoints give those 4 ps was not traced. The method of the flow up to r09 reads hold 8 to 10 ps worse. The ECO's margins, 0.05 ns for setup and 0.03 ns for hold, are set from this table in ``flow/settings.tcl``: the timing agrees to a few picoseconds, so the margins only cover what the ECO's own rerouting moves (the ECO's hold went from its target of +0.03 ns to +0.015 ns in the flow's count).

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 74 s
   PASS  slack        39 of 39 items passed, 78 s
   PASS  clocks       16 of 16 items passed, 130 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  lvs          13 of 13 items passed, 498 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pagosa_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks passed

.. list-table:: r10 against r09
   :header-rows: 1

   * - Figure
     - r10
     - r09
   * - setup, slow corner
     - +0.728 ns
     - +0.036 ns
   * - hold, worst corner
     - +0.060 ns
     - +0.054 ns
   * - clock-pin slew, typical
     - 44.1 ps, no ECO clock buffer
     - 124.7 ps, two ECO clock buffers
   * - port skew
     - 0.224 ns
     - 0.251 ns
   * - IR drop
     - 0.08%
     - 0.31%
   * - power
     - 56.2 mW
     - 58.0 mW
   * - die area (goal at most 2,306,103 µm²)
     - 2,306,102 µm²
     - 2,306,102 µm²
   * - synthesized, placed cells; cell area
     - 42,216, 41,593; 648,984 µm²
     - 42,502, 43,074; 668,213 µm²
   * - wire length
     - 1,856,158 µm
     - not recorded here
   * - bench: user, batch
     - 4,608, 18,863 cycles
     - 4,608, 18,863 cycles

The stage-slack table counts 487 endpoints with no constrained path in ``func``: 275 clock-tree dummy loads, 160 SRAM read bits that nothing reads and 52 antenna diodes, none of them functional; and 6 inputs, ``scan_en`` and ``test_mode`` held by case analysis and bits 1:0 of both AXI4-Lite addresses, which nothing reads. The hand-off views of r10 (``make views view-checks`` on its database) passed the LEF, Liberty and SDC checks; the LEF equals r09's.

Not checked
-----------

As in every run: density in the DRC run, the inside of the SRAM macros in DRC and LVS, and dynamic IR drop. The two mended ECO faults were found by sign-off, not by a check of the flow's own; the flow's ECO stage now reports the drivers that it sizes, but nothing in the flow fails on a slew miss before sign-off.
