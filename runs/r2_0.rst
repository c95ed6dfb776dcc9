===============================================================
Runs L13, T16 and T17: release 2.0 with spare-cell islands
===============================================================

Release 2.0 takes release 1.1's AHB decode into the RTL and the top bench, adds spare-cell islands
at both levels (specification, section "Spare cells") and implements both levels again with the
outlines, pins, partitions and power grid of release 1.0. Release 2.0 is runs L13 (lane) and T17
(top), and it is signed off: one ``make -k -j2 signoff`` at commit e76bf31, on the ``build/`` that
make had built from the same committed inputs, gave SIGNOFF PASS for the lane (L13, 27 passed) and
the top (T17, 29 passed), every own check passed, and ``signoff run --release`` passed at both
levels afterwards. The top's first layout, T16, had passed sign-off at commit 5ff0b28 but missed
the statement's 100 ps ``core_clk`` skew, partitions and SRAMs included (101.5 ps at SS). T17 is
T16 with the resize stage's late-gate rule: that stage and the ones after it ran again, and the
skew is 85.6 ps.

How the runs were made
======================

The lane ran first as L12 with plain ``DFFHQNx1`` spare flops. Its sign-off failed ``grid`` and
``ir``: 156 supply pins of 78 spare cells were on no net, because ``global_connect`` skips cells
marked ``dont_touch``. The spare stage now connects the supplies before it marks anything. After a
review of the plan (design review, S1 to S12), the spare flops became ``SDFHx1`` scan cells, every
kit gained a ``TIEHIx1`` and an ``AOI22x1``, the north kits a third ``OR4x1`` and a NAND3, and the
top a ``ports`` island. L12 was replaced by L13 from the spare stage on, and T16 was built on L13's
views, all by make, between 20:06 and 21:49 UTC on the machine's 15 cores with other work beside
it (the CI run and the sign-off runs of the lane).

.. table:: Stage times of L13 and T16 (UTC)

   ====================================  =====  =====
   stage                                 start  end
   ====================================  =====  =====
   lane, spare stage to views            20:06  20:30
   top, floorplan to placement           20:30  20:32
   top, clock tree and global route      20:32  20:39
   top, detailed route                   20:39  21:00
   top, ECO stage (repair and route)     21:00  21:22
   top, resize stage (route of all)      21:22  21:46
   top, threshold swaps, final, GDS      21:46  21:49
   ====================================  =====  =====

The spare stage placed 99 cells in each lane and 492 at the top, and every stage summary of both
levels counts the same number through to the final database. The top's clock tree stage found no
``core_clk`` register further than 60 um from its leaf driver this time, so the new rule moved
none. The ECO stage inserted 255 hold buffers, the resize stage enlarged one ``hclk`` leaf driver
(worst register clock pin 58.1 ps at TT before it), and no threshold swap was needed.

T17 was made by ``make -k -j2 signoff`` at commit 5507f45 on the same ``build/``: the resize
stage's script had changed, so the top ran again from that stage (00:43 to 01:07 UTC on 23
December), then the threshold swaps, the final stage and the GDS (to 01:09), the sign-off runs of
both levels and the own checks (to 01:57). Every own check passed, so the ``tb/pending`` row of
T16's skew was removed at commit e76bf31, and ``make -k -j2 signoff`` ran again there (01:57 to
02:40) on the unchanged stages, with the same results. The resize stage made two edits on T17: the
``hclk`` leaf driver that it had enlarged on T16 (``BUFx5``), and the late-gate rule's ``BUFx6f`` in
place of the ``BUFx2`` delay buffer ahead of row 5's histogram read-data gate (44.2 ps after the
ungated median at TT before, 27.3 ps after). T17's final database is the same file as that of the
trial rebuild of the resize stage in a clean clone the day before (same checksum).

Spare cells as built
====================

The final databases hold the spares of the specification's tables exactly, as the hand-off lists
(``spares.csv`` of each level) give them.

