Pagosa-ACQ specification
========================

Pagosa-ACQ finds the code phase, Doppler bin and data-bit polarity of four users from one 512-sample snapshot each. It is one flat block, ``pagosa_acq``, hardened as a macro on IHP SG13G2 and clocked at 120 MHz. A single 256-point radix-2\ :sup:`2` single-delay-feedback (R2²SDF) FFT does all the arithmetic. It transforms the two halves of a snapshot (A and B), and then, for each of eight Doppler bins, it inverse-transforms the rotated spectrum times the conjugate code spectrum, once per half. The fold unit keeps the larger of \|A+B\|² and \|A−B\|² per lag and tags the data-bit hypothesis, and the peak sorter keeps the strongest entries of each user for the report stream.

The ports, registers, report format and the cycle of every report beat are given in the interface specification. This document gives the arithmetic, the schedule and the implementation plan. The Python model in ``model/`` implements the arithmetic below bit for bit.

Word formats
------------

All datapath words are two's complement. A complex word is a pair (re, im).

.. list-table::
   :header-rows: 1

   * - Word
     - Format
   * - Input sample
     - 8-bit I and Q, placed in the top of the 12-bit word (value × 16)
   * - FFT word, spectra, correlation outputs
     - 12-bit I and Q, range −2,048 to 2,047
   * - Twiddle factor
     - 12-bit cosine and sine, 2,048 standing for 1.0
   * - Code spectrum
     - 12-bit I and Q, 2,048 standing for 1.0
   * - Magnitude
     - 24-bit unsigned

Rounding and saturation
-----------------------

Two operators are used everywhere.

``rhe(v, k)`` divides the integer v by 2\ :sup:`k` and rounds half to even. In integer form it is ``(v + 2^(k-1) - 1 + ((v >> k) & 1)) >> k`` with an arithmetic shift. For k = 1 this is ``(v + ((v >> 1) & 1)) >> 1``, so 3 gives 2, 5 gives 2, −1 gives 0 and −3 gives −2.

``sat(v)`` clips v to −2,048 to 2,047.

The one-bit shift per radix-2 stage does not keep the word in range. A clipped full-scale tone leaves the first twiddle multiplier at about 2,874, and −(−2,048), a halved 4,095 and a conjugated −2,048 all give 2,048. So every butterfly output, every −j, every conjugation, every twiddle output and the code-multiply output saturate:

* ``half(v) = sat(rhe(v, 1))`` for every butterfly sum and difference (13-bit in, 12-bit out);
* ``mj(re, im) = (sat(im), sat(−re))`` for the multiplication by −j;
* ``conj(re, im) = (re, sat(−im))``;
* ``twiddle(x, e)``: x itself when e = 0, else ``sat(rhe(x · W[e], 11))`` on each component, with the complex product formed exactly;
* the code multiply ``sat(rhe(X · conj(C), 11))`` on each component, with ``X · conj(C) = (xr·cr + xi·ci, xi·cr − xr·ci)`` formed exactly.

The twiddle table holds ``W[e] = (rhe_round(2048·cos(2πe/256)), rhe_round(−2048·sin(2πe/256)))`` for e = 1 to 189, where rhe_round rounds a real number half to even. No entry needs saturation, since e never reaches 192 and e = 0 bypasses the multiplier. The bypass keeps the first quarter of each twiddle stage exact, where a 12-bit 1.0 does not exist.

The transform
-------------

The forward transform of 256 complex words x[0..255] is the radix-2\ :sup:`2` decimation-in-frequency flow graph below, computed in place. Its result y is in bit-reversed order: y[p] is bin ``bitrev8(p)``, and it approximates DFT(x)/256.

.. code-block:: text

   for m in 0, 1, 2, 3:                      # stage pairs; BF2I is stage 2m+1, BF2II stage 2m+2
       n = 256 >> (2*m)                      # block size 256, 64, 16, 4
       for b in 0, n, 2n, ... < 256:
           for i in 0 .. n/2-1:              # BF2I
               a, c = x[b+i], x[b+i+n/2]
               x[b+i], x[b+i+n/2] = half(a+c), half(a-c)
           for h in 0, 1:                    # BF2II, -j on the lower half
               base = b + h*n/2
               for i in 0 .. n/4-1:
                   a, c = x[base+i], x[base+i+n/4]
                   if h == 1: c = mj(c)
                   x[base+i], x[base+i+n/4] = half(a+c), half(a-c)
           if m < 3:                         # twiddles after stages 2, 4 and 6
               for k1 in 0, 1:
                   for k2 in 0, 1:
                       for i in 0 .. n/4-1:
                           j = b + k1*n/2 + k2*n/4 + i
                           x[j] = twiddle(x[j], i * (k1 + 2*k2) * (256/n))

The inverse transform is the forward one with conjugation at its input and output, ``ifft(X) = conj(fft(conj(X)))``. Its scaling by 1/256 comes from the eight shifts, as in the forward direction. The butterflies are the same in both directions, so the forward/inverse select acts only at the two conjugators.

In the R2²SDF pipeline each stage s (1 to 8) has a feedback delay of 256/2\ :sup:`s` words. The 128- and 64-word delays are the two-port macros ``u_dl128`` and ``u_dl64``, used as circular buffers. The delays of 32, 16, 8 and 4 words are flop ring buffers, and those of 2 and 1 are plain shift registers. The pipeline computes exactly the flow graph above, in the order above.

