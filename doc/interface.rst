Pagosa-ACQ interface
====================

This is what an integrator and a testbench see of ``pagosa_acq``: its ports, the stream formats, the registers, the cycle of every report beat, and the outcome wherever two requests meet. Cycle numbers count rising edges of ``clk``. A transfer on a stream happens at a rising edge at which its valid and ready are both high, and the edge is called its acceptance edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``s_axil_aclk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, 0 to 1.0 ns after its ``clk`` edge
   * - ``s_axil_aresetn``
     - in
     - 1
     -
     - register reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - two samples a beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - clk
     - ``s_axis_tlast`` marks beat 255 of a snapshot
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - never depends on ``s_axis_tvalid`` in the same cycle
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - one peak-list entry a beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - clk
     - ``m_axis_tlast`` on the last beat of a user
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 13
     - s_axil_aclk
     - byte address
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - s_axil_aclk
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - s_axil_aclk
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - s_axil_aclk
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``, ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - s_axil_aclk
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - s_axil_aclk
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - chain 11 is on ``s_axil_aclk``, chains 0 to 10 on ``clk``

Every output is driven by a flop.

Snapshot stream
---------------

A snapshot is 256 beats, 512 samples. Beat n carries sample 2n in ``s_axis_tdata[15:0]`` and sample 2n+1 in ``[31:16]``. In each sample, I is in the low byte and Q in the high byte, both two's complement. Beats 0 to 127 are half A and beats 128 to 255 half B. ``s_axis_tlast`` is high on beat 255 and on no other beat.

The first beat accepted after reset is beat 0 of user 0, and the user number advances by one (modulo 4) with every snapshot. The channelizer must therefore restart at user 0, beat 0, after every ``rst_n``. The stream carries no user number.

A snapshot ends at its ``s_axis_tlast`` or at beat 255, whichever comes first.

* Early ``s_axis_tlast`` on beat k < 255: beat k keeps its data, and the missing beats k+1 to 255 are taken as zero samples, one a cycle, beat j at edge e + (j − k), where e is the acceptance edge of beat k. ``s_axis_tready`` is low during that fill. The snapshot is processed as usual, its report beats carry the error bit, and SHORT_COUNT increments.
* No ``s_axis_tlast`` on beat 255: the snapshot ends there, and the beats that follow are accepted and discarded up to and including the next beat with ``s_axis_tlast``. The snapshot is processed as usual, its report beats carry the error bit, and LONG_COUNT increments.

The engine holds two snapshots. Between snapshots, ``s_axis_tready`` is high while a snapshot slot is free and CTRL.ENABLE is set. A slot becomes free once the FB frame of its user has read it, and ``s_axis_tready`` rises for it at edge TB(u) + 259, where u is that user (section Timing of the report beats). From beat 0 to the beat that ends the snapshot, and through a discard, ``s_axis_tready`` stays high whatever ENABLE and the slots are, so a snapshot that has begun is always taken to its end. Within a snapshot it is low only during a zero fill.

Report stream
-------------

Each user's report is PEAK_DEPTH beats, strongest first, with ``m_axis_tlast`` on the last. PEAK_DEPTH is 8, set at the first synthesis from the range of 8 to 32 accepted by the requirements, and register STATUS gives it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - magnitude, 24-bit unsigned
   * - 31:24
     - lag, 0 to 255
   * - 35:32
     - Doppler bin d, two's complement, −4 to +3
   * - 36
     - hypothesis: 0 for A+B, 1 for A−B
   * - 37
     - snapshot length error (early or missing ``s_axis_tlast``), set on every beat of that user's report
   * - 39:38
     - zero
   * - 41:40
     - user
   * - 47:42
     - batch, (u div 4) mod 64, from release 1.2 (zero in release 1.1)
   * - 52:48
     - rank, 0 for the strongest
   * - 63:53
     - zero

An entry that no candidate reached reads magnitude 0, lag 0, bin 0 and hypothesis 0.

Users are counted from the core reset, u = 0, 1, 2, ..., and the user field is u mod 4. The batch field gives the snapshot batch that the report comes from, so that the tracking processor can time-tag a report even after it has lost its own count. It is the same on every beat of a report, starts at 0 after every ``rst_n``, and wraps from 63 to 0 after user 255. For example, user 9 reports with user field 1 and batch 2, and user 257 with user field 1 and batch 0.

