====
Runs
====

Every run that decided something, at the slow corner (ASAP7 SS, 0.63 V, 100 C) with 5% derates on
cells and nets and 3% setup uncertainty. Up to placement the clocks are ideal and the parasitics
estimated from the placement; from the clock tree on the clocks are propagated, repair loads the
slow and the fast corner together, and the parasitics come from the placement (tree stage) or the
global route. Hold is the worse of the two corners. The rows marked sign-off take slack, hold, DRC
and cell area from ``signoff run`` on the final layout (every mode and corner, extracted). OpenROAD ran with 6 threads and detailed routing
with 12.

.. table:: Run table

   =====  =========  ================  ===============  ========  ========  =======  ============  =====  ====================
   run    level      stage reached     outline (um)     WNS (ps)  TNS (ps)  hold     overflow      DRC    cell area (um2)
   =====  =========  ================  ===============  ========  ========  =======  ============  =====  ====================
   L1     cdr_lane   detailed place    128.5 x 64.3     -26.8     -416.2    +38.6    not routed    --     5,087.8 with taps
   L2     cdr_lane   detailed place    134.0 x 67.0     +30.8     0         +38.8    not routed    --     4,837.1 with taps
   L3     cdr_lane   detailed place    130.7 x 65.3     +43.9     0         +39.0    not routed    --     about 4,800
   L5     cdr_lane   detailed place    118.3 x 59.1     +43.9     0         +39.0    0 (trial GR)  --     3,953.0 with taps
   L6     cdr_lane   detailed route    123.7 x 61.8     +1.0 GR   0         +10.0    0             --     4,364.1 with taps
   L7     cdr_lane   GDS, sign-off     123.7 x 61.8     +12.4     0         +8.5     0             0      4,334.8 with taps
   T3     top        detailed place    180.1 x 578.9    -504.2    -42,295   +15.7    not routed    --     --
   T4     top        detailed place    180.1 x 578.9    -219.0    -38,430   +15.4    not routed    --     --
   T5     top        detailed place    180.1 x 578.9    +9.2      0         +15.5    not routed    --     --
   T6     top        detailed place    167.6 x 509.8    +6.2      0         +15.3    0 (trial GR)  --     2,800.4 cells, 60,623.3 macros
   T7     top        detailed place    167.6 x 509.8    +2.6      0         +15.9    not routed    --     2,803.1 cells, 60,623.3 macros
   T8     top        global route      173.2 x 544.3    -24.8     -1,199    +10.0    0             --     --
   T8     top        GDS, sign-off     173.2 x 544.3    +10.4     0         -32.0    0             978    3,589.6 cells, 65,848.8 macros
   L8     cdr_lane   global route      123.7 x 61.8     +2.2      0         +10.0    0             --     --
   L8     cdr_lane   GDS, sign-off     123.7 x 61.8     +16.8     0         +5.3     0             0      4,336.5 with taps
   T9     top        global route      177.6 x 544.3    +0.4      0         +20.0    0             --     --
   T9     top        GDS, sign-off     177.6 x 544.3    -1,413    -5,526    +1.2     0             0      3,950.6 cells, 65,848.8 macros
   T10    top        global route      177.6 x 544.3    -1.8      -1.8      +20.0    0             --     --
   T11    top        global route      177.6 x 544.3    -0.2      -0.2      +20.1    0             --     --
   T11    top        GDS, sign-off     177.6 x 544.3    +3.2      0         +12.9    0             0      3,955.2 cells, 65,848.8 macros
   L9     cdr_lane   GDS, sign-off     123.7 x 61.8     +16.8     0         +5.3     0             0      4,336.5 with taps
   T12    top        global route      177.6 x 544.3    -27.7     --        --       0             --     --
   T13    top        global route      177.6 x 544.3    -21.6     -24.8     +20.0    0             --     --
   T13    top        GDS, sign-off     177.6 x 544.3    -5.2      -95.7     +17.7    0             0      3,886.9 cells, 65,848.8 macros
   L10    cdr_lane   GDS, sign-off     123.7 x 61.8     +16.8     0         +5.3     0             0      4,336.5 with taps
   T14    top        global route      177.6 x 544.3    +10.6     0         +20.0    0             --     --
   T14    top        GDS, sign-off     177.6 x 544.3    +9.2      0         +18.5    0             0      4,009.6 cells, 65,848.8 macros
   L11    cdr_lane   GDS, sign-off     123.7 x 61.8     +16.8     0         +5.3     0             0      4,336.5 with taps
   T15    top        GDS, sign-off     177.6 x 544.3    +8.7      0         +9.8     0             0      4,010.0 cells, 65,848.8 macros
   E1     top, ECO   GDS, sign-off     177.6 x 544.3    +8.5      0         +10.6    --            0      4,011.6 cells, 65,848.8 macros
   E2     top, ECO   GDS               177.6 x 544.3    --        --        --       --            0      --
   E3     top, ECO   GDS, sign-off     177.6 x 544.3    +8.5      0         +10.6    --            0      4,014.4 cells, 65,848.8 macros
   R1.1   cdr_lane   GDS, sign-off     123.7 x 61.8     +16.8     0         +5.3     0             0      4,336.5 with taps
   R1.1   top        global route      177.6 x 544.3    +10.1     0         +20.0    0             --     --
   L12    cdr_lane   GDS, sign-off     123.7 x 61.8     +25.0     0         +8.0     0             0      4,341.2 with taps
   L13    cdr_lane   GDS, sign-off     123.7 x 61.8     +21.6     0         +7.1     0             0      4,347.3 with taps
   T16    top        global route      177.6 x 544.3    +10.2     0         +20.0    0             --     --
   T16    top        GDS, sign-off     177.6 x 544.3    +7.3      0         +15.8    0             0      4,040.9 cells, 65,848.8 macros
   T17    top        GDS, sign-off     177.6 x 544.3    +7.6      0         +14.6    0             0      4,040.9 cells, 65,848.8 macros
   L14    cdr_lane   GDS, sign-off     123.7 x 61.8     +16.1     0         +6.3     0             0      4,348.2 with taps
   T18    top        global route      177.6 x 544.3    -5.5      -18.6     -16.5    0             --     --
   T18    top        GDS, sign-off     177.6 x 544.3    +7.3      0         +5.0     0             0      4,023.5 cells, 65,848.8 macros
   L15    cdr_lane   GDS, sign-off     123.7 x 61.8     +28.9     0         +6.3     0             0      4,346.2 with taps
   T19    top        global route      177.6 x 544.3    +10.0     0         +9.4     0             --     --
   T19    top        GDS, sign-off     177.6 x 544.3    +10.6     0         +10.1    0             0      4,036.1 cells, 65,848.8 macros
   =====  =========  ================  ===============  ========  ========  =======  ============  =====  ====================

