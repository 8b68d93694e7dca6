r06 and r07: the ECO as a flow stage, and the first sign-off pass
=================================================================

Run r05 left one clock pin over the slew limit, and its ECO could only be repeated by hand, because it was timed with the parasitics of a sign-off run. For r06 and r07 the ECO became a stage of the flow (``make eco``, which ``make signoff`` reaches on its own), on the unchanged r03 route.

Clock pin
---------

The sign-off run of r05 reported::

    fail slew/func/typ_1p20V_25C: 179.85 ps (at most 150), u_stream.u_ibuf.rd_data_s3[16]$_DFF_PN0_/CLK; 1 of 4349 pins over

The register hangs on a level-4 net of the free ``clk`` tree (``clknet_4_0_0_clk_free_head_net13252``), whose ``sg13g2_buf_16`` stands at (243, 941) µm while the register sits at (450, 253) µm and the rest of the net's loads below y = 181 µm. The ECO now gives every register clock pin that reads over 180 ps at the slow corner a buffer of its own beside it. On r05 that pin read 222 ps slow for 180 ps typical, and the next one, ``u_stream.u_ibuf.wr_data_s1[25]``, 187 ps slow and under 150 ps typical. The rule buffered exactly those two pins, and the worst clock pin at typical is now 124.7 ps (``u_stream.beat_q[1]``).

Parasitics inside the flow
--------------------------

The ECO extracts the route itself with the kit's OpenRCX rules (``flow/extract.tcl``), scaling coupling and ground capacitance by 1.12 for the slow corner and 0.88 for the fast one. The first attempt extracted inside the ECO's own session, and the detailed router then stopped on wires that the extraction had reordered::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(317.905, 140.62) end=(318.24, 141.12), layer Metal2 on net net11992

Extraction now runs in a session of its own, before the ECO and again on its result. The ECO took 4 minutes on 8 threads.

Port budget correlation
-----------------------

r06 repaired setup with a margin of 0.05 ns and reached +0.023 ns in the flow, but the sign-off command found one miss::

    fail setup/func/slow_1p08V_125C: -0.019146 ns (at least 0), m_axis_tready to u_report.user_count_q[15]$_DFFE_PN0P_/D

The path runs from ``m_axis_tready`` through the 16-bit user counter's carry chain. Its input delay counts from a reference register at the mean clock arrival. Sign-off, with one corner loaded, took ``u_fft.u_dl32.line_q[424]`` at 2.827 ns. The flow, with the slow and fast corners loaded together, took ``u_sorter.list_q[129]`` at 2.78 ns, so it saw 45 ps less input delay. r07 repairs setup with a margin of 0.12 ns and with the last-gasp pass, which upsized five gates on the chain.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r06
     - r07
   * - setup, func, slow
     - +0.002 ns
     - −0.019 ns, 1 endpoint
     - +0.036 ns
   * - hold, worst corner
     - +0.053 ns
     - pass
     - +0.054 ns
   * - clock-pin slew, typical
     - 180 ps, 1 pin over
     - pass
     - 124.7 ps
   * - flow's own WNS after the ECO
     - (sign-off parasitics)
     - +0.023 ns
     - +0.044 ns
   * - verdict
     - FAIL (clocks, drc and lvs on the old GDS)
     - stopped after slack and clocks
     - SIGNOFF PASS, 29 checks

r07's full run (``signoff run signoff/pagosa_acq.toml --record``) passed every check, with DRC clean over the kit's 862 rules, LVS clean, IR drop 0.31% (VDD) and 0.30% (VSS) at the planned feed points, and 58.0 mW on the workload at the typical corner. It wrote ``runs/signoff.csv``. The project's own checks (``make own-checks``) all pass on r07 (``r07-stage-slack.txt``, ``r07-clocks.txt``). The current-density check first ran while the command was still computing IR drop, found no current file and failed as it must, and passed when run again once the file was there. r06 was stopped once its slack and clocks results were in, so its DRC, LVS and IR were not judged.

``make signoff`` in a clean clone of commit 4d64ebd then rebuilt every stage from the RTL and repeated r07 exactly: the same ECO lines (2 clock-pin buffers, 86 nets routed again, flow WNS +0.044 ns), SIGNOFF PASS with every figure equal to the record (record 17 of 17), and every own check passing, in 52 minutes on 8 threads. The lock check was not applicable in that clone, since the clone stood outside the project's workspace; it passed in the r07 run.

Not checked: the sign-off command notes that density was not checked in DRC, that the SRAMs are black boxes to DRC and LVS, and that IR drop is static with ideal supplies at the feed points.
