Integration notes
=================

Pagosa-ACQ is delivered as a hard macro for the return-link demodulator, one instance per polarization. These notes give the chip team what it needs to place the macro, feed it and close timing around it. Every figure from a run stands in a table whose caption names the run and the report, so that a later run only replaces the tables. Release 4.0 has a new outline, and its section below gives the pin map, the supply straps and the clock insertion delays that replace those of the earlier releases. The later sections describe the interfaces, with figures from the runs that their captions name.

Views
-----

``make views`` builds the hand-off set in ``build/views/``: the GDS, the LEF abstract, the final netlist, the SPEF at the slow and fast corners, the SDC of each grade and mode (``pagosa_acq_func.sdc`` and ``pagosa_acq_shift.sdc`` for 120 MHz, ``pagosa_acq-135_func.sdc`` and ``pagosa_acq-135_shift.sdc`` for 135 MHz), and Liberty models at the slow corner (1.08 V, 125 °C) and the fast corner (1.32 V, −40 °C). Each Liberty model is written from the routed layout and the functional SDC, in three sessions that load only its own corner. The first records the slew that the SDC's driver gives each input pin, the second writes the delay arcs without derates, drivers or loads, and the third writes the setup and hold arcs with the SDC's derates put into the delay calculation. The fast model uses the SRAM models at −55 °C, since the kit has none at −40 °C.

Release 4.0 and the new outline
-------------------------------

Release 4.0 has release 3.2's function, ports, port budgets and pin edges on a smaller outline, built again from RTL, so the chip takes every view again. STATUS[4] REPORT_STALL reads as in release 3.2 (``doc/interface.rst``, section Registers).

.. list-table:: Views of release 4.0 (run r38)
   :header-rows: 1

   * - View
     - Take again
     - Why
   * - LEF
     - yes
     - new outline, 1,831.20 × 1,220.94 µm, with new pin positions and supply straps. ``frozen/pagosa_acq-4.0.lef`` holds it, and later 4.x releases must equal it.
   * - GDS, netlist, SPEF
     - yes
     - a new layout from RTL
   * - Liberty models
     - yes
     - new arcs and clock-tree arcs from the new layout
   * - SDC
     - yes
     - the same budgets and exceptions, counted from the new layout's mean register arrival

.. list-table:: Outline and pins of release 4.0 (run r38, routed database, the same in the LEF view)
   :header-rows: 1

   * - Item
     - Edge
     - Layer
     - Count
     - Position (µm)
   * - die
     -
     -
     -
     - 1,831.20 × 1,220.94
   * - core
     -
     -
     -
     - 1,821.60 × 1,213.38, inset 4.80 from east and west and 3.78 from north and south
   * - ``s_axis_*``
     - west
     - Metal3
     - 35
     - y = 883.3 to 1,008.8
   * - ``m_axis_*``
     - east
     - Metal3
     - 67
     - y = 694.7 to 980.3
   * - ``s_axil_*`` without its clock and reset
     - north
     - Metal2
     - 108
     - x = 1,579.7 to 1,810.6
   * - ``clk``, ``rst_n``, ``s_axil_aclk``, ``s_axil_aresetn``
     - south
     - Metal2
     - 4
     - x = 983.5 to 991.2
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - Metal2
     - 26
     - x = 24.0 to 245.3
   * - VDD straps
     - full height
     - TopMetal1
     - 24
     - 2.2 wide, x = 56.2 + 75.6·k
   * - VSS straps
     - full height
     - TopMetal1
     - 24
     - 2.2 wide, x = 18.4 + 75.6·k

