Design review
=============

The plan was reviewed against the requirements before design work began, the release 1.2 change before its first ECO run, the release 2.0 power plan before its RTL, the 135 MHz plan of release 3.0 while its first builds were placed, before the flow of the release was settled, the spare-cell plan of release 3.1 before its final runs, and the release 3.2 change before its first ECO run. Each review was held by reviewers who had no part in the plan or the change. For the plan they had only the requirements and the plan to hand, for the ECO the change with its stage, the interface specification and the frozen database, for the 135 MHz plan the specification with the plan, the interface specification and release 2.0's routed database, and for the release 3.2 change the specification with its plan, the interface specification and release 3.1's routed database, in the last two cases without the RTL or the flow scripts. They worked concrete cases through them and reported only faults that they could show. Each finding below comes with its failing case. The plan was then fixed as stated, and every serious finding has a test or a run in the project. A second set of cases, found later by reading the plan, follows the first table.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - ``s_axil_aresetn`` falls just before the ``clk`` edge at which the core takes a pending code write. The request flops clear between edges, and the code SRAM is written at a wrong address or with mixed data. The reverse direction and the asynchronous clear of MEN/WEN flops fail alike, and the register domain accepted code-window writes while the core was in reset.
     - high
     - Every functional flop takes its domain's synchronized reset, which asserts and releases at a clock edge. The code banks and their arbiter are reset by the register domain, and their pin registers only when both domains are in reset, so neither reset alone can cut a code access in half.
     - Bench runs ``reg_reset`` (the register reset asserted in each cycle of a code transfer) and ``core_reset`` (a code access during and right after a core reset); the crossings check.
   * - 2
     - With the stream at full rate the second slot fills 9,000 cycles before its user can start, so the second batch measured about 27,400 cycles.
     - high
     - The batch figure is defined under the sustained condition that the throughput implies, one snapshot every 4,608 cycles with the report stream ready, and every batch is measured. A faster source only fills the second slot and is held off.
     - Bench run ``workload`` (FIGURE batch_cycles over every batch) and ``backpressure`` (stream far ahead, no loss).
   * - 3
     - A clipped full-scale tone leaves the first twiddle multiplier at 2,874, and −(−2,048), a halved 4,095 and a conjugated −2,048 give 2,048, which the 12-bit word cannot hold.
     - medium
     - Every butterfly output, −j, conjugation, twiddle output and code-multiply output saturates to −2,048 to 2,047, in the RTL and the model.
     - Case ``clip`` in tests/cases, bit-exact in bench run ``clip``.
   * - 4
     - After reset the datapath is idle and gated, so a code write never got a clock edge at ``u_code0`` and BVALID never rose.
     - medium
     - The code banks and their arbiter run on the free-running ``clk``.
     - Bench run ``codes`` (codes loaded right after reset, before any snapshot).
   * - 5
     - Seven chains under 600 flops cannot hold the 4,100 to 5,300 flops of the clock domain.
     - medium
     - Twelve chains, eleven on ``clk`` and one on ``s_axil_aclk``, balanced under 500 flops at depth 32. ``scan_in`` and ``scan_out`` are 12 bits.
     - Scan shift simulation through every chain; floorplan and scan check in CI.
   * - 6
     - The off-block divider makes ``s_axil_aclk`` arrive 0.17 to 0.39 ns late, and paths between the clocks repaired to 50 ps fail hold in the chip.
     - high
     - The integration notes require ``s_axil_aclk`` 0 to 1.0 ns after its ``clk`` edge, and the SDC gives that window at every corner as a source latency at its middle with half its width as uncertainty between the two clocks, which times every crossing at both ends of the window.
     - Timing in both modes at both corners; bench run ``offset`` at both ends of the window.
   * - 7
     - The outline was sized from too little cell area. Scan flops alone take 0.27 mm², and tie cells for the macros' tied pins add more, which put the planned outline at 59.7%.
     - medium
     - Starting utilization is defined on the scanned netlist after tie insertion and before repair. Macro and pin positions are derived from the outline by script.
     - First synthesis and the utilization report of the floorplan stage (runs/).
   * - 8
     - On the rotated ``u_ibuf`` (R90) and ``u_plane`` (R270) the Metal4 supply stripes run parallel to Metal5, so Metal5 straps make no crossings and the supplies stay open.
     - medium
     - On the rotated macros the stripes join the TopMetal1 straps directly through Via4 and TopVia1 on Metal5 pads.
     - Grid check and IR drop in the sign-off run; unconnected-supply check in CI.
   * - 9
     - The fold latency table left out the two cycles in which B waits for the plane read.
     - low
     - The table counts them.
     - Report-beat cycle check in every bench run.
   * - 10
     - A block share of the IR budget below 3% was asked for, since chip and block drops add.
     - medium
     - None. The requirements give 3% per rail as this block's own target, measured from its TopMetal1 pins with feed points at the assumed TopMetal2 crossings. The integration notes say so.
     - IR drop in the sign-off run.