.. table:: Spare cells by island (final databases)

   =====================================  =======  =====  ========  =====  ===============
   island                                 gates    flops  buffers   ties   cells
   =====================================  =======  =====  ========  =====  ===============
   ``ahb``, ``registers`` (top, each)     31       2      9         9      51
   ``ports`` (top)                        6        0      7         3      16
   ``deskew_control``, ``row0`` to        13       2      2         5      22 each
   ``row7``, ``fec0`` to ``fec7`` (top)
   ``control``, ``marker``, ``core``      21       3      2         7      33 each
   (lane)
   =====================================  =======  =====  ========  =====  ===============

Ties count the ``TIELOx1`` cells that hold the inputs and the spare ``TIEHIx1``. At the top the 492
spares are 1.6% of the 30,557 placed cells and 2.9% of the 16,842 cells at synthesis; in the lane
the 99 are 0.3% of the 29,429 placed cells and 0.4% of the 26,824 at synthesis. Sign-off's ``size``
counts the synthesized netlist, so its figures (26,809 and 16,413 logic cells) leave the spares out.

Results
=======

.. table:: Release 2.0 against the layouts of releases 1.0 and 1.1 (SS unless named)

   =====================================  ==================  ==================  ==================  ==================  ==================
   figure                                 lane, L11           lane, L13           top, T15            top, T16            top, T17
   =====================================  ==================  ==================  ==================  ==================  ==================
   setup slack, functional                +16.8 ps            +21.6 ps            +8.7 ps             +7.3 ps             +7.6 ps
   hold slack, worst corner (FF)          +5.3 ps             +7.1 ps             +9.8 ps             +15.8 ps            +14.6 ps
   ``core_clk`` insertion, skew (SS)      74 ps, 4 ps         72.9 ps, 3.1 ps     420.3 ps, 93.4 ps   430.5 ps, 101.5 ps  414.6 ps, 85.6 ps
   ``core_clk`` insertion, skew (FF)      --                  43.9 ps, 3.3 ps     266.3 ps, 68.2 ps   253.8 ps, 58.5 ps   252.9 ps, 57.7 ps
   ``lane_clk`` insertion, skew (SS)      255.9 ps, 35.5 ps   256.9 ps, 34.9 ps   258.9 ps, 35.6 ps   259.9 ps, 35.0 ps   259.9 ps, 35.0 ps
   ``lane_clk`` insertion, skew (FF)      146.6 ps, 18.4 ps   148.4 ps, 19.5 ps   149.4 ps, 18.4 ps   151.3 ps, 19.5 ps   151.3 ps, 19.5 ps
   Gray buses, delay and spread (SS)      108.7 ps, 12.5 ps   112.5 ps, 18.2 ps   108.7 ps, 12.5 ps   112.5 ps, 18.2 ps   112.5 ps, 18.2 ps
   Gray buses, delay and spread (FF)      56.1 ps, 7.0 ps     57.9 ps, 9.4 ps     56.1 ps, 7.0 ps     57.9 ps, 9.4 ps     57.9 ps, 9.4 ps
   clock-pin slew at TT                   met                 29.7 ps             57.3 ps             53.9 ps             54.1 ps
   static drop, VDD and VSS               0.40%               0.54%, 0.22%        1.54%, 1.84%        1.54%, 1.84%        1.54%, 1.84%
   power at the workload (TT)             17.8 mW             17.8 mW             280.1 mW            280.2 mW            280.2 mW
   utilization                            58.6%               58.7%               --                  --                  --
   cells at synthesis (logic)             26,809              26,809              16,381              16,413              16,413
   spare cells                            none                99                  none                492                 492
   cell area                              4,336.5 um2         4,347.3 um2         4,010.0 um2         4,040.9 um2         4,040.9 um2
   =====================================  ==================  ==================  ==================  ==================  ==================

