Release notes
=============

Pagosa-ACQ is handed to the chip as a hard macro with its views. Each release is a commit, and ``make release`` rebuilds it from a clean clone of that commit, signs it off and builds and checks the views.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Main change
   * - 1.0
     - 625d412
     - r09
     - first release, signed off with its hand-off views
   * - 1.1
     - c95d5d9
     - r11, repeated by r12
     - timing closed at its causes, new clock trees and scan pin pocket
   * - 1.2
     - c2cd291
     - r14
     - batch number in report bits 47:42, as an ECO on release 1.1's database
   * - 2.0
     - 7fe1946
     - r18
     - power from 56.3 to 47.6 mW on the workload, batch field in the base RTL
   * - 3.0
     - 7ebe156
     - r22
     - one layout signed off at 120 MHz and at 135 MHz
   * - 3.1
     - b229769
     - r26
     - spare cells for metal-only fixes, at both grades in the frozen outline
   * - 3.2
     - b5effa6
     - r29
     - STATUS[4] REPORT_STALL from five spares, a metal-only change of release 3.1
   * - 4.0
     - 3e028d0
     - r38
     - smaller outline sized again at 56% on a netlist with shared macro ties, REPORT_STALL in the RTL; the die goal of the release is open

Release 3.2 rebuilds with ``make release`` on a clean clone of b5effa6, which still carries its ECO stage and configurations (run r29), and so do releases 3.1 (b229769, run r26) and 3.0 (7ebe156, run r22) from their own commits. On a clean clone of 7ebe156 both configurations still pass the lock check. Releases 1.2 and 2.0 are still rebuilt from their commits with ``make release``, and runs r14 and r18 were their sign-offs. The lock has since gained the 135 MHz grade's limits, which neither commit carries, so their sign-off now fails the lock check as well. Release 1.2's build applies a patch, so it also needs GNU patch. The locked limits now carry a power budget of 48 mW on the workload at the typical corner, which release 1.2 does not meet at 56.3 mW. From release 2.0 on, the base RTL carries the batch field, so the ECO stage of release 1.2 and its sign-off configuration are no longer in the tree. The hand-off LEF of every later release must still equal release 1.2's, which is kept in ``frozen/``.

Release 4.0
-----------

Release 4.0 is commit 3e028d0. It keeps release 3.2's function, ports, pin edges, layers, grades and budgets, and builds the block again from RTL on a smaller outline. STATUS[4] REPORT_STALL, which release 3.2 made from spares, is now RTL like any other register (``u_report.stall_q``), and the stall bench is one of the project's benches. The starting netlist is 7,815 µm² smaller than release 3.2's (530,233 against 538,048 µm²), because the macros' constant pins share their tie cells, and the outline is sized again by the 56% rule on it: die 1,831.20 × 1,220.94 µm (2,235,785 µm², 3.0% smaller), core 1,821.60 × 1,213.38 µm. The north row's channels are 20 µm, and the spare groups are release 3.1's on a grid fitted to the new core. They come to 2.02% of the cells, just above the plan's 2%, and one point of the channel beside ``u_code1`` lies 211.6 µm from a group (limit 210 µm), so the own check ``spare_reach`` fails. Groups with one inverter less, allowed 110 µm from their tile's centre, met both (run r36), but that placement missed both power goals by 0.1 mW. Release 4.0's goal of a die of at most 2,213,859 µm² is missed by 1.0% and stands in ``signoff/pending``, so the verdict at both grades is SIGNOFF OPEN, with every check of the sign-off command passing but that goal (specification, section Release 4.0).

Release 3.2's ECO stage, its configurations ``pagosa_acq-eco`` and ``pagosa_acq-135-eco`` and ``make signoff-3.1`` have left the tree, and ``make release`` on a clean clone of b5effa6 rebuilds release 3.2 (run r29). The chip takes every view again, the LEF included, and ``frozen/pagosa_acq-4.0.lef`` is the new outline, which later 4.x releases must equal.

From a clean clone of 3e028d0, ``make release`` built the block to GDS, ran both configurations and the own checks at both grades, and built and checked the views (run r38, ``runs/r38-release.rst``), repeating the candidate run r37.