The assumed chip grid for the IR-drop check keeps its pitch: one VDD line at y = 25 + 100·k µm and one VSS line at y = 75 + 100·k µm, 12 of each on the new die, which gives 288 feed points per rail (``signoff/pagosa_acq.sources.toml``, written from run r37's database). The worst static drop is 0.077% on VDD and 0.074% on VSS at 120 MHz, and 0.087% and 0.083% at 135 MHz (run r38).

.. list-table:: Clock insertion delay in ns of release 4.0 (run r38, clock report of the project's own checks, with sign-off's 5% late derate)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - ``clk``
     - slow
     - registers
     - 4,373
     - 2.361
     - 2.960
     - 3.357
   * - ``clk``
     - slow
     - SRAM
     - 11
     - 1.263
     - 1.548
     - 1.838
   * - ``clk``
     - fast
     - registers
     - 4,373
     - 1.004
     - 1.255
     - 1.425
   * - ``clk``
     - fast
     - SRAM
     - 11
     - 0.542
     - 0.669
     - 0.796
   * - ``s_axil_aclk``
     - slow
     - registers
     - 96
     - 2.261
     - 2.430
     - 2.503
   * - ``s_axil_aclk``
     - fast
     - registers
     - 96
     - 0.968
     - 1.057
     - 1.090

The insertion delays of ``s_axil_aclk`` leave out its window: the chip adds 0 to 1.0 ns ahead of the pin. The general sections below describe the interfaces, and where their tables name an earlier run, the figures of this section replace the outline, pin, strap and insertion figures.

Release 3.2 and REPORT_STALL
----------------------------

Release 3.2 adds STATUS[4] REPORT_STALL as a metal-only change of release 3.1 (``doc/interface.rst``, section Registers). A host can read it to learn whether the chip ever held a report beat, which costs the report stream nothing while the bit is clear. Every port, its timing budget and every other register bit and cycle is release 3.1's, and so are the outline, the pins, the supply straps, every cell and its place, and the LEF, which still equals release 1.2's.

.. list-table:: Views of release 3.2 (run r29)
   :header-rows: 1

   * - View
     - Take again
     - Why
   * - GDS
     - yes
     - Metal1, Via1, Metal2, Via2 and Metal3 change; the base layers, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 do not
   * - netlist
     - yes
     - five spare cells are connected, and four nets are new
   * - SPEF
     - yes
     - 14 nets are routed again
   * - Liberty models
     - yes
     - 82 arcs of the slow model and 74 of the fast one moved against release 3.1's (run r26). The ``m_axis_tready`` setup constraint grew by 41 ps and the ``m_axis_tvalid`` clock-to-output delay by 25 ps at the slow corner, from the taps on their nets. The other arcs, on ``m_axis_tdata``, ``m_axis_tlast`` and a few ``s_axil`` and ``scan_out`` pins, moved by at most 15 ps, from coupling to the new wires.
   * - SDC
     - no
     - byte for byte release 3.1's
   * - LEF
     - no
     - equal to release 1.2's (``view-lef-frozen``)

The masks that must be made again are Metal1, Via1, Metal2, Via2 and Metal3. Only the vias and their pads change on Metal1, at the pins of the spares and of the cells whose nets the change taps. A chip that has release 3.1's base masks and upper metal takes release 3.2 with those five masks alone.

The stall flop is ``spare_g00_dff``. It keeps its clock leaf, its core reset and its place in scan chain 10, 243rd of 398 flops, between ``u_report.tdata_q[43]`` and ``u_report.tlast_q``, so the chains and their lengths are release 3.1's and only the test patterns change. Five of the 778 spares are now used (``runs/spares.tsv``), and the reach check counts them for their groups, since a group's other spares stay free. The paths that the change touches keep at least +0.346 ns of setup and +0.126 ns of hold at 7.407 ns (``runs/r28-candidate.rst``), and the power on the workload is the same as release 3.1's to 0.01 mW, because the workload stalls no beat.

Release 3.1 and the spare cells
-------------------------------

Release 3.1 is release 3.0 with spare cells, so that a fix found after the base masks are made needs only new metal and via masks. Function, ports, outline, pins, supply straps and both grades stay as release 3.0 has them, and the LEF is still equal to release 1.2's. The views are the same set, written from release 3.1's layout, and the netlist and SPEF now hold the spare cells. The specification (section Spare cells) sets out the plan: 42 groups of the design's own cells, one in each tile of a 9 × 6 grid and one beside the logic at ``m_axis_tready``, with every register within 210 µm of a group and every register on ``clk`` within 300 µm of a spare flop.

.. list-table:: The spares' share of the block (run r26; power from the sign-off power check on the workload at the typical corner, and the tree's share from its split by unit in run r25)
   :header-rows: 1

   * - Figure
     - Spares
     - Share of the block
   * - Cells
     - 778 in 42 groups, 22 of them flops
     - 1.9% of 40,801 placed cells
   * - Area
     - 8,484 µm²
     - 1.3% of 672,569 µm² of cells, 0.37 points of starting utilization
   * - Leakage
     - 0.11 µW
     - 1% of 11.1 µW
   * - Power of the spare cells, all of it the flops' clock pins
     - 0.12 mW at 120 MHz, 0.13 mW at 135 MHz
     - 0.25% of 47.58 and 53.52 mW
   * - Clock tree added for the spare flops (36 cells of the free branch of ``clk``)
     - 0.39 mW at 120 MHz, 0.44 mW at 135 MHz
     - 0.8% of either total

