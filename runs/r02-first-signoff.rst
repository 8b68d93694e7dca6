r02: first pass to GDS and the first full sign-off
==================================================

The trial netlist went through every stage once: synthesis, floorplan, power grid, global placement, scan stitching into twelve chains, detailed placement with repair, clock tree, global route, detailed route, fill and GDS. Then ``signoff run signoff/pagosa_acq.toml`` judged it in both modes at the slow, typical and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Note
   * - placement (flow, ideal clocks)
     - +0.057
     - 0
     -
     - 38,896 instances, 55.7% starting utilization
   * - clock tree (flow)
     - −0.376
     - −1.37
     - +0.031
     - register clock latency about 4.2 ns
   * - global route (flow)
     - −0.138
     - −2.12
     - +0.008
     - 0 overflow, Metal2 55%, Metal3 51%
   * - sign-off, func, slow
     - −0.946
     - −7.76
     - −0.138
     - 23 of 9,079 setup endpoints miss

The verdict was SIGNOFF FAIL with 23 checks passing, among them equiv, rtl, gatesim, lvs, drc (0 markers, 21 minutes), routing (0 router markers), grid, ir (0.29% with ideal supplies), power (59.8 mW), coverage (99.7% of lines, 99.3% of branches) and mutants (26 of 30, 17 of 20). The failures and their causes:

* structure and crossings: the reserved report-beat bits, the zero bit of each AXI4-Lite response and the byte-offset address bits were not listed, nor were the reset synchronizers. Both checks pass on the same netlist once the configuration lists them with their reasons.
* slack: the worst setup path runs from ``host_ack`` (clk) to ``s_axil_rdata[27]`` (s_axil_aclk). Its logic takes 5.8 ns, but its launch clock arrives 4.07 ns after the edge and its capture clock 1.17 ns after it::

     12.4050 ^ host_ack$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     17.7048 ^ _70031_/Y (sg13g2_nor3_1)
     17.8380 ^ s_axil_rdata[27]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     -0.9464   slack (VIOLATED)

  The clock tree builder put 22 delay buffers (about 2.2 ns) on the ungated ``clk`` branches to match the gated ones, whose gates drive 87 fF from sg13g2_slgcp_1 and then eleven buffer levels. Hold misses at SRAM input pins (``u_fold.u_plane.u_mem/A_ADDR[4]``, −0.138 ns at the slow corner, and the code banks' bit masks at the fast corner) come from the same unbalanced tree and from hold repair at one corner only.
* clocks: port registers spread 0.637 ns about their mean arrival (limit 0.5 ns with macros), and five clock pins see 241 ps of slew at the typical corner (limit 150 ps).
* electrical: 17 pins on the read-data multiplexer reach 1.44 ns of slew (limit 1 ns), and one buffer of the register-bank clock drives 16 sinks (limit 8).
* antenna: one Metal3 net (``net7651``) reaches a ratio of 357 against 200.
* record: runs/signoff.csv does not exist yet.

The fix is in the flow, not the RTL: a shallower clock tree with the gates near the root of their fanout and both clocks balanced against each other, hold repair at the slow and fast corners together with margin, design repair after global route, and antenna repair with margin. The next runs take these up.
