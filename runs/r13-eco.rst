r13: the batch-number ECO
=========================

Release 1.2 puts the batch number, (u div 4) mod 64, into bits 47:42 of every report beat. It is built as a functional ECO on the routed database of release 1.1, not by a rebuild. The change is ``eco/batch_number.patch``: the report unit loads bits 7:2 of its user counter into those bits of the beat register with every beat, and the model, the bench and the test cases follow. ``make eco-route`` synthesizes the patched RTL with the flow's own script, finds what it adds to the release netlist with ``eco/cone.py``, and puts that into the routed database with ``eco/eco.tcl``.

Estimate before the first ECO run
---------------------------------

The cone finder, run on the patched synthesis and the release netlist, gave six new registers (``u_report.tdata_q[47:42]``) and 16 gates in their fan-in, with every other register of the report unit left as it is. The synthesis restructured the report unit's logic round the change, so 59 register inputs there match the release only in function, and sign-off's equivalence check decides them. A dry run of the stage's edits on the release database, stopped before placement, added a buffer at each of the six ports, two tap buffers (the core reset and the beat-load enable, whose nearby nets have no free load) and one clock leaf buffer (the leaves near the report ports hold 8 registers each), and released six tie cells.

From that dry run, the ECO's own goals were set before its first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - cells added
     - 31 (22 from the new netlist, 6 port buffers, 2 tap buffers, 1 clock leaf), and up to 6 hold buffers on the new scan links
     - at most 40
   * - cells removed
     - 6 tie cells
     -
   * - cells moved
     - 0, since every cell of the release is locked while the new ones are legalized
     - 0
   * - nets rerouted
     - about 50 touched by the edit (new nets, the ports, the tapped nets and the two scan links), and the router's rip-up of neighbours on top
     - at most 250

The run
-------

Run r13 is ``make eco-route eco-finish`` in the project's checkout on the database of release 1.1 (the same database as r11 and r12, copied from r12's build), then ``signoff run signoff/pagosa_acq-eco.toml``, the own checks on the ECO database (``make eco-own-checks``), ``make views``, ``make view-checks`` and ``make view-checks-selftest``. The ECO stage took 251 s on 8 threads, the GDS 8 s and the sign-off 21 minutes, most of it in the kit's DRC deck.

.. code-block:: text

   7_eco_before: wns 0.136 ns, tns 0.00 ns
   7_eco_before: hold wns 0.015 ns
   7_eco: 22 cells from the new netlist, 6 of them registers
   7_eco: buffer eco_tap_28 for _27188_, fed from net10107 64.4 um away
   7_eco: buffer eco_tap_29 for _27705_, fed from net8577 73.4 um away
   7_eco: clock leaf eco_clock_leaf_30 (sg13g2_buf_8) on clknet_4_11__leaf_clk_free_head13303_main_net13319,
          beside sibling leaf clknet_leaf_74_clk_free_head13303_main_net13319 32.9 um away, for 6 registers
   7_eco: 6 dead cells removed
   7_eco: 470 fill cells taken out round 31 new cells
   7_eco: new paths as placed, worst setup 1.581 ns, worst hold 0.042 ns
   7_eco: 49 nets to route
   7_eco: wns 0.137 ns, tns 0.00 ns
   7_eco: hold wns 0.014 ns
   PASS  frozen       7 of 7 items passed, 148 s
         note: placement: frozen.except allows 6 changes
         note: clock_tree: frozen.except allows 7 changes
   PASS  goals        6 of 6 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1242 s
   SIGNOFF FAIL pagosa_acq-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The only failure was the record, since ``runs/signoff.csv`` had no row for the new configuration. A second run with ``--record`` and only the checks that give the main figures wrote its 15 figures. The flow's own timing (first two and last two lines) times ``scan_en`` in ``func``, which sign-off holds, so its worst paths are ``scan_en`` paths on both sides.

How the new cells were put in
-----------------------------

The stage taps each signal that the new cells need from the nearest net of that signal's buffer tree with a free load, against the kit's fanout limit of 8. The beat-load enable (``_27705_``) had 7 free loads for 11 new pins, so a ``sg13g2_buf_2`` beside the new gates takes five of them. The core reset had free loads only 64 µm away for three of the flops, so a second buffer takes those. Bits 7:2 of the user count are flop outputs with 4 loads each, and the new inverters and the mux take them directly, 69 to 185 µm from their drivers.

Every new register gets a leaf of the existing tree. The four ``clk`` leaves beside the report ports (``clknet_leaf_74``, ``_75``, ``_80``, ``_81``) clock 8 registers each already, and the nearest leaf with room stands 118 µm off. So the stage hangs a new leaf buffer of the leaves' own cell, ``sg13g2_buf_8``, on the parent net of the nearest leaf, ``clknet_4_11__leaf``, which had 6 loads. It stands at the level of its siblings and drives the six flops over 58 µm. Sign-off's clock-pin slew stays at 44.1 ps (typical corner) and its worst hold at +0.060 ns, as in release 1.1.

