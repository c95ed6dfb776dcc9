==========================
Scan and clock tree stages
==========================

Scan insertion (L6, T8)
=======================

The scan step swaps 3,257 lane registers (3,113 ``DFFHQNx1``, 144 ``DFFLQNx1``) and 4,433 of the
top's 4,677 registers for ``SDFHx1`` and ``SDFLx1`` before placement and keeps the synchronizer
stages (36 in the lane, 242 at the top) and the top's two reset synchronizer flops out of the
chains. With the larger scan cells the lane measured 61.9% on the old 215-row core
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

L7: the routed lane
===================

L7 is the current RTL, from synthesis with the scripts of commit be132a2. The read data register of
``lane_registers`` lost its reset (the interface requires a read in flight at a lane reset to return
the value read before it), which moved synthesis to 26,824 cells. The placed lane measured 56.8%
and +23.7 ps with ideal clocks, the clock tree stage 58.5% (hold repair with all four ``HB`` delay
cells took 623 buffers), global route +0.1 ps with no overflow, and detailed routing on 12 threads
converged in 13 iterations (10,260 markers after the first, most of them M2 end-of-line keep-outs)::

    [INFO DRT-0199]   Number of violations = 1583.
    [INFO DRT-0199]   Number of violations = 0.

The first final stage stopped with ``DPL-0050 No fillers found for LVTN``: each threshold flavour
needs its own fill and decap cells, which ``flow/final.tcl`` now lists.

Sign-off of L7 (``build/signoff/cdr_lane``) passed setup (+12.4 ps) and hold (+8.5 ps) in both
modes at every corner, crossings, equivalence, the RTL comparison, gate simulation, routing (no
marker), DRC, LVS, power (17.8 mW) and static drop (0.59%). It failed on 18 pins whose slew is up to
336 ps at FF against the 320 ps limit, all loads of one ``BUFx10`` (``place2557``) that drives 60
pins of ``u_ffe``. The own reports on L7: ``lane_clk`` insertion 253.4 ps and skew 33.5 ps,
``core_clk`` 74.0 ps and 3.3 ps, Gray buses 109.2 ps and 15.4 ps of spread at the slow corner, 58.6%
utilization and 0.1% SLVT.

The ECO stage (``flow/eco.tcl``) found the same slews on its extraction and fixed them with two
buffers and ten hold buffers, but the detailed route of the 41 touched nets ran away, to 863,443
markers in its first pass, and was stopped. The final lane is therefore L7 without the ECO, and the
slew miss stays open.

T8: the routed top
==================

T8 took the top from its placement with views of L7's clock tree stage, so that both levels could
be routed side by side. The clock tree stage with C4's balancing, hold repair on the two smaller
``HB`` cells (4,041 buffers) and the ``fec_ready`` trunk kept out of hold repair, then global route
with the second balance (203 ``core_clk`` port registers moved, 7 delay buffers; 154 and 12 on
``hclk``) reached -24.8 ps, the worst path being each partition's ``phase_code`` (the partition's
clock-to-output of 506 ps plus 35 ps from the ``laneN_clk`` port to the partition pin, against
516 ps) and ``fec_ready`` at -14.9 ps. Detailed routing converged in 5 iterations. The final stage,
with OpenRCX parasitics and the final L7 views, read +89.8 ps of setup and -49.8 ps of hold at the
slow corner, on scan shift paths between rows and on partition outputs into the deskew SRAMs: the
routed ``core_clk`` tree spreads from about 225 to 305 ps at the top's registers, wider than the
balance on estimated parasitics predicted.

Sign-off of T8 (``build/signoff/edasich_cdr``) with the final L7 views passed setup (+10.4 ps at
SS), crossings, equivalence, the RTL comparison, gate simulation, bench, coverage, mutants, routing
(no router marker), LVS and power (136.6 mW). It failed on hold at TT and FF (-32.0 ps, 101
endpoints, partition ``rx_data`` into the deskew SRAMs' input hold), 978 DRC markers at the SRAM
grid's via stacks (M6 maximum width and V7 enclosure), static drop (3.14% VDD and 4.60% VSS at the
deskew SRAMs), clock-pin slew (up to 250 ps at TT on 610 pins, left by the port-register moves),
1,231 ports without a buffer of the top's, 27 unread AHB inputs, the ``scan_en`` budget and the
partition's own verdict. The own flat reports on T8 read ``core_clk`` at 317 to 403 ps over all
4,333 sinks at SS (86 ps of skew) and 191 to 256 ps at FF (65 ps), every ``laneN_clk`` at 254 ps
with 34 ps of skew, and every Gray bus at 109 ps with at most 15 ps of spread. Flat timing read
-7.4 ps of setup on a scan input under the functional-mode chain budget given after the build,
and -15.8 ps of hold at FF on ``hclk`` shift paths.

L8: the lane from a clean checkout
==================================

L8 is the lane built by ``make`` in a fresh clone with the scripts of commit a30da52: slew and
capacitance repair with 10% margins at global route, the ECO stage that passes a clean design
through, and front-end budgets that leave the top 25 ps for its port buffer (``adc_data`` input
345 ps, ``phase_code`` output 385 ps). The placement measured 56.8% and +25.3 ps with ideal clocks,
the clock tree stage 58.5% (589 hold buffers), global route +2.2 ps and +10.0 ps of hold, and
detailed routing on 12 threads converged in 8 iterations (10,242 markers after the first). The ECO
stage read no slew or capacitance miss, +16.8 ps of setup and +5.3 ps of hold on its extraction,
and passed the routed database through.