The review also worked through the 18-frame schedule, the zero-Doppler hazard (worst bitrev8(j) − j of 225, 11 cycles of margin), the next user's writes against the last reads, one plane access a cycle, the code banks' free windows, the sorter insert from the registered list, the SRAM read paths and the pin gaps, and found them to hold.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 11
     - ``rst_n`` falls just before a ``clk`` edge while a host write to a code bank waits. The engine's read flops clear at once, the arbiter outputs change inside the setup window of the bank's input registers, which are not yet in reset, and a host word lands at the engine's address.
     - high
     - Every functional flop, not only the boundary flops, takes the synchronized reset, which asserts at a clock edge. No flop clears between edges, and the reset arcs are timed as recovery and removal from the synchronizer.
     - Bench runs ``core_reset`` and ``reg_reset``; recovery and removal slack in the sign-off timing.
   * - 12
     - A core reset alone held the code window off only after the register domain had seen it, and an access already accepted and waiting up to 4,096 cycles for its bank was erased, so the host waited for a response that never came.
     - high
     - The code banks and their arbiter are reset by the register domain, and their pin registers only when both domains are in reset. A core reset alone therefore neither blocks nor drops a code access.
     - Bench run ``core_reset`` (code accesses during and right after a core reset).
   * - 13
     - With all bit masks tied high, a write of 0x00000789 with strobes 0011 over 0x01230456 stored 0x00000789, and strobes 0000 still overwrote the word.
     - medium
     - The code banks' bit masks follow the write strobes byte by byte.
     - Bench run ``codes`` (strobes 0011 and 0000, read back).
   * - 14
     - The channelizer resumes at beat 100 of user 2 after a core reset, the engine takes it as beat 0 of user 0, and an early ``s_axis_tlast`` arrives with half B incomplete. The plan gave no rule for the slot, the user number or the report.
     - medium
     - The specification settles it. After ``rst_n`` the channelizer restarts at user 0, beat 0. A snapshot ends at its ``s_axis_tlast`` or at beat 255. Missing beats are filled with zeros, extra beats are discarded up to the next ``s_axis_tlast``, the report carries an error bit, and the user number advances once per snapshot. The model follows the same rules.
     - Case ``length`` in tests/cases, bench run ``length``.
   * - 15
     - Equal magnitudes had no defined rank, last entry or hypothesis, and ties are common at noise level.
     - medium
     - The specification settles it. The earlier candidate in hardware order wins a tie for rank and for the last entry, and the fold takes A+B when the magnitudes are equal. The model follows the same rules.
     - Case ``ties`` in tests/cases, run in bench run ``clip``.

Findings on the release 1.2 ECO
-------------------------------

The batch-number change (``eco/batch_number.patch`` at commit c2cd291) and the ECO stage that carries it into the routed database of release 1.1 were reviewed before the first ECO run, against the interface specification and the frozen database. The review ran the stage in copies of its own and read the release database and its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The stage stops after the first legalization and writes no database. The tap buffers are made after the first places are set, and the report of each new cell's distance from its first place looks them up in that table. A dry run that stops before placement cannot show it.
     - high
     - The distance is reported only for cells that have a first place.
     - The full ECO run r13.
   * - E2
     - Hold repair reaches paths of the release. The stage repaired hold with a 0.03 ns margin over the whole design, but the flow times ``scan_en`` in ``func`` and reads +0.015 ns on the release at ``u_regs.rdata_q[16]/SCE``. The repair put two delay cells on ``scan_en`` paths into ``u_regs``, and the flow's setup at ``u_regs.rdata_q[23]/SCE`` fell from +0.871 to +0.042 ns.
     - medium
     - The stage repairs nothing. It reports the new paths and stops if one misses the setup or hold margin as placed, leaving out ``SCE`` pins, which sign-off holds in both modes.
     - ECO run r13: no cell outside the new logic, and its log line on the new paths.
   * - E3
     - The ECO's configuration cannot pass ``frozen``. Placement and the clock tree are kept with nothing excepted, but the ECO removes the six tie cells that drove ``m_axis_tdata[47:42]`` and adds six flops and a leaf buffer to the tree.
     - high
     - Those cells are listed under ``except``, with the reason.
     - The ECO's sign-off, check ``frozen``.
   * - E4
     - The RTL change alone fails the bench. With the release's model, cases and bench, run ``workload`` reads batch 1 at user 4, rank 0, where the case expects 0.
     - high
     - The patch carries the model, the regenerated cases and the bench with the RTL.
     - The 12 bench runs of the ECO's configuration, the gate-level latency run with the patched bench.
   * - E5
     - The integration notes say that bits 47:42 of ``m_axis_tdata`` are tie-driven with no timing arc, and the README says that no clock buffer follows the tree, which the ECO's leaf buffer changes.
     - low
     - Both documents describe release 1.2.
     - The view checks on the ECO's views.

The review worked these cases through and found them sound. USER_COUNT changes one edge after a report's last beat and the next report is copied one edge later at the earliest, so every beat of user u carries bits 7:2 of u, at a core reset, at user 255 to 256 and at 65,535 to 65,536 (65,536 is a multiple of 256), with the report stream held off, and for a report dropped by a reset. A unit run checked 673,434 beats over 65,836 reports without a mismatch. While ``m_axis_tvalid`` is low, bits 47:42 keep the last batch where release 1.1 showed zero, and the specification gives no value to a beat that is not valid. The enable tree of the beat register has 7 free loads for 11 new pins, so one tap buffer is needed. The user count nets have room (4 loads, 0.16 ns at the slow corner). The four clock leaves next to the report ports hold 8 registers each, and hanging the flops on leaves farther off stretched three leaves to 256 µm and took the worst hold from +0.056 to +0.047 ns, so the stage hangs a new leaf buffer on the parent net of a nearby leaf instead. The new flops join the scan chain of ``u_report.tdata_q[49]``, on ``clk``, away from any synchronizer, and that chain grows from 387 to 393 flops against the limit of 500. New functional paths hold by at least +0.267 ns at the fast corner, and the new scan links by at least +0.073 ns in shift.

Findings on the release 2.0 power plan
--------------------------------------

