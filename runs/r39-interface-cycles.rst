r39: cycles of the interface specification
===========================================

The interface specification told a host to load a user's code while STATUS shows another user, or while the engine is idle. That advice is false. A load of user 1's code that begins while user 0 runs waits through user 0's inverse frames, because users 0 and 1 share ``u_code0``, and can still be part done when user 1's inverse frames begin. User 1's report is then made with part of the new code and part of the old one. The engine idles without STATUS showing it, because a snapshot that waits in a slot leaves BUSY clear. The same reading found cycles that a testbench needs and the specification did not give: when ``s_axis_tready`` rises for a freed slot and after ``rst_n``, when a write of ENABLE applies, the edges of STATUS bits 0 to 3, the slave's response cycles, the engine's read cycle of each code word and the value of unnamed bits.

Each figure was read from the RTL of commit 88e76d8 (``acq_stream_in``, ``acq_sequencer``, ``acq_report_out``, ``acq_axil_regs``, ``acq_code_banks``) and then seen in simulation. The top bench was copied outside the repository, monitors of ``s_axis_tready``, STATUS bits 0 to 3, ``ctrl_enable``, the core reset and the AXI4-Lite handshakes were added, and it was built with Verilator and the kit's cell and SRAM models as the unit benches are. The runs were ``workload``, ``backpressure +seed=2``, ``codes`` at ``+aclk_offset_ps`` 0, 500 and 1000, and ``core_reset +seed=6``, all at 8.333 ns, and all passed. Edges are counted as the bench counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Seen
   * - ``s_axis_tready`` rises for a freed slot
     - TB(u) + 259
     - 10,935, 15,543 and 21,850 for TB 10,676, 15,284 and 21,591 (``backpressure``)
   * - BUSY rises, falls
     - TA(u), TB(u) + 4652
     - rises at 10,624 = TA(0), falls at 47,788 = TB(7) + 4652 (``workload``), and at 19,936 = TB(1) + 4652 with a report held back (``backpressure``)
   * - STATUS bits 2:1 change
     - TB(u) + 4352
     - 15,232, 19,840, ... for TB 10,880, 15,488, ... (``workload``)
   * - STATUS bit 3 rises, falls
     - TB(u) + 4639, L(u)
     - 15,519 and 15,528 for TB(0) 10,880 and L(0) 15,528 (``workload``)
   * - ENABLE write to ``s_axis_tready``
     - beat 0 from the fourth edge after the handshake
     - handshake 12,387, ``s_axis_tready`` rises at 12,390 (offset 500 ps), handshake 12,697, rise at 12,700 (offset 0)
   * - ``s_axis_tready`` after ``rst_n``
     - one edge after the exit edge
     - core leaves reset at 10,648 and 15,689, rises at 10,649 and 15,690 (``core_reset``)
   * - register, code write, code read answered
     - 1, 2 and 4 ``s_axil_aclk`` edges after the handshake
     - 1, 2 and 4 edges at offset 0, but 1, 2 and 3 at 500 and 1000 ps
   * - next access
     - 2 edges after the response is accepted
     - 2 edges, every access of ``codes``

The code read answered three edges after its handshake at 500 and 1000 ps is the simulation, not the block. The acknowledge changes at the ``clk`` edge just before the ``s_axil_aclk`` edge, and without cell delays a lagging ``s_axil_aclk`` takes it. In the block every path from ``clk`` into ``s_axil_aclk`` registers is timed for hold to 1.05 ns after the ``clk`` edge (0.5 ns of source latency and 0.55 ns of hold uncertainty in ``constraints/func.sdc``), past the window's 1.0 ns, and sign-off met hold (run r38). The specification now gives four edges, with the note on simulations without cell delays that it already gave for REPORT_STALL.

A run of its own showed the mixed report. Users 0 to 2 were offered back to back, and the host wrote every word of user 1's code with a new value from 17 edges after TA(0) = 10,420 on, each write as soon as the previous response was accepted. Words 0 to 48 were answered before user 0's inverse frames began at 10,932. Word 49, taken at 10,933, waited until they ended, and words 49 to 100 were written before user 1's frames began at 15,540 (TB(1) = 15,284). Word 101, taken at 15,545, waited through user 1's frames and was answered at 19,637, and words 101 to 255 followed. Reports of users 0 and 2 matched ``expect.hex``, and all eight beats of user 1 differed from it::

   BENCH FAIL cycle 19925: user 1 rank 0: got 00000113c90000f4 (mag 244 lag 201 ...), expected 00000113c80002b1 (mag 689 lag 200 ...), differs in mag lag

The specification's section Code window now gives the bank of each user, the read cycle of each word, and a rule that holds in this case: a report is made with the words that its code holds when its inverse frames begin, and a host that changes a code clears ENABLE and loads it once USER_COUNT has counted every snapshot sent. The bench notes list the cycles that the top bench checks only within a margin or not at all.

Not done: user 1's report was not compared with a model run on the mixed code, only seen to differ from the report of the old one. Nothing ran on the final netlist. The top bench and the RTL did not change, and the monitors stay outside the repository.