Timing of the report beats
--------------------------

The cycle of every report beat follows from the stream's acceptance edges and the report stream's own handshakes. For user u (counting users since reset, u = 0, 1, 2, ...):

* ``EA(u)`` is the edge at which beat 127 of its snapshot is accepted, or filled with zero after an early ``s_axis_tlast``, and ``EB(u)`` the same for beat 255.
* ``L(u)`` is the acceptance edge of the last beat of its report. L(u) = −∞ for u < 0.
* The forward frames start at

  ``TA(u) = max(EA(u) + 8, TB(u−1) + 4352, L(u−2) + 8)`` and ``TB(u) = max(TA(u) + 256, EB(u) + 8)``,

  with TB(−1) = −∞.
* Edge ``V(u) = max(TB(u) + 4640, L(u−1) + 2)`` sets ``m_axis_tvalid`` with beat 0 of user u, so beat 0 can be accepted at edge V(u) + 1 at the earliest.
* The acceptance edge of beat r − 1 presents beat r (r > 0), so beat r can be accepted at the next edge. ``m_axis_tvalid`` stays high, and the beat stays unchanged, until it is accepted, and between users it is low from L(u) until V(u + 1).

So with the report stream ready and snapshots offered back to back at one beat per cycle, user u's first beat is set 4,896 cycles after TA(u), and users follow every 4,608 cycles.

Registers
---------

The AXI4-Lite slave decodes ``s_axil_awaddr[12:2]`` and ``s_axil_araddr[12:2]``. Addresses 0x000 to 0x017 are registers, 0x018 to 0xFFF are unmapped, and 0x1000 to 0x1FFF is the code window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50414351
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, accept snapshots
   * - 0x008
     - STATUS
     - RO
     -
     - * [0] BUSY, a user is being processed. It rises at edge TA(u) and falls at edge TB(u) + 4652 unless the next user has started. A snapshot that waits in a slot does not set it.
       * [2:1] user of the frames in progress. It changes to the next user at edge TB(u) + 4352, and reads 0 after ``rst_n``.
       * [3] a report is waiting or being sent. It rises at edge TB(u) + 4639 and falls at edge L(u), unless another report is waiting.
       * [4] REPORT_STALL, a report beat has waited (release 3.2 on, 0 before)
       * [15:8] PEAK_DEPTH
   * - 0x00C
     - SHORT_COUNT
     - RO
     - 0
     - [15:0] snapshots ended by an early ``s_axis_tlast``, saturating
   * - 0x010
     - LONG_COUNT
     - RO
     - 0
     - [15:0] snapshots without ``s_axis_tlast`` on beat 255, saturating
   * - 0x014
     - USER_COUNT
     - RO
     - 0
     - [15:0] reports sent in full, wrapping
   * - 0x1000 to 0x1FFF
     - CODE
     - RW
     -
     - code spectrum word k of user u at 0x1000 + 1024·u + 4·k: [11:0] I, [27:16] Q; the engine uses only these bits, but all 32 are stored and read back

Bits that the table does not name read 0. STATUS, SHORT_COUNT, LONG_COUNT and USER_COUNT are core registers, cleared by ``rst_n``. A write of CTRL.ENABLE applies to every beat 0 accepted from the fourth ``clk`` edge after its handshake edge on. Each counter changes at the ``clk`` edge after its event's acceptance edge: SHORT_COUNT and LONG_COUNT one edge after that of the beat that ends the snapshot short or long, USER_COUNT one edge after that of a report's last beat. Writes to read-only registers are ignored with OKAY. Every access to an unmapped address is answered with SLVERR, and a read of one returns 0. Write strobes apply byte by byte, in the registers and in the code window, so a write with ``s_axil_wstrb`` = 0011 changes only bits 15:0 and one with 0000 changes nothing. Code memory contents are not cleared by any reset and are undefined after power-up.

The slave handles one access at a time. A write needs both its address and its data. ``s_axil_awready`` and ``s_axil_wready`` rise together, for one cycle, once both are valid and the slave is idle, and the order in which the host offers them is free. When a read and a write are valid in the same idle cycle, the write is taken first, so a read of the same address returns the new value. A register access is answered at the ``s_axil_aclk`` edge after its handshake, a code write to the free bank two edges after it and a code read four edges after it. ``s_axil_bvalid`` and ``s_axil_rvalid`` stay high until accepted, and the next access is taken two edges after the previous response is accepted, at the earliest. ``s_axil_rdata`` carries the read word only while ``s_axil_rvalid`` is high, and a read word holds the register values at the ``s_axil_aclk`` edge at which ``s_axil_rvalid`` rises.

