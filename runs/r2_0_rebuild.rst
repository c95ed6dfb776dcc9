=========================================================================
Run R2.0: release 2.0 rebuilt from an empty build/, runs L14 and T18
=========================================================================

Release 2.0 (commit e76bf31, runs L13 and T17) was signed off from one cached ``build/``. This run
rebuilds it from a clean clone with ``build/`` linked to an empty folder, records what every stage
made and what ran it, and compares the two builds stage by stage.

Summary: a clean clone of commit f26bf9e, built from an empty ``build/`` by ``make -k -j2 signoff``
and ``make handoff`` on 23 December (run R2.0), gave SIGNOFF PASS for the lane (L14) and the top
(T18), every own check passed, ``signoff run --release`` passed at both levels, and the hand-off
views were written. It does not repeat L13 and T17 file by file: release 2.0's first build had
been made with a synthesis script whose top netlist came out in another order from run to run, and
the flow now writes a canonical netlist, so both levels differ from synthesis on. Two faults of the
ECO stages that the new layout showed were mended at their cause on the way (commits 6832ac4 and
f26bf9e). The rebuild ran on a processor of another family than the first build of the same
commits and gave the same netlists and the same figures wherever both were recorded.

Release 2.0 as its build holds it
=================================

Before anything changed the cached build of L13 and T17, ``flow/manifest.py write`` listed the
MD5 of every stage's files of both levels into ``runs/manifest_r2_0.txt``: the netlist of
synthesis, each stage's database, each ECO stage's extraction and choice files, the final
database, netlist, DEF and extraction, the GDS, both levels' views and spare lists, and the
hand-off SPEF of each corner and SDC of each mode and corner (84 files). Date records are taken
out before hashing: the modification and access dates of the GDS's BGNLIB and BGNSTR records are
set to zero (117 records in the lane's GDS, 168 in the top's), and the ``*DATE`` line of every
SPEF is dropped (each ECO stage's, the final one and the three hand-off copies). No other file of
the list carries a date: the DEF, LEF, Liberty views, netlists, SDC and databases were checked
for one. ``make manifest_compare_fails`` shows the comparison failing on a manifest with one
changed checksum.

That build recorded no tool fingerprint. Its synthesis logs name ``Yosys 0.69+post (git sha1
v0.69, Release, GNU /usr/bin/c++ 14.2.0)``, the same line as this machine's Yosys; OpenROAD names
itself only "26Q2". The tool binaries of this machine carry a fixed date (1 January 1970), so their
dates say nothing about when they were installed.

Tool and machine fingerprints
=============================

Every stage now records what ran it, in its ``_tools.txt`` beside its database and at the end of
its summary where it writes one (``flow/stage_record.sh``): each tool's fingerprint, the thread
counts, and the processor and C library. A tool's fingerprint (``flow/fingerprint.py``) follows
its wrapper script to the binary that runs, and gives that binary's MD5, its version line, the C
and maths libraries that it loads with their MD5, and one MD5 over all its shared libraries. Each
tool's fingerprint is written under ``build/sums`` only when it changes, and every stage that runs
the tool depends on it, so a changed tool, or a changed library of it, remakes the stages that it
runs. The processor is recorded but is no input. The own reports record the OpenSTA and OpenROAD
fingerprints in ``build/reports/tools.txt``.

.. table:: Fingerprints of builds A and B and of run R2.0 (the same on every stage record)

   ==================  ============================================  ================================  =========================
   tool                binary (behind its wrapper)                   MD5                               version line
   ==================  ============================================  ================================  =========================
   OpenROAD            ``/usr/local/bin/openroad.bin``               ea1e7aa1c70fe015734c02e6ba753ac9  26Q2
   Yosys               ``/usr/local/bin/yosys.bin``                  f61247d15c5f0cd9d1e5284916bdb836  Yosys 0.69+post (git sha1 v0.69)
   ABC (Yosys's)       ``/usr/local/bin/yosys-abc``                  2975d6da6e31c3ce2e2d44b6333808cf  UC Berkeley, ABC 1.01
   OpenSTA             ``/usr/local/bin/sta``                        a268453c287c8d0e62c324b2c4dc4977  3.1.0
   KLayout             ``/usr/bin/klayout``                          951eb5b1d80f9cf4ea77e04415a35d76  KLayout 0.30.8
   Python (GDS step)   ``python3.11`` of the machine's pyenv         ad05e7148ca0f32002362f4fc6530807  Python 3.11.7
   ==================  ============================================  ================================  =========================

All of them load the same ``libm.so.6`` (e98dfddb58917f59af863c61c106b1e9) and ``libc.so.6``
(d596b2bb2690b56b7eaa2b9597d1cdcd) of glibc 2.41. The MD5 over OpenROAD's 119 shared libraries is
2466bc95b676c53d2214b8145860cd26. The processor of the first rebuild and of builds A and B (below)
is an AMD EPYC of family 25, model 1, stepping 1 (15 cores), with the vector flags avx, avx2, bmi2,
f16c and fma and no avx512; the kernel is 6.18.44. Run R2.0 ran on an AMD EPYC of family 23, model
1, stepping 2, with the same flags and kernel.

The first rebuild: the top's netlist differs
============================================

A clean clone of commit 2015a10 (the manifest and fingerprints, no change to any stage) ran
``make -k -j2 signoff`` into an empty ``build/`` from 05:39 UTC. The lane repeated L13 exactly:
its netlist, every database from the floorplan to the final stage, its final DEF, extraction and
GDS (dates stripped) and its four views had the MD5 of ``runs/manifest_r2_0.txt``. The top did not:
its synthesized netlist already differed from T17's, with the same size, so every top stage after
it differed too. The run was stopped in the top's detailed routing.

Running the top's synthesis alone, from the same inputs and tools on this machine, then gave a new
netlist nearly every time:

.. table:: The top's synthesized netlist (flow/synth.tcl before the canonical order), MD5 prefix

   =====================================================================  ========================
   runs                                                                   netlist
   =====================================================================  ========================
   T17 (release 2.0's build, 22 December)                                 bbb1bc43
   first rebuild (make, every core)                                       9923402d
   three runs at once, every core                                         ddef6d1e, ec846183, 06c61301
   three runs at once, one thread (YOSYS_MAX_THREADS=1)                   53a88d4e, all three
   two builds by make at commit 9f3a32f, one thread, started together     4bd9effd, both
   make in a third clone, one thread                                      01e4454b
   by hand in that clone, one thread, three runs one after another        873626ed, all three
   by hand, one thread, folder under /tmp or no address randomization     b388b980
   =====================================================================  ========================

Every one of these netlists has the same cells of each type as T17's (sign-off's ``size`` counts,
``synth_stat.txt``: 16,842 cells, 427 buffers, 4,677 flops); they differ in some 750 lines, where
buffers that ``insbuf`` puts between aliased wires, and the wires around them, are numbered in
another order (in one, the buffer ``_25066_`` joins row 1's ``data_if_kept[0]`` to
``data_if_taken[0]``, in another row 2's). The lane's netlist came out the same in every run, with
one thread or every core.

``tests/synth_repeat_probe.sh`` ran the top's synthesis with the design written out after each
step. With every core, three runs wrote the same RTLIL up to and including ``abc``, and different
RTLIL from ``splitnets`` on; with one thread the three runs were the same at every step. The runs
show the cause only this far: with the same inputs and binaries, the order of the top's netlist
follows the thread count and, with one thread, the process's environment and address layout
(sequential runs in one environment repeated; a longer environment, another folder or
``setarch -R`` changed it). Which pass holds its cells in an order that follows the heap is not
known. The tool fingerprints, the processor and the C library were the same in all these runs, so
they are not the cause here; whether the machine that made T14 and T15 differed in them is not
known either, since nothing was recorded then. What the runs do show is that R1.1's "another top
from the same inputs" needs no other machine: a clean build synthesizes the top again, and the
netlist's order is not fixed.

The fix: a canonical netlist
============================

Commit 9f3a32f pinned synthesis to one thread, which is not enough: one thread still changed with
the environment. Commit e89f584 adds a step at the end of ``flow/synth.tcl``: every private cell
and wire is named from the public wires around it (Yosys's ``autoname``, which leaves none
unnamed: the step asserts it), the module is sorted by those names, and the names are made private
again in that order, so that ``write_verilog`` numbers them by it. Public names, the registers'
among them, stay as they were. With the step, four runs of each level (one thread; every core; one
thread with 3 kB more environment; one thread without address randomization) gave one netlist of
each level, and make in two clones at paths of different length, one with 2 kB more environment,
gave the same two netlists (lane f0bb0346, top ca95e41c). ``make synth_repeat``, now in CI, runs
three such variants of each level and fails when their netlists differ; ``make
synth_repeat_fails`` shows it failing on the script without the step (two different top netlists
of three). The thread count stays pinned at one and is an input of both synthesis stages.

The canonical order changes both levels' netlists, the lane's too, so both levels are implemented
again: run L14 (lane) and run T18 (top), from the same RTL, constraints and stage scripts as L13 and
T17.

Two builds of the fixed flow
============================

Two clean clones of commit e89f584, each with ``build/`` linked to an empty folder, were built at
once from 06:34 UTC: build A by ``make -k -j2 signoff`` and build B, to the top's global route only,
in a clone whose path is 17 characters longer, with make started under 2 kB more environment. Every
file that both builds made is the same in both (``flow/manifest.py compare``): the lane's 26 files
from synthesis to its views, with the final DEF and extraction, and the top's 13 from synthesis to
the global route, the stage where R1.1 had parted from T14. The flow therefore repeats exactly on
this machine across checkout paths and environments; run R2.0 (below) tried another processor.

Build A to sign-off, and two faults of the flow's ECO stages
=============================================================

Build A went on to GDS and sign-off. Its lane, L14, passed sign-off (SIGNOFF PASS, 27 passed) with
setup +16.1 ps and hold +6.3 ps, against L13's +21.6 ps and +7.1 ps. Its top did not reach
sign-off in the first pass, and the way it failed showed two faults of the stages after detailed
routing, each mended at its cause before the top ran again:

- The threshold-swap stage stopped on its own guard. Its ``repair_timing`` may only change
  threshold flavours, but on this layout it gave the hold buffer ``hold13355`` (``HB2xp67``, RVT)
  a ``BUFx2`` of the SL threshold, another cell. The stage stopped, as it should on a change it
  does not allow, but there was no way on for the layout. Since commit 6832ac4 the stage undoes
  such a change, holds the cell as it was (``setDoNotTouch``) and runs the repair again, up to
  five rounds: on build A's layout the second round swapped ``_25384_`` (``AND3x1``) to SL
  instead, +3.5 ps in the repair's view.
- With that, the second pass reached the final stage, whose summary read setup -14.9 ps at SS on
  ``fec_ready`` into ``u_deskew_control.stored_count[1]``, a path that carries two hold buffers
  of the ECO stage (``hold13623`` and ``hold13355``, 109 ps together). The final stage reads the
  parasitics before the SDC, as sign-off does, so the reference register of the port's budget
  (``at_mean_arrival``) is chosen on wires there; the ECO and threshold-swap stages read the SDC
  first, so they chose it without wires, timed the port against another budget and saw the path
  as met (swap stage's view: -1.2 ps before its repair). This is the open item that the README
  listed for release 2.0: on T17 the same order had put the ``core_clk`` reference 25.1 ps ahead
  of the mean. Since commit f26bf9e the ECO and threshold-swap stages read the SDC after the
  extracted parasitics, as the final stage and sign-off do; on build A's layout the swap stage's
  extraction then read -18.1 ps, the miss that the final stage saw. The resize stage, the clock
  tree and the global route stage still read the SDC first (listed as open in the README).

A third pass of build A, from the ECO stage on at commit f26bf9e, had repaired the extracted
design to setup +10.3 ps and hold +5.9 ps (259 hold buffers) when the machine that held it was
shut down. Build A, build B and release 2.0's cached build were on that machine and none of them
exists now: release 2.0's build (L13 and T17) is kept only as ``runs/manifest_r2_0.txt``, and the
figures of build A above come from its stage summaries and sign-off reports as they were read
then.

Run R2.0: the rebuild from commit f26bf9e on another processor
================================================================

The rebuild of record is a clean clone of commit f26bf9e, with ``build/`` linked to a new, empty
folder, built by ``make -k -j2 signoff`` from 09:10 UTC on 23 December, then ``make handoff`` and
``make manifest``, on 15 cores with nothing else running beside it but the CI run of commit 665d6f9
(09:10 to 09:29), a partial build of the lane at commit 2015a10 (below) and the release runs of both
levels. Its machine is of the same kind as build A's but has another processor: an AMD EPYC of
family 23, model 1, stepping 2, against family 25, model 1, stepping 1, with the same vector flags
(avx, avx2, bmi2, f16c, fma; no avx512), the same kernel (6.18.44) and glibc 2.41. Every tool
fingerprint that its stages recorded is the one in the table above, binary, version line, maths and
C library and the MD5 over the shared libraries alike (Yosys's 11 libraries:
be81976d088328836ac767bebf78dc3f, ABC's 6: 968934f0d757f2a7baa25b9cba80695b, KLayout's 84:
aad338a71c14f72931e8a652d113ac64).

What the other processor changed
--------------------------------

Nothing that was measured. Both levels' netlists came out as build A's (lane f0bb0346, top
ca95e41c). L14 on this machine reads what build A's L14 read in every figure that was written down
then: setup +16.1 ps at SS, hold +6.3 ps at FF, 4,348.24 um2 of cells, 153,876 um of wire and 17.82
mW. The top's global route summary reads setup -5.5 ps and hold -16.5 ps, as build A's did, and the
ECO stage found the same extracted misses (setup -28.9 ps, hold -13.8 ps) and repaired them to the
same setup +10.3 ps and hold +5.9 ps with the same 259 hold buffers as build A's third pass, the
hold repair's worst endpoint being ``u_deskew_control.stored_count[1]`` before and after. Build A's
files are gone, so the two builds could not be compared file by file.

The old flow was tried on this processor as well: a clean clone of commit 2015a10 (release 2.0's
synthesis script) built the lane from synthesis to its global route, and every file of it, the
netlist and eleven databases from the floorplan to the global route, has the MD5 of L13's in
``runs/manifest_r2_0.txt``. The flow's placement, clock tree and global route therefore repeat
across these two processors on the same netlist; the first rebuild's top already differed in its
netlist, so no later stage is needed to explain that difference.

Stage times
-----------

The times are each stage log's creation and last write (UTC, 23 December). Beside the lane ran the
CI run of commit 665d6f9 (09:10 to 09:29) and the partial build of the lane at commit 2015a10
(09:19 to 09:31), so the lane's detailed routing took longer than it would alone.

.. table:: Stage times of R2.0

   ===============================================  =====  =====  =======
   stages                                           start  end    minutes
   ===============================================  =====  =====  =======
   synthesis, both levels at once                   09:10  09:11  0.9
   lane, floorplan to placement                     09:11  09:16  5.2
   lane, clock tree and global route                09:16  09:22  5.8
   lane, detailed route                             09:22  10:02  40.5
   lane, ECO, threshold swaps, final, GDS, views    10:02  10:09  6.7
   lane, sign-off run (beside the top)              10:09  10:18  9
   top, floorplan to placement                      10:09  10:13  3.9
   top, clock tree, clock sinks, global route       10:13  10:23  10.5
   top, detailed route                              10:23  10:59  35.2
   top, ECO stage (repair and route)                10:59  11:36  37.2
   top, resize stage (route of all) and its check   11:36  12:19  43.1
   top, threshold swaps, final, GDS                 12:19  12:23  4.3
   top, sign-off run                                12:23  13:11  48
   own checks of both levels                        13:11  13:46  35
   ===============================================  =====  =====  =======

The sign-off run of the top ran beside the own checks' start and the lane's release run; the top's
release run started at 13:14, beside the own checks.

Verdicts
--------

- L14: SIGNOFF PASS, 26 passed, from ``make -k -j2 signoff``. ``lock`` was not applicable there,
  since the locked limits are not beside the clone; ``signoff run --only lock`` in the clone with
  the limits beside it passed (2 of 2), and ``signoff run --release`` passed with 28.
- T18: SIGNOFF PASS, 29 passed, ``lock`` among them; ``signoff run --release`` passed with 30.
- Own checks on L14 and T18, all passed: flat timing at SS and FF, the clock trees of the partition
  and of every clock at the top, Gray buses of the lane and of every instance, figures, channels,
  the SRAM clock pins at SS, TT and FF, the floorplan check of both levels, the scan shift of all 33
  chains (30,489 scan cells), shift-mode hold at all 3,257 and 4,433 scan inputs, and the four-state
  run.
- ``make handoff``: wrote ``build/handoff/release_2.0`` with both levels' GDS, LEF, Liberty,
  netlists, SPEF, spare lists and ``MD5SUMS``; each of the 12 stand-alone SDC (two levels, two
  modes, three corners) matched the original on the same layout within 0.0003 ps in all 144 group
  and port slacks (``checks/handoff_sdc.tcl``).

The manifest comparison
-----------------------

``make manifest`` wrote the build's manifest into ``build/manifest.txt``; ``python3
flow/manifest.py write build --label ...`` wrote the same rows into
``runs/manifest_r2_0_rebuild.txt``, whose first lines name the generator and the build, and
``flow/manifest.py compare`` set it against release 2.0's first build, ``runs/manifest_r2_0.txt``:

.. table:: Manifest comparison, release 2.0's first build against R2.0

   ===========  =====  ======  ====  ==========================================================
   level        files  differ  same  first difference; files that are the same
   ===========  =====  ======  ====  ==========================================================
   lane         37     34      3     synthesis (``1_synth.v``); the abstract ``cdr_lane.lef``,
                                     the spare list and the (empty) threshold-swap list
   top          44     41      3     synthesis (``1_synth.v``); the abstract
                                     ``edasich_cdr.lef``, the spare list and the (empty)
                                     threshold-swap list
   ===========  =====  ======  ====  ==========================================================

The netlists have the same size at both levels (3,408,264 and 2,634,152 bytes), and so do the
databases up to the spare stage, which place nothing but the spares and macros; the sizes part
from global placement on. The abstracts are the same because the outlines, pins and obstructions
are, and the spare lists because the islands are placed by script before global placement. The
date records stripped before hashing are those named above (GDS BGNLIB and BGNSTR dates, the
SPEF ``*DATE`` lines).

Both levels differ from their first stage, synthesis, and every later file differs with it. The
first step that differs is the canonical order at the end of ``flow/synth.tcl``: the old script run
on this machine gave L13's netlist again (7e85f3bc) and, from it, L13's databases to the global
route, file by file; with the step the netlist has the same cells and connections but another
order and other private names, so the placer starts from another cell order. No stage was rerun
alone to look further, since the first differing file is the netlist and its cause is the step
that this rebuild adds on purpose. The fingerprints of the tools are the same in both builds as far
as they are known (release 2.0's first build recorded none; its synthesis logs name the same Yosys),
and the processor is not the cause: the old flow repeated L13 on the other processor.

How far the layouts moved
-------------------------

``tests/placement_shift_probe.tcl`` lists every instance of a database with its master and place,
and ``tests/placement_shift.py`` compares two lists by kind. Private and flow-made cells (Yosys's
numbered cells, tree and repair buffers) carry numbers that follow the netlist's order, so they are
counted but not matched. At placement:

.. table:: Instance displacement at placement (``3_place.odb``), L13 to L14 and T17 to T18

   =============================  ========  ============  =========  ======  ======
   level and kind                 matched   same place    median     p90     max
   =============================  ========  ============  =========  ======  ======
   lane, registers and gates      3,316     128           2.11 um    6.05    22.19
   lane, spares                   99        99            0          0       0
   top, registers and gates       --        --            2.54 um    7.83    141.75
   top, macros and partitions     24        24            0          0       0
   top, spares                    492       492           0          0       0
   =============================  ========  ============  =========  ======  ======

The lane's row compares L13's placement as rebuilt by the old flow on this machine (the same file
as L13's, by its MD5) with L14's; it reads as the comparison made on build A did. The top's rows
compare T17's placement in release 2.0's first build with build A's T18 placement, read while both
existed (the matched and unmoved counts were not written down then); R2.0's T18 was not compared,
since T17's file is gone. The macros, partitions and spares
are placed by script and do not move; the registers move a few microns, and the cells between
them are placed anew. The routed wire follows: 153,876 um in L14 against 153,490 in L13 (+0.3%),
240,090 um in T18 against 241,238 in T17 (-0.5%).

Release 2.0's figures, first build and rebuild
----------------------------------------------

.. table:: L13 and T17 against L14 and T18 (SS unless named)

   =====================================  ==================  ==================  ==================  ==================
   figure                                 lane, L13           lane, L14           top, T17            top, T18
   =====================================  ==================  ==================  ==================  ==================
   setup slack, functional                +21.6 ps            +16.1 ps            +7.6 ps             +7.3 ps
   setup slack, shift                     +21.6 ps            +16.1 ps            +108.2 ps           +82.1 ps
   hold slack, worst corner (FF)          +7.1 ps             +6.3 ps             +14.6 ps            +5.0 ps
   ``core_clk`` insertion, skew (SS)      72.9 ps, 3.1 ps     73.0 ps, 2.8 ps     414.6 ps, 85.6 ps   412.3 ps, 77.7 ps
   ``core_clk`` insertion, skew (FF)      43.9 ps, 3.3 ps     43.7 ps, 2.9 ps     252.9 ps, 57.7 ps   255.1 ps, 56.1 ps
   ``lane_clk`` insertion, skew (SS)      256.9 ps, 34.9 ps   255.6 ps, 33.0 ps   259.9 ps, 35.0 ps   258.6 ps, 33.1 ps
   ``lane_clk`` insertion, skew (FF)      148.4 ps, 19.5 ps   148.3 ps, 19.0 ps   151.3 ps, 19.5 ps   151.3 ps, 19.0 ps
   Gray buses, delay and spread (SS)      112.5 ps, 18.2 ps   109.1 ps, 13.8 ps   as L13              as L14
   Gray buses, delay and spread (FF)      57.9 ps, 9.4 ps     56.3 ps, 7.4 ps     as L13              as L14
   clock-pin slew at TT                   29.7 ps             32.4 ps             54.1 ps             53.3 ps
   flat setup (SS), hold (SS, FF)         --                  --                  +7.6, +21.2, +6.7   +7.3, +18.6, +5.9
   static drop, VDD and VSS               0.54%, 0.22%        0.48%, 0.25%        1.54%, 1.84%        1.55%, 1.84%
   worst slew, electrical                 --                  281.1 ps of 320     50.1 ps of 60       22.1 ps of 60
   power at the workload (TT)             17.8 mW             17.8 mW             280.2 mW            280.0 mW
   utilization                            58.7%               58.7%               --                  --
   top channels                           --                  --                  2.97 um             2.97 um
   SLVT share                             0.1%                0.1%                0.6%                0.7%
   cells at synthesis (logic), spares     26,809, 99          26,809, 99          16,413, 492         16,413, 492
   placed cells                           29,429              29,441              30,557              30,318
   cell area                              4,347.3 um2         4,348.2 um2         4,040.9 um2         4,023.5 um2
   wire length                            153,490 um          153,876 um          241,238 um          240,090 um
   SRAM clock pin, worst (SS, TT)         --                  --                  99.8 ps, 91.2 ps    78.0 ps, 69.0 ps
   throughput, loop latency               7 cycles            7 cycles            425.08 Gb/s         425.08 Gb/s
   =====================================  ==================  ==================  ==================  ==================

Every difference follows from the new placement, since RTL, constraints, floorplans, settings and
tools are the same; none crosses a limit. Where a figure moved by more than a few picoseconds or
percent, the paths say why:

- Lane setup, +21.6 to +16.1 ps at SS, in both modes: L14's worst path is the ``reg_addr[2]`` port
  into ``u_lane_registers.reg_rdata[20]``. The lane's ECO stage read the extracted L14 at setup
  +16.1 ps and hold +6.3 ps, with no miss to repair, and chose no threshold swap; the repair stages
  before it work to margins that both layouts meet, so neither was pushed further.
- Top shift setup, +108.2 to +82.1 ps: T18's worst shift path is the ``scan_en`` port into partition
  7's ``scan_en``, through a buffer tree that the new placement built anew; it stays far above the
  limit.
- Top hold at FF, +14.6 to +5.0 ps: T18's tightest hold is ``fec_ready`` into
  ``u_deskew_control.stored_count[1]``, the path that build A's second pass missed in setup at SS.
  The path is held both ways: its setup at SS leaves no room for more delay, and the ECO stage's
  hold repair, whose margin is 20 ps, reported that it could not bring every hold check within it
  (RSZ-0064) after inserting 259 hold buffers. Since commit f26bf9e the ECO and swap stages choose
  this port's reference register as sign-off does, so the repair saw the path as sign-off does, and
  the path ends positive both ways.
- Top ``core_clk`` skew, 85.6 to 77.7 ps at SS: the resize stage's late-gate rule chose one gate
  (``row[7].u_deskew.u_previous_gate``, 31.0 ps late at TT, ``BUFx2`` to ``BUFx3``) where T17's
  chose row 5's histogram gate; the top's own registers now span 334.5 to 401.6 ps and the whole
  clock, partitions and SRAMs included, 334.5 to 412.3 ps.
- Worst SRAM clock pin, 99.8 to 78.0 ps at SS: ``u_histogram_sram6`` stays the worst pin, on the new
  clock tree; its leaf was not traced further.
- The electrical figure's worst top pin is now a partition's ``scan_in[1]`` (22.1 ps) where it was
  its ``scan_en`` (50.1 ps), since the ``scan_en`` tree was built anew.
- Placed cells, 30,557 to 30,318 at the top and 29,429 to 29,441 in the lane: the tree and repair
  stages' buffers differ in number on the new placements; the logic cells and spares are the same.