Its first sign-off failed on three things, each traced and fixed without a new route:

- The ECO stage had written its own session's copy of the database, after ``extract_parasitics``,
  which drops the router's patches: sign-off's ``routing`` check then read 8,186 M2 minimum-area
  markers, and ``drc`` 11,825 V1 enclosures. The stage now copies the routed database itself.
- ``lvs`` found three M2 wires of the database missing from the GDS, each 6 nm long, at the ends
  of paths that close with a 3 nm stub of extension 0 after a collinear segment. The database
  gives each segment its own rectangle with the default extension, so the segment before the stub
  reaches 6 nm past the stub's end; the GDS writer draws the path as one polygon with the stub's
  extension of 0. ``flow/def_for_gds.py`` drops such stubs from the copy of the DEF that the GDS is
  written from, which draws exactly the database's metal; it dropped these three.
- The pending row for the partition's slew miss of L7 no longer had a miss under it.

The later commits changed ``flow/cts.tcl`` and ``flow/clock_procs.tcl`` only where a level has
SRAMs, moves port registers at global route or adds delay buffers, none of which the lane does (its
logs show 0 moves and 0 delay buffers at both stages), so L8's clock tree and routed databases
were kept (``make -t``) and the stages from the ECO on were run again. Sign-off of L8
(``build/signoff/cdr_lane``, configuration of commit f8bacdd) ended in **SIGNOFF PASS**: setup
+16.8 ps and hold +5.3 ps in both modes at every corner, no electrical miss, static drop 0.40%
(VDD) and 0.26% (VSS), 17.8 mW, DRC, LVS and routing clean, 26,809 cells. The own reports on L8:
``lane_clk`` insertion 255.9 ps and skew 35.5 ps, ``core_clk`` 74.2 ps and 3.6 ps, Gray buses
108.7 ps and 12.5 ps of spread at the slow corner, 58.6% utilization and 0.1% SLVT.

T9: the top from a clean checkout
=================================

T9 is the top built by ``make`` in the same clone with the flow of commit f8bacdd and L8's final
views: a strip of rows west of the partitions for the buffers of the 1,231 ports wired to partition
pins (the die grows to 177.6 x 544.3 um), M6 and M7 straps between the M5 and M8 straps in the core
and SRAM grids, bump columns on every M9 strap of each rail over the SRAM and row-slice column, each
SRAM's clock pin buffered halfway to its leaf driver, a cap of 22 sinks on the leaves that take
moved port registers, the balance's buffers marked as clock nets, and a hold margin of 20 ps. The
clock tree stage moved 30 ``core_clk`` and 44 ``hclk`` port registers, added 155 and 57 delay
buffers and 755 hold buffers; global route read +0.4 ps of setup and +20.0 ps of hold with no
overflow; detailed routing converged in 7 iterations (7,684 markers after the first). The ECO stage
read no slew or capacitance miss, +7.3 ps of setup and +1.2 ps of hold on its extraction, and passed
the routed database through.

Sign-off of T9 (``build/signoff/edasich_cdr``, configuration of commit 0115ed7) passed functional
setup (+7.3 ps at SS) and hold (+1.2 ps) at every corner, electrical (every port buffered), DRC (no
marker in the 198 windows drawn), LVS, routing, grid, structure, the ``scan_en`` budget counted from
the mean ``core_clk`` arrival, crossings, equivalence, the RTL comparison, gate simulation, bench,
coverage, mutants, and power (137.6 mW). The rows for electrical, DRC and ``sdc`` in ``tb/pending``
had nothing left under them. It missed:

- shift-mode setup, -1,413 ps at SS: ``scan_en`` reaches the partitions' pins through a tree of
  about 1.5 ns, which the flow's 3,500 ps bound allowed, and the partitions take it at their
  falling-edge ADC registers half a shift cycle after the tester's edge;
- static drop, 3.81% (VDD) and 4.30% (VSS) at the deskew SRAMs' supply pins, where the current of
  each deskew SRAM crossed on one M7 strap per rail (up to 3.5 mA in one M6 to M7 via stack);
- clock-pin slew at TT, 16 of 4,677 pins up to 159 ps, on ``hclk`` leaves that the tree builder
  spread over up to 200 um of the deskew strip;
- the ``levels`` check, open because the partition's run had been started at the same moment and had
  emptied its folder; ``signoff run --only levels`` after it passed.