A fix adds the power of whatever activity it creates, which none of these figures holds.

The inventory of the routed block, ``runs/spares.tsv``, lists every spare with its group, kind, cell, centre, clock and state, and ``make spare-inventory`` writes it again from any database. ``make spare-nearest KIND=nand2 INSTANCE=u_report.tvalid_q$_DFFE_PN0P_`` (or ``POINT="x y"`` in µm) lists the nearest free spares of a kind with their distances. A spare is free while its inputs sit on its group's tie nets and no output has a load.

A fix made from spares changes the connections of the spare cells and of the logic that it touches, in metal alone:

* A spare gate's inputs move from its tie nets to the nets of the fix, and its output drives the loads. Each tie keeps a load free under the fanout limit of 8, so a fix can take a constant from its own group.
* A spare flop is already on a leaf of the clock tree, on the core reset tree (the register reset for the flop on ``s_axil_aclk``) and on a scan chain. A fix moves its D from the tie net and gives its Q functional loads beside the chain's next flop, so the chain and its order are kept and only the test patterns change.
* The delay cell is for hold on a new path, chiefly one from ``clk`` into ``s_axil_aclk``, where the read-data paths already carry delay cells and a term that enters after them misses hold.

The tester must change ``scan_en`` and ``test_mode`` only while both clocks are stopped, at least 20 ns from any edge (section Scan), because from release 3.1 the block puts no hold delay on the paths from ``scan_en``.

Release 3.0 and the speed grades
--------------------------------

Release 3.0 is one macro for two speed grades. The chip runs it at 120 MHz, as before, or at 135 MHz with ``s_axil_aclk`` at 67.5 MHz, still ``clk`` divided by two and still 0 to 1.0 ns behind its ``clk`` edge. Both grades were signed off on the same layout (run r22, which repeated the candidate run r21 byte for byte), so a part that misses 135 MHz can be sold at 120 MHz without another view. Every port transfer keeps its cycle, and the stream and register budgets stay in ns (3.3 ns for ``s_axis_*``, 4.2 ns for ``m_axis_*``, 7.5 ns for ``s_axil_*``), while the test and reset pins keep 40% of the period, which is 2.963 ns at 135 MHz.

.. list-table:: Views for each grade (run r21)
   :header-rows: 1

   * - View
     - 120 MHz
     - 135 MHz
   * - GDS, LEF, netlist, SPEF
     - the same files for both grades
     - the same files for both grades
   * - Liberty
     - ``pagosa_acq_slow.lib``, ``pagosa_acq_fast.lib``
     - the same models, since no arc depends on the period; ``view-liberty`` compares them with flat timing under each grade's SDC
   * - SDC
     - ``pagosa_acq_func.sdc``, ``pagosa_acq_shift.sdc``
     - ``pagosa_acq-135_func.sdc``, ``pagosa_acq-135_shift.sdc``

Against release 2.0, the chip must take every view again but the LEF, which is still equal to release 1.2's. The netlist was synthesized and placed anew, so the clock insertion delays and every port arc moved (tables below). The shift SDCs of the two grades are the same file in content.

