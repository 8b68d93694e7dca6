r01: first synthesis and the peak-list depth
============================================

The first full netlist went through ``flow/synth.tcl`` (flat, Booth multipliers, ABC area script at the slow corner) at the planned depth of 16 and at the smallest accepted depth of 8. The counts below are Yosys's, before scan, and include the buffers that ABC inserts and the floorplan stage removes (``remove_buffers``) and the tie cells.

.. list-table::
   :header-rows: 1

   * - PEAK_DEPTH
     - Cells
     - Flops
     - Ties
     - Cell area (µm²)
     - Instances after buffer removal
   * - 16
     - 45,706
     - 4,927
     - 1,364
     - 626,135
     - about 38,700 (estimate: the depth-8 figure plus the 3,714 extra cells)
   * - 8
     - 41,992
     - 4,349
     - 1,365
     - 574,413
     - 34,956

Lines from ``reports/1_synth_stat.txt`` at depth 8::

    41992 5.74E+05 cells
     4349 2.13E+05   sg13g2_dfrbpq_1
     4961  3.6E+04   sg13g2_buf_1
   Chip area for module '\pagosa_acq': 574412.995800

Both depths are above the planned 32,000 cells, and repair and the clock tree add more. Depth moves the size most, so depth 8 comes nearest to the plan, and PEAK_DEPTH was set to 8. The batch latency falls to 18,863 cycles. The requirement's range of 8 to 32 allows this. The outline that the 56% rule gives at depth 8 is 1,860.00 × 1,239.84 µm (core 1,850.40 × 1,232.28 µm).

The FFT is the largest unit (about 17,500 cells with its multipliers), and the fold's four squarers make the fold larger than the plan's estimate. Without Booth encoding the FFT alone grew to about 30,300 cells, so ``synth -booth`` stays.
