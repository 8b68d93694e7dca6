Run r19: where release 2.0 misses 135 MHz
=========================================

Run r19 timed release 2.0's routed database (run r17's, which r18 repeated byte for byte) at the faster grade, with the sign-off command's timing checks alone, ``signoff run signoff/pagosa_acq-135.toml --only slack,clocks,electrical``. The SDC and layout are release 2.0's, with ``CLK_PERIOD_NS`` at 7.407 ns:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 57 s
   FAIL  slack        38 of 39 items passed, 57 s
           fail setup/func/slow_1p08V_125C: -0.47237 ns (at least 0), u_fft.u_tw1.product_ir_s1[1]$_DFF_PN0_/Q
           to u_fft.u_tw1.im_s2[0]$_DFF_PN0_/D; 83 of 9348 endpoints miss, by 10.01 ns in all
   PASS  clocks       16 of 16 items passed, 107 s
   figures: period_ns=7.407 setup_slack_ns=-0.47237 hold_slack_ns=0.055619

Hold, the electrical limits and the clock checks pass as they are: hold does not depend on the period, and the port registers stay within 0.34 ns of their mean, against 0.5 ns. The stage-slack table at 7.407 ns (``make stage-slack`` with ``CLK_PERIOD_NS=7.407``) has 13 stages below zero.

The failing endpoints were sorted with ``scripts/runs/timing_cause.tcl``, which reads the sign-off run's layout and slow-corner parasitics, classes each endpoint below a margin by unit, stage and path (arithmetic inside a stage, SRAM access, port, clock-gate enable, control and enable fanout, ring read or write), and splits the worst path of each unit and stage into launch and capture clock, clock-to-output, cells, wires, setup and derates. The derate figure is the slack with every derate set to 1.0, less the slack as timed. ``r19-timing-cause.txt`` holds the table at a margin of 0. These are its main lines (ns):

.. code-block:: text

   Unit          Stage  Ends   Worst  Class        | Launch   Capt   Skew   ClkQ  Cells (lv)  Wires  Setup Derate
   u_fft.u_tw1   s2        9  -0.472  arithmetic   |  2.473  2.216 -0.106  0.408  6.707 (46)  0.033 -0.377  0.424
   u_report      -        20  -0.443  port         |  7.008  2.289 -4.720  0.614  1.911 ( 9)  0.021 -0.335  0.375
   u_code_mult   s2        6  -0.336  arithmetic   |  2.503  2.147 -0.180  0.527  6.355 (42)  0.059 -0.372  0.387
   u_fft.u_dl64  s1       11  -0.325  arithmetic   |  2.555  2.248 -0.156  0.562  6.273 (42)  0.063 -0.428  0.418
   u_fft.u_tw2   s1        6  -0.284  arithmetic   |  2.453  2.228 -0.062  0.438  6.504 (39)  0.054 -0.383  0.404
   u_fold        s5        4  -0.087  arithmetic   |  3.018  2.657 -0.180  0.490  6.215 (38)  0.034 -0.324  0.423
   u_fft.u_dl16  -         7  -0.086  ring write   |  2.452  2.634  0.346  0.340  6.846 (42)  0.045 -0.357  0.437

   By path class: failing endpoints and the worst
     arithmetic    56  -0.472  u_fft.u_tw1.im_s2[0]$_DFF_PN0_/D <- u_fft.u_tw1.product_ir_s1[1]$_DFF_PN0_/Q
     port          20  -0.443  u_report.tdata_q[1]$_DFFE_PN0P_/D <- m_axis_tready
     ring write     7  -0.086  u_fft.u_dl16.g_ring.entry_q[204]$_DFF_PN0_/D <- u_fft.u_bf3.out_re[5]$_DFF_PN0_/Q

At a margin of +0.3 ns the same three classes hold 359 endpoints (182 arithmetic, 50 port, 127 ring write), and no SRAM access, clock-gate enable, control path or ring read comes within 0.3 ns.

What the table answers:

* The arithmetic misses are cells, not wires or clocks. The worst paths have 37 to 46 cells in one stage and about 0.05 ns of wire, and skew costs them 0.05 to 0.18 ns. The twiddle stages, the code multiply and the butterflies ahead of ``u_dl64`` and the rings are each one multiply or one sum with rounding and saturation, which synthesis had built as array multipliers and chains of adders.
* The report stream's miss comes from the port's own net. A hold delay cell of 0.61 ns (``hold15988``, sg13g2_dlygate4sd3_1) sits between ``m_axis_tready`` and its input buffer, and the enable tree behind it is built of sg13g2_buf_1 cells with up to 0.48 ns of slew. At the fast corner the port's hold to the report registers has 0.33 ns to spare with that cell, and would have 0.10 ns without it. The cell was placed by the clock-tree step's hold repair, whose margin is 0.1 ns.
* The derates cost every failing path about 0.4 ns, 5% of a path of about 8 ns counting the clock. The clock insertion is 2.2 to 3.0 ns at the slow corner, and the free branch holds a chain of balance buffers to match the gated branches.
* The ring writes of ``u_dl16`` start at the third butterfly, whose sum and rounding take 42 cells.

Nothing was changed in this run. The plan that followed is in the specification, section Speed grades, and its measured steps are in ``r20-speed-changes.rst``.

The clock-pin slew of 87 ps (release 2.0, typical corner) was traced on the same database. Its worst pin, ``u_sequencer.datapath_count_q[3]``, hangs on a branch net of the free tree (``clknet_3_6_0_clk_free_head…``) beside five leaf buffers, one of them 630 µm away, so that register sees the slew of a long branch wire. The tree step's leaf-reach rule copies the driver only for registers more than 150 µm from it, and this one stood 133 µm away.
