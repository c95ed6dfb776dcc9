==================================================
Run R1.1: releases 1.0 and 1.1 from an empty build
==================================================

Run R1.1 was meant to rebuild release 1.0 (L11 and T15) and release 1.1 (E3) with one ``make -k -j2
signoff`` from an empty ``build/``, and then write both releases' hand-off views. It rebuilt and
signed off the lane exactly as L11, but the top came out different from T14 and T15, and its
resize stage stopped. No top GDS was made, so the top's and the ECO's
sign-off runs, the own checks on both top layouts and ``make handoff`` did not run. Releases 1.0
and 1.1 can therefore not be rebuilt from their commits on this machine, and no layout of either
exists any more: their databases were in a cached build that is gone.

What ran
========

A clean clone of commit a229f25, with ``build/`` linked to a new, empty folder under /var/cache,
ran ``make -k -j2 --debug=why signoff`` on the machine's 15 cores with no other work, from 14:08:27
to 15:30:08 (81.7 minutes), and exited 2. ``--debug=why`` gives the reason for every target that
make rebuilt, and ``flow/stage_times.py`` turns the log and the stages' dates into the table below.
Every stage was made once, because it did not exist; no stage was remade for an older prerequisite
or for an unknown reason. The top's resize stage was tried twice, the second time by the own
checks' make of release 1.1, which needs the ECO and so the top.

.. table:: Stages of run R1.1 (start and end in UTC)

   ======================================  =====  =====  =======
   stage                                   start  end    minutes
   ======================================  =====  =====  =======
   synthesis, lane, top and the ECO's      14:08  14:08  0.4
   lane, floorplan to placement            14:08  14:10  1.6
   lane, clock tree and global route       14:10  14:12  2.2
   lane, detailed route                    14:12  14:28  16.1
   lane, ECO, swaps, final, GDS, views     14:28  14:31  3.0
   lane sign-off (``signoff run``)         14:31  14:37  5.6
   top, floorplan to placement             14:31  14:34  2.1
   top, clock tree and clock sinks         14:34  14:37  3.8
   top, global route                       14:37  14:40  2.7
   top, detailed route                     14:40  15:01  20.6
   top, ECO stage (repair and route)       15:01  15:22  21.8
   top, resize stage, stopped              15:22  15:23  0.7
   own checks of release 1.0               15:23  15:25  2.3
   own checks of release 1.1               15:25  15:30  4.2
   ======================================  =====  =====  =======

Verdicts
========

.. table:: Verdict of each configuration

   ====================  =====================================================================
   configuration         verdict
   ====================  =====================================================================
   ``cdr_lane``          SIGNOFF PASS, 26 passed; ``lock`` not applicable, see below
   ``edasich_cdr``       not run: no ``build/edasich_cdr/6_final.gds``
   ``edasich_cdr-eco1``  not run: the ECO starts from the top's final database
   ====================  =====================================================================

L11's run read 27 passed. The one difference is ``lock``, which found no locked limits beside the
clone when the lane's run started and so compared nothing. The lock was placed beside the clone
during the run, and ``signoff lock`` and ``signoff run signoff/cdr_lane.toml --only lock`` then
passed there (2 of 2 locked files unchanged).

The own checks that need only the lane, or the RTL, or a placed level passed: the lane's clock
trees and Gray buses at SS and FF, its utilization (58.6%) and SLVT share (0.1%), the scan shift of
the lane's chains (3,257 scan flops, none missing), the lane's shift-mode hold check (3,257 of 3,257
scan inputs), the four-state run at both levels (twice, for both releases' RTL) and the floorplan
check of both placed levels. Release 1.1's bus-error bench passed on the patched RTL (105 ERROR
responses checked) and failed on release 1.0's, as it must. Every check that reads the routed top
failed at once, each with its missing input named: flat timing, the top's clock trees and Gray
buses, its figures, the SRAM clock pins, the top's scan shift and shift-mode hold, and the same for
release 1.1.

The lane
========

The lane repeats L11 in every figure that the README gives:

.. table:: The lane, L11 against R1.1

   ===================================  =====================  =====================
   figure                               L11                    R1.1
   ===================================  =====================  =====================
   setup, hold (sign-off)               +16.8 ps, +5.3 ps FF   +16.8 ps, +5.3 ps FF
   cell area, wire length               4,336.5 um2, 154,049   4,336.5 um2, 154,049
   power, static drop                   17.8 mW, 0.40%         17.8 mW, 0.40%
   ``core_clk`` insertion, skew (SS)    74.2 ps, 3.6 ps        74.2 ps, 3.6 ps
   ``lane_clk`` insertion, skew (SS)    255.9 ps, 35.5 ps      255.9 ps, 35.5 ps
   ``lane_clk`` insertion, skew (FF)    146.6 ps, 18.4 ps      146.6 ps, 18.4 ps
   Gray buses, delay and spread (SS)    108.7 ps, 12.5 ps      108.7 ps, 12.5 ps
   Gray buses, delay and spread (FF)    56.1 ps, 7.0 ps        56.1 ps, 7.0 ps
   utilization, SLVT                    58.6%, 0.1%            58.6%, 0.1%
   ===================================  =====================  =====================

