Run r30: glitch power of release 3.2's final netlist (estimate)
===============================================================

Sign-off's power figure comes from a workload run without cell delays, so it counts no glitch. The Booth-encoded multipliers of the code multiply, the three twiddle stages and the fold's squares were expected to glitch most. Run r30 estimates the share of glitch power with ``make glitch-power`` (``flow/glitch_power.mk``), on release 3.2's routed database with the typical-corner parasitics of its 120 MHz sign-off run::

   make -f Makefile -f flow/glitch_power.mk glitch-power GLITCH_ODB=build/pagosa_acq_eco/6_final.odb \
     GLITCH_SPEF_DIR=build/signoff/pagosa_acq-eco/parasitics GLITCH_OUT=build/glitch-power-r32

The figure is an estimate, not a sign-off result. It rests on Icarus gate simulation with the kit's behavioural SRAM models and on typical-corner views only.

Method
------

The window is one user period with the pipeline full: 4,608 cycles of ``clk`` at 8.333 ns, starting a quarter period after the edge that takes the first beat of snapshot 2. It holds the end of user 1's transforms, nearly all of user 2's and user 1's report, so the work of one user period appears once. The top bench's workload run is simulated twice on the final netlist, once without delays and once with the SDF that OpenSTA writes at the typical corner (1.20 V, 25 °C, the kit's typical Liberty and SRAM views, sign-off's SPEF, no derates). Each run dumps the nets of the netlist for exactly that window. Toggles and time high are counted per net, one value per time step, as sign-off's own count does, and OpenSTA computes the power of each run's activity at the typical corner with the same SPEF. It does so as the sign-off power check does: no clock is defined while the power is computed, and the SRAM views' read arcs are made combinational in run-time copies. With sign-off's own workload activity, this setup gives 47.577 mW, sign-off's figure. Defining the clocks first would have given 49.20 mW, and with the kit's read arcs OpenSTA drops the activity of the 224 nets between the SRAM outputs and their registers. Glitch power is the timed run's power above the zero-delay run's. The split by unit follows the rule of ``scripts/runs/power_breakdown.py``, whose functions the report imports.

Icarus 13 reads the SDF, but not as the kit's models and OpenSTA's SDF come. Five things had to be worked around, all at run time and outside the repository:

* Every path in the kit's Verilog models is edge-sensitive and most are conditional. Icarus drops the ``ifnone`` paths (``sorry: ifnone with an edge-sensitive path is not supported``) and ignores the conditions, and the SDF sets only one of several paths between the same pins, so the others keep their delay of 0. In the first timed run an ``a22oi`` passed its input in 0 ps, a ring entry of ``u_fft.u_dl32`` took the new value at its own clock edge, and user 0's report was wrong from rank 0 on. ``scripts/glitch/cell_models.py`` writes models with one plain path per input and output, and ``scripts/glitch/sdf_icarus.py`` gives each path its unconditional delay, or else the largest conditional one.
* Icarus makes the delayed signals of the timing checks plain copies (``Timing checks are not supported. Delayed reference and data signals become copies``), so a flop samples at its clock pin, while the Liberty allows data to change up to 0.25 ns before it. The run-time models delay the data inputs of flops and clock gates by 0.3 ns, and the SDF rewrite fails if a negative hold limit is larger. The smallest setup slack between registers at the typical corner is 4.30 ns. On this netlist a timed run without the delay also passed the bench and gave the same toggles, net for net, since its hold slacks at the typical corner cover the negative limits.
* Icarus splits SDF instance paths at every dot, escaped or not, and looks up each wire's pins by name, one at a time (a run with the wire entries was stopped after 6 minutes, still in that lookup). Instances whose names hold other characters than letters, digits and underscores are renamed in the OpenROAD session that writes the netlist and the SDF (``names.tsv`` maps them back), and each wire delay is added to the paths from its load pin. The 15,425 wire delays to pins without a path out (register and SRAM data inputs) are left out, the largest 68 ps.
* The SRAM output buses take one delay, the largest of their bits, since Icarus takes no bit select in a path and warns at every change of an SRAM output that it uses one delay for the bus.
* Icarus compares strings in a ``case`` wrongly and takes the first item for any test name, and the bench's inputs change 1 ns after their clock's edge at the port, which is before the registers' edge behind 1.5 to 1.8 ns of clock tree. The bench runs as a copy with the run selection on ``case (1'b1)`` and the inputs 3.0 ns after the edge, inside every input window of the SDC, which counts from the registers' mean clock arrival.