The own reports on T9 and L8, flat: ``core_clk`` insertion 447.0 ps at SS over all 4,333 sinks with
101.9 ps of skew (96.9 ps over the top's own 3,653), every ``laneN_clk`` at 258.7 ps with 35.6 ps of
skew, flat hold met at both corners (+2.5 ps SS, +1.2 ps FF) and every phase code within its budget
from ``laneN_clk`` at the pin (+34.2 ps). Flat setup missed by 76.8 ps at SS from the ``scan_in``
ports of partitions 4 to 7 into their first falling-edge ADC register, under the nominal 50 ps
functional-mode chain budget.

Commits 9054f34 (a ``scan_en`` bound of 1,900 ps from the half shift cycle) and c073028 (M6 and M7
straps at 2.16 um over each SRAM) follow from these misses; run T10 rebuilds the top with them.

T10: the top with the two fixes (stopped)
=========================================

T10 rebuilds the top from synthesis in a second fresh clone with commits 9054f34 and c073028 and
L8's views. Global route read -1.8 ps of setup (``scan_en`` into partition 7 against the new
1,900 ps bound) and +20.0 ps of hold. Its ECO stage read, on the extraction of the routed design,
55 slew misses (up to 423 ps on a ``scan_en`` branch in row 2), -34.0 ps of setup and -11.4 ps of
hold (histogram SRAM inputs), repaired them (one buffer, one threshold swap, 238 hold buffers) and
started routing all 30,236 signal nets again on the guides. The session's stop ended that route;
in the next session it was started again and then stopped in favour of T11, which carries T10's
scripts and three more changes, so T10 has no sign-off.

Its clock tree stage shows the causes of two of T9's misses still in place, read on its
global-route database with the placement's parasitics (a probe of the session, not a check):

- ``hclk`` leaves: 16 leaf nets of ``hclk`` span 64 to 191 um along the deskew strip, for example
  ``clknet_leaf_19_hclk_regs`` with 22 registers from y = 82 to 273 um, and give up to 167 ps of
  clock slew at SS. The registers of ``hclk`` are sparse there, and the tree builder's cluster
  diameter of 30 um does not bound its leaves.
- late clock gates: the top's ``core_clk`` registers arrive at 358 to 451 ps; the upper end is the
  35 registers behind ``row[6].u_histogram.u_count_gate``, 73 ps after the median of the ungated
  registers, though the gate balance had left no gate more than 20 ps late when it ran. Legalization
  and repair after the balance moved the tree's buffers and gates.

A static-drop probe of the same session (OpenROAD's ``analyze_power_grid`` with the platform's layer
resistances, a regular bump array and a uniform load: not the sign-off's model, used only to compare
two grids) read the deskew SRAMs' worst drop on T10's grid at 0.42% (VDD) and 0.62% (VSS) against
1.07% and 2.13% on T9's; on T9 the sign-off read 3.81% and 4.30% there.

T11: leaf split, late gates, a ``scan_en`` branch for the partitions
====================================================================

Three changes follow (commit 9528c5c):

- each ``hclk`` leaf whose registers span more than 60 um is split right after the tree is built,
  one ``BUFx4`` for each run of registers within 40 um along its long axis;
- a clock gate whose registers arrive more than 20 ps after the median of the ungated registers
  moves its clock pin one buffer up the tree, and the gate balance runs once more at the end of
  the clock tree stage, on the legal placement;
- the eight partition ``scan_en`` pins leave the net before the electrical repair of the
  placement stage for a branch of their own, a ``BUFx12f`` at their centroid driven from the
  port's buffer.

A first trial also bounded the top's part of each partition's chain 0 (the ``scan_in`` port to the
partition's first falling-edge ADC register, T9's flat miss) with a flow-only ``set_max_delay`` of
120 ps, which leaves the port, its wire and buffers 150 ps. Global route then read -184.3 ps of
setup: the repair sized the chain's three buffers up but added none, and the wire from the south
edge to partitions 6 and 7 (about 500 um) kept 374 to 423 ps in the placement's estimate, while the
``scan_en`` paths into the partitions lost up to 80 ps. That bound was dropped; the flat miss stays
open (``tb/pending``).

T11 takes T10's database up to scan stitching (stages whose scripts and settings the change does
not reach; the settings file gained only variables that the placement and tree stages read) and
builds the rest in the same clone with the scripts of 9528c5c: the placement stage and the tree and
global route stages with 4 threads, detailed routing with 12. Global route read -0.2 ps of setup
and +20.1 ps of hold. In the placement's estimate at global route the top's ``core_clk``
registers arrive at 357.9 to 425.0 ps (T10: 357.9 to 451.2), the worst register clock pin reads
64.0 ps of slew at TT on a ``core_clk`` leaf and at most 54.1 ps on the split ``hclk`` leaves, and
the partition ``scan_en`` pins meet the 1,900 ps flow bound (-0.2 ps worst in global route).