The new flops are ``sg13g2_sdfrbpq_1`` and join chain 10 after ``u_report.tdata_q[49]``, its nearest scan flop on ``clk``, in a nearest-neighbour order, and before ``u_report.buffer_q[266]``. The release's delay cell on that link now feeds the first new flop. The chain grows from 387 to 393 flops, and the scan-shift check passes through all twelve chains. The six tie cells that drove ``m_axis_tdata[47:42]`` drive nothing once the new flops take those ports through an ``sg13g2_buf_1`` each, as ``buffer_ports`` gave every other output, and are removed.

Placement froze every cell of the release and freed the fill within 12 µm of each new cell. The report flops beside the ports leave only three gaps wide enough for a scan flop, so the new cells stand at y = 937 to 1,066 µm, up to 73 µm from their first places, and the port buffers 51 to 115 µm from their ports. Sign-off gives the new ports +3.20 ns of setup at the slow corner and +0.15 ns of hold at the fast one, and the new D pins +1.10 ns and +0.27 ns (sign-off's parasitics, read in a session of their own).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10, r11)
     - ECO (r13)
   * - setup, slow corner
     - +0.728 ns
     - +0.728 ns
   * - hold, worst corner
     - +0.060 ns
     - +0.060 ns
   * - clock-pin slew, typical corner
     - 44.1 ps
     - 44.1 ps
   * - power on the workload
     - 56.2 mW
     - 56.3 mW
   * - cell area
     - 648,984 µm²
     - 649,533 µm²
   * - wire length
     - 1,856,158 µm
     - 1,859,430 µm
   * - synthesized cells
     - 42,216
     - 41,912 (the patched RTL's synthesis, the equivalence check's reference)
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - cells added, removed, resized, moved
     -
     - 31, 6, 0, 0
   * - nets rerouted
     -
     - 86

Against the estimate, the cells added came out exactly at 31 and none moved. 86 nets were rerouted against about 50 touched by the edit, so the router's rip-up of neighbours stayed well inside the goal of 250. Sign-off does not count fill among added cells.

The own checks on the ECO database passed: stage slack (every stage positive, worst +0.728 ns, the same registers over 32 loads with their reasons), clock report, clock slew, current density, scan shift, the four-state reset check and the gate-level latency run with the patched bench (user 4,608 and batch 18,863 cycles). The views passed their checks, and the LEF is equal to release 1.1's line for line. The SDC views differ from release 1.1's only in the ``clk`` reference register of the port budgets (``u_fft.u_dl32.line_q[181]`` for ``u_fft.u_dl16.line_q[211]``), which the six new sinks moved, with every budget the same.

Tests of the new field
----------------------

The patched bench checks bits 47:42 on every beat of its 12 runs against the cases, and checks every loaded case against its own count of users, so the batch restarts at 0 after each core reset. Run ``core_reset`` now also resets the core inside user 5's report (batch 1) and checks all eight users again from batch 0. The wrap from 63 to 0 is shown by a unit bench of the report unit, ``tb/unit/acq_report_out_tb.sv`` in the patch (``make eco-unit``, in CI), since a top-level run would need over 600,000 cycles to pass user 256, against the bench's watchdog of 200,000 and sign-off's aim of 40 seconds for all runs together. It sends 840 reports in four epochs with ``m_axis_tready`` random and held low at times, wraps the field twice and resets the core inside a report at batches 11 and 63 and on the cycle of a list copy. Mutants of the new logic were run by hand in scratch copies of the patched RTL against both benches:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit bench
     - Bench run ``workload``
     - Bench run ``core_reset``
   * - bit 0 stuck at 0, stuck at 1, inverted
     - caught
     - caught
     - caught
   * - bits 1 to 5 stuck at 0
     - caught (at users 8, 16, 32, 64 and 128)
     - survives
     - survives
   * - bits 1 to 5 stuck at 1, inverted
     - caught
     - caught
     - caught
   * - field from bits 6:1 of the count
     - caught
     - caught
     - caught
   * - field loaded on the first beat only
     - caught
     - caught
     - caught
   * - a batch count not cleared by ``rst_n``
     - caught
     - survives
     - caught

No mutant survives both benches. The unpatched bench fails on the patched RTL at user 4, rank 0, on the batch bits.

What failed or went unchecked
-----------------------------

* The first sign-off's record check, as above.
* The top-level bench reaches only batches 0 and 1, so mutants of batch bits 1 to 5 stuck at 0 survive it. The unit bench of the report unit (``make eco-unit``) catches each of them, and sign-off's mutant draw took none of the new logic (the same six survivors as release 1.1).
* The flow's timing before routing leaves the new nets without parasitics. The check of the new paths as placed read a worst hold of +0.042 ns at a new pin (the log gives no pin name), and sign-off then met hold everywhere, with +0.060 ns worst.
* How far release 1.1's reference register stands from the new mean arrival was not measured.
