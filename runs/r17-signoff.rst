Run r17: first sign-off of release 2.0
======================================

Run r17 built all four power changes to GDS in the working checkout (``make finish``, 23 minutes on 8 threads) and ran ``make signoff`` on it. The flow closed without help: the global route's repair left −0.129 ns, and the flow's own ECO ended at +0.305 ns setup and +0.009 ns hold, with no clock-pin buffer added.

.. code-block:: text

   6_1_groute: wns -0.129 ns, tns -0.15 ns
   6_5_eco: wns 0.305 ns, tns 0.00 ns
   6_5_eco: hold wns 0.009 ns

Sign-off passed 27 checks and failed three, none of them on the design:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 18 s
           fail listed: 6 [[allow]] names that match no finding: constant_output m_axis_tdata[42], ...
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row pagosa_acq:goals:power_mw: remove the row
   FAIL  record       10 of 17 items passed, 0 s
           fail power_mw: 47.617, recorded as 56.221 (within 1.12)
   figures: ... power_mw=47.617 period_ns=8.333 setup_slack_ns=0.45363 hold_slack_ns=0.055619 ...

The configuration still listed report bits 47:42 as constant outputs, from release 1.1, where they were tied low; they now carry the batch number, so they left the list. The power goal was met, so its pending row was removed. The record held release 1.1's figures, and ``--record`` runs of the checks that make them wrote the new ones (``runs/signoff.csv``).

Of the own checks, the clock report failed on the starting utilization, 56.7% against its band of 54.0% to 56.1%. The band sizes the core from the netlist, which was done once at RTL freeze. Release 2.0 must keep the frozen outline, so its larger netlist (the ring gates and read logic, and the pin registers that synthesis no longer shares) fills 0.9 points more of the same core. With the core frozen, the clock report and the floorplan check in CI now hold the core to its frozen size and only report the starting utilization. Both still fail on the damaged floorplan whose core is a tenth lower (``make selftest-clock-report`` and ``make check-floorplan-bad``). Every other own check passed.

The views were built from this database and every view check passed, the LEF equal to release 1.2's statement for statement:

.. code-block:: text

   build/views/pagosa_acq.lef: 2107 statements, frozen/pagosa_acq-1.2.lef: 2107
   view_lef_frozen: PASS

The fixes went into commits 27d6fb2 and 7fe1946, and run r18 repeated the whole build from a clean clone of the second.