The lane's ``lane_clk`` figures under T15, T16 and T17 are the worst of the eight instances in the top's
flat analysis. The Gray bus figures are the lane's own elastic-buffer pointers, the same in every
instance. The top's cells at synthesis grew by 32 with the AHB decode, and the top's power counts
each partition at its own sign-off's 17.8 mW. Flat timing with the partitions' netlists and
SPEF in place gave setup +7.3 ps (SS) and hold +21.2 ps (SS) and +6.7 ps (FF) on T16, and setup
+7.6 ps (SS) and hold +21.2 ps (SS) and +6.7 ps (FF) on T17.

Sign-off and the own checks with the spares
===========================================

Sign-off took the spares without any entry. ``equiv`` and ``rtl`` passed, since the spare flops and
gates drive nothing. ``structure``, ``crossings``, ``clocks`` (the spare flops' tied clock pins are
not counted as clock pins: 4,709 of them at the top, as in R1.1's probe), ``electrical`` (no fanout
limit in Liberty or the SDC, worst capacitance elsewhere), ``power`` (leakage 2.1 mW at the top),
``grid``, ``ir``, ``drc`` and ``lvs`` passed on both levels once the supplies were connected.

The own checks needed three changes, each made before the runs: the chain stitch passes over the
spare scan cells, the scan shift simulation and the shift-mode hold check leave them out by name,
and the floorplan check counts them apart from plain registers and fails a spare flop whose clock
pin is not on its tie (``make check_floorplan_fails``, seen failing with one spare flop moved onto
``core_clk``). On L13, T16 and T17 the floorplan check, scan shift of all 33 chains (30,489 scan
cells), shift-mode hold at all 3,257 and 4,433 scan inputs, four-state, flat timing, Gray buses,
figures, channels and the SRAM clock pins passed, and on T17 the clock trees as well.

The islands of the lane lie inside the bounding box of the registers of the units they serve on
L13's placement (control island at 100.6, 48.0 um against the loop filter's and the register block's
registers, marker island inside the marker aligner's, core island inside the elastic buffer's). At
the top the ``ahb`` island lies 0.9 um outside the slave's registers' box and the ``registers`` and
``deskew_control`` islands inside their units'. A spare flop can join a leaf within 60 um of fewer
than 22 sinks: at least two such ``hclk`` leaves reach each north island and at least four
``core_clk`` leaves each row and FEC island on T16's tree, and at least five ``core_clk`` and 35
``lane_clk`` leaves each lane island on L13's.

SRAM clock pins
===============

Release 1.1's measurement found no SRAM clock pin over its limit (E3 at TT, worst 70.4 ps against
the macros' 227 ps), so there was no miss to fix. T16 was measured at all three corners: every pin
is within 227 ps, and the worst is ``u_histogram_sram6`` at 91.3 ps at TT, over the 60 ps bar that
the check prints beside the limit. That bar is not a limit of the statement. On T17 the same pin is
the worst at every corner: 99.8 ps at SS, 91.2 ps at TT and 87.1 ps at FF.

T16's miss
==========

T16's ``core_clk`` registers arrive between 329.0 ps and 430.5 ps at SS. The late end is the 32
read-data registers of row 5's histogram behind their clock gate. The gate balance of the tree
stage put two ``BUFx2`` delay buffers ahead of the gate, and the second drives the gate and two
sink buffers with 71.6 ps of slew. On the routed layout the gate's registers came out 70 ps after
the median, where the estimate at global route had them within the window. In T16's flat analysis,
with T16's parasitics kept, a ``BUFx4`` there gives 90.3 ps of skew and a ``BUFx6f`` 85.6 ps. No
stage of the flow acted on a late gate after routing: the resize stage enlarged clock drivers only
for register clock-pin slew.

Run T17: the late-gate rule
===========================

