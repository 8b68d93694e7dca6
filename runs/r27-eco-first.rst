Run r27: the first ECO runs of release 3.2
==========================================

Run r27 is the building of the ECO stage and its first runs. The start is release 3.1's routed database, rebuilt (its DEF is byte for byte run r26's). The stage reconnects five spares (specification, section Release 3.2) and routes the 14 nets that they join.

Routing trials
--------------

The first trials ran in a scratch build folder while the review of the plan was still under way. Each routed the 14 nets with every other net made special in a DEF read into a new session, on Metal2 and Metal3.

* A net that gained pins and kept its old wire was not routed to its new pins. ``spare_g00_dff_scan_q`` kept only its old wire to the scan chain, with its new pins left open. ``net16233`` was routed again whole, and ``net12487`` partly, and both lost their Metal4. Global routing had routed only the ten nets without a wire (``GRT-0014 Routed nets: 10``).
* With every touched net's wire destroyed and routed whole, detailed routing ended with one violation, a Metal2 spacing between the held ``_27611_`` and the new ``net12487``. Its geometry is exactly release 3.1's at that spot, which sign-off passed there, so it comes from the held copy. But ``net16233`` and ``net12487`` lost 9 Metal4 segments and 8 Via3 between them, and Via3 and Metal4 would have changed.
* The stage then held the old wires of those two nets under names of their own and routed only a branch from each one's old pin nearest to its new ones (finding R2 of the design review). Those two nets keep their Metal4, and the only violations left are four overlaps of ``net16233``'s branch with its own held wire, at the old via on ``_64916_/A2``, where the branch lands.

First stage run and sign-off
----------------------------

``make eco-source eco-synth eco-finish`` took 70 s, 50 of them in detailed routing on 8 threads. Sign-off of both configurations with ``--only logic,timing,layout,decks`` then failed two checks.

.. code-block:: text

   FAIL  frozen       7 of 12 items passed, 122 s
         fail layer/Metal1: 7 changes: net12487 (Via1_YY new at 1731.84 1118.04), ...
         fail layer/Via1: 7 changes: ...
         fail layer/Metal2: 14 changes: ...
         fail layer/Via2: 14 changes: ...
         fail layer/Metal3: 14 changes: ...
   FAIL  routing      5 of 6 items passed, 305 s
         fail rules/Cut_Short/Via1: 1 in .../routing/violations.txt: net16233 at 1829.760 994.960 um
   SIGNOFF FAIL pagosa_acq-eco (not signed off): 21 passed; failed: frozen, routing; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The ``layers`` of ``[frozen]`` are the layers held, not those that may change, so the configuration had named the five changed layers as held. It now names Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, the six that finding R3 listed. The routing fault is a second Via1 exactly on ``net16233``'s old one, where its branch lands. The stage now leaves out a via of a branch that repeats one of the net's old wire in place, since the old via already joins the branch. Equivalence, timing, power, IR drop, DRC and LVS passed on this run. The GDS was streamed again while its DRC and LVS ran, with only that one via fewer, so those two results are not counted for the candidate.

.. list-table::
   :header-rows: 1

   * - Figure, this run
     - 120 MHz
     - 135 MHz
   * - Setup, worst (ns)
     - +1.022
     - +0.290
   * - Hold, worst (ns)
     - +0.070
     - +0.070
   * - Power (mW)
     - 47.58
     - 53.52

The review's dont_touch finding (R1) was met before the first stage run, since the stage clears the flag on every pin that it moves. Nothing else of the stage changed between this run and the candidate, run r28.