Both runs pass every check of the report: the same snapshot, cycle count and period, no bench error and the reports of users 0 and 1 checked bit-exact at their cycles by the window's end, ``clk`` toggled 9,216 times, the SDF annotated whole in the timed run only, activity and no unknown value on every loaded net, every net of the dump annotated (40,199 nets, 131,438 pins), and report_power's total equal to the sum by instance.

Result
------

.. list-table::
   :header-rows: 1

   * - Window of 4,608 cycles
     - Zero delay
     - SDF delays
     - Glitch share of the timed figure
   * - Toggles, every net
     - 43,843,547
     - 72,494,477
     - 1.65 times
   * - Toggles, register outputs
     - 3,038,091
     - 3,038,083
     - 1.00 times
   * - Toggles, logic outputs
     - 33,009,923
     - 61,660,862
     - 1.87 times
   * - Toggles, clock network
     - 7,548,582
     - 7,548,582
     - 1.00 times
   * - Power, total
     - 69.11 mW
     - 81.97 mW
     - 12.86 mW, 15.7%
   * - Power, registers
     - 18.90 mW
     - 22.94 mW
     - 17.6%
   * - Power, logic
     - 12.33 mW
     - 21.15 mW
     - 41.7%
   * - Power, clock network
     - 14.24 mW
     - 14.24 mW
     - 0.0%
   * - Power, SRAM macros
     - 23.64 mW
     - 23.64 mW
     - 0.0%

By unit, registers and logic (the clock network and the SRAMs are in the total only):

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic toggles, zero / SDF
     - Register mW, zero / SDF
     - Logic mW, zero / SDF
     - Glitch mW
     - Share of the unit
   * - ``u_code_mult``
     - 5,770,892 / 11,678,099
     - 1.37 / 1.84
     - 2.25 / 4.12
     - 2.35
     - 39.3%
   * - ``u_fft.u_tw1``
     - 3,645,852 / 7,990,713
     - 1.38 / 1.79
     - 1.26 / 2.60
     - 1.75
     - 39.9%
   * - ``u_fft.u_tw2``
     - 3,358,405 / 7,592,920
     - 1.38 / 1.80
     - 1.18 / 2.51
     - 1.76
     - 40.8%
   * - ``u_fft.u_tw3``
     - 2,835,723 / 6,066,437
     - 1.25 / 1.63
     - 1.01 / 2.05
     - 1.43
     - 38.8%
   * - ``u_fold``
     - 1,749,693 / 3,522,155
     - 1.22 / 1.42
     - 0.66 / 1.20
     - 0.75
     - 28.5%
   * - ``u_sorter``
     - 15,117 / 25,843
     - 0.66 / 0.67
     - 0.01 / 0.01
     - 0.01
     - 1.6%
   * - every other unit
     - 15,634,241 / 24,784,695
     - 11.65 / 13.78
     - 5.97 / 8.66
     - 4.82
     - 21.3%

The four complex multiplies take 7.29 mW, 57% of the glitch power, and glitches are close to 40% of each one's power. The rest of the FFT (butterflies and the flop delay lines, whose entries share one write bus) takes 4.81 mW and the fold 0.75 mW. Register outputs toggle as often in both runs, yet register power rises by 4.04 mW, since every glitch that reaches a D or SCD pin costs the flop internal power. The sequencer, the sorter, the report unit, the stream unit and the code banks hardly glitch. The whole table is in the report, ``build/glitch-power-r32/glitch_power.rpt``.

The window is busier than sign-off's run, which also holds the reset, the code load and the tail after the last user, so its zero-delay power is 69.11 mW against sign-off's 47.58 mW.

Whole workload
--------------

To compare with sign-off's figure, the same target ran once more on the whole workload run of the bench, from time zero to the bench's end (``GLITCH_SNAPSHOT=-1``, ``GLITCH_OUT=build/glitch-power-r32-whole``). There the report skips the window checks, the clock count and the unknown values, which the reset and the code load make meaningless, and keeps the others. Both runs ended in ``BENCH PASS`` with all eight reports, ``FIGURE user_cycles 4608`` and ``FIGURE batch_cycles 18863``, the timed one after 47,907 cycles against 47,873 without delays.