The resize stage now also enlarges the driver at the clock pin of a ``core_clk`` gate whose
registers arrive more than 30 ps after the median of the ungated registers at TT
(``flow/eco_resize.tcl``). On the ECO stage's database it finds one, row 5's histogram read-data
gate at 44.2 ps, and chooses a ``BUFx6f`` for its ``BUFx2`` delay buffer (27.3 ps after). On T17
the own clock-tree check reads 85.6 ps of ``core_clk`` skew at SS, partitions and SRAMs included
(329.0 to 414.6 ps), and 57.7 ps at FF. Sign-off passed with setup +7.6 ps at SS and hold +14.6 ps
at FF; the worst setup path is the same as T16's, the core reset synchronizer into the deskew
control's realign count. A trial of the same rebuild, on a copy of the build in a clean clone
before the change was committed, had given the same database; its sign-off could not pass
``levels`` and ``record`` for want of the lane's sign-off report in the copy, and it is replaced by
the make run above.

The flow's own timing figures
=============================

T17's final summary reads setup +54.7 ps and hold -6.1 ps at SS (the hold on ``fec_ready`` into
row 5's FEC output, from a reference register at 223 ps), against sign-off's +7.6 ps and +25.6 ps at
SS. Two faults of the flow's scripts lie behind it, both found by loading T17's final database in
the stage's order and then in sign-off's (``tests/port_reference_probe.tcl`` with ``ORDER`` set to
``sdc_first`` and to ``parasitics_first``, on T17):

- The final stage extracts parasitics and writes them out but never reads them back, so its report
  times ideal wires: without parasitics the probe reads exactly +54.7 ps and -6.1 ps, and a mean
  ``core_clk`` arrival of 238.3 ps against 338.1 ps extracted.
- Every stage from the clock tree on reads the SDC before its parasitics, and ``at_mean_arrival``
  picks each port's reference register from the arrivals it finds then. Chosen without wires, the
  ``core_clk`` reference is ``row[0].u_fec_output.data[29]``, which arrives at 313.0 ps on the
  extracted layout, 25.1 ps ahead of the mean of 338.1 ps, and the ``hclk`` reference at 425.8 ps,
  11.3 ps ahead of its mean. With the SPEF read after the SDC, the probe reads setup +7.6 ps and
  hold +22.1 ps. With the parasitics read first, as sign-off does, the references arrive at the
  means (338.1 ps and 437.1 ps) and the probe reads setup +7.6 ps and hold +25.6 ps, sign-off's
  figures at SS exactly. An earlier form of the probe gave setup +7.3 ps and hold +25.8 ps on T16
  in that order, again sign-off's setup slack for T16.

Sign-off, the own checks and the hand-off SDC read parasitics before the SDC and are not affected.
At commit 5c52c75 the final stage reads its extraction back and the SDC after it, which mends the
first fault for the summary: ``make -k -j2 signoff`` there remade both levels' final stages and GDS
(the databases have the same checksums as before, and the GDS differ only in their date records),
and the summaries read setup +7.6 ps and hold +25.6 ps at SS on T17 and +21.6 ps and +21.6 ps on
L13 (94.4 ps of setup before), sign-off's setup slack at both levels. Sign-off passed again there
at both levels (27 and 29), every own check passed, and ``signoff run --release`` passed at both
levels at commit 296f013 (28 and 30).
The tree, route, ECO, resize and threshold-swap stages repaired the ports against budgets shifted
by up to 25 ps: optimistic for setup on the inputs and hold on the outputs, pessimistic for the
other two. Sign-off found no miss either way. Mending the second fault changes every stage from the clock tree on, so the layout would
change; it is left to the next implementation of both levels.

Not run
=======

No ECO used a spare, so the islands' routability, the hook-up of a spare flop and a replay of
release 1.1's cone onto the spares are untested. ``make handoff`` was run on L13 and T17 (see the
README). The layouts come from one build on this machine; a rebuild elsewhere may differ, as R1.1
found.