Detailed routing took 57 minutes with 12 threads and left no violation. The ECO stage read on the
extraction no slew or capacitance miss, -47.1 ps of setup (``scan_en`` into partition 0 against the
flow's 1,900 ps bound) and -16.7 ps of hold (histogram SRAM inputs), sized six cells, inserted 422
hold buffers and routed the design again (56 minutes for the stage). Its repair could not reach the ``scan_en``
bound (``RSZ-0075 makeBufferedNet failed`` on the branch's buffer), which is 100 ps tighter than
the shift-mode budget that sign-off counts.

``signoff run`` on that design (with ``tb/pending`` as at commit 9528c5c) passed 26 checks:

- shift-mode setup is met at every corner (+128.2 ps at SS, against -1,413 ps in T9), and so is
  hold in both modes (+12.9 ps worst, at FF);
- the clock-pin slew is met (59.1 ps worst at TT, against 159 ps), so ``clocks`` failed only because
  its pending row had nothing left to cover;
- functional setup missed by 1.8 ps at SS on one endpoint, the enable of
  ``row[1].u_deskew.u_low_gate`` from ``u_deskew_control.step``, which the ECO's repair had not seen
  before its route;
- the static drop read 2.23% on VDD (15.6 mV at ``u_deskew_sram4``) and 2.66% on VSS (18.6 mV at
  ``u_deskew_sram6``) against 2.2%. This run counts each partition with the 17.81 mW of its own
  sign-off, where T9 took only what the partition's Liberty states, so the load is heavier than in
  T9 (power 279.9 mW against 137.6 mW) and the grid's gain larger than the figures show.

The threshold-swap stage (``flow/eco_swap.tcl``, commit e8c9e4c) then read the routed design,
chose one swap (``_20315_``, ``INVx6`` from the regular to the super-low threshold, on that enable's
path) and wrote the design with every wire as routed; a check on the final parasitics read +3.2 ps
on that enable. The final, GDS and sign-off stages ran again on it in a copy of the clone.


That sign-off (with ``tb/pending`` as at commit e8c9e4c) passed 28 checks and left only the drop
open: SIGNOFF OPEN, with setup met at every corner in both modes (+3.2 ps worst, functional at SS;
+128.2 ps in shift at SS) and hold +12.9 ps worst (FF). Its excerpt is in ``excerpts.rst``.

The own checks on the same layout, flat with each partition's SPEF on its instance:

- ``core_clk`` insertion 447.1 ps at SS and 280.0 ps at FF over all 4,333 sinks, with 118.6 ps of
  skew at SS (86.7 ps at FF) against 100 ps. The partitions' registers arrive at 346.6 to 425.0 ps.
  A probe of the top's routed database with its SPEF (OpenROAD, the flow's SDC, not a check) puts
  the top's registers at 328.5 to 389.6 ps and the SRAM clock pins at 379.0 to 447.1 ps
  (``u_deskew_sram7``): the upper end is the SRAMs, each joined to the earliest leaf within reach
  through a buffer halfway. In
  T9 the registers started at 350.1 ps; in T11 the earliest are those behind
  ``row[6].u_deskew.u_low_gate``, which the second gate balance moved one buffer up, and plain
  leaves such as ``clknet_leaf_59_core_clk_regs`` at 328.8 ps. The tree stage's estimate had put the
  registers at 357.9 to 425.0 ps, so the balance steps, judged on that estimate, do not hold after
  routing: the next change is to balance the SRAM pins toward the registers' median, as the gates.
- flat setup -109.0 ps at SS (-281.1 ps in all) on the same four ``scan_in`` paths as in T9
  (-76.8 ps there), +4.5 ps at FF; flat hold +21.5 ps (SS) and +4.9 ps (FF); every phase code
  +34.2 ps from ``laneN_clk`` at its pin.
- every Gray pointer bus 108.7 ps and 12.5 ps of spread at most (slow), as in the partition alone.

Clock pin arrivals of T11
=========================

The own clock-tree check now lists each partition's clock pin (timed at the partition's first
clock buffer, since the hierarchical pin has no timing node), each SRAM clock pin and the top's
registers. On T11 at SS (ps from the ``core_clk`` port):

.. table:: T11 core_clk arrivals at SS

   =====================  =====  ======  ======  ======  ================
   group                  pin    min     median  max     own insertion
   =====================  =====  ======  ======  ======  ================
   ``u_lane0``            281.8  346.6   348.3   350.2   64.7 to 68.3
   ``u_lane1``            286.7  352.1   353.9   355.7   65.4 to 69.0
   ``u_lane2``            355.7  421.4   423.2   425.0   65.7 to 69.3
   ``u_lane3``            327.6  397.9   399.6   401.4   70.3 to 73.9
   ``u_lane4``            313.3  384.0   385.8   387.6   70.7 to 74.3
   ``u_lane5``            313.8  384.9   386.6   388.5   71.0 to 74.6
   ``u_lane6``            318.6  383.6   385.3   387.2   65.0 to 68.5
   ``u_lane7``            300.1  364.7   366.5   368.3   64.7 to 68.3
   top registers (3,613)  --     328.5   356.5   389.6   --
   SRAM clock pins (24)   --     379.0   --      447.1   --
   =====================  =====  ======  ======  ======  ================

The partitions' own insertion (64.7 to 74.6 ps) is 13 to 22 ps more than their view stated (52.2
ps), which was written for an ideal clock edge; the views now take a 20 ps edge (57.9 ps). The
partition pins spread over 74 ps because the tree builder gives the partitions a macro tree of
their own, balanced to the register tree by chains of delay buffers.

T12: the partition and SRAM clock pins as sinks (trial)
=======================================================

T12 is a trial in a scratch clone, not a build of one commit: L8's routed lane with views written
by the new ``flow/views.tcl`` (60 ps data edges, ideal clock edges), and the top from synthesis
with the chain ports on the east edge, through global route with the new clock sink stage
(``flow/clock_sinks.tcl``, top only, after the tree stage).

After the placement the partitions' ``scan_in`` nets met the views' 60 ps limit, and only the
``scan_en`` pins of partitions 0 to 2 missed it (217, 190 and 109 ps) on the branch buffer's long
net. Two were left after the tree stage (106 and 72 ps), and the global route stage's repair
found two slew misses and put a buffer on each. The clock sink stage strips each partition's and
SRAM's own chain of buffers, removes the 47 buffers of the partitions' macro tree left without
loads, and hangs each sink through one ``BUFx8`` from the tree net that brings it nearest its
target, in three passes on the placement's estimate:

