==========================
Scan and clock tree stages
==========================

Scan insertion (L6, T8)
=======================

The scan step swaps 3,257 lane registers (3,113 ``DFFHQNx1``, 144 ``DFFLQNx1``) and 4,677 top
registers for ``SDFHx1`` and ``SDFLx1`` before placement and keeps the 36 synchronizer stages of the
lane out of the chains. With the larger scan cells the lane measured 61.9% on the old 215-row core
before repair, so the core grew to 225 rows (60.75 um) and the die to 123.66 x 61.83 um. The placed
lane then measured 56.9% (L6), and 58.4% after the clock tree and hold repair::

    scan flops 3257, synchronizer flops kept 36
    chain 0: 1063 flops
    chain 1: 1062 flops
    chain 2: 1063 flops
    chain 3: 69 flops

The top's pitch became 64.8 um (15 strap pitches), its channels 2.97 um and its die
173.2 x 544.3 um.

``scan_en`` first had a 700 ps bound in the flow, taken from the crossing bound that sign-off shift
mode would apply to its paths into the other clocks. Repair at placement started from -1,018.9 ps on
2,902 ``SE`` pins and was stopped. The tester drives ``scan_en`` and every shift clock from one
source, so ``scan_en`` is now timed from a virtual 5 ns ``scan_clk`` with an input delay of 500 to
600 ps, which keeps its setup and hold checks in shift mode, and the flow bounds it to 2,000 ps.

Clock trees at the top (C1 to C4)
=================================

All figures are slow-corner arrivals at the clock pins with placement parasitics, read after the
tree was built and before repair. Partition figures add the view's 52 ps of internal
``core_clk`` insertion to the pin.

C1, the tree builder's own tree. Registers behind the 72 clock gates came out ahead of the rest,
because the builder drives the gates from a tree of their own: gated 338 to 409 ps, ungated 362 to
449 ps, partitions 366 to 402 ps. The SRAMs, taken off the net for the build and joined to the
nearest leaf net, read 397 to 500 ps; ``u_deskew_sram7`` was 33 um from its leaf driver. Hold repair
then stopped at 5,470 buffers (``RSZ-0060 Max buffer count reached``). Most of the hold misses came
from reading the SDC only before the tree: the port budgets were then counted from an ideal clock,
and ``fec_ready`` and ``hwdata`` missed hold by the whole insertion. The stage now reads the SDC again
with ``clock_tree_built`` set, as sign-off does.

C2, each SRAM on the parent of its nearest leaf net, to clock it a level early for its 50 ps input
hold. The far pins loaded the upper nets, and the ungated registers spread to 368 to 717 ps. Dropped.

C3, clock-gate balance: buffers ahead of each gate's clock pin bring the mean of its registers to the
median of the ungated registers of its clock (84 ``BUFx2`` on ``core_clk``, one on ``hclk``, none in
the lane). Gated registers then read 378 to 412 ps. Each SRAM now takes the leaf net with the
earliest estimated arrival (its driver's arrival plus 1 ps per um): 383 to 424 ps.

C4, port register groups: each register on a port path further than 10 ps from its clock's mean
arrival moves to the leaf net within 30 um whose registers arrive nearest the mean, and one still
early takes delay buffers at its clock pin. At the top 1,227 such registers were found; 213 moved and
46 took buffers on ``core_clk``, 115 moved and 7 took buffers on ``hclk``. ``core_clk`` then reads
353 to 423 ps at the top's registers, 360 to 399 ps at the partitions' registers and 383 to 423 ps at
the SRAMs. Hold repair may now use the platform's ``HB`` delay cells, which every other repair still
leaves alone, and took 3,480 buffers.

.. table:: ``core_clk`` at the top, slow corner, placement parasitics (ps)

   =====  ==================  ==================  ============  ============  =====================
   run    gated registers     ungated registers   partitions    SRAMs         hold buffers
   =====  ==================  ==================  ============  ============  =====================
   C1     338 to 409          362 to 449          366 to 402    397 to 500    stopped at 5,470
   C2     463 to 498          368 to 717          360 to 399    339 to 624    not run
   C3     378 to 412          362 to 449          360 to 399    383 to 424    not run
   C4     381 to 412          353 to 423          360 to 399    383 to 423    3,480
   =====  ==================  ==================  ============  ============  =====================

The lane's ``lane_clk`` tree needed no gate balance: its gated registers arrive with the rest at the
slow corner, 209 to 267 ps. ``report_clock_latency`` with both corners loaded prints the fast corner's
minimum against the slow corner's maximum (120 to 267 ps), which first looked like 147 ps of skew.