A ring buffer of D words has D − 1 entries of 24 bits and an output register. A pointer counts 0 to D − 2 and wraps. In every datapath clock the output register takes the entry at the pointer and that entry takes the new input word, so the entry's old word is read and overwritten at the same edge, and the output register holds the word written D cycles before, as the last stage of a D-word shift register would. Each entry has its own clock gate, enabled while the pointer selects it, so an entry is clocked once every D − 1 cycles and only the output register and the pointer are clocked every cycle. The read is an AND-OR of the same one-hot select that enables the gates, so that a pointer step toggles two select lines instead of the select pins of a whole multiplexer tree. The core reset clears the pointer, the entries and the output register, exactly as it clears a shift register, so the delay is D cycles from every start and the pointer needs no alignment with the stage counters or the forward/inverse select. The latency of every stage is unchanged.

Per-user processing
-------------------

A snapshot holds samples s[0..511]. Half A is s[0..255] and half B is s[256..511]. Each half spans one code period.

1. Forward frames: ``SA = fft(A)`` and ``SB = fft(B)``, written to the spectrum buffer at their natural bin index (half A at 0 to 255, half B at 256 to 511).
2. For each Doppler bin d in the order 0, +1, −1, +2, −2, +3, −3, −4, two inverse frames IA(d) and IB(d). Input k of IA(d) is ``sat(rhe(SA[(k+d) mod 256] · conj(C[k]), 11))``, where C is the user's code spectrum, and IB(d) uses SB alike. Output position p of the inverse frame is lag ``bitrev8(p)``.
3. Fold: at each output position p, with a = IA(d)[p] and b = IB(d)[p], the sums ``s = a + b`` and ``t = a − b`` are formed exactly (13 bits). The magnitudes are ``ms = (sr² + si²) >> 2`` and ``mt = (tr² + ti²) >> 2``, 24 bits, truncated. The candidate is (ms, hypothesis 0) when ms ≥ mt, else (mt, hypothesis 1). Equal magnitudes take A+B.
4. Peak sorter: the candidates of a user arrive in hardware order, bin by bin in the order above and, within a bin, by output position p = 0 to 255. The list holds PEAK_DEPTH entries, strongest first, and starts every user as all zeros (magnitude 0, lag 0, bin 0, hypothesis 0). A candidate is inserted ahead of the first entry whose magnitude is strictly lower, and the last entry falls off. So a candidate equal to an entry goes behind it, the earlier candidate wins a tie for rank and for the last place, and a magnitude of 0 is never inserted. Earlier means earlier in hardware order, so lags that tie within a bin come out in output-position order (lag 0, 128, 64, 192, ...). The list of any depth is therefore the first PEAK_DEPTH entries of the list of depth 32.
5. The finished list becomes the user's report, one 64-bit beat per entry in list order.

Hypothesis 0 means that the data bit did not change between the halves. The Doppler bin d rotates the spectrum by whole bins, so a signal with a carrier offset of d bins correlates at bin d.

Schedule
--------

The FFT takes one sample every cycle and is never stalled. A frame is 256 consecutive inputs. A user is 18 frames in the order FA, FB, IA(0), IB(0), IA(+1), IB(+1), ..., IA(−4), IB(−4), which is 4,608 cycles, so at the sustained rate of one user every 4,608 cycles the FFT is busy in every cycle. A start flag travels with the first sample of each frame, and every butterfly and twiddle stage restarts its own counter from that flag. There is no global sample counter. Between frames the pipeline keeps shifting, so a frame can follow the previous one directly or after any gap, and the outputs of every frame leave the FFT a fixed time after its first input.

A user starts once half A of its snapshot is in the input buffer. FB starts 256 cycles after FA, or later if half B is not yet complete. The sixteen inverse frames then run back to back after FB. The next user's FA starts when its half A is in, when the FFT is free, and when the report of the user before the previous one has been sent in full. That last condition keeps the report buffer free for the copy of the previous user's list and never holds the sustained workload, whose reports drain in PEAK_DEPTH cycles.

Zero Doppler comes first on purpose. During IA(0) the read of spectrum index j comes 512 − Lr + j cycles after FA began, and FA writes it 255 + Lw + bitrev8(j) cycles after FA began, where Lw is the forward latency from the FFT input to the spectrum write beyond 255 and Lr the time from the spectrum read to the FFT input. The worst j gives bitrev8(j) − j = 225, so Lw + Lr must stay below 32. The implementation has Lw = 15 and Lr = 6 counted from the spectrum-buffer address register, so the worst read comes 11 cycles after its write. IB(0) against FB is the same case. Other bins read later.

Latency
-------

The requirement fixes the latency from the spectrum-buffer read to the fold output at no more than 255 + 28 cycles, since the sequencer times the plane read and sorter insert from it. The implementation uses 27 of the 28.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - spectrum-buffer read (address register, SRAM, DOUT register)
     - 2
   * - code multiply
     - 3
   * - FFT input select and conjugation
     - 1
   * - eight butterflies, one register each, the last with the output conjugation
     - 8
   * - three twiddle multipliers, two each
     - 6
   * - B waits for the plane read
     - 3
   * - fold (sum and difference, squares, compare)
     - 4
   * - total beyond the transform's 255
     - 27

Batch latency is counted from the first accepted beat of user 0's snapshot to the accepted last beat of user 3's report, with one snapshot offered every 4,608 cycles at one beat per cycle and the report stream ready. From the report-beat formula of the interface specification it is 127 + 8 + 3 × 4,608 + 256 + 4,640 + PEAK_DEPTH cycles, which is 18,863 at the chosen depth of 8 and 18,887 at depth 32, against the limit of 19,000. Waiting for the whole snapshot before FA would add 128 cycles and fail above depth 17.