.. list-table::
   :header-rows: 1

   * - Whole workload
     - Zero delay
     - SDF delays
     - Glitch share of the timed figure
   * - Toggles, every net
     - 359,707,898
     - 592,192,906
     - 1.65 times
   * - Power, total
     - 47.565 mW
     - 57.695 mW
     - 10.13 mW, 17.6%
   * - Power, registers
     - 15.13 mW
     - 18.42 mW
     - 17.9%
   * - Power, logic
     - 9.71 mW
     - 16.58 mW
     - 41.4%
   * - Power, clock network and SRAMs
     - 22.73 mW
     - 22.70 mW
     - 0.0%

The zero-delay figure is sign-off's 47.577 mW within 0.03%, so the Icarus run and the power script reproduce sign-off's method. With glitches the estimate is 57.7 mW, 9.7 mW above the 120 MHz grade's goal of 48 mW, where sign-off measures 0.42 mW of margin. The four complex multiplies again take 5.72 mW of the 10.13 mW. The 135 MHz grade's figure was not estimated.

Limits
------

* Icarus filters pulses shorter than a path's delay, as an inertial delay does, and OpenSTA counts every pulse that passes as a full transition. Real gates pass pulses partly, so this rather overstates glitch power.
* Delays are rounded to 1 ps, conditional delays are merged, wire delays sit on the load's paths, and the wire delays to data inputs are left out.
* 1,150 output pins without a net (dummy clock loads, spares and unused SRAM outputs) take OpenSTA's propagated activity in both runs.
* The workload run alone, at the typical corner and at 120 MHz. The 135 MHz grade and a workload with stalls were not run.
* The code load took 34 cycles more in the timed runs, so the windows start at ``clk`` edges 19,705 and 19,739. Both start at the same beat of the stream, and the bench accepted every AXI4-Lite access. The cause of the 34 cycles was not looked into.
* Icarus's ``$urandom(seed)`` writes the seed back, so the bench prints seed 69070. The workload offers every beat and takes every report, so it draws no random decision.

Run times
---------

The window's target took 17 min 27 s wall time on a shared machine, with the two simulations side by side: netlist and SDF 14 s, SDF rewrite 4 s, compiles 3 and 4 s, zero-delay run 361 s, timed run 823 s (of which Icarus spends a few minutes reading the SDF), activity and power of both runs 195 s. The window's VCDs are 282 MB and 486 MB and are kept. After the last edits of the scripts the target ran once more on the same folder, which redid only the power step (152 s) and gave the same figures. The whole workload took 55 min 23 s: runs of 1,104 s and 2,039 s, and 1,258 s to count VCDs of 2.3 GB and 3.9 GB, which were then removed.

Tool output
-----------

.. code-block:: text

   most negative hold limit: -0.2500 ns at glitch_inst_33643 (sg13g2_sdfrbpq_2), against a data delay of 0.3 ns in the cell models
   glitch_window: window of 4608 cycles from clk edge 19705, 164199.681 to 202598.145 ns, bench errors 0, reports checked 2
   glitch_window: window of 4608 cycles from clk edge 19739, 164483.003 to 202881.467 ns, bench errors 0, reports checked 2
   40344 nets, 43843547 toggles in 4608 cycles, 128 nets unknown in the window
   40344 nets, 72494477 toggles in 4608 cycles, 128 nets unknown in the window
   zero delay: Total                5.48283e-02 1.42665e-02 1.10870e-05 6.91058e-02 100.0%
   SDF delays: Total                6.26372e-02 1.93198e-02 1.10877e-05 8.19681e-02 100.0%
   glitch power 12.863 mW, 15.7% of the power with SDF delays
   glitch_power: PASS

The 128 unknown nets are SRAM outputs without a load. ``make glitch-power-selftest`` shows every check of the report failing once on inputs damaged from this run, and the activity count giving the expected table of a small hand-written dump and refusing a window past its end:

.. code-block:: text

   MISS window: cycles differs between the runs (4608 and 4607)
   MISS bench: 1 bench errors in the SDF delays run
   MISS clock: clk toggled 9217 times in the SDF delays run, not 9214
   MISS sdf: the SDF delays run was not annotated
   MISS annotation: 40198 nets annotated in the power run of the zero delay run, not the 40199 nets of the database in its dump
   MISS unknown: 1 loaded nets unknown in the window of the SDF delays run, such as _00001_
   MISS power: report_power total 0.1639362 W against 0.0819686 W summed by instance in the SDF delays run
   glitch_power: FAIL (12 misses)
   MISS report: no section By unit
   late window: the VCD ends at 4000 ps, before the window end 5000 ps
   every check of the glitch power report failed on its bad input
