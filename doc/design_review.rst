Design review
=============

The plan was reviewed against the requirements before design work began, the release 1.2 change before its first ECO run, and the release 2.0 power plan before its RTL. Each review was held by reviewers who had no part in the plan or the change. For the plan they had only the requirements and the plan to hand, and for the ECO the change with its stage, the interface specification and the frozen database. They worked concrete cases through them and reported only faults that they could show. Each finding below comes with its failing case. The plan was then fixed as stated, and every serious finding has a test or a run in the project. A second set of cases, found later by reading the plan, follows the first table.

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
