r08: clock trees at the cause, and why the run did not sign off
================================================================

Run r08 rebuilt the block from synthesis with three changes: the south-west pocket kept for the scan pins, clock trees that meet the clock-pin slew limit as built, and flow timing that counts port budgets as sign-off does. The clock trees came out right. The run stopped in detailed routing's global route with 134 overflows in the north-east corner, and its setup at global route was −2.17 ns, so it was not signed off and main keeps the flow of r07. The flow of r08 is commit bf1eda4 on the branch ``closure-r08``. The clock-tree figures are in ``r08-clock-trees.txt`` and the timing comparison in ``r07-correlation.txt``.

Why the tree of r07 had long leaf nets
--------------------------------------

The tree builder's obstruction handling merges keep-outs that overlap into their bounding box. The halos of ``u_ibuf``, ``u_dl128`` and ``u_dl64`` overlap at the south-west corner and in the south channel, so the tree builder saw one keep-out from x = 4.8 to 1,750 µm and y = 3.8 to 906 µm, about two thirds of the core. Every tree buffer that it placed inside was moved to its edge, to x = −1.44 µm (the core edge less a ``buf_8``) or to the row at y = 907.2 µm. The log of the tree stage says "3 blockages from hard placement blockages and placed macros will be used", one for each merged group. A second effect adds to it: the H-tree spreads its branch points evenly over the box of its sinks and gives each the same number of sinks, so points over a macro take registers from far away. FFT registers placed in the south-west pocket stretched that box over ``u_ibuf``. The leaf buffer ``clkbuf_leaf_64`` of r07, at (4.8, 136) µm, drives eight registers near (400, 430) µm.

Fixes tried in r08
------------------

- The pocket gets a hard blockage in the floorplan, which placement turns into a fence for the 26 scan port buffers (the global placer diverges on an empty fence). Repair cells that land in it on the scan port paths join the fence.
- Obstruction handling is off (``-no_obstruction_aware``). With it on and the pocket closed, detailed placement failed on 19 leaf buffers at x = −1.44 µm.
- Each branch gets a head in each zone that holds its registers: the main field, the strip west of the ``u_ibuf`` halo, and the corner south-east of ``u_plane``, fed by repeaters from the branch head. Every SRAM clock pin gets a buffer of its own, fed by repeaters.
- A register farther than 150 µm from its leaf buffer gets a copy of that buffer at the middle of its group, driven from the same net.

A first version gave the north-east corner a zone of its own. That corner then held six trees and global routing overflowed by 850, so the corner went back to the main field.

.. list-table:: Clock trees (r07 routed with sign-off's parasitics; placed trees with placement estimates)
   :header-rows: 1

   * - Figure
     - r07 after the tree
     - r07 routed
     - r08 after the tree
   * - worst register clock pin, slow
     - 668 ps
     - 179 ps
     - 128 ps
   * - worst register clock pin, typical (limit 150 ps)
     - 578 ps
     - 125 ps, with two ECO clock buffers
     - 85 ps
   * - worst register clock pin, fast
     - 511 ps
     - 101 ps
     - 62 ps
   * - worst SRAM clock pin, typical
     - 838 ps
     - 201 ps
     - 28 ps
   * - longest leaf net
     - 1,344 µm (SRAM), 709 µm (registers)
     - the same
     - 144 µm

Flow timing against sign-off
----------------------------

The ECO of r07 timed with the SDC read before the parasitics, so ``at_mean_arrival`` chose its register without wires, and with both corners loaded it took the register nearest the mean at both. Timed that way, r07's input paths read 43 ps better at the slow corner than sign-off had them (first table of ``r07-correlation.txt``). The revised method reads the SDC again once the SPEF is in, as sign-off does, and takes the register nearest the slow corner's mean. It equals sign-off at the slow corner to the picosecond in both modes, on WNS, TNS, hold and the ten worst endpoints, and reads hold 5 ps worse at the fast corner. Setup at the fast corner reads 46 ps better, where there are 2.4 ns to spare. The r08 flow set the ECO's margins from this to 0.05 ns for setup and 0.03 ns for hold.

Why r08 stopped
---------------

.. list-table:: r08 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
   * - placement
     - +0.048
     - 0
     -
     -
   * - clock tree
     - −2.296
     - −40.11
     - +0.055
     -
   * - global route, after repair
     - −2.171
     - −17.81
     - +0.023
     - 55
   * - detailed route's global route
     -
     -
     -
     - 134, stopped (GRT-0116)

The worst path is the one that bound r07, ``m_axis_tready`` into ``u_report.user_count_q``, a 16-bit increment of about fifteen gate levels. In r07 its data path is 3.3 ns after routing. In r08 it is 5.4 ns at global route, because hold repair and the tree's cells in the crowded north-east corner made legalization move its gates by up to 140 µm, and its capture register is clocked 0.3 ns before the reference register. The overflow sits over and beside ``u_code1``, where nets of that corner detour. Not tried: spreading the north-east corner, balancing within a zone's tree, or registering the increment in the RTL.

Not checked
-----------

r08 reached no routed database, so its clock tree after routing, its DRC, LVS and sign-off were not judged.