These cycles hold at every phase of ``s_axil_aclk`` within its 1.0 ns window, because every path from ``clk`` into a register on ``s_axil_aclk`` is held past the window, so an ``s_axil_aclk`` edge never takes a value that changed at the ``clk`` edge before it. A simulation without cell delays takes that value once ``s_axil_aclk`` lags. It then answers a code read one edge early, and a read whose ``s_axil_rvalid`` rises at the edge of a core register's change already shows the new value, so a testbench without cell delays judges these cycles only with no lag.

REPORT_STALL is set by every ``clk`` edge at which ``m_axis_tvalid`` is high and ``m_axis_tready`` is low, so a beat that is accepted in the cycle in which it is offered never sets it, and a beat that waits one cycle does. It then stays set, through later beats and reports and through ``s_axil_aresetn``, until ``rst_n`` clears it. Since ``s_axil_aclk`` rises with every second ``clk`` edge, the first read that shows a stall is one whose ``s_axil_rvalid`` rises one or two ``clk`` cycles after the edge that saw the stall, and a read whose ``s_axil_rvalid`` rises at that edge itself still returns 0 in bit 4. Release 3.1 and earlier read 0 in bit 4.

Code window
-----------

Users 0 and 1 (0x1000 to 0x17FF) share one code bank, and users 2 and 3 (0x1800 to 0x1FFF) the other. The engine reads the bank of the current user in every cycle of that user's sixteen inverse frames, and it has priority. It reads word k for inverse frame f (0 to 15) in the cycle after edge TB(u) + 256·(f + 1) + k. A host access to that bank waits for a free cycle, up to 4,096 ``clk`` cycles, and is then answered as an access to the free bank. A host write takes its bank cycle after its handshake and before its response, and every engine read after that cycle gets the new word.

No host access to a bank is granted during the inverse frames of either of its users. A user's report is therefore made with the words that its code holds when its inverse frames begin, and it mixes two codes if a load of that code is part done then. A load of user 1's code, for example, can wait through user 0's inverse frames and still be part done when user 1's begin. To change a code, a host clears CTRL.ENABLE, loads the code once USER_COUNT has counted every snapshot that the channelizer sent, and then sets ENABLE again.

Resets
------

Both resets are asynchronous inputs, active low, and each is sampled by a two-flop synchronizer in every domain that it reaches. A domain enters reset at the second edge of its clock at which the port is sampled low, and leaves it at the second edge at which the port is sampled high. Ports behave as before until their domain enters reset, so a transfer in those cycles may be accepted and then lost with the reset. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while in reset
   * - ``rst_n`` alone
     - the stream unit and both snapshot slots, the user number, the FFT, sequencer, fold, sorter and report buffer, and the core counters and REPORT_STALL. A report in progress is dropped, and the next first beat is beat 0 of user 0.
     - ``s_axis_tready`` and ``m_axis_tvalid`` low. The AXI4-Lite slave, the registers, the code banks and their arbiter go on working, so the host can read and write codes during a core reset.
   * - ``s_axil_aresetn`` alone
     - the AXI4-Lite slave, CTRL (so ENABLE is cleared and no new snapshot is accepted after the current one), and the code arbiter. A code access in progress is dropped with no response, and the code word is either written in full or not at all. STATUS, REPORT_STALL among it, and the counters keep their values.
     - all AXI4-Lite ready and valid outputs low. The core goes on processing the snapshots that it has, and the report stream goes on.
   * - both
     - all of the above
     - all of the above

The registers at the code banks' pins are reset only while both resets are asserted, so a core reset alone never stops a host code access, and a register reset alone never disturbs the engine's code reads.

The minimum length of ``rst_n`` is 4 ``clk`` cycles and of ``s_axil_aresetn`` 4 ``s_axil_aclk`` cycles. Every synchronizer then samples the reset low at least twice, and every pipeline and handshake is cleared in its first cycle of reset, since all flops take the synchronized reset. After a reset ends, the first access can come in the first cycle in which its ready is high. After ``rst_n``, ``s_axis_tready`` rises one ``clk`` edge after the core leaves reset, if ENABLE is set.