.. list-table:: Release 4.0 against release 3.2 (runs r29 and r38, sign-off figures)
   :header-rows: 1

   * - Figure
     - 3.2 at 120 MHz
     - 4.0 at 120 MHz
     - 3.2 at 135 MHz
     - 4.0 at 135 MHz
   * - Die
     - 2,306,102 µm²
     - 2,235,785 µm²
     - 2,306,102 µm²
     - 2,235,785 µm²
   * - Cells at the start / routed
     - 538,048 / 672,569 µm²
     - 530,233 / 662,334 µm²
     - the same
     - the same
   * - Setup at the slow corner
     - +1.022 ns
     - +0.953 ns
     - +0.290 ns
     - +0.137 ns
   * - Hold, worst corner
     - +0.070 ns
     - +0.038 ns
     - +0.070 ns
     - +0.038 ns
   * - Power on the workload
     - 47.58 mW
     - 47.68 mW
     - 53.52 mW
     - 53.64 mW
   * - Wire length
     - 2,007,654 µm
     - 1,954,163 µm
     - the same
     - the same


Release 3.2
-----------

Release 3.2 is commit b5effa6. It adds STATUS[4] REPORT_STALL, a sticky bit that is set by any ``clk`` edge with ``m_axis_tvalid`` high and ``m_axis_tready`` low and cleared only by ``rst_n`` (``doc/interface.rst``, section Registers). Every other register bit, port and cycle is release 3.1's. The bit is made from five of release 3.1's spare cells, the flop, and2 and or2 of the group at ``m_axis_tready`` and the a21oi and an inverter of the group beside ``u_regs`` (specification, section Release 3.2), so only metal and via masks change. Every cell, master, place and orientation stays as release 3.1 has it, fill and taps included, and the outline, the pins and the LEF are unchanged.

Release 3.1's RTL, constraints and flow are in the tree unchanged, and ``make`` builds its routed database first. ``eco/report_stall.patch`` changes the RTL, the model and the benches in a copy, and adds the stall bench. The ECO stage reconnects the spares on release 3.1's routed database and routes only the 14 nets that they join, on Metal2 and Metal3, in a scratch session in which every other wire is held. Both grades are signed off by configurations of their own, ``pagosa_acq-eco`` and ``pagosa_acq-135-eco``, with the locked limits, a ``[frozen]`` table that starts from release 3.1's database and keeps its base layers, placement, clock tree, ports, pins, pin order, outline and every layer from Via3 up, and goals of 0 cells added, removed, resized and moved and at most 20 nets rerouted.

From a clean clone of b5effa6, ``make release`` rebuilt release 3.1 to GDS, applied the ECO, ran both ECO configurations and the own checks at both grades, and built and checked the views (run r29, ``runs/r29-release.rst``), repeating the candidate run r28 (``runs/r28-candidate.rst``).