.. table:: T12 clock sinks on the placement's estimate (ps, SS)

   ==========================  ================  ===============  ================
   sinks                       before            after            target
   ==========================  ================  ===============  ================
   8 partition pins            295.9 to 362.8    339.6 to 356.0   342.6 (each)
   24 SRAM clock pins          413.0 to 468.3    384.5 to 405.5   394.7
   ==========================  ================  ===============  ================

The global route stage then stopped in its timing repair with ``GRT-0228`` (an edge usage of
65535). With the non-default rules of the nine ``core_clk`` nets that still had one taken off, it
ran: setup read -118.5 ps before repair (histogram SRAM write data, whose clock now came 30 to 70
ps earlier than in T11) and -27.7 ps after it, at ``scan_en`` into partition 7 against the flow's
1,900 ps bound. The same stage without the clock sink stage read -75.6 and -24.5 ps. The clock
sink stage now takes those rules off, and the SRAM pins aim 20 ps after the register median
(``clock_sink_sram_offset``), which T11's SRAM pins exceeded by 3 to 71 ps.

The clock ECO (``flow/clock_eco.tcl``, top only, after the ECO stage) was tried on T11's routed
design. On its extraction it chose 21 edits: 17 SRAM own buffers moved one net up the tree (44 to
81 ps earlier), where the SRAM's input setup and its outputs' hold left room, and four larger
buffers where they did not. The partition furthest out (``u_lane2``, +50 ps) stayed, with setup
-9.8 ps at its inputs.

T13: one build from a clean checkout
====================================

T13 is the top of ``make signoff`` in a clean clone, with the lane of the same build (L9), at the
Makefile's thread counts: the lane's stages ran at commit 3894d58 and were kept by content, the
top's from synthesis at commit 2f94fba (57b826d changed only ``tb/pending``), and the threshold
swap, final and GDS stages at commit 2614b52. The grid there carries the static drop fix
(``static_drop.rst``, T11gh).