Where the top stopped
=====================

The resize stage's first session, on the ECO stage's extracted design at the typical corner:

.. code-block:: text

   typical corner: 4677 register clock pins, worst slew 100.4 ps, 57 over 54.0 ps
   Error: eco_resize.tcl, 342 no size of BUFx8_ASAP7_75t_L at clkbuf_leaf_63_core_clk_regs brings its register clock pins within 54.0 ps

``clkbuf_leaf_63_core_clk_regs`` is a ``BUFx8`` at (139.8, 68.3) um in row 0. It drives 20 register
clock pins. 18 of them, row 0's histogram and deskew registers, lie within 32 um of it (along the
axes) and read at most 52.9 ps at TT, but two are row 2's histogram registers
``increment_pending`` and ``increment_write`` at (147.4, 182.0) and (148.0, 182.3) um, 114 um to
the north, and read 100.3 and 100.4 ps. The clock tree stage put them on that
leaf, and every later stage kept them there (their net and driver are the same in ``4_cts``,
``4_1_clock_sinks``, ``5_1_global_route``, ``5_2_route`` and ``5_3_eco``). The tree stage's leaf
split, which gives far runs of registers a buffer of their own, covers ``hclk`` only
(``clock_split_clocks``), so no stage splits a ``core_clk`` leaf. A larger driver can't help,
since the slew comes from the 114 um of wire, and the stage stops as it is written to.

The same inputs made T14 and T15
================================

No input of any top stage up to the resize stage has changed since the build of T14 at commit
7aa297b. Later commits add scripts, rules and files that those stages do not read, and the lane, whose
views the top reads, repeats L10 and L11 in every figure. Yet the top diverged from T14:

.. table:: The top, T14 and T15 against R1.1, on the same inputs

   ================================================  ======================  ======================
   figure                                            T14, T15                R1.1
   ================================================  ======================  ======================
   global route, setup and hold                      +10.6 ps, +20.0 ps      +10.1 ps, +20.0 ps
   detailed route, 12 threads                        61 minutes              20.6 minutes
   ECO stage, on the extraction: slew misses         20                      4
   ECO stage, on the extraction: setup, hold         -34.9 ps, -1.7 ps       +21.8 ps, +1.4 ps
   resize stage: clock pins over 54 ps at TT, worst  41, 67.3 ps, 4 leaves   57, 100.4 ps
   ================================================  ======================  ======================

To see whether the flow repeats itself, the top was built a second time in a scratch folder of this
machine, from the same synthesized netlist and partition views, up to global route. Every database
from the floorplan to the global route had the same MD5 as R1.1's, the clock tree stage's among
them. The flow therefore repeats on one machine, and it did not repeat between the session that
made T14 and this one. The tools name no version finer than OpenROAD's "26Q2", so the cause
(processor, or a different build of the tools) is not known.

The make fault
==============

In the build of release 1.0, make rebuilt ``build/cdr_lane/2_1_floorplan.odb`` and every lane stage
after it although every prerequisite was older, and ``--debug=why`` gave "unknown reasons". GNU make
4.4.1 counts a file that it first meets as a pattern rule's prerequisite as intermediate.
``build/sums/make_THREADS.var`` is one, since every stage names it through ``STAGE_DEPS``, and its
own prerequisite is the phony ``FORCE``, so that a changed thread count reaches the stages. For an
intermediate file, make compares the file's own prerequisites with the date of the target that
needs it, and ``FORCE``, which has no file, counts as newer than anything, so the stage was remade.
The old ``.SECONDARY:`` line only kept such files from being deleted. The Makefile now declares
``.NOTINTERMEDIATE:`` instead, so that every stage and sum is an ordinary target. In a copy of the
cached build with empty stand-ins for the tools, ``make --debug=why -k -j2 signoff`` remade the
floorplan with the old line and no stage with the new one, also after every committed file's date
was moved to the time of the copy. R1.1 remade nothing for an unknown reason.

SRAM clock pins
===============