The depth was planned at 16 and set to 8 at the first synthesis. The first full netlist at depth 16 had far more cells than the planned 32,000, and depth is the parameter that moves the size most, so the smallest accepted depth comes nearest to the plan (runs/ gives the counts).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_ibuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - two snapshot slots of 256 words, one beat (two samples) a word; the stream writes port A, the FFT reads port B
   * - ``u_dl128``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stage 1 delay of 128 words
   * - ``u_dl64``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - stage 2 delay of 64 words
   * - ``u_sbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - spectra of the current user, half A at 0 to 255 and half B at 256 to 511
   * - ``u_code0``, ``u_code1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - code spectra of users 0 and 1, and of users 2 and 3
   * - ``u_plane``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - IA(d) outputs of the current bin, by output position

At the slow corner the clock-to-DOUT is 6.56 ns for the two-port 512×32, 6.38 ns for the single-port 512×32 and about 5.2 ns for the 256-word macros, out of an 8.33 ns period. So every DOUT bit goes straight into a flop placed at its pin. That DOUT register loads only at the edge after a read, since the macro holds DOUT between reads. The address pin register loads only with a request and the write-data and mask pin registers only with a write, since the macro ignores them otherwise. The enable pin registers load every cycle. The delay-line macros ``u_dl128`` and ``u_dl64`` are read and written in every cycle of a transform, so their pin registers stay on the datapath clock without gates of their own. DIN holds for 1.03 ns at the slow corner, so every input pin is driven by a flop and gets hold delay in the layout. Bit masks are tied high, except on the code banks, whose byte masks follow the write strobes. BIST inputs are tied low and A_DLY and B_DLY high. No cycle reads and writes the same address of a two-port macro. The plane is written during IA(d) output and read during IB(d) output, and the B sample waits three cycles in flops while its A sample is read. The last write of IA(d) falls in the cycle before the first output of IB(d), so the read cannot be issued earlier, and the single-port plane never sees a read and a write in one cycle.

The engine has priority on the code banks, and a host access waits for a free cycle (interface specification, section Code window). The code banks and their arbiter run on clocks that the datapath gate never stops and are reset by the register-domain reset, so host accesses go on while the engine is idle or in core reset.

Clocks and resets
-----------------

``clk`` (8.333 ns, or 7.407 ns in the 135 MHz grade) clocks the core, both streams and every SRAM. ``s_axil_aclk`` (16.667 ns, or 14.815 ns) clocks the AXI4-Lite slave and its registers. It is ``clk`` divided by two in the chip's clock unit, rising with every other ``clk`` rise, and it reaches the pins 0 to 1.0 ns after the ``clk`` edge that it is aligned with. The two clocks are timed together. The SDC sets that window as a source latency at its middle, 0.5 ns, and adds its half width to the uncertainty of every path between the two clocks, at every corner, so each crossing is timed at both ends of the window, and paths from ``s_axil_aclk`` to ``s_axil_aclk`` carry none of it. Transfers between them use a four-phase request and acknowledge whose outcome does not depend on which edge captures them, so no synchronizer is needed.

Each reset port is sampled by a two-flop synchronizer in each domain that it reaches, and every functional flop takes the synchronized reset, which asserts and releases at a clock edge. No flop is cleared between clock edges, so an assertion can never reach an SRAM pin or the other domain untimed. In ``test_mode`` each synchronizer passes its port straight through, so that scan controls the resets. The effect of each reset at the ports and its minimum length are given in the interface specification.

Speed grades
------------

One layout serves two grades. In the 120 MHz grade ``clk`` is 8.333 ns and ``s_axil_aclk`` 16.667 ns, and in the 135 MHz grade they are 7.407 ns and 14.815 ns. Every port transfer keeps its cycle, so a user still takes 4,608 cycles and a batch 18,863, which is 34.1 µs a user at 135 MHz against 38.4 µs at 120 MHz, or 12.5% more users each second. The power budget is 48 mW at 120 MHz and 54 mW at 135 MHz, the same energy per user.

The layout is closed at 7.407 ns and signed off at both periods. The functional SDC takes the core period from the variable ``CLK_PERIOD_NS`` (8.333 ns when unset), and the register clock, the reset bounds and the 40% budgets of the test and reset pins follow it. The stream and register budgets (3.3, 4.2 and 7.5 ns) are the neighbours' own delays and stay as they are, and so does the 1.0 ns window of ``s_axil_aclk``, which is a delay of the chip's clock unit. The shift mode is the same in both grades.

