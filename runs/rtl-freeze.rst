RTL freeze and the outline
==========================

The RTL was frozen at commit 8aee912, after the first pass to GDS (run r02) had asked for no RTL change: its setup and hold misses come from the clock tree, and its structure and crossings failures only from missing configuration entries. The outline below follows from the frozen netlist by the 56% starting-utilization rule, from ``reports/2_floorplan.txt`` of run r02::

    die 1860.00 x 1239.84 um, core 1850.40 x 1232.28 um
    cell area 568330 um2, macro area 702762 um2
    utilization 55.7%

.. list-table::
   :header-rows: 1

   * - Item
     - Width (µm)
     - Height (µm)
     - Area (mm²)
   * - Die
     - 1,860.00
     - 1,239.84
     - 2.306
   * - Core
     - 1,850.40
     - 1,232.28
     - 2.280

From RTL freeze on, coverage (90% of lines and branches) is part of CI, and the outline is fixed.
