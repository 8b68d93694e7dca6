Run r20: closing 7.407 ns, one change at a time
===============================================

Run r20 is a series of builds from RTL to the clock tree, each timed by the flow at 7.407 ns at the slow corner with wires estimated from placement, and the first of them with the release 2.0 flow. Each row adds one change to the row above, as the cause table of run r19 and the design review (findings S1 to S6) called for. The RTL is release 2.0's throughout. Power is the placed estimate at 120 MHz on the workload (``make power-placed``), which ran 0.3 to 0.6 mW above sign-off on release 2.0.

.. list-table:: Builds of run r20 (flow timing at 7.407 ns, slow corner, placement parasitics)
   :header-rows: 1

   * - Build
     - Change
     - Synthesized cell area (µm²)
     - After placement: WNS, TNS (ns)
     - After the tree: WNS, TNS, hold (ns)
     - Cell area after the tree (µm²)
     - Power at 120 MHz (mW)
   * - v0
     - release 2.0's synthesis, flow at 7.407 ns
     - 594,392
     - −0.822, −16.59
     - not reached
     - 1,353,553 placed
     -
   * - v1
     - Booth multipliers
     - 532,393
     - −0.405, −13.18
     - −0.435, −27.02, +0.099
     - 1,354,387
     -
   * - v2
     - and carry-save trees
     - 545,217
     - −0.403, −13.31
     - −0.336, −11.12, +0.042
     - 1,353,979
     - 46.59
   * - c1
     - repair after the tree, hold guard on tight inputs, ``scan_en`` at two periods
     - 545,217
     - −0.406, −14.41
     - −0.610, −4.47, −2.543
     - 1,356,554
     -
   * - c2
     - rebuffer chains removed, the ``scan_en`` relaxation only into ``clk``, branch registers on copies of their driver
     - 545,217
     - −0.453, −13.21
     - −0.050, −0.13, −0.159
     - 1,358,798
     - 47.42
   * - c4
     - branch registers on a buf_2 each, scan pins outside the hold guard
     - 545,217
     - −0.453, −13.21
     - −0.047, −0.21, −0.149
     - 1,357,299
     - 46.86

The v0 build's tree step stopped because its script was edited while it ran, and it was not repeated, since the placement already showed the array multipliers at −0.82 ns. Release 2.0 itself had 594,392 µm² after synthesis and 1,402,338 µm² after its tree at 8.333 ns.

What each step showed:

* Booth encoding took 62,000 µm² out of the synthesized netlist and 0.4 ns off the twiddle and code products at placement. The carry-save trees add 13,000 µm² back, and the worst path after the tree moved from the fold's squares (−0.41 ns) to the report port (−0.20 ns).
* c1 fell to −0.61 ns on a twiddle product, behind a chain of 24 single-load rebuffer cells that the tree step's setup repair had strung, as the review found on release 2.0 (S2). Its hold miss of −2.5 ns came from the two-period relaxation of ``scan_en``, which in c1 also applied to paths into ``s_axil_aclk`` and moved their hold edge; from c2 on it applies only into ``clk``. The ``scan_en`` hold miss left in c2 (−0.16 ns at the SCE pins of ``u_regs``, into ``s_axil_aclk``) is a path that sign-off never times, since both modes hold ``scan_en`` constant.
* With the chains removed the tree step ended at −0.05 ns, all of it in arithmetic stages within 0.05 ns of zero (``u_fft.u_tw3`` s2, ``u_fold`` s5, ``u_fft.u_bf8``), with the report port at +0.07 ns of hold and more than 0.15 ns of setup.
* Copies of the branch drivers (buf_8 and buf_16) for the registers on branch nets cost 0.9 mW of clock power in c2 (11.19 to 12.07 mW of clock network). A buf_2 for each group took back 0.56 mW in c4 at the same timing.

One more data point came by accident. The new tree step ran once on release 2.0's own placement (its netlist and placement at 8.333 ns), because a power estimate's make call rebuilt that stage in the wrong folder. It removed 1,296 rebuffer cells in chains and ended at −0.263 ns, so the flow changes alone recover about 0.2 ns of the 0.47 ns, and the synthesis change the rest. That database was not used further, and release 2.0's routed database was not touched.

c4 was then routed, and sign-off's slack, clocks and power checks alone ran on it at both grades:

.. code-block:: text

   pagosa_acq-135: figures: power_mw=52.726 period_ns=7.407 setup_slack_ns=0.16645 hold_slack_ns=0.049474
   pagosa_acq:     figures: power_mw=46.868 period_ns=8.333 setup_slack_ns=1.0071 hold_slack_ns=0.049474

No delay cell of its 1,341 stood on a path with less than 0.1 ns of setup at 7.407 ns (the nearest had +0.29 ns, ``scripts/runs/delay_cells.tcl`` on the sign-off layout), which answers finding S3 for this build. Up to routing c4 still had the two-period relaxation of ``scan_en`` into ``clk``, and its ECO step had the 15 ns bound described next. At global route its functional worst path was −0.19 ns (``u_fft.u_tw3.product_ri_s1[11]``, as in c2), but the repair there spent itself on paths from ``scan_en`` into ``s_axil_aclk`` (−0.62 ns), which the two-period relaxation did not cover. No sign-off mode times a path that starts at ``scan_en``, because both hold it constant, so the flow now gives every such path the shift mode's 15 ns (``set_max_delay``) and keeps the shift paths that leaving ``scan_en`` free is for. A false path from ``scan_en`` was tried first, and the flow's own constraint check stopped the scan stage on 4,529 scan enable pins left unconstrained (the first start of run r21). The bound is the flow of the candidate run r21.