The faster grade changes no RTL, no stage and no latency. Timing of release 2.0's routed block at 7.407 ns (run r19) missed by up to 0.47 ns on 83 endpoints, and the misses had three causes, each closed in synthesis or in the layout flow.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Paths
     - Cause
     - Change
     - Expected gain and power
   * - arithmetic in the twiddle stages, code multiply, butterflies and fold squares (56 endpoints, worst −0.47 ns)
     - 37 to 46 cells in one stage, since multipliers were mapped as arrays and sums of products as chains of adders
     - Booth-encoded multipliers and carry-save adder trees with one final adder, in synthesis
     - 0.4 to 0.6 ns on those stages, and about 1 mW less at 120 MHz, because the Booth netlist is 10% smaller
   * - ``m_axis_tready`` to the report registers (20 endpoints, worst −0.44 ns)
     - a hold delay cell of 0.61 ns on the port's own net, placed for the clock-tree step's hold margin, where sign-off found 0.10 ns of hold to spare without it
     - no hold buffer on the nets of input ports with less than 0.8 ns of setup slack in that step; the routed block's repair mends any real miss at the loads
     - 0.6 ns on the port path, no power change
   * - ring writes of ``u_dl16`` (7 endpoints, −0.09 ns)
     - the butterfly ahead of the ring, which the first change shortens
     - none of its own
     - as the first change
   * - clock-gate enables (not failing on release 2.0, −0.26 ns in the first placed run at 7.407 ns)
     - the gates stand at the trunk ends, up to a millimetre from their enable logic, and their enable nets reached 2.5 ns of slew, because nothing repaired them once the gates had moved
     - electrical repair after the clock tree and before timing repair
     - 0.2 to 0.4 ns on those enables, a few buffers
   * - the worst twiddle sum and product paths (findings S1 and S2 of the design review)
     - runs of up to 34 single-load rebuffer cells, which setup repair had strung on them (4.1 ns on ``u_fft.u_tw1.im_s2[0]``)
     - after each setup repair, every rebuffer that drives only another rebuffer is removed, and the path is repaired again without new buffers
     - up to 0.5 ns on those paths, and fewer cells
   * - registers on branch nets of the clock tree
     - the tree builder leaves a few registers on a branch net among leaf buffers, where they see the slew of the whole branch wire (87 ps, the worst clock pin of release 2.0)
     - each such group gets a buf_2 beside it, driven from the branch's own input
     - less slew and skew at those pins, about 0.2 mW of clock power
   * - paths from ``scan_en`` in the flow's own timing
     - the flow leaves ``scan_en`` free in func and so timed it at 40% of 7.407 ns, which its tree cannot meet
     - the flow times the paths that start at ``scan_en`` against the shift mode's 15 ns, since no sign-off mode times them (both hold ``scan_en`` constant), and keeps the shift paths that its freedom is for
     - none on signed-off paths, and less upsizing of the scan-enable tree

