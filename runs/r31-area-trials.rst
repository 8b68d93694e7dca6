r31: area trials at synthesis, placement and the clock tree
============================================================

Release 4.0's steps were tried on release 3.2's RTL (REPORT_STALL folded into rtl/) in scratch copies of the flow, at 7.407 ns with 7 or 8 threads, before any script of the release changed. Each trial ran synthesis, the floorplan and placement on release 3.1's outline (frozen core 1,850.40 × 1,232.28 µm). The start is the floorplan's cell area, the placed area the cells of ``4_place.odb`` with the spares, and the placed power ``make power-placed`` on that database at 120 MHz with ideal clocks and placement's wires. Cell areas by class come from ``scripts/area/area_by_unit.py``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start µm²
     - Placed µm²
     - Placed WNS / TNS (ns)
     - Placed power (mW)
   * - release 3.1 (run r26), for reference
     - 538,048
     - 588,725
     - −0.405 / −13.21
     - 39.44
   * - release 3.2's RTL, release 3.1's flow
     - 538,297 (synthesis report)
     - 592,342
     - −0.474 / −13.25
     -
   * - macro ties shared (8 pins a tie, no span limit)
     - 530,059
     - 583,077
     - −0.416 / −12.94
     - 39.82
   * - and ABC without ``upsize``
     - 527,005
     - 583,876
     - −0.407 / −13.27
     - 39.75
   * - and ``&nf`` in place of ``map``
     - 515,585
     - 588,898
     - −0.407 / −15.28
     - 40.18
   * - ``&nf`` with ``upsize``, ties not shared
     - 524,416
     - 598,246
     - −0.407 / −16.26
     -
   * - ``&nf -R 1000``, ties not shared
     - 521,085
     - 599,381
     - −0.749 / −59.27
     -
   * - ``map -a``, ties shared
     - 523,942
     - 598,367
     - −0.452 / −21.00
     -
   * - ``map -a`` without ``upsize``, ties shared
     - 521,711
     - 600,730
     - −0.855 / −29.43
     -
   * - ``amap``, ties shared
     - 502,649
     - 593,031
     - −1.480 / −226.37
     -

The ties are 1,359 cells and 9,863 µm² at the start, and 1,300 of them hold macro pins. Shared, they leave 200 cells. ABC's ``map -D`` changed nothing (the script's ``map`` ignores the delay target), and ``map -p`` grew the start by 4,570 µm². ``opt_dff -sat`` and ``opt -sat`` ahead of mapping found no register or gate to remove. Most of what ``&nf`` saves lies in the multiplies (fold 1,940, twiddle 1 1,876, code multiply 1,450, twiddle 2 1,118 and twiddle 3 751 µm²), and the same units take most of its extra power (``u_fft.u_tw3`` +0.23 mW, ``u_code_mult`` +0.11 mW). Placement buffers the nets whose fanout it raised: 7,740 buffers (63,103 µm²) against 5,866 (47,655 µm²).

Two RTL changes were synthesized on their own with the same script. A folded squarer for a 13-bit square came to 9,453 µm² against 9,829 µm² for the product (−376 µm², about −1,500 µm² for the fold's four). The three-product form of the code multiply, with its pre-adders in the operand stage, came to 38,708 µm² against 40,228 µm² (−1,520 µm², five flops more). Neither is worth a new proof and a change of the product registers.

Both netlists with shared ties were then taken through the clock tree on their own new outlines.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die µm
     - Placed WNS (ns)
     - Tree WNS / hold (ns)
     - Power after the tree (mW)
   * - release 3.1 (run r26), for reference
     - 1,860.00 × 1,239.84
     - −0.405
     - −0.016 / +0.099
     - 47.52
   * - shared ties, no ``upsize``
     - 1,825.92 × 1,217.16
     - −0.404
     - −0.106 / +0.083
     - 47.85
   * - and ``&nf``
     - 1,820.16 × 1,213.38
     - −0.447
     - −0.601 / +0.099
     - 48.08

With ``&nf`` the tree stage misses by 0.601 ns in the fold's squares (``u_fold.diff_im_s4[1]`` to ``u_fold.diff_im_sq_s5[24]``) and by 0.42 ns in the first twiddle multiply, where ``map`` leaves −0.106 ns. Release 3.1's estimate at the same stage (47.52 mW) came within 0.05 mW of its sign-off figure (47.57 mW), so the estimates predict sign-off well. The netlists of release 4.0 are about 0.35 mW above release 3.1's before any step (39.82 against 39.44 mW placed), from the new synthesis of the same logic, since ties do not switch and REPORT_STALL adds one flop. ``repair_timing -recover_power 100`` on the tree stage without the mapper resized 857 cells and saved 0.10 mW.

Shared ties and ABC without ``upsize`` are taken. ``&nf`` is held back for a full pass beside the first one (runs r32 and r33), because its die meets the goal and its tree-stage power and slack do not.