The clock sink stage put the partition pins within 10 ps of their targets (326.4 ps, the
register median of 384.4 ps less the view's 57.9 ps) and 21 of the 24 SRAM clock pins within
12.3 ps of theirs (404.4 ps, 20 ps after the median), on the placement's estimate;
``u_deskew_sram6``'s ``wclk`` stayed 38 ps late and ``u_deskew_sram1``'s two pins 16 and 17 ps late. Global route read -21.6 ps of setup (``scan_en`` into partition 7 against
the flow's bound), +20.0 ps of hold and no overflow. Detailed routing took 70 minutes with 12
threads and left no violation. The ECO stage read on the extraction 21 slew misses (the
``scan_en`` branch into partition 2 at 94 ps against the views' 60 ps, and its registers' scan
enables), -22.4 ps of setup and +0.1 ps of hold, repaired 1,292 nets and routed the design again
(about 65 minutes).

The clock ECO then found one group outside 30 ps of the register median (359.1 ps on the
extraction): ``core_clk_sink_1313303``, an SRAM's own buffer, 48.7 ps late, which it moved one net
up the tree (73 ps earlier, with 217 ps of setup at the SRAM's inputs). Its route keeps every wire
but the two nets it changed, and on that design the detailed router's first iteration left 649
violations and the next two 634 (339 M1 and 295 M2 spacing), unchanged, where the ECO stage's route
of the whole design from its guides converges. The stage was stopped and taken out of the chain;
the threshold swaps follow the ECO stage as before, and ``make clock_eco`` runs the clock ECO alone.
The wires it keeps in place, as read back from the database, are the likely cause, as for the
threshold-swap stage, whose two sessions exist for the same reason; a clock ECO that routes the
whole design again would take about an hour.

The threshold-swap stage read on the extraction three slew misses, -41.1 ps of setup (the flow's
``scan_en`` bound) and +17.7 ps of hold, and chose no swap, since it runs only when slew and
capacitance are met. The final and GDS stages followed.

``signoff run`` on T13 (with ``tb/pending`` as at commit 57b826d, which no longer listed the drop):

- ``ir`` passes: 1.55% on VDD (10.8 mV at ``u_deskew_sram1``) and 1.84% on VSS (12.9 mV at
  ``u_deskew_sram6``), against 2.23% and 2.66% in T11; the figures equal T11gh's, whose grid this
  is;
- ``slack`` misses on functional setup at SS by 5.2 ps, ``fec_ready`` into rows 0 and 1 of the FEC
  output (38 of 11,709 endpoints, -95.7 ps in all); shift-mode setup has +128.1 ps at SS and hold
  +17.7 ps worst (FF);
- ``electrical`` misses on three partition input pins over the views' 60 ps limit: ``u_lane2/scan_en``
  104.2 ps at SS (72.7 ps at TT), ``u_lane0/reg_host_reset`` 64.6 ps and ``u_lane7/test_mode`` 61.4 ps;
- clocks, LVS, routing, grid, crossings, equivalence, gate simulation, bench, coverage, power and
  the SDC checks pass.

The own checks on the same layout (``make signoff``'s second part):

.. table:: T13 core_clk arrivals at SS (own check)

   =====================  =====  ======  ======  ======  ================
   group                  pin    min     median  max     own insertion
   =====================  =====  ======  ======  ======  ================
   ``u_lane0``            284.2  350.6   352.3   354.2   66.4 to 70.0
   ``u_lane1``            285.0  351.6   353.3   355.2   66.6 to 70.2
   ``u_lane2``            298.6  367.6   369.3   371.2   69.0 to 72.6
   ``u_lane3``            297.2  363.0   364.8   366.6   65.9 to 69.5
   ``u_lane4``            304.9  371.0   372.8   374.6   66.1 to 69.7
   ``u_lane5``            315.5  380.8   382.5   384.4   65.3 to 68.9
   ``u_lane6``            311.1  382.3   384.0   385.9   71.2 to 74.8
   ``u_lane7``            303.5  368.5   370.2   372.1   65.0 to 68.6
   top registers (3,613)  --     328.5   359.1   406.6   --
   SRAM clock pins (24)   --     356.1   --      427.8   --
   =====================  =====  ======  ======  ======  ================

- ``core_clk`` insertion 427.8 ps and skew 99.3 ps at SS (265.1 and 70.7 ps at FF) over all 4,333
  sinks: the check passes at both corners, by 0.7 ps at SS. The partitions' registers now lie
  within 35 ps of each other (350.6 to 385.9 ps, against 346.6 to 425.0 in T11); the upper end is
  ``u_deskew_sram6``'s ``wclk`` (427.8 ps), the pin that the clock sink stage left 38 ps late and
  that the clock ECO would have moved. The top's own registers spread wider than in T11 (328.5 to
  406.6 ps, against 328.5 to 389.6).
- flat setup -6.5 ps at SS (-152.8 ps in all) on the ``fec_ready`` paths that sign-off misses; the
  ``scan_in`` paths into partitions 4 to 7 pass. Flat hold +21.5 ps (SS) and +4.9 ps (FF); every
  phase code +34.1 ps or more from ``laneN_clk`` at its pin.
- every Gray pointer bus 108.7 ps and 12.5 ps of spread at most (slow), in each partition;
  SLVT 0.6% of the top's cells, channels 2.97 um; the scan shift simulation shifted all 33
  chains (30,489 scan flops with the partitions'), the shift-mode hold check found a hold check at
  all 4,433 of the top's scan inputs (3,257 in the lane), and the four-state run passed at both
  levels.
- the floorplan check failed on chain 32's ports, which lie on the south edge as the floorplan
  puts them: its pattern for them held brackets that ``string match`` reads as a character class.
  With the pattern fixed (commit after 2614b52) it passes on T13's placement, run by hand with the
  same command as ``make check_floorplan``.

L10 and T14: one ``make signoff`` from an empty build
======================================================

The cached build was gone at the start of this run, so L10 and T14 are one ``make -k -j3 signoff``
into an empty ``build/`` of a fresh checkout, at the Makefile's thread counts (6, and 12 for
detailed routing and the ECO stage). The flow is that of commit 7aa297b. Later commits change no
input of a stage (benches, documents, the hand-off rules).

Three changes came in from T13's misses (commit 7aa297b):

- **Buffers beside partition pins.** The slew misses at ``u_lane2/scan_en`` (104.2 ps),
  ``u_lane0/reg_host_reset`` (64.6 ps) and ``u_lane7/test_mode`` (61.4 ps) were all on nets that
  run tens to hundreds of microns to the pin, where the global route's estimate read under the
  views' 60 ps and the extraction over it. The resize stage now puts a ``BUFx4`` just east of each
  shared partition input (``scan_en``, ``test_mode``, ``core_rst_n``, the register request, address
  and write data, and the host reset handshake), 368 pins in all, so each pin sees a few microns of
  wire from its own driver.
- **Setup margin.** Global route and the ECO stage repair setup to 10 ps of margin, since sign-off
  read the ``fec_ready`` paths 1.8 ps (T11) and 5.2 ps (T13) short after the flow's last repair had
  passed them. The ECO stage also repairs slew and capacitance with 10% of margin, as global route
  does.
- **The flow's ``scan_en`` bound and the swap stage.** T13's flow read -41.1 ps against the
  1,900 ps bound where sign-off's shift mode read +128.1 ps, so the bound is now 2,000 ps. The
  threshold-swap stage now runs whatever slew misses remain (in T13 three partition-pin slews kept it
  from the swap that fec_ready needed), and the ECO stage leaves setup misses up to 15 ps to it when
  slew, capacitance and hold are met.

The lane's stages are unchanged by these, and L10 repeats L8 and L9 exactly: setup +16.8 ps, hold
+5.3 ps, cell area 4,336.5 um2, 17.8 mW, SIGNOFF PASS (and PASS with ``--release``).

A first ``make signoff`` ran the lane's resize stage again after its first build: the checksum of
``flow/resize.tcl`` had been rewritten by hand after the lane's stage ran, which left the checksum
file newer than the stage. It was stopped at the lane's clock tree stage. The lane's clock tree
stage, run again in a scratch folder from the newly written placement, gave a database byte for
byte equal to the first one (the same MD5), so the placement was the same, and the later lane
stages were kept with their dates set after it.

The top's global route read +10.6 ps of setup (``fec_ready`` +11.4 ps), +20.0 ps of hold and no
overflow. Detailed routing took 61 minutes
with 12 threads and ended with no violation. On its extraction the ECO stage read 20 slew misses,
all on ``scan_en``'s tree through row 6 against the top's 320 ps (worst 383.2 ps at the branch
buffer's input), -34.9 ps of setup and -1.7 ps of hold:

.. code-block:: text

   row[7].u_deskew.u_previous_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 2155.97 2190.90  -34.92 (VIOLATED)
   u_deskew_sram7.u_macro/wdata_in[25] (fakeregfile_64x64) 1129.87 1144.81  -14.94 (VIOLATED)
   u_lane0/scan_en (cdr_lane)           1011.32 1038.64  -27.32 (VIOLATED)
   u_lane7/scan_en (cdr_lane)           1011.32 1042.47  -31.15 (VIOLATED)
   u_histogram_sram3.u_macro/wd_in[15] (fakeram7_256x32)  311.49  309.84   -1.66 (VIOLATED)

The ``scan_en`` setup misses are against the flow's bound only. The SRAM write data miss is
functional, and the SRAM hold miss is against the flow's 20 ps hold margin. The stage repaired and
routed the whole design again.

After the route the threshold-swap stage read one slew miss (the branch buffer's input), -63.6 ps
of setup, all of it against the flow's ``scan_en`` bound, and +18.5 ps of hold, and made five swaps
(among them the ``BUFx2`` on that net, to SLVT). The final and GDS stages followed.

``signoff run`` on T14:

- ``slack``: every setup and hold check passes, functional setup +9.2 ps at SS (+123.8 ps TT,
  +140.4 ps FF), shift-mode setup +18.0 ps at SS and hold +18.5 ps at worst (FF). The check still
  read FAIL, since ``tb/pending`` listed T13's ``fec_ready`` miss, under which nothing failed any
  more; the row is removed.
- ``electrical`` misses at one pin, the partitions' ``scan_en`` branch buffer's input, at
  373.4 ps (SS) and 336.5 ps (TT) against the top's 320 ps. Its driver is the ``BUFx2`` that the
  ECO stage put on the 160 um net from the ``scan_en`` tree, on parasitics estimated for that net
  (the repair read the design as passing). The route took the net to 396.9 ps and the swap stage's
  SLVT to 373.4 ps. On the same extraction a ``BUFx4`` in its place clears it (OpenSTA, with
  ``replace_cell``). Every partition input pin is within the views' 60 ps.
- ``clocks`` misses the 60 ps clock-pin slew at TT at 23 register clock pins (61.9 to 67.3 ps),
  22 on ``hclk`` leaves of rows 4 and 5's bridges, the AHB slave and the top registers, one on a
  ``core_clk`` leaf of row 5's histogram. The SRAM clock pins read up to 70.9 ps there as well, and
  sign-off does not judge them. T13's trees passed this check. The 22 ``hclk`` pins are all the
  sinks of one leaf, ``leaf_split_net_55177``, which the tree stage's leaf split
  (``clock_split_buffer`` ``BUFx4``, ``clock_leaf_span`` 60 um) drives from one ``BUFx4`` across
  rows 4 and 5 and the top registers; the ``core_clk`` pin hangs on a ``BUFx8`` leaf of 20 sinks.
- lock, placement, size, structure, design, parasitics, corners, grid, equivalence, crossings,
  LVS, bench, routing, exceptions, constrained, SDC, coverage, macros, power, gate simulation,
  static drop and the RTL comparison pass, and DRC is clean and the mutants pass.

The own checks on the same layout: flat setup +9.2 ps (SS), hold +21.5 ps (SS) and +4.9 ps (FF),
every phase code +34.1 ps or more from ``laneN_clk`` at its pin; ``core_clk`` insertion 420.2 ps
and skew 93.4 ps at SS (266.2 and 68.1 ps at FF) over all 4,333 sinks, with the partitions' pins
at 285.4 to 321.6 ps and the SRAM clock pins at 357.4 to 414.2 ps; every Gray pointer bus 108.7 ps
and 12.5 ps of spread at most (slow); SLVT 0.6% of the top's cells, channels 2.97 um; the
floorplan check passes; the scan shift simulation shifted all 33 chains (30,489 scan flops with the
partitions'), the shift-mode hold check found a hold check at all 4,433 of the top's scan inputs
(3,257 in the lane), and the four-state run passed at both levels.

.. table:: T14 against T13 (sign-off and own checks, slow corner unless named)

   ==================================  ===================  ===================
   figure                              T13                  T14
   ==================================  ===================  ===================
   functional setup                    -5.2 ps              +9.2 ps
   shift-mode setup                    +128.1 ps            +18.0 ps
   hold (FF)                           +17.7 ps             +18.5 ps
   partition input slew, worst         104.2 ps             within 60 ps
   top slew misses                     none                 1 pin, 373.4 ps
   clock-pin slew at TT                met                  23 pins, 67.3 ps
   flat setup                          -6.5 ps              +9.2 ps
   ``core_clk`` insertion, skew        427.8 ps, 99.3 ps    420.2 ps, 93.4 ps
   cell area                           3,886.9 um2          4,009.6 um2
   ==================================  ===================  ===================

A trial of the fix for the electrical miss ran beside the sign-off, in a scratch folder and outside
the flow: the ``BUFx2`` swapped for a ``BUFx4`` on the swap stage's database, every other cell
locked for legalization, the two nets' wires removed and the design routed again with every other
wire kept (the mechanism of the clock ECO, which did not converge on T13). It had not finished when this record was written: after about an hour, with four threads beside the sign-off run, the router was still preparing its guides and pin access for the whole design, so its outcome is not known.

L11 and T15: the resize stage
=============================

T14's two sign-off misses are slews that no stage of the flow judged where sign-off judges them:
the register clock pins at the typical corner (no stage looked at that corner), and one pin whose
net the ECO stage's repair had sized on estimated parasitics before its route. Commit 7cc081d adds a
top stage for both, ``flow/eco_resize.tcl``, which commit 0170bd0 put between the ECO stage and
the threshold swaps (``5_4_eco_resize``):

- on the ECO stage's routed design, extracted, every register clock pin over 54 ps at the typical
  corner (sign-off's 60 ps less 10%), and every pin within 10% of its slew limit at the slow or the
  fast corner, is taken to its net's driver;
- each such driver takes the smallest larger size of its family at the same threshold voltage with
  which every load of its output net and of the net ahead of it meets that target, judged on the
  same extraction with the larger cell in place; where none does, the stage stops with an error;
- only the resized cells move in legalization, the design is routed again on its guides, and a
  fresh extraction is checked at the typical corner (the stage fails on a clock pin over 60 ps);
- the threshold swaps follow, so that they can take up the setup that a route of the whole design
  moves (T14's ECO route lost the 10 ps of margin that its repair had left).

A route of the touched nets only, with every other wire kept, was tried first, on T14's
threshold-swapped design in a scratch folder with the same six edits and 12 threads: its first
iteration took 16 minutes and left 708 violations, 304 M1 and 291 M2 metal spacing among them,
the pattern in which the clock ECO's route stalled on T13. It was stopped, and the stage routes the
whole design again as the ECO stage does. The stage first ran after the threshold swaps; it was
moved ahead of them before its route had finished.

L11 and T15 are one ``make -k -j2 signoff`` in a checkout of commit 0170bd0, with the
cached ``build/`` of L10 and T14: every stage input up to T14's ECO stage was unchanged by content,
so the lane's stages and the top's up to the ECO stage were kept, and the resize stage and those
after it ran. ``tb/pending`` lost its two rows at commit b43f8ed, before the top's sign-off run
started; no stage reads it.

On T14's ECO-stage design the stage read, at the typical corner, 4,677 register clock pins with a
worst slew of 67.3 ps, 41 of them over 54 ps, on four leaves, and chose:

.. code-block:: text

   typical corner: 4677 register clock pins, worst slew 67.3 ps, 41 over 54.0 ps
   clock driver leaf_split_55178: BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, worst load 49.7 ps
   clock driver leaf_split_255198: BUFx4_ASAP7_75t_L to BUFx5_ASAP7_75t_L, worst load 52.9 ps
   clock driver clkbuf_leaf_14_core_clk_regs: BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, worst load 53.5 ps
   clock driver leaf_split_65179: BUFx4_ASAP7_75t_L to BUFx5_ASAP7_75t_L, worst load 47.1 ps
   97582 pins read, 2 over their slew limit less 10%
   driver wire13783: BUFx2_ASAP7_75t_L to BUFx10_ASAP7_75t_L, worst load 1.1 ps under its target
   driver place2043: BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, worst load 53.8 ps under its target

``wire13783`` drives the 160 um net into the partitions' ``scan_en`` branch buffer; no smaller
size brought that pin under 288 ps on the extraction. Legalization moved the six cells 7.1 um in
all. The route of the whole design took 52 minutes with 12 threads (8,243, 1,354, 910, 16, 1, 1
and 0 violations), and the fresh extraction read no slew or capacitance miss, -47.3 ps of setup
against the flow's ``scan_en`` bound and +9.8 ps of hold; at the typical corner the worst register
clock pin read 57.3 ps. The threshold swaps then made nine swaps, all on the ``scan_en`` tree
(``wire13783`` among them, to SLVT), and left -18.2 ps against the flow's bound, which is tighter
than sign-off's shift mode.

``signoff run`` on T15 (``make signoff``):

- ``slack``: functional setup +8.7 ps at SS (+127.8 ps TT, +140.4 ps FF), shift-mode setup
  +50.8 ps at SS, hold +9.8 ps at worst (FF). The worst hold path now starts on the resized
  ``hclk`` leaf (``u_top_registers.freeze[5]``, on the leaf that the ``BUFx6f`` now drives) and ends
  behind row 5's field clock gate (``row[5].u_bridge.reg_wdata[3]``); T14's worst was +18.5 ps.
- ``electrical`` passes: the worst slew at SS is 294.1 ps (``place2711/A``), and the branch
  buffer's input reads 276.9 ps at TT (336.5 ps in T14).
- ``clocks`` passes: every register clock pin is within 60 ps at TT.

The stage's check of the clock pins at the typical corner fails on the ECO stage's output, ahead of
the resize (``make eco_resize_check_fails``): 23 register clock pins over 60 ps, worst 67.3 ps, the
count and worst figure with which sign-off's ``clocks`` failed T14.
