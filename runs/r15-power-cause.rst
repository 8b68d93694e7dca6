Run r15: where release 1.2's power goes
=======================================

Run r15 is the sign-off power check alone (``signoff run signoff/pagosa_acq-eco.toml --only power``) on release 1.2's routed database, the one that run r14 rebuilt from a clean clone. It simulated the workload on the final netlist and read the typical-corner parasitics, as the full sign-off does, and gave the same figure:

.. code-block:: text

   pass total: 56.27 mW on the run test=workload,cases=cases, mode func, corner typ_1p20V_25C
   figures: power_mw=56.268 internal_power_mw=43.156 switching_power_mw=13.102 clock_power_mw=12.674
     sequential_power_mw=22.732 combinational_power_mw=9.8957 macro_power_mw=10.966

The power was then split by unit and by group with ``scripts/runs/power_dump.tcl``, which loads the same netlist, parasitics and activity, and ``scripts/runs/power_breakdown.py``. A register's clock-pin power is read with every other pin of every register held still, and the rest of its power is counted as data. Combinational cells go to the unit of the nearest register or SRAM through the nets, and each clock branch's power is shared out among units by their sinks. The whole table is in ``r15-power-cause.txt``. The lines that decided the plan:

.. code-block:: text

   unit                    flops  clk pin     data     comb    clock     SRAM    total
   u_fft.u_dl32              768     3.02     1.94     0.09     2.06     0.00     7.12
   u_fft.u_dl16              384     1.51     0.98     0.17     1.03     0.00     3.70
   u_fft.u_dl8               192     0.76     0.49     0.10     0.52     0.00     1.86
   u_fft.u_dl4                96     0.38     0.24     0.14     0.26     0.00     1.02
   u_stream                  182     0.92    -0.02     0.17     1.11     0.03     2.22
   u_code_banks.u_code0       80     0.41     0.04     0.10     0.49     0.56     1.60
   u_sequencer               124     0.63     0.04     0.08     0.75     0.00     1.50
   u_code_banks.u_code1       44     0.22     0.02     0.02     0.27     0.56     1.10
   sum                      4357    15.61     7.12     9.90    12.67    10.97    56.27

   branch                                cells       mW  sinks  units
   u_cg_datapath.u_icg                     637     7.33   2727  u_fft.u_dl32 768, u_fft.u_dl16 384, ...
   clk (free)                              248     3.49    577  u_stream 184, u_sequencer 124, ...

What the table answers:

* The FFT's flop delay lines of 32 to 4 words, 1,440 flops that shift every cycle of a transform, take 13.7 mW, a quarter of the block. Two thirds of it is clock: 5.7 mW at the flops' clock pins and 3.9 mW in their share of the tree.
* The units on the free clock (stream unit, sequencer, code banks and arbiter) take 3.5 mW of tree and 2.4 mW of clock pins, while their data power is close to zero: most of those registers hold their value. Most of the stream unit's and code banks' flops are SRAM pin registers and DOUT registers, which load every cycle although the stream writes in 4.3% of the cycles and each code bank is read in 34%.
* The SRAMs take 11.0 mW, and every enable is high only in cycles with an access (duties in the table's last part), so no SRAM power is lost to an enable held on. The two delay-line macros are read and written in every cycle of a transform (77.8% of the workload) and take 7.0 mW between them, which only fewer accesses would save.
* The clock tree has 680 leaf drivers with 6.4 sinks each on average, bound by the cells' fanout limit of 8. Its power follows the registers it clocks, so it falls with every register that is gated off.
* The sequencer's registers are mostly stage pipelines that must be clocked in every cycle of a frame, and the peak list, report buffer and register bank are gated already (0.5, 0.0 and 0.03 mW of tree).

Nothing was changed in this run. The plan that followed is in the specification (sections The transform, Memories and Clock gating) with the expected saving of each change in ``r16-power-changes.rst``.
