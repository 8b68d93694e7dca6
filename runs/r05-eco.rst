r03 and r05: rebuilt clock trees and the ECO
============================================

Run r02 lost its setup and hold to the clock tree. For r03 the tree was rebuilt: each clock has a trunk from its pin to the middle of its registers, the clock gates sit side by side at the end of the trunk, each gate drives one buffer for its registers and one for its SRAMs, and the branches are levelled one buffer at a time. Every branch of both clocks now arrives 2.9 to 3.0 ns after the edge at the slow corner, against 4.2 ns (ungated clk), 3.2 ns (gated clk) and 1.2 ns (s_axil_aclk) in r02. Synthesis now renames registers before flattening, so registers keep their stage names. Hold is repaired at the slow and fast corners with 0.1 ns of margin, design repair runs again after global route, and antennas get up to three rounds of repair.

r05 is r03 after ``flow/eco.tcl``: repair of design, setup and hold on the routed database with the sign-off command's parasitics, untouched cells locked, changed nets rerouted.

.. list-table::
   :header-rows: 1

   * - Check
     - r02
     - r03
     - r05
   * - setup, func, slow
     - −0.946 ns, 23 endpoints
     - −0.258 ns, 2 endpoints
     - +0.002 ns
   * - hold, worst corner
     - −0.138 ns
     - −0.024 ns
     - +0.053 ns
   * - slew over 1 ns
     - 17 pins
     - 8 pins
     - 0
   * - port skew
     - 0.637 ns
     - pass
     - pass
   * - clock-pin slew, typical
     - 241 ps, 5 pins
     - 153 ps, 1 pin
     - 180 ps, 1 pin
   * - antenna
     - 1 net
     - 0
     - 0

The full sign-off of r05 passed structure, crossings, equiv, rtl, gatesim, slack, electrical, antenna, routing, grid, ir and power. It failed lvs and the database check of drc, because the GDS in the run folder was the one from before the ECO (1,598 Metal5 shapes and 204 cells differed from the database). Streamed again from the ECO's DEF with ``make stream``, the GDS passes lvs (13 of 13 items, run ``--only lvs``). The kit's DRC deck on that GDS then passed as well (``--only drc``: 862 rules, 0 markers, 0 shapes or cells differing from the database; density was not checked, as the tool notes). The ECO that made r05 also held a clock-slew step for ``u_stream.u_ibuf.rd_data_s3[16]``, which raised that pin from 153 to 180 ps and was then taken out of ``flow/eco.tcl``, so the committed script has not yet been rerun. The fix planned for that pin is a buffer placed at the register, since its tree buffer stands 700 µm away.

The project's own checks (``make own-checks``) all pass on r05: the stage-slack table with every stage positive and a reason for each of the seven registers over 32 loads (``r05-stage-slack.txt``, since replaced by the r07 table), the clock report (starting utilization 55.8%, final 60.1%; ``r05-clocks.txt``, since replaced by the r07 report), clock-tree slew, strap and via current density, the scan shift through all twelve chains, the four-state reset check and the gate-level workload run (user 4,608 cycles, batch 18,863 cycles). With ``signoff/pagosa_acq.sources.toml`` included in the configuration, the rails are fed only at the 312 (VDD) and 300 (VSS) planned TopMetal2 crossings; the static drop of r05 is then 0.31% on VDD and 0.30% on VSS against the limit of 3% (``--only ir``).