L1 to L3 and T3 to T5 placed lanes of three FFE taps; L5 on carry the current two taps. L6 was the
first lane with scan cells and clock trees; it was stopped in detailed routing because the lane's
read data register was then changed (see ``clock_trees.rst``). L7 is the current RTL. T8 is the top
with views of L7 taken after its clock tree stage, so that the top could be routed while L7 was.
L8 and T9 were built by ``make`` in a fresh clone, the top with L8's final views (see
``clock_trees.rst`` for the commits). T9's setup row is its worst, in shift mode, on ``scan_en``
into the partitions; functional setup is met at every corner. T10 rebuilt the top with T9's two
fixes and was stopped in its ECO stage. T11 carries T10's database up to scan stitching and three
more changes from placement on (see ``clock_trees.rst``); its sign-off row is after the
threshold-swap stage, and its worst setup is functional, at SS. The rows of T11 before global route
ran with 4 threads.

L9 and T13 are one build from clean checkouts into one cached ``build/``, with the Makefile's
thread counts: the lane's stages ran at commit 3894d58 (no later commit changed their inputs), the
top's from synthesis at commit 2f94fba, and its threshold-swap, final and GDS stages and both
sign-off runs at commit 2614b52, after the clock ECO left the chain. The sign-off and own-check
steps of ``make signoff`` ran as separate make calls, so that the lane's sign-off could run beside
the top's last stages. L9 repeats L8's layout and sign-off figures exactly. T12 was a trial of the clock
sink stage in a scratch clone with L8's lane (``clock_trees.rst``); its row is after the global
route stage's repair, worst at ``scan_en`` into partition 7 against the flow's bound. T13's global
route row is likewise at ``scan_en`` into partition 7.

L10 and T14 are one ``make -k -j3 signoff`` into an empty ``build/`` with the flow of commit
7aa297b, at the Makefile's thread counts (``clock_trees.rst``). The lane repeats L8 and L9 exactly.
T14's global route row is after that stage's repair, and its sign-off row is the final layout.

L11 and T15 are one ``make -k -j2 signoff`` at commit 0170bd0 with the ``build/`` that L10 and T14
left: the lane's stages and the top's up to the ECO stage were kept by content, and the top's resize
stage (``flow/eco_resize.tcl``) and the stages after it ran (``clock_trees.rst``). L11 repeats L10
exactly. Both sign-off runs passed, and ``signoff run --release`` passed at both levels at commit
b43f8ed (release 1.0).