.. list-table:: Worst port arcs in ns that changed by more than 0.1 ns from release 2.0 (``scripts/runs/liberty_ports.py`` on the views of r18 and r21)
   :header-rows: 1

   * - Pins
     - Arc
     - Release 2.0
     - Release 3.0
   * - ``s_axis_*``
     - setup, slow and fast
     - 0.60, 0.11
     - 0.12, −0.08
   * - ``s_axis_*``
     - hold, slow and fast
     - 1.82, 0.80
     - 2.15, 0.96
   * - ``m_axis_tready``
     - setup, slow and fast
     - 0.64, 0.17
     - −0.26, −0.21
   * - ``m_axis_tready``
     - hold, slow and fast
     - 1.57, 0.70
     - 2.13, 0.94
   * - ``s_axil_*`` inputs
     - setup, slow and fast
     - 0.37, 0.07
     - 0.69, 0.25
   * - ``s_axil_*`` inputs
     - hold, slow and fast
     - 1.37, 0.62
     - 1.81, 0.82
   * - ``rst_n`` and ``s_axil_aresetn`` into ``clk``
     - setup, slow and fast
     - −1.41, −0.62 and −1.33, −0.60
     - −1.64, −0.75 and −1.65, −0.75
   * - ``scan_in[10:0]``
     - setup and hold, slow
     - −1.03, 1.91
     - −1.25, 2.34
   * - ``s_axis_tready``
     - clock to output, slow and fast
     - 3.76 to 3.84, 1.52 to 1.55
     - 4.04 to 4.14, 1.65 to 1.69
   * - ``s_axil_*`` outputs
     - clock to output, slow
     - 2.80 to 3.34
     - 2.78 to 3.17
   * - ``scan_out[10:0]``
     - clock to output, slow
     - 3.13 to 4.38
     - 3.27 to 4.44

The ``m_axis_tready`` setup fell by 0.9 ns, because the hold delay cell on its net is gone (specification, section Speed grades). The hold arcs grew with the insertion delay, and a driver balanced with the macro's registers covers them as before.