.. list-table:: Release 3.2 against release 3.1 (runs r26 and r29, paths from ``make eco-paths`` on runs r28 and r29, with release 3.1's parasitics extracted again)
   :header-rows: 1

   * - Figure
     - 3.1 at 120 MHz
     - 3.2 at 120 MHz
     - 3.1 at 135 MHz
     - 3.2 at 135 MHz
   * - Setup at the slow corner
     - +1.022 ns
     - +1.022 ns
     - +0.290 ns
     - +0.290 ns
   * - Hold, worst corner
     - +0.070 ns
     - +0.070 ns
     - +0.070 ns
     - +0.070 ns
   * - Setup from ``m_axis_tready``
     - +1.304 ns
     - +1.272 ns
     - +0.378 ns
     - +0.346 ns
   * - Setup at read data bit 4
     - +3.330 ns
     - +2.890 ns
     - +2.404 ns
     - +1.964 ns
   * - Hold at read data bit 4
     - +0.211 ns
     - +0.213 ns
     - +0.211 ns
     - +0.213 ns
   * - Power on the workload
     - 47.58 mW
     - 47.58 mW
     - 53.52 mW
     - 53.52 mW
   * - Cells added, removed, resized, moved
     -
     - 0
     -
     - 0
   * - Nets rerouted
     -
     - 14
     -
     - 14

The masks that change, from the layer-by-layer comparison of release 3.1's and release 3.2's GDS files (``make eco-masks``, run r29), are Metal1, Via1, Metal2, Via2 and Metal3. Metal2 and Metal3 gain and lose wires, and Metal1 and Via1 change only at the new vias on the spares' and tapped cells' pins. The base layers, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 are unchanged.

The views to take again are the GDS, the netlist, the SPEF and the Liberty models, and the LEF and SDC are unchanged (``doc/integration.rst``). CI on a clean clone of b5effa6 passed 17 of 17 steps in 16 minutes. The commits after b5effa6 add records and documents, one CI step (the top bench's runs at 7.407 ns on the patched RTL) and one stream rule and one stage-run rule shared by both databases in the Makefile, and change no build result: the ECO rebuilt with those rules gave run r29's DEF byte for byte.

Release 3.1
-----------

Release 3.1 is commit b229769. It is release 3.0 with 42 groups of spare cells over the core, so that a fix found after the base masks are made changes only the metal and via masks (specification, section Spare cells). The RTL (but for a comment in the sequencer's header), the synthesized netlist, the model, the bench and its cases, the ports, the outline, the pins, the macro placements and the supply straps are release 3.0's, and the LEF is still release 1.2's. Both grades are signed off again on the one new database. From a clean clone of it, ``make release`` built the block to GDS once, ran both sign-off configurations and the own checks at both grades, and built and checked the views (run r26, ``runs/r26-release.rst``), repeating the candidate run r25 (``runs/r25-candidate.rst``).

.. list-table:: Release 3.1 against release 3.0 (runs r22 and r26)
   :header-rows: 1

   * - Figure
     - 3.0 at 120 MHz
     - 3.1 at 120 MHz
     - 3.0 at 135 MHz
     - 3.1 at 135 MHz
   * - Setup at the slow corner
     - +1.027 ns
     - +1.022 ns
     - +0.260 ns
     - +0.290 ns
   * - Hold, worst corner
     - +0.061 ns
     - +0.070 ns
     - +0.061 ns
     - +0.070 ns
   * - Power on the workload
     - 47.02 mW
     - 47.58 mW
     - 52.90 mW
     - 53.52 mW
   * - Cell area
     - 664,323 µm²
     - 672,569 µm², spares 8,484 µm²
     - the same layout
     - the same layout
   * - Placed cells
     - 40,075
     - 40,801, spares 778
     - the same layout
     - the same layout
   * - Utilization at the start, without and with spares
     - 54.4%
     - 54.4% and 54.8%
     - the same layout
     - the same layout
   * - Clock-pin slew, typical corner
     - 74.7 ps
     - 74.6 ps
     - 74.7 ps
     - 74.6 ps

Besides the spares, release 3.1 changes three things:

* The flow no longer repairs hold on paths from ``scan_en``, which neither sign-off mode times. The tester must change ``scan_en`` and ``test_mode`` only while both clocks are stopped, at least 20 ns from any edge (integration notes, section Scan).
* Two own checks joined ``make signoff``. ``multiplier-cones`` decides the 322 product compare points that sign-off's RTL check leaves open, by exhaustive simulation of each product's cone in the final netlist against the RTL's product, and ``spare-reach`` holds the spares' reach on the routed database. Release 3.0's notes put the 322 points in the code multiply alone, but 208 of them are in the three twiddle multiplies and 43 in the fold's squares.
* ``make spare-inventory`` and ``make spare-nearest`` list the spares of a database and the nearest free ones of a kind, and ``runs/spares.tsv`` is the release's inventory.

Release 3.0
-----------

Release 3.0 is commit 7ebe156. It is one routed database, one GDS and one LEF, signed off twice: at 120 MHz against the limits of release 2.0, power at most 48 mW included, and at 135 MHz (``clk`` at 7.407 ns, ``s_axil_aclk`` at 14.815 ns) against the limits of the faster grade, power at most 54 mW. A part that misses 135 MHz is sold at 120 MHz. The RTL, the ports, the cycle of every transfer, the arithmetic, the 27 cycles of the 28-cycle budget and the outline are release 2.0's, and the LEF is still release 1.2's. From a clean clone of it, ``make release`` built the block to GDS once, ran both sign-off configurations and the own checks at both grades, and built and checked the views (run r22, ``runs/r22-release.rst``), repeating byte for byte the candidate run r21 on 06f0923 (``runs/r21-candidate.rst``).

Release 2.0's layout missed 7.407 ns by up to 0.47 ns on 83 endpoints (run r19). The misses were cells in the arithmetic stages, a hold delay cell on ``m_axis_tready``, and chains of rebuffer cells that timing repair had strung on the worst twiddle paths. Each was closed in the flow, measured at the clock-tree step before the next (run r20), after the plan had been reviewed (``doc/design_review.rst``, findings S1 to S6):

* synthesis builds Booth multipliers and carry-save trees, mapped against 7.407 ns, which also made the netlist 8% smaller;
* setup repair's rebuffer chains are removed before routing;
* the clock gates' enable nets are repaired once the gates stand at the trunk ends;
* no hold buffer goes on the nets of tight input ports in the tree step;
* registers that the tree builder left on branch nets get a small buffer of their own, which was the cause of release 2.0's worst clock-pin slew;
* the flow bounds paths from ``scan_en``, which no sign-off mode times, by the shift mode's 15 ns.

The four mutant survivors that rested on a reading of the RTL now have a proof or a unit bench each (``tb/README.rst``). The locked top bench's 12 runs pass on the RTL at 7.407 ns as well (``make bench-grade``, in CI), since sign-off runs them at 8.333 ns for both grades.

.. list-table:: Release 3.0 against release 2.0 (runs r18 and r21)
   :header-rows: 1

   * - Figure
     - Release 2.0 at 120 MHz
     - Release 3.0 at 120 MHz
     - Release 3.0 at 135 MHz
   * - Setup at the slow corner
     - +0.454 ns
     - +1.027 ns
     - +0.260 ns
   * - Hold, worst corner
     - +0.056 ns
     - +0.061 ns
     - +0.061 ns
   * - Power on the workload
     - 47.62 mW
     - 47.02 mW
     - 52.90 mW
   * - Cell area
     - 709,187 µm²
     - 664,323 µm²
     - the same layout
   * - Cells after synthesis
     - 43,892
     - 38,049
     - the same layout
   * - Utilization at the start
     - 56.7%
     - 54.4%
     - the same layout
   * - Clock-pin slew, typical corner
     - 87.2 ps
     - 74.7 ps
     - 74.7 ps

Release 2.0
-----------

Release 2.0 is commit 7fe1946. It brings the power on the workload from 56.3 mW (release 1.2, run r14) to 47.6 mW, under the budget of 48 mW, and changes nothing at the ports, in the register map or in the cycle of any beat. The outline, pins, macro placements and supply straps are those of release 1.2, so the LEF is the same file. From a clean clone of it, ``make release`` built the block to GDS, signed it off with every own check, and built and checked the views (run r18, ``runs/r18-release.rst``).

The base RTL now carries the batch field of release 1.2, so the ECO stage, its patch and its sign-off configuration left the tree, and the locked bench and cases are release 1.2's. The power was taken at its causes, which a power table by unit and group of release 1.2 showed (run r15). Each change was measured on a placed database before the next one (run r16).

.. list-table::
   :header-rows: 1

   * - Change
     - Placed estimate (mW)
   * - none, batch field in the base
     - 56.81
   * - FFT delays of 32 to 4 words as flop rings with a clock gate for each entry
     - 50.68
   * - SRAM address, data and DOUT pin registers, length counters and host read word on clock gates
     - 49.04
   * - ring read as an AND-OR of the one-hot select
     - 48.47
   * - fold stages s1 to s6 clocked only behind a valid word
     - 47.74

The clock tree step builds a tree of its own below every gate that stands behind another gate, and the clock report and the floorplan check hold a frozen core to its size, reporting the starting utilization (56.7%) instead of sizing the core from it. The plan's changes were reviewed before their RTL (``doc/design_review.rst``, findings P1 to P3 and F1 to F2). The ring delays have a unit bench and an equivalence proof against shift registers (``make unit``, ``make formal``), both in CI.

Against release 1.2 the setup slack fell from +0.728 to +0.454 ns, hold from +0.060 to +0.056 ns, and the clock-pin slew rose from 44 to 87 ps at the typical corner, within 150 ps. The cell area grew by 9%, from 649,533 to 709,187 µm², mostly for the rings' read logic and the gates' trees.


Release 1.2
-----------

Release 1.2 puts the batch number, (u div 4) mod 64, into bits 47:42 of every report beat (``doc/interface.rst``, section Report stream). Nothing else changed at the ports, in the register map or in the cycle of any beat. The field is taken from bits 7:2 of the report unit's user count. That count equals u while user u's report is sent, because a report is copied only after the previous one has been counted.

It was built as a functional ECO on the routed database of release 1.1, whose RTL, constraints and flow scripts stayed as they were:

* ``eco/batch_number.patch`` changed the report unit, the model, the bench and the test cases, and added a unit bench of the report unit that takes the field past its wrap. ``make`` applied it to a copy in ``build/pagosa_acq_eco/src``.
* ``make eco-route`` synthesized the patched RTL with the flow's own script, and ``eco/cone.py`` found what it adds to the release netlist, 6 registers and 16 gates (registers matched by name, logic by structure). ``eco/eco.tcl`` put that into the routed database. Every cell of release 1.1 stayed where it was, the new flops joined scan chain 10 and were hung on a new clock leaf, the six tie cells that drove the field were removed, and only the touched nets were routed again.
* ``signoff/pagosa_acq-eco.toml`` signed the ECO off with the same locked limits, a ``[frozen]`` table that starts from release 1.1's database, and goals on the cells added and moved and the nets rerouted. The frozen items are the ports, pins, pin order, outline, placement and clock tree, with the removed ties and the added flops and leaf buffer excepted.

At commit c2cd291, ``make signoff`` builds release 1.1's database from a clean checkout and signs it off, then builds the ECO and signs that off, each with the own checks. ``make views`` writes the views of the ECO database and, beside them in ``build/views/frozen``, release 1.1's LEF, and ``make view-checks`` requires the two LEFs to be equal. Release 1.1 alone is built there by ``make signoff-base``, and its views by ``make views VIEWS_DB=build/pagosa_acq VIEWS_PARASITICS=build/signoff/pagosa_acq/parasitics``.

From a clean clone of c2cd291, ``make release`` did all of this in 83 minutes on 8 threads and repeated runs r12 and r13 exactly (run r14, ``runs/r14-release.rst``). Both configurations gave SIGNOFF PASS, ``pagosa_acq`` (release 1.1) with 30 checks and ``pagosa_acq-eco`` (release 1.2) with 31, the latter including ``frozen``, the goals and the record. Every own check on both databases and every view check passed, and nothing stood in ``signoff/pending``. The commits after c2cd291 change no build result. They add records and documents, the installation of GNU patch in CI, and the database that ``make picture`` draws. ``doc/integration.rst`` lists the views that the chip must take again.

.. list-table:: Release 1.2 against its ECO goals (run r13, repeated in r14)
   :header-rows: 1

   * - Goal, set from an estimate before the first ECO run
     - Limit
     - Measured
   * - cells added
     - 40
     - 31, with 6 tie cells removed
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 250
     - 86

The ECO repairs nothing, so no path of release 1.1 changed. The new paths met the flow's margins as placed, with worst setup +1.581 ns and hold +0.042 ns before routing (runs r13 and r14). Sign-off's worst setup (+0.728 ns), hold (+0.060 ns) and clock-pin slew equal release 1.1's (r14 against r11). The clock-pin slew is 44.1 ps at the typical corner, with the tree as built and the one leaf buffer that the ECO added. Every timing, clock and IR figure of release 1.1 stayed as it was, and the power on the workload went from 56.2 to 56.3 mW. The layout picture of the README is run r13's ECO database, which differs from release 1.1's by the 31 cells east of the report unit.

The patched bench checks the field on every beat of every run and across core resets. The unit bench (``make eco-unit``, run in CI) takes it over 256 users, through the wrap and across three core resets. The wrap needs a unit bench because a top-level run would need over 600,000 cycles to reach it. Mutants of the field that the unit bench catches survive the top-level bench, which reaches batch 1 only (mutants run by hand for run r13, ``runs/r13-eco.rst``). The change was reviewed against the interface specification and the frozen database before the first ECO run, and its five findings and their fixes are in ``doc/design_review.rst``.

Two items were left open:

* The SDC views of release 1.2 name another ``clk`` reference register than release 1.1's, with the same budgets. How far the old register stands from the new mean arrival was not measured (run r13's views, ``doc/integration.rst``).
* The ECO stage script repeats the incremental routing and antenna steps of ``flow/eco.tcl`` and ``flow/droute.tcl`` rather than share them, since release 1.1's flow scripts had to stay as they were.

Release 1.1
-----------

From a clean clone of c95d5d9, ``make release`` ran the flow to GDS, the sign-off command and the own checks, then built the views and their checks, in 51 minutes on 8 threads (run r11, ``runs/r11-release.rst``). It repeated run r10 (``runs/r10-closure.rst``) exactly, and ``make signoff`` from a clean clone of f611a4f, which adds the records, repeated it again (run r12). Later commits change no result of its flow, and run r14 rebuilt its database byte for byte. Its worst setup slack is +0.728 ns, its hold +0.060 ns and its power 56.2 mW.

Each change from release 1.0 was made at its cause:

* The clock trees are built per zone with the tree builder's obstruction handling off, and every SRAM clock pin has a buffer of its own. The tree meets the clock-pin slew limit as built, at 44 ps at the typical corner at sign-off with the longest leaf net 154 µm, and the flow's own ECO adds no clock buffer (runs r10 and r11, ``runs/r10-clock-trees.txt``).
* The south-west pocket is fenced for the 26 scan port buffers and holds no register (run r10's final database).
* The flow reads its SDC again once the parasitics are in, and counts the port budgets from the register nearest the mean arrival of the slow corner, as sign-off does. On run r10 its timing equals sign-off's at the slow corner to the picosecond in both modes. It reads hold 4 ps worse at the fast corner, where one register must serve both corners and that of ``s_axil_aclk`` stands 8.6 ps from the mean (``runs/r10-correlation.txt``). The flow's ECO margins are 0.05 ns for setup and 0.03 ns for hold.
* The report and length-error counters count a cycle after their event, from flops, so no input port reaches a carry chain. The AXI4-Lite read data of a code read is loaded in every cycle of its state, without the acknowledge's enable. The worst setup path is now arithmetic at +0.728 ns, and the paths that bound release 1.0 (+0.036 ns in r09) have over 1 ns (runs r10 and r11).
* The ``s_axil_aclk`` window is set as a source latency at its middle with half its width as uncertainty between the clocks. This times every crossing as before and takes 1.0 ns of false skew off the AXI4-Lite paths. The delay cells in the north-east corner fell from 10,598 µm² in r08 to 3,805 µm² in r10 after the tree.

The Liberty port timing of the views changed with these, the ``s_axil_*`` arcs among them (``doc/integration.rst``). The LEF is unchanged.

Release 1.0
-----------

From a clean clone of 625d412, ``make release`` ran the flow to GDS, the sign-off command and the own checks, then built the views and their checks, in 53 minutes on 8 threads (run r09). Later commits change no flow result. They add records, documents, report scripts and an SDC branch that only a report session takes.

``make views`` writes the hand-off views into ``build/views`` from the signed-off database and the sign-off run's parasitics, with file names after the block (``pagosa_acq.gds``, ``pagosa_acq.v``, ``pagosa_acq.lef``, ``pagosa_acq_slow.spef``, ``pagosa_acq_func.sdc``, ``pagosa_acq_slow.lib`` and their fast-corner and ``shift`` counterparts). ``doc/integration.rst`` (section Views) describes each of them. ``make view-checks`` compares the LEF with the routed database and the Liberty models' port timing with flat timing of the block at each corner, within 10 ps optimistic and 25 ps pessimistic. It also reads each SDC against the final netlist, and no object may be left unfound. ``make view-checks-selftest`` shows each check failing on a damaged input.