The power plan (specification, sections The transform, Memories and Clock gating) was reviewed before its RTL was written, with the specification, the interface specification, the cause table of run r15 and release 1.2's routed database to hand. The review recomputed the saving of each change from that database and its workload activity.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A ring entry's gate cannot drive its 24 flops. Their clock pins and wire load the gate's output with about 90 fF, where the gate's rise slew is about 0.37 ns at the typical corner against the limit of 0.15 ns, and 24 loads break the fanout limit of 8. The first placed run of the rings showed it: the flow's tree step gave those nets only buffers beside the gate, with leaf nets up to 504 µm and 201 ps of clock-pin slew at the typical corner.
     - medium
     - The tree step gives every gate behind a gate a tree of its own from the gate (specification, Clock gating).
     - The placed runs of r16 (leaf nets at most 166 µm, 50 ps), the clock-tree slew check and sign-off's ``clocks`` on the release run.
   * - P2
     - The plan's wording implies that the rings' 13.7 mW falls close to zero. An entry that is not clocked still takes 1.5 to 2.8 µW, because the input word reaches every entry's D pin, and a read tree of 2:1 multiplexers toggles its select lines in every cycle, about 1.4 mW. The review put the rings' saving at 7.9 mW.
     - medium
     - Each change has an expected and a measured saving in the record (``runs/r16-power-changes.rst``). The read is an AND-OR of the one-hot select, which toggles two select lines a cycle.
     - The placed runs of r16, one for each change.
   * - P3
     - Gates on the pin registers of ``u_dl128`` and ``u_dl64`` save nothing, since both macros are read and written in every datapath cycle (duty 0.778, equal to the datapath clock's), and they would add a gate in front of DIN pins that need 1.03 ns of hold at the slow corner.
     - low
     - Those two wrappers have no gates.
     - The SRAM unit bench (both forms of the two-port 256-word wrapper).

The review worked these cases through and found them sound. A ring of D words gives the input of D cycles before from every reset (counted edge by edge for D = 4), and it reads and overwrites an entry at one edge. The rings are pure delays cleared by the core reset, so a reset in the middle of a transform needs no alignment with the stage counters or the forward/inverse select, and while the datapath gate is closed the pointer stops with the rest of the FFT. A gate's clock pin comes before the registers that launch its enable, by the gate and a buffer, so enable setup has over 7 ns and hold gains the same. Scan shift opens every gate, the cascade included. No change adds a cycle to the 27 of the 28-cycle budget. The ring gates sit under the datapath gate and leave idle power alone. The DOUT register gated to the edge after a read holds what the release 1.2 register held in every cycle that a consumer reads, since the macro model changes DOUT only on a read. Slow- and fast-corner timing of the new logic, and the area and IR drop of the added cells, were left to the runs.

Findings on the fold stage gates
--------------------------------

The fold stage gates were added to the plan after the first three power changes had been measured, and were reviewed before their RTL with the specification, the interface specification and the cause table of run r15 to hand.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F1
     - With a gate on the last fold stage, the candidate that the sorter compares with every list entry and shifts in one cycle launches from that gate's own tree, one gate and one or two buffers later than the peak list's clock, and the insert path loses that delay in setup. Unmeasured, since no slack of the new netlist existed.
     - medium
     - The last stage stays on the fold clock, which gives up about 0.1 mW.
     - The stage-slack table of run r18 (``u_sorter`` stage positive).
   * - F2
     - The plan's first wording, "loads at an edge where the valid flag takes 1", can be read as a rising-edge detect. In IB(0), 256 valid words arrive back to back, so stage 1 would load position 0 only, and the sorter would take 256 copies of lag 0.
     - low
     - The specification gives each stage's enable as the next value of its valid flag (the previous stage's flag, or the FFT's valid output in half B for stage 1).
     - The bench's 12 runs, which check every beat against the model. Each of the 32 reports of ``workload`` holds 5 to 8 different lags, where that reading would give lag 0 only.

The review worked these cases through and found them sound. The sorter inserts only valid candidates, so words held in IA frames are never inserted, and the last flag stays on the fold clock, so the last candidate of a user and the list copy after it are unchanged. A synchronized reset opens every stage gate, which clears each stage in the first cycle of reset and again at its release. At every edge where a valid word enters a stage, the gate's latch has already passed an enable of 1, also at the first edge after the fold gate reopens. Back-to-back IB words load each stage at 256 consecutive edges, and nothing loads between the last IB of a user and the next user's forward frames. Scan shift opens every stage gate. No register or multiplexer is added, so the 28-cycle budget keeps its 27 cycles. The review did not read the RTL, so it did not check that the plane's write data, address and read address come from the FFT's outputs rather than from stage 1; they do (``rtl/acq_fold.sv``, instance ``u_plane``). Its saving estimate of 1.8 to 2.1 mW was not reached: the placed run measured 0.73 mW, because the stage gates' trees raised the clock network's power (``runs/r16-power-changes.rst``).

Findings on the 135 MHz plan
----------------------------

The 135 MHz grade (specification, section Speed grades) was reviewed against the specification, the interface specification, the routed block of release 2.0 with its sign-off parasitics and 120 MHz reports, and the timing and cause tables of run r19 at 7.407 ns, and every figure below was measured again on that database with OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Of the 56 arithmetic misses at 7.407 ns, only the 20 at product registers (twiddle and code products, fold squares) contain a multiplier that Booth encoding can shorten. The worst of them is −0.336 ns at ``u_code_mult.product_ri_s2[23]`` (11 XOR levels, then a carry of 26 nand2 stages). The 19 butterfly endpoints (``u_fft.u_dl64.wr_data_s1`` from ``u_bf1`` at −0.325 ns, ``u_bf6`` and ``u_bf8``) and the 17 sum endpoints (``u_tw1.re_s2``, ``u_tw2.im_s2`` and ``u_code_mult.re_s3``, worst −0.093 ns apart from S2) each add two operands and then round and saturate. On the worst butterfly path of 42 cells the sum takes 1.7 ns, and a second ripple of 22 cells (a21oi, nand2, inv), where ``half()`` rounds and saturates, takes 2.9 ns. A carry-save tree of two operands is the same adder, so the change has nothing to shorten on these paths. The other butterfly stages are only just positive (``u_fft.u_dl1`` +0.034 ns, ``u_bf4`` +0.116 ns, ``u_dl4`` +0.121 ns), although the plan says that every other unit had 0.1 ns to spare.
     - high
     - Synthesis now maps against the 7.407 ns period as well as building Booth multipliers and carry-save trees (``flow/settings.tcl``). With both and the other flow changes, the butterfly and sum stages came out within 0.05 ns of zero after the clock tree (run r20) and positive once routed, so no register was added.
     - Runs r20 (every change at the clock-tree step) and the stage-slack table at 7.407 ns of the release run.
   * - S2
     - The worst miss is not arithmetic. ``u_fft.u_tw1.im_s2[0]`` (−0.472 ns, which is also release 2.0's worst path at 120 MHz) has 46 cells, and 34 of them are a run of single-load sg13g2_buf_1 cells (``rebuffer16792`` to ``rebuffer16577``) within 39 × 38 µm that adds 4.14 ns at the slow corner. Hold through the run is +2.23 ns at the fast corner, and the run serves no hold need. ``u_tw2.product_ii_s1[10]`` (−0.284 ns) carries a run of 23 (2.59 ns, with hold at +1.62 ns). The release has eight such runs, all placed by timing repair, and each lies on a path below +0.18 ns at 7.407 ns. The plan attributes these paths to array multipliers, and a new netlist does not stop the repair from building runs again.
     - high
     - Every setup repair before routing is followed by the removal of each rebuffer that drives only another rebuffer (``remove_rebuffer_chains`` in ``flow/common.tcl``), at placement and after the tree with a second repair that adds no buffers, and at the start of detailed routing for the chains of the global-route repair. The first run at 7.407 ns without it had a chain of 24 on a twiddle product (−0.61 ns).
     - Run r20 (chains removed at each step, worst path after the tree −0.05 ns) and sign-off setup at 7.407 ns.
   * - S3
     - The seven ring-write misses of ``u_fft.u_dl16`` (−0.086 ns) and 99 more endpoints within 0.3 ns all pass through one delay cell, ``hold15983`` (0.68 ns at the slow corner), on ``u_fft.u_bf3.out_re[5]``. The cell pads the short fill path into the ring entries, which are clocked one gate and its tree later (1.333 ns against 0.954 ns at the fast corner). Hold through it is +0.339 ns at the fast corner and would be about +0.08 ns without the cell's 0.261 ns. This is the ``m_axis_tready`` case on an internal net. However, the plan's rule covers only input ports, and the plan credits the fix to the Booth change, which does not touch a butterfly.
     - medium
     - None of its own. The rebuilt tree and netlist placed no hold cell on a ring-write path below 0.1 ns (run r21). If one comes back, the guard of the ``m_axis_tready`` fix can be widened to internal nets, as the finding proposes.
     - The stage-slack rows of the four ring delays at 7.407 ns, and fast-corner hold in sign-off (run r21).
   * - S4
     - At 7.407 ns the reads of the 512-word macros pass only because each macro's clock pin leads its DOUT registers. ``u_stream.u_ibuf`` has +0.808 ns with a lead of 1.158 ns, ``u_code_mult.u_sbuf`` has +0.817 ns with 1.073 ns, and ``u_code_banks.u_code0`` has +0.788 ns with 0.874 ns. With the 5% derate, clock-to-DOUT is 7.00, 6.93 and 6.74 ns, and at equal clock arrival these reads would miss by 0.35, 0.26 and 0.09 ns. The plan rebuilds the tree but names only hold as needing a new check. Note also that DOUT of ``u_ibuf`` reaches its flop through a buffer (``wire13630``, 0.23 ns).
     - medium
     - None in the tree step. The SRAM clock pins keep their own early paths, as before, and every DOUT register has a row of its own in the stage-slack table, which must stay positive at 7.407 ns.
     - The ``s3`` rows of the stage-slack table at 7.407 ns (runs r21 and the release run).
   * - S5
     - Power has 0.38 mW of margin at 120 MHz. Release 2.0 has 47.606 mW dynamic and 0.011 mW leakage, which scales to 53.57 mW at 135 MHz. The 54 mW budget is therefore the same energy per cycle, and whatever meets 48 mW at 120 MHz meets both budgets. The plan counts 1 mW of saving from the Booth netlist without a measurement, and it does not say what the netlist is 10% smaller than. The multiplier cones hold 20,074 cells, 202,000 µm² and 6.0 mW, and the saving would be a sixth of their power. The plan counts no cost for timing repair at a period 11% shorter, the enable buffers or hold repair at the loads. Release 2.0 already carries 1,160 hold cells (0.34 mW) and 560 repair buffers (0.20 mW). Glitch power in the Booth encoders will not appear in the measured figure, because sign-off takes its activity from a simulation without cell delays.
     - medium
     - The power of each change was estimated on the placed database at 120 MHz before routing (``make power-placed``): release 2.0's netlist 47.74 mW (run r16), the Booth and carry-save netlist 46.59 mW, and the final flow 46.86 mW (run r20). The 135 MHz power check runs the workload at 7.407 ns (``[power] workload`` of ``pagosa_acq-135``).
     - Run r20, and sign-off ``power`` in both configurations (runs r21 and the release run).
   * - S6
     - The plan's account of ``m_axis_tready`` holds. The delay cell ``hold15988`` (0.61 ns at the slow corner, 0.23 ns at the fast corner) sits on the port's own net. Fast-corner hold at ``u_report.sent_q`` and ``tvalid_q`` is +0.327 ns with the cell, +0.13 ns with a buf_1 in its place and about +0.10 ns with no cell. Setup at 7.407 ns is +0.08 ns with the buf_1 and about 0.1 ns more with no cell. Behind the cell, the enable for 54 loads passes through three sg13g2_buf_1 cells in series (``place10311``, ``place10310`` and ``place10309``), which take 1.06 ns with up to 0.36 ns of slew. The ``tdata_q`` clocks arrive 0.26 ns before the reference register of the port budget. If the rebuilt tree moves either by 0.2 ns, the miss comes back.
     - low
     - The hold guard of the tree step keeps delay cells off the port's nets, and timing repair at 7.407 ns sizes the enable tree.
     - Sign-off at 7.407 ns with fast-corner hold at ``u_report.sent_q`` and ``tvalid_q`` (run r21).

The review worked these cases through and found them sound. The synthesis change only remaps the products and the sums inside them. The product registers (``*_s1`` in the twiddle stages, ``*_s2`` in the code multiply and ``*_sq_s5`` in the fold) remain the boundary, and rounding and saturation remain in the next stage. Bit-exactness therefore depends only on the netlist being equivalent to the RTL, which sign-off's ``equiv`` check and the bench's ``clip`` case cover. No register moves, so the latency stays at 27 of the 28 cycles, the zero-Doppler hazard keeps its 11 cycles, a user takes 4,608 cycles and a batch 18,863 cycles (34.13 µs against 38.40 µs a user, 12.5% more users each second). The periods of 7.407 and 14.814 ns are 0.4 and 0.8 ps shorter than 135 and 67.5 MHz, which is on the safe side, and the 40% budgets come to 2.963 ns. On the AXI4-Lite interface at 14.814 ns, the inputs have +4.22 ns and the outputs +5.91 ns. The crossings have +0.95 ns from ``clk`` (``u_stream.short_count_q[1]`` to ``u_regs.rdata_q[1]``) and +1.06 ns from ``s_axil_aclk`` (the write gate enable of ``u_code1``), against +1.87 and +1.99 ns at 120 MHz. Both ends of the 1.0 ns window are covered by the source latency and the uncertainty between the clocks, and hold across the crossings is +0.16 ns at the fast corner at either period. All 84 clock gates meet their enable setup at 7.407 ns, with the worst at +0.385 ns (``u_stream.u_ibuf.u_cg_write``). That path runs from the core reset synchronizer through the delay cell ``hold15876``, which removal needs (+0.30 ns at the fast corner). Gate hold is at least +0.183 ns, and the worst enable slew is 0.84 ns (``u_stream.u_ibuf.u_cg_read``, 681 µm from its driver). The ring reads through the AND-OR have +1.778 ns (``u_dl32``), the pointers at least +4.05 ns, and entry hold is at least +0.086 ns at the fast corner. SRAM pin setup is at least +4.41 ns, pin hold at least +0.069 ns (``u_dl64`` DIN) and clock pulse width +3.26 ns. Hold at the fast corner is +0.056 ns on the release, with 92 endpoints under 0.1 ns, and none of it depends on the period. Judging hold again on the new tree, as the plan says, is enough. ``s_axis_tvalid`` has +0.485 ns at 7.407 ns, with no delay cell and +0.326 ns of hold, outputs have at least +1.98 ns, the ``rst_n`` bound +0.594 ns and port skew is 0.342 ns. With ``scan_en`` free, the flow's miss at 7.407 ns is −0.25 ns at the SCE pin of ``u_stream.u_ibuf.u_cg_dout``. It comes from the gate's early clock rather than from the tree (1.9 ns from the port), and sign-off holds ``scan_en`` constant in both modes, so the two-period budget changes no signed-off path. Static IR drop scales from 0.083% to about 0.093%.

Some items could not be checked here. The first placed run at 7.407 ns that the plan quotes (−0.26 ns on gate enables, 2.5 ns of slew) is not in the database, and on the release the worst enable slew is 0.84 ns. The area, power and equivalence of the Booth netlist and the claimed gain of 0.4 to 0.6 ns were not checked, since that netlist was not available. The SRAM Liberty views give no minimum period (only a 0.4 ns minimum pulse width), and nothing here checks the macros' cycle time at 7.407 ns. Glitch power, electromigration at the currents of 135 MHz and whether the bench can run at 7.407 ns were not checked either.

Findings on the spare-cell plan
-------------------------------

The spare-cell plan of release 3.1 (specification, section Spare cells, in the form of commit a0062d7) was reviewed with only the specification, the plan's 41 group sites on release 3.0's global placement and release 3.0's routed database with its sign-off parasitics. Three fixes were worked through it, each to be made later from spares and metal alone, and none was built. Spare cells were created at the group centres in a scratch timing session at 7.407 ns, with each new or longer net given the wire load of its Manhattan length, so the slacks after each fix are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 26 12

   * - Fix
     - Spares (plan of a0062d7)
     - Distance
     - Timing at 7.407 ns, estimated
     - Verdict
   * - sticky STATUS bit 4, ``REPORT_STALL``, set by ``m_axis_tvalid`` high and ``m_axis_tready`` low and read through the AXI4-Lite read word
     - flop, and2 and or2 of the group nearest the report registers, a21oi and inverter of the group beside ``u_regs``
     - 153 to 175 µm to the report registers, 41 to 209 µm on the read side
     - the tightest input path (``m_axis_tready`` to ``u_report.tdata_q[6]``) from +0.281 to −0.016 ns with a tap on the tready net, read data bit 4 from +2.387 to +1.789 ns, hold at the read register +0.230 ns
     - passes only with a tap on the input pin itself (finding P1)
   * - one gate in the rounding of ``u_fft.u_bf3`` (``out_re[0]``)
     - xor2 of the group over the third butterfly
     - 162 to 183 µm
     - +4.358 to +2.959 ns, hold +0.359 ns
     - passes
   * - one state decode of ``u_sequencer`` (``frame_q == 17`` in ``user_done``, with a second condition)
     - and2 of the group beside the sequencer
     - 34 to 46 µm
     - +2.326 to +1.998 ns, hold +0.482 ns
     - passes

For the status bit the netlist already holds the decode of the STATUS address, but every input of the bit-4 read mux is in use, so the new term takes two spare gates ahead of the read path's three hold delay cells. The spare flop is already on a leaf of the free ``clk`` branch, on the core reset tree and on a scan chain, so the fix keeps all three and moves only its D and its Q loads. Its loop through the or2 has 6.0 ns of setup. The flop on ``s_axil_aclk`` cannot serve, because it samples every second ``clk`` edge and takes the register reset, not ``rst_n``. The crossing into ``s_axil_aclk`` is timed like the other status bits, with the 0.75 and 0.55 ns of uncertainty between the clocks. Routing use in 20 µm bins stays under 0.21 of the tracks on every route of the three fixes, against a median of 0.14 over the logic area.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - Every net derived from ``m_axis_tready`` lies 141 to 175 µm from the nearest group. Tapping the existing tready net with that group's and2 adds about 36 fF and takes the block's tightest input path (``m_axis_tready`` to ``u_report.tdata_q[6]``) from +0.281 to −0.016 ns at the slow corner. A tap on the input pin itself keeps +0.173 ns but adds a second load to the pin, which changes the hand-off Liberty. The group that the plan puts beside the report ports is 229 µm from ``u_report.tvalid_q``.
     - medium
     - A group with a flop on ``clk`` now stands at the middle of the ``m_axis_tready`` input buffer and its loads (``spare_anchors`` in ``flow/settings.tcl``). Run r24 had put it at the middle of the 101 report port registers, which left it 136 to 175 µm from the tready logic.
     - Runs r24 and r25. In r25 the group's and2 stands 29 µm from the tready nand and 16 µm from ``u_report.tvalid_q``. With r25's sign-off parasitics at 7.407 ns and that and2 tapping the tready nand's output and ``tvalid_q``, the tightest input path goes from +0.378 to +0.320 ns, and the spare flop's D has +1.516 ns of setup and +0.147 ns of hold (``scripts/runs/stall_tap.tcl``, wire loads estimated from the Manhattan lengths).
   * - P2
     - No spare kind is a delay cell, while each path from ``clk`` into ``u_regs.rdata_q`` carries three sg13g2_dlygate4sd3_1 cells against 0.55 ns of hold uncertainty, with +0.204 ns of hold left. A fix term that enters after them would miss hold by about 0.29 ns, with no spare to mend it.
     - medium
     - Every group now carries one sg13g2_dlygate4sd3_1.
     - Run r24 and the spare inventory of the release run r26 (``runs/spares.tsv``).
   * - P3
     - The scan pin pocket is a placement blockage at global placement, so its tile gets no group. The routed block has 28 logic cells there, the scan and test pin buffers, and 27 of them lie beyond 210 µm of every group, up to 464 µm. The plan's check looks only at registers and channel points.
     - low
     - None. The pocket is a fence for those buffers, surrounded by the halos of ``u_ibuf`` and ``u_dl128``, so a group placed there would sit inside the fence or more than 100 µm from the tile, and a fix of the test pin buffering is not one that spare logic serves. The plan now names the pocket as left out.
     - The reach check, which counts the pocket's fence as a blockage, as it does the macros' halos (runs r25 and r26).
   * - P4
     - The groups under ``u_sbuf`` took a flop on ``s_axil_aclk`` only because the register reset synchronizer lies within 210 µm of them, not the host side of the code banks, whose logic is on ``clk``. The group in the north-east corner alone reaches 92 of the 94 registers on ``s_axil_aclk``.
     - low
     - A group now takes a flop on ``s_axil_aclk`` only with eight or more such registers in reach, which leaves the north-east group alone, and the plan's reason was corrected.
     - Run r24.
   * - P5
     - Sign-off's own power report gives 5.83 to 5.92 µW at 135 MHz for a quiet flop on the free branch of ``clk``, against the plan's 5 µW, and the plan states no total for its 44 flops.
     - low
     - The placed estimate of run r23 showed the whole cost, tree included, at 0.92 mW at 120 MHz, so the flops now sit in half the groups, and the plan gives the measured totals.
     - Runs r23 and r24 (placed estimates), and sign-off power of run r25 split by unit (``runs/r25-power-by-unit.txt``).
   * - P6
     - The spare area is 9,043 µm² in the plan and 9,012 µm² from the LEF widths.
     - low
     - The figures now come from the run's own database, where the area is the sum of the spare cells' LEF sizes.
     - Runs r25 and r26 (8,484 µm² in the floorplan check).

Findings on the release 3.2 change
----------------------------------

The plan of release 3.2 (specification, section Release 3.2: REPORT_STALL from spares, as first written) was reviewed before the first run of the ECO stage, with only the specification, the interface specification and release 3.1's routed database with its netlists and the flow's extracted parasitics, and without the RTL or the scripts. The review traced the named nets back to registers and ports with the cells' Liberty functions, found that the decode net is exactly address 2 with ``code_access`` low, that the flop's reset comes from ``u_rst_core``, and that STATUS[4] reads as the interface specification says for every held address and every state of the read path. It timed the change in OpenSTA with the new branches added to the parasitics at their Manhattan lengths, at 7.407 ns.

.. list-table::
   :header-rows: 1

   * - Path, estimated
     - Release 3.1
     - Release 3.2
   * - setup from ``m_axis_tready`` (slow)
     - +0.357 ns
     - +0.311 ns
   * - setup at the spare flop's D (slow)
     -
     - +1.48 ns
   * - setup at ``u_regs.rdata_q[4]`` (slow)
     - +2.40 ns
     - +1.86 ns
   * - hold at the spare flop's D (fast)
     -
     - +0.148 ns
   * - hold at ``u_regs.rdata_q[4]`` (fast)
     - +0.193 ns
     - +0.210 ns

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The spare gates, the ties and the tie nets are dont_touch in the database, so the first edit stops: disconnecting ``spare_g00_and2/A`` gives ODB-0370, and with the instance flag cleared ODB-0372 follows on ``spare_g00_tielo_1_net``.
     - high
     - The stage clears dont_touch on the five spares and on every net that loses a pin before it moves the pin, and sets it again on the used gates afterwards (``eco/connect.tcl``).
     - Run r27, and ``frozen`` in both ECO configurations.
   * - R2
     - The plan gave no method for keeping the old wires of the four nets that gain pins. ``net16233`` has 16.4 µm of Metal4 and 3 Via3, and ``net12487`` 153.4 µm of Metal4 and 5 Via3. The usual ECO round routes every touched net whole, and the router also moves neighbours, so Metal4 and Via3 would change and the rerouted count would pass 20.
     - high
     - The stage routes in a scratch session from the DEF in which every other net is a special net holding its wires. A touched net whose wire reaches Metal4 keeps it, held under a name of its own, and only a branch from its old pin nearest to the new ones is routed (``eco/held_def.py``). The layer-by-layer comparison of the GDS files fails on any change above Metal3.
     - Run r27 (routing trials and the first stage run), ``frozen`` layers and nets_rerouted, and ``eco-masks``.
   * - R3
     - "Metal4, Metal5, TopMetal1 and their vias" are six layers, while the plan spoke of five. If Via3 were left out, a via dropped onto the Metal4 of a branched net would go unchecked.
     - low
     - ``[frozen]`` ``layers`` names the six held layers, Via3 to TopMetal1, and ``eco-masks`` compares every layer of the GDS.
     - ``frozen`` in run r28.
   * - R4
     - The plan gave the connections in the layout's names, and ``hold19252``, ``net12487``, ``net16233`` and the clock leaf do not occur in the synthesized netlist, which has no scan flops, so the reference netlist for ``equiv`` could not be built from it literally.
     - medium
     - ``eco/netlist.py`` finds the same points in the synthesized netlist by function (``m_axis_tvalid``, ``_24588_``, ``_27561_``, ``_27605_`` into ``_64776_/A``) and adds a ``sg13g2_dfrbpq_1`` on ``clk`` and ``core_rst_n``.
     - ``equiv`` in runs r27 and r28.
   * - R5
     - ``place15237/X`` (sg13g2_buf_16 on the core reset tree, ahead of the spare flop's reset) drives 11 loads against the Liberty default fanout limit of 8, in release 3.1 and in the change alike.
     - medium
     - None needed. Three of the 11 loads are sg13g2_antennanp diodes, which sign-off counts as capacitance and not as fanout, so the net has 8 loads against the limit of 8, and ``electrical`` passed on release 3.1 (run r26) and on the change. The static timer's own fanout report still lists the pin.
     - ``electrical`` in run r28.
   * - R6
     - A bench that only drives the handshake and reads STATUS lets a mutant survive that ORs the flop into bit 4 of every register read, which is what the a21oi's A2 left on its tie would do.
     - medium
     - The stall bench reads ID, CTRL, both length counters, USER_COUNT and an unmapped address after the stall and after clean reports. The mutant list gained that case, which the bench catches in its ``first`` run (CTRL reads 0x11). Register reset alone and core reset alone are each applied after a stall, and the read at the stall edge is placed at both phases of ``s_axil_aclk``.
     - ``make eco-mutants`` (20 of 20 caught), CI.

Findings on the release 4.0 plan
--------------------------------

The plan of release 4.0 (specification, section Release 4.0: area recovery and a new outline, with the sections Floorplan, Spare cells, Speed grades, Scan and Power grid) was reviewed while the trial builds on the new outlines were still being placed, without the RTL or the flow scripts. The review read release 3.1's floorplan, placed and routed databases, the placed trials of run r31 on release 3.1's outline (shared ties without upsizing, and with ``&nf`` as well) and the floorplans of both trials on their new outlines, with OpenROAD's odb Tcl and Python. It recomputed the outline from the sizing rule, the densities of the named regions, the tie nets, the spare ties, the pin windows and the cell counts. The placed slack and areas of the step table agree with the trial reports (−0.41 ns for both taken steps, 527,005 and 515,585 µm² at the floorplan, 583,876 and 588,898 µm² placed with the spares). The pin windows pass: the 108 AXI4-Lite pins (Metal2, 0.4 × 0.8 µm) stand at least 1.44 µm apart, three Metal2 tracks, and the stream and report pins (Metal3, track pitch 0.42 µm) at least 3.36 and 4.2 µm apart. The utilization band holds with 55.97% and 55.81% at the start and about 0.39 points more with the spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Recomputed
   * - die for 515,585 µm² at the start
     - 1,820.16 × 1,213.38 µm
     - the same (trial floorplan, 319 rows)
   * - die for 527,005 µm²
     - 1,825.92 × 1,217.16 µm
     - the same (trial floorplan, 320 rows)
   * - largest start that keeps 319 rows
     - 519,774 µm²
     - 519,835 µm²
   * - die step of one row
     - about 6,900 µm²
     - 13,891 µm² (about 7,700 µm² of start area)
   * - die for 538,048 and 530,059 µm²
     - 2,249,762 and 2,235,785 µm²
     - 2,250,350 and 2,236,371 µm²
   * - north-east corridor, placed and routed (release 3.1)
     - 57.2% routed
     - 46.9% placed (51,489 µm²), 57.2% routed (62,762 µm²)
   * - macro tie nets after placement (run r31, shared ties)
     - at most about 20 µm
     - 173 nets, median 83 µm, longest 602.5 µm, 29.1 mm in all

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - A1
     - The corridor test cannot fire. In release 3.1 the north-east corridor grew from 51,489 µm² placed (46.9%) to 62,762 µm² routed (57.2%), 22% more from the tree, hold cells and repair. On the new corridor (171.8 × 492.2 µm) release 3.1's placed cells give 60.9% and the r31 trials 58.4% and 59.0%, all under the 65% trigger, while the same cells reach 74.2% routed. Once triggered, the fallback adds 20 × 171.8 = 3,436 µm², which takes 74.2% only to 71.3%.
     - high
     - The north row's channels are 20 µm (no signal crosses that row), which moves ``u_code1`` 40 µm west, and the corridor is 222.8 × 499.8 µm on release 4.0's outline, more than release 3.1's 211.6 × 518.7 µm. The ``plane_lift`` fallback and its trigger are dropped.
     - Floorplan check (channels); the corridor is 61.1% dense routed in run r34 (release 3.1: 57.2%)
   * - A2
     - By the plan's own figures the mapper step breaks the power targets. At 120 MHz 47.58 + 0.43 = 48.01 mW against 48.0 mW, and at 135 MHz 0.43 × 135/120 = 0.48 mW on a margin of 0.48 mW. Without the mapper the die is 2,222,437 µm², above the goal, so the die goal and the power targets now depend on a saving of a few µW that the plan does not identify. The comparison at the clock-tree stage sets apart two outlines whose difference is smaller than the spread between placements.
     - medium
     - The mapper step was taken through a full pass (run r33) and dropped, and so was ABC without upsizing (run r32, 48.26 and 54.29 mW). The die goal stays open in ``signoff/pending`` with release 4.0's figure.
     - Runs r31 to r33, and sign-off power at both grades in runs r37 and r38
   * - A3
     - Shared tie nets are neither short nor at their pins. In the placed trial with shared ties every one of the 173 macro tie nets is longer than 20 µm, 74 exceed 100 µm and 47 exceed 200 µm. Net ``_31751_`` holds ``u_ibuf``'s A_BM and B_BM bits 16 to 18 with A_DLY and B_DLY, whose pins span 145 µm of the edge, and its tie stands at (452.2, 258.3), 228 µm east of the pin edge, for 602.5 µm. The 29.1 mm of tie wire runs out of the halos through the channels beside the macros. The capacitance stays under the 0.3 pF limit and the tie output carries diffusion (0.39 µm²), so fanout, capacitance and antenna rules hold.
     - medium
     - A run takes at most 8 pins within 40 µm (``macro_tie_span``), and placement puts each macro tie just outside the halo beside the middle of its pins, in place of ``repair_tie_fanout``. The plan's figure is corrected.
     - Run r34: 197 macro tie nets, half-perimeter median 71.8 µm and longest 88.0 µm, 13.9 mm in all (release 3.1: 1,320 nets, 62.9 mm); global route without overflow
   * - A4
     - With eight loads a tie, no group keeps a free constant 0. In the placed trial every one of the 84 spare tie-low cells drives 8 loads and 42 of the tie-high cells drive 8, so a fix that needs a 0 from its group puts a ninth load on a tie. In release 3.1 every tie-low drove 7. The section Spare cells still gives seven inputs a tie.
     - low
     - Ties keep at most seven inputs, and only a group with flops on both clocks, which has 29, puts an eighth on one tie (``flow/spares.tcl``). Every other group keeps a free constant. Run r36 took the second inverter out of every group so that no tie needs an eighth, but its placement missed the power goals, so the rule stays.
     - Run r34: one tie of 172 with eight loads, the rest at most seven; ``electrical`` passes
   * - A5
     - The outline arithmetic is partly wrong. The flow's rule (height from rows, die width 1.5 times die height rounded up to sites) reproduces both trial dies and the frozen die, and by it one row moves the die by 13,891 µm², not about 6,900 µm². The largest start that keeps 319 rows is 519,835 µm², so 519,774 µm² is 61 µm² conservative. The dies of 538,048 and 530,059 µm² are 2,250,350 and 2,236,371 µm².
     - low
     - The figures are corrected in the specification (one row is about 13,900 µm² of die, and the goal needs at most about 519,800 µm² at the start). The die sizes follow the floorplan's rounding to the nearest site, which gives 2,249,762 µm² for 538,048 µm².
     - Floorplan of run r34
   * - A6
     - The spares may exceed 2% of the cells. Release 3.1 grew from 36,769 placed to 40,801 routed cells (4,032 more). The ``&nf`` trial places 35,046 cells with 780 spares, which gives about 39,078 routed, or 2.04% spares among the other 38,298 cells. Without the mapper it is about 1.97%.
     - low
     - None kept. Run r34 has 798 spares in 43 groups, 2.02% of its 39,419 cells. Run r36, with one inverter less in each group, had 1.95%, but its placement missed both power goals (48.10 and 54.11 mW), so release 4.0 keeps release 3.1's groups and the miss stays open.
     - Runs r34 and r36, spare inventory

Not checked: the ``m_axis_tready`` and ``s_axis_*`` paths, fast-corner hold, IR drop and clock slew on the new outlines, because no placed database of either new outline existed during the review. The pins alone were measured there, and ``m_axis_tready`` moves 22.3 µm south and 34.1 µm west on the trial floorplan without the mapper. Spare reach on the new grid was checked only for the south-east tile, whose centre (1,714.8, 104.3) lies in ``u_dl64``'s halo, with a free place in the strip about 54 µm east, as the plan says. The 40.3% density that the plan gives for the corridor between ``u_dl64`` and ``u_plane`` could not be reproduced. The 40 µm rows between the two halos, from ``u_plane``'s west halo to the core's edge, hold 591 µm² (9.3%) in release 3.1's routed block.

The plan's 40.3% was taken over the whole of that corridor, from ``u_dl64``'s west edge to the core's edge (x = 1,007 to 1,855 µm), which holds 13,661 µm² of 33,912 µm² in release 3.1's routed block. With the ``plane_lift`` fallback dropped, the plan no longer uses the figure.