.. list-table:: Clock insertion delay in ns, release 3.0 (run r21, clock report of the project's own checks)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - ``clk``
     - slow
     - registers
     - 4,350
     - 2.353
     - 2.975
     - 3.473
   * - ``clk``
     - slow
     - SRAM
     - 11
     - 1.251
     - 1.534
     - 1.825
   * - ``clk``
     - fast
     - registers
     - 4,350
     - 0.999
     - 1.264
     - 1.476
   * - ``clk``
     - fast
     - SRAM
     - 11
     - 0.538
     - 0.665
     - 0.790
   * - ``s_axil_aclk``
     - slow
     - registers
     - 94
     - 2.287
     - 2.465
     - 2.552
   * - ``s_axil_aclk``
     - fast
     - registers
     - 94
     - 0.955
     - 1.066
     - 1.099

.. list-table:: Power on the workload in mW at each grade (sign-off check power, run r21)
   :header-rows: 1

   * - Group
     - 120 MHz
     - 135 MHz
   * - clock network
     - 11.43
     - 12.86
   * - registers
     - 15.01
     - 16.89
   * - combinational logic
     - 9.72
     - 10.93
   * - SRAM macros
     - 10.86
     - 12.22
   * - total
     - 47.02
     - 52.90
   * - budget
     - 48
     - 54

The grades take the same energy for the workload (18.76 µJ), so the power scales with the clock. The power by unit at both grades is in ``runs/r21-candidate.rst``.

Release 2.0
-----------

Release 2.0 lowers the block's power on the workload from 56.3 to 47.6 mW and changes nothing that the chip sees at the ports, cycle for cycle. It is a new build from RTL on the frozen outline, with the same die, pins, macro placements and supply straps, so its LEF is equal to release 1.2's. The FFT's delay lines of 32 to 4 words became clock-gated rings, the SRAM pin registers and five other register groups got clock gates of their own, and the clock tree was built again for the 79 new gates (run r18).

.. list-table:: Views to take again for release 2.0 (run r18)
   :header-rows: 1

   * - View
     - Release 2.0
   * - GDS, netlist, SPEF
     - New placement, tree and routing. Take all three again.
   * - Liberty
     - Take both corners again. The insertion delays changed (section Clocks) and with them every port arc, by up to 0.44 ns at the slow corner (table below).
   * - SDC
     - The same budgets and exceptions, counted from a new reference register. Take it with the new netlist.
   * - LEF
     - Unchanged. The view check ``view-lef-frozen`` requires it equal to release 1.2's (``frozen/pagosa_acq-1.2.lef``), statement for statement.

.. list-table:: Worst port arcs in ns that changed by more than 0.1 ns (``scripts/runs/liberty_ports.py`` on the views of r14 and r18)
   :header-rows: 1

   * - Pins
     - Arc
     - Release 1.2
     - Release 2.0
   * - ``m_axis_tready``
     - setup, slow and fast
     - 0.36, 0.02
     - 0.64, 0.17
   * - ``s_axil_*`` inputs
     - setup, slow and fast
     - 0.81, 0.29
     - 0.37, 0.07
   * - ``s_axis_*``
     - setup, slow
     - 0.81
     - 0.60
   * - ``m_axis_*``
     - clock to output, slow
     - 2.89 to 3.13
     - 3.16 to 3.56
   * - ``s_axil_*`` outputs
     - clock to output, slow
     - 2.55 to 2.84
     - 2.80 to 3.34
   * - ``scan_out[10:0]``
     - clock to output, slow
     - 3.14 to 3.99
     - 3.13 to 4.38

Release 1.2
-----------

Release 1.2 adds the batch number to bits 47:42 of every report beat. It was made as an ECO on the routed database of release 1.1, so the outline, the pins, the placement of every release 1.1 cell and the clock tree stayed in place (run r13, sign-off's ``frozen`` check). The ECO added six flops, 16 gates, six output buffers, two buffers on tapped nets and one clock leaf buffer, and removed the six tie cells that drove those bits.

.. list-table:: Views to take again for release 1.2 (runs r13 and r14)
   :header-rows: 1

   * - View
     - Release 1.2
   * - GDS, netlist, SPEF
     - Changed by the ECO's cells and wires. Take all three again.
   * - Liberty
     - Take both corners again. ``m_axis_tdata[47:42]`` now have clock-to-output arcs, in the range of the other ``m_axis_tdata`` bits (2.89 to 3.13 ns slow, 1.23 to 1.31 ns fast, up from 3.12 ns slow at the top). The setup arc of ``m_axis_tready`` grew from 0.05 to 0.36 ns at the slow corner and from −0.07 to 0.02 ns at the fast one, because its path to the new bits passes the enable's new tap buffer. The ``s_axis_*`` setup grew by 0.01 ns at the slow corner. The worst arc of every other pin group is unchanged (``scripts/runs/liberty_ports.py`` on the views of r11 and r13), and the clock insertion delays changed by 1 ps at most.
   * - LEF
     - Unchanged. The view check ``view-lef-frozen`` requires it equal to release 1.1's, line for line.
   * - SDC
     - The same budgets and exceptions. Only the ``clk`` register that the port budgets count from changed, from ``u_fft.u_dl16.line_q[211]`` to ``u_fft.u_dl32.line_q[181]``, because the six new sinks moved the mean arrival, and each stands within 1 ps of its own release's mean. Take the new SDC with the new netlist.

Outline and pins
----------------

The macro is a 1.5:1 rectangle. Its LEF obstructs Metal1 to TopMetal1 over the whole outline, apart from the pins, so the chip can route TopMetal2 across it freely. Signal pins are 0.4 × 0.8 µm shapes at the die edge, and the spans below run from the first pin centre to the last.

.. list-table:: Outline and pins (run r10, LEF view; the same as run r09's)
   :header-rows: 1

   * - Item
     - Edge
     - Layer
     - Count
     - Position (µm)
   * - die
     -
     -
     -
     - 1,860.00 × 1,239.84
   * - core
     -
     -
     -
     - 1,850.40 × 1,232.28, inset 4.80 from east and west and 3.78 from north and south
   * - ``s_axis_*``
     - west
     - Metal3
     - 35
     - y = 883.3 to 1,027.7
   * - ``m_axis_*``
     - east
     - Metal3
     - 67
     - y = 694.7 to 999.2
   * - ``s_axil_*`` without its clock and reset
     - north
     - Metal2
     - 108
     - x = 1,619.5 to 1,839.4
   * - ``clk``, ``rst_n``, ``s_axil_aclk``, ``s_axil_aresetn``
     - south
     - Metal2
     - 4
     - x = 983.5 to 991.2
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south
     - Metal2
     - 26
     - x = 24.0 to 245.3
   * - VDD straps
     - full height
     - TopMetal1
     - 24
     - 2.2 wide, x = 56.2 + 75.6·k
   * - VSS straps
     - full height
     - TopMetal1
     - 25
     - 2.2 wide, x = 18.4 + 75.6·k

Supply
------

The macro has one supply pair, VDD and VSS. The SRAM array supplies are tied to VDD inside. The supply pins are the vertical TopMetal1 straps listed above, which run the full height of the die. The chip connects them with horizontal TopMetal2 lines and TopVia2 at the crossings.

The macro's static IR-drop limit of 3% per rail is its own share, measured from its TopMetal1 pins. The chip grid's drop to those pins comes on top and is the chip's budget. Sign-off computed the drop with ideal supplies at the crossings of an assumed chip grid, one VDD and one VSS line every 100 µm, the two lines 50 µm apart. ``signoff/pagosa_acq.sources.toml`` lists the feed points. A chip grid with other positions or a wider pitch must be checked again.

.. list-table:: Feed points and static IR drop (run r10, sign-off check ir, typical corner 1.20 V, with the power given below)
   :header-rows: 1

   * -
     - VDD
     - VSS
   * - assumed TopMetal2 lines
     - 13, y = 25 + 100·k µm
     - 12, y = 75 + 100·k µm
   * - feed points
     - 312
     - 300
   * - worst drop
     - 0.07% (0.87 mV)
     - 0.08% (0.97 mV)
   * - at (µm)
     - (531.1, 317.0)
     - (268.3, 525.1)

Clocks
------

``clk`` is the core clock, at 120 MHz or at 135 MHz by grade. ``s_axil_aclk`` must be ``clk`` divided by two in the chip's clock unit, rising with every other rising edge of ``clk``. It must reach the macro's pin 0 to 1.0 ns after the ``clk`` edge that it is aligned with, at every corner. The SDC of both modes sets that window as a source latency of 0.5 ns, its middle, with its half width of 0.5 ns added to the uncertainty of every path between the two clocks, so the macro's timing between the two clocks is closed across the whole window and nowhere outside it. The window is the same edge for every ``s_axil_aclk`` register, the chip's AXI4-Lite master included, so paths from ``s_axil_aclk`` to ``s_axil_aclk`` carry no part of it. There is no synchronizer between them.

The table gives the insertion delay from each clock pin to the macro's registers and SRAM clock pins, with the 5% late derate of sign-off. The SRAM clock pins are clocked well ahead of the registers on purpose, to give the SRAM read paths time. The port budgets of the SDC count from the mean register arrival, so the chip's tree should deliver each clock to the macro's pin early by about the mean register insertion, which balances the macro's registers with the chip's own. The Liberty models carry the same trees as minimum and maximum clock-tree-path arcs, without the derate, and the chip applies its own 5% early and late derate to them.

.. list-table:: Clock insertion delay in ns (release 2.0, run r18, clock report of the project's own checks)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - ``clk``
     - slow
     - registers
     - 4,350
     - 2.213
     - 2.804
     - 3.433
   * - ``clk``
     - slow
     - SRAM
     - 11
     - 1.410
     - 1.564
     - 1.777
   * - ``clk``
     - fast
     - registers
     - 4,350
     - 0.946
     - 1.203
     - 1.472
   * - ``clk``
     - fast
     - SRAM
     - 11
     - 0.608
     - 0.684
     - 0.782
   * - ``s_axil_aclk``
     - slow
     - registers
     - 94
     - 2.251
     - 2.481
     - 2.524
   * - ``s_axil_aclk``
     - fast
     - registers
     - 94
     - 0.946
     - 1.070
     - 1.095

From release 2.0 the registers of the FFT's ring delays hang on gates behind the datapath gate, one gate and one or two buffers later than the rest of the tree, so the latest register arrival is 0.6 ns above the mean at the slow corner, where release 1.1 had 0.15 ns.

The insertion delays of ``s_axil_aclk`` leave out its window: the chip adds 0 to 1.0 ns ahead of the pin.

Resets
------

Both resets are asynchronous and active low, and each is synchronized inside the macro in every domain that it reaches. Both clocks must run while a reset is held. The interface specification (section Resets) says what each reset clears.

.. list-table:: Reset lengths (interface specification, section Resets)
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles (33.3 ns)
   * - ``s_axil_aresetn``
     - 4 ``s_axil_aclk`` cycles (66.7 ns)

After ``rst_n`` the channelizer must restart at beat 0 of user 0, since the snapshot stream carries no user number. Neither reset clears the code memories.

Port timing
-----------

The Liberty models give the timing at the pins, counted from the edge at the clock pin. The SDC's budgets, which sign-off met, are 3.3 ns for ``s_axis_*``, 4.2 ns for ``m_axis_*`` into 20 fF, and 7.5 ns for ``s_axil_*``, each counted from the mean register arrival of its clock.

The holds on ``m_axis_tready`` and on the snapshot stream are large, because they count from the ``clk`` pin and the registers behind them see the edge a whole insertion delay later. A driver whose clock is balanced with the macro's registers launches that much later too, which covers them. The register interface's inputs have positive holds for the same reason. Up to run r09 they carried 5 ns of hold delay cells, for a 1.0 ns skew that the old form of the ``s_axil_aclk`` window put on every path from ``s_axil_aclk`` to ``s_axil_aclk``; from run r10 they carry none, so their setups are short and their holds like the streams'. Clock to output is read at 23.4 fF, the table point just above the SDC's loads of 20 fF on ``m_axis_*`` and 10 fF elsewhere.

The clock-to-output arcs carry no derate, like the clock-tree paths, and the chip applies its own 5% early and late derate to them. The setup and hold arcs time paths inside the macro, which the chip's derate never reaches, so they already carry the block's 5% variation and the chip adds no derate to those checks. Every check arc is a single value, taken at the slew that the SDC's driver (``sg13g2_buf_4``) gives the pin, and will not follow a slower edge at the chip.

Resets have a setup arc and no hold. The SDC bounds each reset from its pin to the synchronizers with ``set_max_delay`` (8.333 ns for ``rst_n``, 16.666 ns for ``s_axil_aresetn``, input delay included), and that bound has no Liberty arc. The chip must bound ``rst_n`` and ``s_axil_aresetn`` itself.

.. list-table:: Input setup and hold in ns (run r10, Liberty models, tabulated by ``scripts/runs/liberty_ports.py``; the larger of rise and fall, worst pin of the group)
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk``
     - 0.80
     - 1.71
     - 0.18
     - 0.76
   * - ``m_axis_tready``
     - ``clk``
     - 0.05
     - 1.90
     - −0.07
     - 0.81
   * - ``s_axil_*`` inputs
     - ``s_axil_aclk``
     - 0.81
     - 1.50
     - 0.29
     - 0.69
   * - ``rst_n``
     - ``clk``
     - −1.31
     -
     - −0.60
     -
   * - ``s_axil_aresetn``
     - ``s_axil_aclk``
     - −1.11
     -
     - −0.50
     -
   * - ``s_axil_aresetn``
     - ``clk``
     - −1.22
     -
     - −0.56
     -
   * - ``scan_in[10:0]``
     - ``clk``
     - −0.85
     - 1.98
     - −0.43
     - 0.87
   * - ``scan_in[11]``
     - ``s_axil_aclk``
     - −0.83
     - 1.26
     - −0.39
     - 0.57

.. list-table:: Clock to output in ns with 23.4 fF on the pin (run r10, Liberty models, tabulated by ``scripts/runs/liberty_ports.py``; fastest edge of the fastest pin to the slowest edge of the slowest)
   :header-rows: 1

   * - Outputs
     - Clock
     - Slow
     - Fast
   * - ``s_axis_tready``
     - ``clk``
     - 3.55 to 3.65
     - 1.45 to 1.48
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     - 2.89 to 3.12
     - 1.23 to 1.31
   * - ``s_axil_*`` outputs
     - ``s_axil_aclk``
     - 2.55 to 2.84
     - 1.10 to 1.19
   * - ``scan_out[10:0]``
     - ``clk``
     - 3.14 to 3.99
     - 1.33 to 1.65
   * - ``scan_out[11]``
     - ``s_axil_aclk``
     - 3.45 to 3.48
     - 1.46 to 1.47

Some pins have no arc. The constant bits of ``m_axis_tdata`` (39:38 and 63:53, and 47:42 in release 1.1) and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` are driven by tie cells. Bits 1:0 of ``s_axil_awaddr`` and ``s_axil_araddr`` are not read. ``scan_en`` and ``test_mode`` are held at 0 by the functional SDC, and the chip must hold them low in functional operation.

Scan
----

Every flop is on one of twelve chains, from ``scan_in[n]`` to ``scan_out[n]``. The tester shifts with ``scan_en`` and ``test_mode`` at 1 and both clocks at 50 MHz, with ``s_axil_aclk`` in the same window behind ``clk`` as in functional operation. The shift SDC gives every port a budget of 5 ns. The Liberty models cover only the functional mode, so the chip's scan timing must use the netlist, the SPEF and the shift SDC. The tester must change ``scan_en`` and ``test_mode`` only while both clocks are stopped, at least 20 ns after the last edge of either clock and before the next. From release 3.1 the block has no hold delay on ``scan_en``, and its paths settle within 15 ns.

.. list-table:: Scan chains of release 3.1, spare flops included (run r26, scan stage and scan-shift check)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Shift at 50 MHz
   * - 0 to 10
     - ``clk``
     - 397 or 398
     - 7.96 µs
   * - 11
     - ``s_axil_aclk``
     - 95
     - 1.90 µs

Power
-----

Power was computed on the bench's sustained ``workload`` run, one user every 4,608 cycles, in the functional mode at the typical corner (1.20 V, 25 °C). Its activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power on the workload in mW (sign-off check power; release 1.2 in run r14, release 2.0 in run r18)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
   * - clock network
     - 12.67
     - 11.46
   * - registers
     - 22.73
     - 15.07
   * - combinational logic
     - 9.90
     - 10.23
   * - SRAM macros
     - 10.97
     - 10.86
   * - total
     - 56.27
     - 47.62
   * - of which leakage
     - 0.01
     - 0.01

The power budget is 48 mW on this workload. Most of the saving is in the FFT's delay lines of 32 to 4 words, which became clock-gated rings, and in the SRAM pin registers, which are now clocked only with an access (specification, section Clock gating). The block's power by unit is in ``runs/r18-release.rst``.

Release 4.0 draws 47.68 mW at 120 MHz and 53.64 mW at 135 MHz on the workload (run r38), against budgets of 48 and 54 mW. Those figures leave glitches out. An estimate with glitches simulates one user's window of the workload (4,608 cycles, with the pipeline full) on the final netlist twice in Icarus, once without delays and once with typical-corner SDF delays, and computes the power of each activity as sign-off does (``make glitch-power``). The chip's power plan should allow for the estimate, which is not a sign-off figure.

.. list-table:: Power with and without glitches in mW, typical corner, 120 MHz (sign-off check power in run r38, and ``make glitch-power`` on the same database in run r37 and on release 3.2's in run r30)
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 4.0
   * - sign-off, whole workload, no delays
     - 47.58
     - 47.68
   * - window of one user, no delays
     - 69.11
     - 69.25
   * - the same window, SDF delays
     - 81.97
     - 82.57
   * - glitch share of the window
     - 12.86 (15.7%)
     - 13.32 (16.1%)
   * - whole workload, SDF delays
     - 57.70
     - not run

The window draws more than the whole workload because the pipeline is full throughout it. Glitches add about 41% to 43% of the logic's power in the window, most of it in the four complex multiplies, and nothing to the clock network or the SRAMs. Icarus passes every pulse that outlasts a cell's inertial delay and counts it as a full transition, so the estimate is likely high.

What sign-off leaves unchecked
------------------------------

Release 3.2 (run r29) passed every sign-off check of both grades and the project's own checks, but these were not checked and are left to the chip:

* metal density, which the DRC run did not check;
* the inside of the SRAM macros, which are black boxes to DRC and LVS;
* dynamic IR drop, since only static drop was computed, with ideal supplies at the assumed feed points;
* glitch power, as above;
* the SRAMs' cycle time at 7.407 ns, for which the kit gives no figure, beyond the clock pulse width that sign-off checks;
* the power of a workload that stalls the report stream, since the sign-off workload stalls no beat.