``checks/sram_clock_pins.tcl`` times the 24 SRAM clock pins of the routed top at one corner and
holds each to its macro's own Liberty limit. Neither macro gives a pin its own ``max_transition``,
so the limit is the library's ``default_max_transition``, 227 ps for both. The 60 ps that register
clock pins meet at TT is printed beside it and decides nothing. ``make reports`` runs it at SS, TT
and FF.

On E3, before the cached build was lost, it ran at TT only: the worst pin read 70.4 ps
(``u_deskew_sram1.u_macro/rclk``), 13 of the 24 were over 60 ps, and every pin was within 227 ps.
E3 was not measured at SS or FF, and R1.1 made no routed top to measure, so the instance tables
have no SRAM slew rows. As a probe on R1.1's ECO-stage design, which is no release layout, the check
read a worst of 90.5 ps at TT (``u_histogram_sram6.u_macro/clk``), 5 of 24 over 60 ps, all within
227 ps. With every limit set to 50 ps (``SRAM_LIMIT_PS``, as ``make sram_clock_pins_fails`` does)
the same run failed at 14 pins, which is the check's failing case seen once.

Hand-off
========

``make handoff`` now writes the partition to ``build/handoff/cdr_lane``, release 1.0's top to
``build/handoff/release_1.0/edasich_cdr`` and release 1.1's to ``build/handoff/release_1.1/edasich_cdr``,
each with GDS, netlist, LEF, Liberty, SPEF and checked SDC per corner and mode, compares the two
tops at the ports (``flow/compare_views.py``) and writes ``MD5SUMS``. It did not run: R1.1 made no
top. The rules were checked only by the commands that ``make -n handoff`` prints for an empty build,
and ``flow/compare_views.py`` only on the lane's views (a file against itself, slow against fast,
and edited copies, which it reported, or refused where a line could not be parsed).

A probe of the narrow fix
=========================

To see what a clean build needs beyond the far leaf, a copy of R1.1's clock tree database was
changed by an OpenROAD session outside the flow (so no committed file makes it): every register
of a ``core_clk`` register leaf (``clknet_leaf_*_core_clk_regs``) more than 60 um from its leaf's
driver, along the axes, joined the nearest such leaf. It moved three registers, row 2's two
histogram registers (121 um from their leaf, now 13 um) and ``row[1].u_fec_output.read_pointer[0]``
(61 um, now 28 um). ``make`` then ran the top's stages after the clock tree stage at commit a229f25
in a scratch folder, and ``signoff run signoff/edasich_cdr.toml`` (without ``--record``) checked the
result. This is a probe of one idea on one layout, and no release.

.. code-block:: text

   typical corner: 4677 register clock pins, worst slew 63.1 ps, 46 over 54.0 ps
   3 clock drivers chosen
   typical corner after the resize: 4677 register clock pins, worst slew 54.0 ps, 0 over 60.0 ps
   fail port_skew/func/SS/core_clk: 0.052859 ns (at most 0.0444), row[2].u_deskew.partial_high[5]$_DFF_P_/CLK at 0.4183, mean 0.3655; 1 of 452 port registers over
   SIGNOFF FAIL edasich_cdr (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The resize stage and every stage after it then ran, and sign-off passed everything but ``clocks``:
setup +24.6 ps and hold +8.6 ps, 280.2 mW, 4,002.1 um2 of cells and 241,750 um of wire, DRC and LVS
clean. ``clocks`` failed on the port skew of ``core_clk``: one of the 452 port registers,
``row[2].u_deskew.partial_high[5]``, is clocked 52.9 ps after their mean, against 44.4 ps. T15 met
that check, so this too is a difference of the clock tree, and a clean build needs more than the
far leaf. The ECO and the own checks were not run on the probe.

What this leaves
================

- Releases 1.0 and 1.1 stand as signed off (T15 and E3, ``signoff run --release`` PASS), but no
  database, GDS or view of either exists now, and ``make`` at their commits makes a different top
  on this machine, which stops in its resize stage. Their hand-off views were never written.
- A clean build needs a flow change that this job does not allow, since it was to change no
  layout. Far sinks of a ``core_clk`` leaf are the likely place. In R1.1's clock tree stage 13 of
  the register leaves of ``core_clk`` span more than the split's 60 um, most of them 65 to 80 um,
  and leaf 63 alone 143 um, so taking ``core_clk`` into the leaf split would put the registers of
  13 leaves one buffer deeper. Moving only the outlying registers to their nearest leaf is the
  narrower fix, with the resize stage left to judge what remains; the probe above shows that it
  clears the resize stage and leaves one port-skew miss.
- The top's flow gave different layouts on two machines from one set of inputs, so a release can
  only be handed off from the build that signed it off, and its views must be written then.