E1 to E3 are release 1.1's functional ECO on T15's database (``eco1.rst``), each made by the ECO
stages' commands at the Makefile's thread counts, with no global route of its own: the DRC column is
the route's own markers, and sign-off's ``drc`` and ``lvs`` on E1 and E3. E1 had no repair of the
changed nets and failed sign-off's ``electrical`` only (23 pins over the slew limit at SS). E2's
repair had no margin, and an own slew check on its final layout found 12 pins over at SS, so it
went no further. E3 is release 1.1; its ``signoff run --release`` started at commit 0b01873 and read
the record of commit 111889e.

R1.1 is one ``make -k -j2 signoff`` from an empty ``build/`` in a clean clone of commit a229f25,
meant to rebuild releases 1.0 and 1.1 (``r1_1.rst``). The lane repeats L11 in every figure and
passed sign-off. The top, from the same inputs as T14, differed from it by global route (+10.1
ps against +10.6 ps), and its resize stage stopped on a ``core_clk`` leaf that the clock tree stage
had given two registers 114 um away (100.4 ps at TT), so nothing after it ran. A second build on
the same machine gave the same databases.

Records: ``ffe_taps.rst`` (the tap count), ``lane_placement.rst`` (L1 to L5),
``top_placement.rst`` (T1 to T7), ``clock_trees.rst`` (scan, the clock tree runs C1 to C4, L6 to
L11 and T8 to T15), ``excerpts.rst`` (sign-off and own-check output of L8, T9, T11, T13, L10,
T14, L11 and T15), ``eco1.rst`` and ``eco1_bench.rst`` (release 1.1's ECO, with E3's release run,
and its bench), ``r1_1.rst`` (run R1.1) and
``instance_tables.rst`` (clock insertion and skew and the Gray buses of each
partition instance of T15 at both corners, written by ``make instance_tables`` from the own
checks' logs).

Outline at RTL freeze
=====================

With the frozen RTL (commit 7ac663e) the partition's core is 122.58 x 60.75 um (225 rows) in a
die of 123.66 x 61.83 um (7,645.9 um2), which the placement fills to 56.8% and the clock trees and
repairs to 58.5% (runs L7 and L8; 58.6% on the final layout without fill). The top's partition
pitch is 64.8 um and its die 177.552 x 544.32 um (96,645 um2) with the port strip, with channels
of 2.97 um (run T9; 173.232 um wide in T8, before the strip).

L12, L13, T16 and T17 are the runs of release 2.0, with the AHB decode in the RTL and spare-cell
islands at both levels (``r2_0.rst``). L12 had plain spare flops and failed sign-off's ``grid`` and
``ir`` on spare cells without supplies, and was replaced by L13 from the spare stage on. T16 was
built on L13's views, and ``make -k -j2 signoff`` at commit 5ff0b28 gave SIGNOFF PASS at both
levels, but T16 missed the 100 ps ``core_clk`` skew (101.5 ps). T17 is T16 from the resize stage on,
with that stage's late-gate rule, made by ``make -k -j2 signoff`` at commit 5507f45 and signed off
with L13 by the same command at commit e76bf31 and by ``signoff run --release``: release 2.0 is L13
and T17 (``r2_0.rst``).

L14 and T18 are release 2.0 rebuilt from an empty ``build/`` (run R2.0, ``r2_0_rebuild.rst``): a
clean clone of commit f26bf9e, where synthesis writes its netlists in a canonical order and the ECO
and threshold-swap stages read the SDC after the extracted parasitics, built by ``make -k -j2
signoff`` and signed off at both levels, every own check passing. Their RTL, constraints,
floorplans and settings are L13's and T17's; the netlists' order, and with it every placement,
differs. T18's global route row is that stage's own summary, after its repair, on global-route
parasitics, as build A's read; the ECO stage then repaired the extracted design (259 hold buffers).

L15 and T19 are release 2.1 (run R2.1, ``r2_1.rst``): the RTL with the reset handshakes mended
(commits 6b10083 and b0b9d77), a clean clone of commit 9b5a0c0 built from an empty ``build/`` by
``make -k -j2 signoff`` and signed off at both levels, every own check passing. Constraints,
floorplans and settings are L14's and T18's. T19's global route row is that stage's own summary;
the ECO stage then found the extracted design at setup +10.9 ps and hold -0.1 ps and added 11 hold
buffers.