Every other unit had at least 0.1 ns to spare at 7.407 ns on release 2.0, SRAM reads included (0.79 ns on the code banks' DOUT registers), because every DOUT pin goes straight into a flop and the SRAM clocks come early. The AXI4-Lite paths have 7.3 ns inside the block at 67.5 MHz. Hold does not depend on the period, but the clock tree is rebuilt, so it is judged again at the fast corner. Run r20 measured each change at the clock-tree step, and the layout closed at +0.260 ns at 7.407 ns (run r21).

Clock gating
------------

Clock gates are ``acq_clock_gate`` wrappers around sg13g2_slgcp_1, with the test enable on ``scan_en``. Every gate also opens while the reset of its registers is asserted, so that gated registers see clock edges during reset even when the reset never had a falling edge. Scan shift opens every gate, and in capture each gate follows its functional enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - datapath
     - FFT, code multiply, spectrum buffer and their SRAM pins
     - the FFT holds data, until it has drained
   * - fold
     - fold pipeline's valid and last flags, and the plane
     - fold active
   * - fold stage (one per stage from s1 to s6)
     - data of one fold stage (tag and B word, sums, squares, magnitudes)
     - the stage's valid flag takes 1 at this edge, under the fold gate
   * - ring entry (one per entry, 56 in all)
     - one 24-bit entry of the 32-, 16-, 8- or 4-word delay
     - pointer selects the entry, under the datapath gate
   * - SRAM write pins (one per macro but the delay lines)
     - write address, data and mask pin registers (single-port: data and mask)
     - write request
   * - SRAM address pins (one per macro but the delay lines)
     - read address pin register (single-port: the address)
     - read request (single-port: any request)
   * - SRAM read data (one per macro but the delay lines)
     - DOUT register
     - a read at the previous edge
   * - host read word
     - code banks' AXI4-Lite read data
     - read word captured
   * - length counters
     - short and long snapshot counters
     - counter event
   * - peak list, report buffer, register bank
     - as named
     - insert or copy, report copy, register access

The sequencer, the stream unit's state and the code banks' arbiter stay on the free clock. The fold's last stage (larger magnitude and hypothesis) stays on the fold clock, because the sorter's insert path starts there and a stage gate would clock it later.

A gate that stands behind another gate, as every ring entry does under the datapath gate, is a sink of that branch's tree, and its registers get a tree of their own from the gate, since the gate cell cannot drive 24 clock pins within the slew limit and the fanout limit of 8. Those registers are clocked one gate and one or two buffers later than the rest of the branch, which the flow's timing repair sees like any other skew.

Scan
----

Every flop is a scan flop. There are twelve chains, eleven on ``clk`` and one on ``s_axil_aclk``, stitched by placement and balanced, so that no chain exceeds 500 flops at depth 32 and a shift takes under 10 µs at 50 MHz. No chain ends on a synchronizer's first stage. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 50 MHz from the tester.

The tester changes ``scan_en`` and ``test_mode`` only while both clocks are stopped, at least one shift period (20 ns) after the last edge of either clock and before the next. No path from ``scan_en`` therefore needs a hold check, and the layout flow repairs none, where up to release 3.0 it put about 35 delay cells on the paths into ``s_axil_aclk``. The flow bounds those paths by 15 ns, so that the scan enable settles within a shift period. Neither sign-off mode times them, because both hold ``scan_en`` constant.

Floorplan
---------

The outline is a 1.5:1 rectangle at 56% starting utilization. Starting utilization counts the scanned netlist after tie insertion and before any repair, plus the macros, over the core. At RTL freeze the netlist had 568,330 µm² of standard cells after scan replacement and 702,762 µm² of macros, which gave a die of 1,860.00 × 1,239.84 µm, and releases 1.0 to 3.2 kept it. Release 4.0 sized it again by the same rule on its own netlist of 530,233 µm² (section Release 4.0), so the die is now 1,831.20 × 1,220.94 µm and the core 1,821.60 × 1,213.38 µm, at 55.8%. The outline is fixed from release 4.0's first full pass on and never grows.

The data flow runs as a ring, and the macros follow it. ``u_ibuf`` stands on the west edge (R90, pins east) beside the stream pins. The two delay lines ``u_dl128`` and ``u_dl64`` lie along the south edge (MX, pins north) under FFT stages 1 and 2, with the clock and reset pins between them. ``u_code0``, ``u_sbuf`` and ``u_code1`` lie along the north edge (R0, pins south), where the code multiply reads them, and ``u_plane`` stands on the east edge (R270, pins west) beside the fold, the sorter and the report pins. The AXI4-Lite pins are on the north edge beside ``u_code1``, and the scan and test pins at the south-west corner. Every macro keeps a 40 µm halo, and soft blockages close the channel mouths between macros, since the placer otherwise packs logic there and global routing overflows. The north row's channels are 20 µm, since no signal crosses that row. The logic region between the macro rows is about 1,400 × 780 µm. The floorplan script places every macro and pin by query and by rule from the outline, so a changed outline moves them.

Spare cells
-----------

The layout carries spare cells from release 3.1 on, so that a fix found after the base masks are made changes only the metal and via masks. They stand in groups, one group in each tile of a grid over the core, 9 × 6 tiles of about 205.6 × 205.4 µm (202.4 × 202.2 µm on release 4.0's core), and one more beside the logic at the ``m_axis_tready`` port. A group is placed as near its tile's centre as free rows allow, within 100 µm, and at least 2 µm clear of every macro halo, blockage and other group. A tile whose centre lies deeper inside a macro gets no group. The extra group stands at the middle of the port's input buffer and its loads. ``m_axis_tready`` starts the block's tightest input path, and a fix of the report stream's handshake must tap it, which from a group 140 µm away would add enough wire to break that path. On release 3.1's global placement this gives 42 groups and 778 cells, 1.9% of the 40,075 standard cells of release 3.0's routed block without fill, and 8,484 µm², which adds 0.37 points to the starting utilization (run r25).

Every kind comes from the cells that the design already uses.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Kind
     - Cell
     - In a group
     - Typical use
   * - scan flop with reset
     - sg13g2_sdfrbpq_1
     - 1 in half the groups
     - a new state or sticky bit
   * - nand2, nor2, inverter
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - decodes, polarity
   * - and2, or2, xor2, mux2
     - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_mux2_1
     - 1 each
     - gating, a changed sum bit (xnor2 is the xor2 and an inverter), a select
   * - a21oi, o21ai
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - a set or clear term in front of a flop
   * - buffer
     - sg13g2_buf_4
     - 1
     - a net longer than a group's reach
   * - delay cell
     - sg13g2_dlygate4sd3_1
     - 1
     - hold on a new path, chiefly from ``clk`` into ``s_axil_aclk``, where every read-data path already carries delay cells
   * - tie low, tie high
     - sg13g2_tielo, sg13g2_tiehi
     - 2 each
     - the group's own inputs, and constants for a fix

A group without a flop is 23.5 × 7.56 µm on two rows, and 32.2 µm wide with one. Groups on alternate tiles, like the black squares of a chessboard, carry a flop on ``clk``, and so does the group at ``m_axis_tready``. A group within 210 µm of eight or more registers on ``s_axil_aclk`` carries a flop on that clock instead of or beside it, so that a fix in the register bank has a flop on the bank's own clock. On release 3.1's placement that is only the group in the north-east corner beside ``u_regs`` (run r25). The flops sit in half the groups because of their clock power. Run r23 put a flop on ``clk`` in every group (44 flops), and the placed power estimate on the workload rose by 0.92 mW at 120 MHz and 1.04 mW at 135 MHz, nearly the whole of the 0.98 and 1.10 mW margins. Of the 0.92 mW, 0.22 mW was the flops' own clock pins and 0.69 mW the 66 tree cells that the scattered sinks added to the free branch of ``clk``.

Every register lies within 210 µm of a group's centre, measured as the sum of the x and y distances from the register's centre, and so does every point of the channels 45 µm outside each macro, sampled every 10 µm. Every register on ``clk`` lies within 300 µm of a group with a flop on ``clk``. On release 3.1's routed block the farthest register is 203.6 µm from its group, the farthest channel point 205.6 µm and the farthest register on ``clk`` 293.1 µm from a spare flop (run r26). A check on the routed database holds all three. The scan pin pocket in the south-west corner holds only the buffers of the scan and test pins and is surrounded by macro halos, so it has no group and the check leaves it out.

The reach check judges the groups as placed, used cells included, because a metal-only fix moves no cell and a group's other spares stay free. It lists the used spares by name, and the inventory marks every spare as used or free, so a later fix takes its cells from the free ones.

Each input is held by one of the group's four tie cells, with at most seven inputs on a tie, so that each tie net stays inside the group and keeps a load free under the kit's fanout limit of 8. Only a group with flops on both clocks, which has 29 inputs, puts an eighth on a tie where it must. Outputs are left open. Gates and ties are dont_touch, so that repair neither resizes nor reuses them.

The spare flops are built for a fix that must keep full scan, a balanced clock and the core reset while changing only metal.

* The clock pin is on the tree. A flop joins the free branch of ``clk`` (or of ``s_axil_aclk``), and the tree builder gives it a leaf like any other register. A tied clock would save the flop's clock power, at 135 MHz about 6 µW at its own clock pin and 20 µW in the tree cells that it needs (run r25), but a fix would then have to reach a leaf buffer in metal. The leaves already drive up to the fanout limit and were balanced without the new load, and a tied clock pin would leave the flop unclocked, which the flow's constraint check stops on.
* The reset pin is on the core reset tree (the register reset for ``s_axil_aclk``), at the nearest reset net with room under the fanout limit, so that recovery and removal of the spare are timed from the start.
* The scan enable comes from the nearest scan-enable net, and the scan stage stitches the flop into a chain with the rest. A fix that uses the flop changes only its D and its Q loads, and the chain still passes through it, so scan coverage is kept without restitching.
* D is tied low, so in function the flop holds 0 and its Q never toggles.

Spares are created after global placement. Gates and ties are placed FIRM, and the legalizer moves the logic out of their way. Flops stay movable, because repair may size one up (a flop on the ``s_axil_aclk`` scan chain became sg13g2_sdfrbpq_2 in run r23). Their instances are named ``spare_g``\ *NN*\ ``_``\ *kind* (``spare_g07_nand2_1``, ``spare_g41_dff_aclk``), and their tie nets ``spare_g``\ *NN*\ ``_tielo_0_net`` and so on. A spare is free while every input sits on its group's tie nets and no output has a load.

Release 4.0: area recovery and a new outline
--------------------------------------------

Release 4.0 keeps release 3.2's function, pin edges, layers, grades and budgets, and builds the block again from RTL on a smaller outline. The outline of release 1.2 was sized at RTL freeze on 568,330 µm² of cells. The Booth multipliers and the power changes have since made the netlist smaller, so release 3.2 starts at 54.4% (538,048 µm², run r26) in a die that is about 2.4% larger than the 56% rule gives. Release 4.0 recovers cell area in the starting netlist without changing the function, and then sizes the outline again by the same rule, a 1.5:1 rectangle at 56% starting utilization. Its goal was a die of at most 2,213,859 µm², 96% of the frozen die, and it reaches 2,235,785 µm² (97.0%). STATUS[4] REPORT_STALL, which release 3.2 made from spares, is now ordinary RTL (``u_report.stall_q``), and the stall bench is one of the project's benches.

Where the starting area is
~~~~~~~~~~~~~~~~~~~~~~~~~~

The starting netlist is the floorplan's: scan flops, ties and no buffers. ``scripts/area/area_by_unit.py`` splits it by unit and cell class. Registers, clock gates and ties count to the unit in their name, and other logic to the units of the registers, macros and ports that it drives. The table is release 3.1's floorplan (run r26), whose netlist release 3.2 keeps.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - µm²
     - Share
   * - flops (sg13g2_dfrbpq_1 area)
     - 4,444
     - 217,706
     - 40.5%
   * - scan (the scan twin's extra area)
     -
     - 64,506
     - 12.0%
   * - clock gates
     - 84
     - 2,591
     - 0.5%
   * - ties
     - 1,359
     - 9,863
     - 1.8%
   * - xor and xnor (adders and multipliers)
     - 5,197
     - 75,435
     - 14.0%
   * - muxes
     - 187
     - 3,407
     - 0.6%
   * - other logic
     - 16,605
     - 147,663
     - 27.4%
   * - inverters
     - 2,968
     - 16,876
     - 3.1%
   * - total
     - 30,844
     - 538,048
     -

By unit, the fold (61,817 µm², its four 13-bit squares), the 32-sample ring delay (59,562), the three twiddle multiplies (48,204, 43,686 and 36,546) and the code multiply (40,964) are the largest. The four complex multiplies and the squares hold about 150,000 µm² of logic, and the ring delays and the two buffers of the sorter and the report unit about 135,000 µm² of flops. The flops and their scan are 52% of the area and serve the function one for one, so the recovery has to come from the ties and the logic.

The ties are the one class that does not serve a function of its own. ``hilomap`` gives every constant pin its own tie cell, and 1,300 of the 1,359 hold the macros' test, mask and unused data pins. Only 39 hold logic pins.

Steps, and what each one cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was first tried on release 3.2's RTL in a scratch copy of the flow, through placement at 7.407 ns on release 3.1's outline (run r31), and the steps that placement accepted were then taken through the whole flow on their own new outlines (runs r32 and r33).

.. list-table::
   :header-rows: 1

   * - Step
     - Start µm²
     - Placed µm², WNS ns (r31)
     - Routed (r32, r33)
     - Taken
   * - release 3.2's RTL, flow of release 3.1
     - 538,297
     - 592,342, −0.474
     -
     - baseline
   * - macro pins share a tie
     - 530,059
     - 583,077, −0.416
     - in both runs
     - yes
   * - and ABC without ``upsize``
     - 527,005
     - 583,876, −0.407
     - r32: −0.094 ns at 7.407 ns, 48.26 and 54.29 mW
     - no
   * - and ``&nf`` in place of ``map``
     - 515,585
     - 588,898, −0.407
     - r33: −0.317 ns before the ECO, which stopped
     - no
   * - area-only mappers (``map -a``, ``&nf -R 1000``, ``amap``)
     - 502,649 to 523,942
     - 593,031 to 600,730, −0.45 to −1.48
     -
     - no

Sharing the ties is the step that holds. The floorplan sorts each macro's constant pins along its edge, and a run of up to ``macro_tie_loads`` (8, the kit's fanout limit) pins of one value within ``macro_tie_span`` (40 µm) takes one tie. That leaves 197 ties for the macros, beside the 39 of the logic. Placement puts each macro tie just outside the halo, level with the middle of its pins, and no longer runs ``repair_tie_fanout``, which would give every pin its own tie again. The first placed trial without the span limit and without that placement left tie nets of up to 602 µm (design review, finding A3).

ABC's upsizing looked free at placement, where it changed neither the slack nor the placed area, but it is not. Without it the drivers of the wide nets come out of synthesis weak, placement and global route buffer them instead, and run r32 routed with 1,159 more buffers than release 3.1, 0.72 mW more in them and 0.094 ns short at 7.407 ns. ``&nf`` saves most in the multiplies (fold 1,940 µm², first twiddle 1,876 µm², code multiply 1,450 µm²), and the same multiplies become slower and switch more: run r33 routed at −0.317 ns before the ECO, and its tree-stage power was 0.23 mW above r32's. Both steps are dropped. The area-only mappers lose at placement what they save at the start.

Two RTL changes were synthesized on their own and not made. A folded squarer saved 376 µm² of 9,829 µm² for one 13-bit square, about 1,500 µm² for the fold's four. The three-product form of the code multiply saved 1,520 µm² of 40,228 µm² with five more flops, and the twiddle multiplies cannot take it without a new stage, because their data enters the multiply stage straight from the butterfly. Neither is worth a new proof and new product registers, so the RTL changes only by REPORT_STALL.

So the starting netlist of release 4.0 is 530,233 µm², 7,815 µm² (1.5%) less than release 3.2's, all of it in ties.

Where the routed area comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1's routed block holds 672,569 µm² of cells without fill (run r26), 134,521 µm² more than its start.

.. list-table::
   :header-rows: 1

   * - Added by
     - µm²
   * - buffers from placement's timing-driven repair (4,768 ``place*`` cells), port buffers and setup repair
     - 60,338
   * - the clock tree, its load cells included
     - 45,465
   * - hold delay cells
     - 17,358
   * - spare cells
     - 8,484
   * - sizing and the rest
     - 2,876

The buffers of placement's repair are the largest share, and run r32 shows how quickly they grow when synthesis leaves weak drivers. The tree, the hold cells and the spares follow the registers and the clock plan, which release 4.0 keeps. Shared ties take about 8,100 µm² off the routed block as well as the start.

The outline
~~~~~~~~~~~

The floorplan sizes the outline by the rule of release 1.2: core area (cells + 702,762 µm² of macros) / 0.56 at 1.5:1, the height rounded up to whole rows and the width to the nearest site, with the core 4.8 µm and 3.78 µm inside the die. On 530,233 µm² that gives a core of 1,821.60 × 1,213.38 µm and a die of 1,831.20 × 1,220.94 µm (2,235,785 µm², aspect 1.4998), at 55.8% starting utilization. ``frozen_core`` holds it from run r34, the first full pass of the release netlist, on. One row moves the die by about 13,900 µm², and the goal of 2,213,859 µm² needs at most about 519,800 µm² at the start, which none of the steps that hold reaches. The goal stays open in ``signoff/pending`` with this figure. Run r32's smaller outline (1,825.92 × 1,217.16 µm) was sized on the netlist without upsizing, which was dropped, and no layout of release 4.0 uses it.

The macros keep their rows and their order, and the floorplan places them by rule from the outline. The west column and the south row start at the south-west corner as before, so ``u_ibuf``, ``u_dl128``, ``u_dl64`` and ``u_code0`` keep their places, the north row moves down by 18.90 µm with the core's top edge, and ``u_plane`` moves west by 28.80 µm with the east edge. No signal crosses the north row, so its channels are now 20 µm (``north_channel``), enough for the halos to overlap, and ``u_code1`` moves 40 µm west. That gives the north-east corridor back more than the smaller core takes (design review, finding A1).

.. list-table::
   :header-rows: 1

   * - Region (placeable, outside the halos)
     - Release 3.1, µm
     - Cells, density (run r26)
     - Release 4.0, µm
     - Density if every cell stays
   * - north-east corridor, east of ``u_code1`` and north of ``u_plane``
     - 211.6 × 518.7
     - 62,762 µm², 57.2%
     - 222.8 × 499.8
     - 56.4%
   * - strip east of ``u_dl64``, south of ``u_plane``
     - 105.0 × 217.0
     - 294 µm², 1.3%
     - 76.2 × 217.0
     - 1.8%
   * - rows between ``u_ibuf`` and ``u_code0``
     - 259.8 × 98.5
     - 2,899 µm², 11.3%
     - 259.8 × 79.6
     - 14.0%
   * - main field between the macro rows
     - 1,431.9 × 795.5
     - 606,113 µm², 53.2%
     - 1,403.1 × 776.6
     - 55.6%

The strip and the rows were nearly empty and take their losses. The main field loses 4.4% of its area and the corridor none. Routed (run r34), the corridor is 61.1% dense, the strip 7.2%, the rows 11.6% and the main field 54.2%, against 57.2%, 1.3%, 11.3% and 53.2% in release 3.1.

The pin windows follow the macros. The AXI4-Lite window on the north edge runs from ``u_code1``'s east side to the core's, 232.8 µm for 108 pins (2.16 µm apart, against 2.05 µm in release 3.2). The report window on the east edge runs from ``u_plane``'s top to the north row, 290.0 µm for 67 pins, and the stream window on the west edge from ``u_ibuf``'s top to ``u_code0``, 129.6 µm for 35 pins. The clock and reset pins between ``u_dl128`` and ``u_dl64`` and the scan pins at the south-west corner keep their windows.

Spare cells
~~~~~~~~~~~

The grid has as many tiles as the pitch of 205.6 × 205.4 µm gives on the new core, 9 × 6, now 202.4 × 202.2 µm, and release 4.0 keeps release 3.1's groups. A tile's farthest point lies 202.3 µm from its centre, inside the 210 µm reach, before a group moves off its centre. The south-east tile's centre falls in ``u_dl64``'s halo, and its group moves into the strip east of ``u_dl64``, as it does in release 3.1. The anchor group stays at ``m_axis_tready``. Ties take at most seven inputs each, so that every group keeps a free constant. A group that carries flops on both clocks has 29 inputs for four ties, and only such a group puts an eighth input on a tie, the kit's fanout limit (design review, finding A4).

On release 4.0's routed block (runs r34 and r38) there are 43 groups and 798 spares, 2.02% of the 39,419 cells without fill, just above the plan's 2%. Every register lies within 210 µm of a group and every register on ``clk`` within 300 µm of a spare flop, but one point of the channel beside ``u_code1`` lies 211.6 µm from the nearest group. The tile whose centre falls inside ``u_code1`` gets no group, because its free place east of the halo is 103 µm away for a group with flops on both clocks, beyond the 100 µm that a group may move. Run r36 took the second inverter out of every group and let a group move 110 µm, which brought the spares to 1.95% and every point within reach, but its new placement missed both power goals by 0.1 mW. So the groups stay as release 3.1 planned them, and both misses stay open.

What follows the outline
~~~~~~~~~~~~~~~~~~~~~~~~

Every stage finds the outline by query and places by rule, so only the frozen size is a number.

.. list-table::
   :header-rows: 1

   * - Stage or file
     - How it follows
   * - floorplan (``flow/floorplan.tcl``)
     - sizes the core from the area when ``frozen_core`` is empty, and otherwise takes it
   * - macros, halos, channel mouths
     - rows from the core's corners and edges
   * - pin windows
     - from the macro boxes and the core's edges
   * - scan pin pocket
     - from ``u_ibuf`` and ``u_dl128``
   * - clock-tree zones (``flow/cts.tcl``)
     - from the west and east macro columns' halos
   * - spare grid (``flow/spares.tcl``)
     - tile counts from the core and ``spare_pitch``
   * - power grid (``flow/pdn.tcl``)
     - straps from the core's edge at a fixed pitch
   * - feed points (``signoff/pagosa_acq.sources.toml``)
     - written from the routed database's straps by ``make sources`` in the candidate run, and committed
   * - floorplan check (``flow/check_floorplan.tcl``)
     - holds ``frozen_core`` and the aspect, macro edges and pin sides, and fails on a macro turned and on the report pins moved to the west edge
   * - frozen LEF (``frozen/pagosa_acq-4.0.lef``)
     - written by the candidate run, and compared by ``view-lef-frozen`` from then on

Starting utilization is counted without the spare cells, as the sizing rule counts the netlist before any cell that placement adds. The floorplan check's band is 54.0% to 56.1% without spares, as before, and at most 56.6% with them, since release 4.0's outline is sized at 56% and the spares add about 0.4 points.

Port paths, power, hold and run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The report pins stay on the east edge beside ``u_plane`` and the report unit, and the stream pins on the west edge beside ``u_ibuf``. At 7.407 ns the ``m_axis_tready`` path into ``u_report.tdata_q`` holds by +0.201 ns (+0.346 ns in release 3.2) and ``s_axis_tvalid`` into ``u_stream`` by +0.533 ns (+0.633 ns), the worst stage is the first twiddle multiply's lookup (+0.137 ns), and hold at the fast corner by +0.038 ns (run r38). Power on the workload is 47.68 mW at 120 MHz and 53.64 mW at 135 MHz, 0.1 mW above release 3.2 and 0.32 and 0.36 mW inside the goals. Shorter wires (1,954,163 µm against 2,007,654 µm) and fewer ties gave back about what the new synthesis added. Run r36 showed that another placement of the same netlist can draw 0.4 mW more, so the margins are thin. The release run takes about an hour, and CI, which runs the flow only through global placement, stays under 20 minutes.

Power grid
----------

The supplies are VDD and VSS, with each SRAM's VDDARRAY! on VDD. The standard-cell rails are on Metal1, and the main straps are vertical TopMetal1, joined to the rails by stacked vias. The macros' supply pins are Metal4 stripes, vertical on the R0 and MX macros, which get horizontal Metal5 straps tied up to TopMetal1. On the rotated ``u_ibuf`` and ``u_plane`` the stripes run east to west, parallel to Metal5, so there they are joined straight to the TopMetal1 straps that cross them through Via4 and TopVia1 on small Metal5 pads. Signals use Metal1 to Metal5, so Metal5 power shapes stay over the macros. The block's supply pins are its TopMetal1 straps, which the chip crosses with TopMetal2. The static IR-drop target is 3% per rail from those pins, computed with feed points at the crossings of a VDD and VSS pair every 100 µm, and every strap and via stays within the technology LEF's DC current density.

RTL freeze
----------

The RTL was frozen at commit 8aee912. Later RTL changes need a reason from a report, a review or a failing test.
