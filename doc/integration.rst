=======================
Integration notes
=======================

What chip integration receives for ``edasich_cdr``, and what it must know to place, supply, time and
test the block. The ports, registers and their timing budgets are in the interface document
(edasich-cdr interface), and the plan behind them in the specification. Figures name the run that
made them (see ``runs/``).

Releases
========

.. table:: Releases

   =======  ========  =============================================================================
   release  commit    content
   =======  ========  =============================================================================
   1.0      b43f8ed   the block as first signed off (runs L11 and T15)
   1.1      111889e   release 1.0's routed top with a functional ECO in the AHB slave (run E3)
   2.0      f26bf9e   the AHB change of release 1.1 in the RTL, spare-cell islands at both levels,
                      both levels implemented again: first built at e76bf31 (runs L13 and T17,
                      whose files no longer exist), rebuilt from an empty ``build/`` at f26bf9e
                      with a canonical netlist order (runs L14 and T18), whose views make
                      ``handoff`` wrote
   2.1      9b5a0c0   the reset handshakes of every crossing mended in the RTL, both levels
                      implemented again from an empty ``build/`` (runs L15 and T19), whose views
                      make ``handoff`` writes
   =======  ========  =============================================================================

Release 1.1 changes the AHB slave's answer in two cases: a transfer to an address that maps to
nothing and a write to a read-only top register get the two-cycle ERROR, where release 1.0 answers
OKAY (interface document, section "Changes from release 1.0"). Software that sweeps the block's
address window must allow for the ERROR response on release 1.1 and later. Release 2.0 keeps
release 1.0's outline, pins and pin order, partitions and power grid, so a floorplan and supply
made for release 1.0 serve it. Its cells, clock trees and scan chains are new, and its timing views,
SPEF and netlist replace release 1.0's. The rebuild of release 2.0 (L14 and T18) has the same RTL,
constraints, outline, pins, pin order, partitions and power grid as L13 and T17, and other
placements, trees and routes; its views replace any of L13 and T17 that a chip team kept.

Release 2.1 changes the RTL of both levels, so every view of release 2.0 (netlists, Liberty, LEF,
SPEF, SDC, GDS and spare lists, of both the partition and the block) is replaced by release 2.1's,
and none of release 2.0's files may be mixed with them. Ports, pins and pin order, outlines,
partitions, power grid, clocks, modes and port budgets are release 2.0's. What changes for the chip
is the behaviour of the reset cases listed in the interface document, section "Changes from release
2.0". A testbench or model that drives ``cdr_lane`` on its own must clear ``reg_req`` at the edge
that raises ``reg_host_flush`` (interface document, section "Register handshake at the partition
edge").

Releases 1.0 and 1.1 build from their own commits, but no layout or view of either exists now: the
build that made them is gone, and run R1.1 (``runs/r1_1.rst``) made a different top from the same
inputs, which stopped in its resize stage. Release 2.1 is handed off from the build that signed it
off.

Spare cells
===========

Releases 2.0 and 2.1 carry islands of spare cells at both levels for metal-only fixes (specification,
section "Spare cells"). ``make handoff`` lists them in ``edasich_cdr_spares.csv`` and
``cdr_lane_spares.csv`` with type, place and tie nets. A fix in the partition changes the one lane
layout, so it reaches all eight lanes alike. The spares draw leakage only, and are counted in the
power figures of the sign-off runs.

Hand-off views
==============

``make handoff`` collects release 2.1's files in ``build/handoff/release_2.1``, the partition's in
``cdr_lane/`` and the top's in ``edasich_cdr/``, with ``MD5SUMS`` beside them.

.. table:: Hand-off views

   ============  ==============================================  ==============================================
   view          ``edasich_cdr`` (the block)                     ``cdr_lane`` (placed eight times inside it)
   ============  ==============================================  ==============================================
   GDS           ``edasich_cdr.gds``, partitions merged          ``cdr_lane.gds``
   LEF           ``edasich_cdr.lef``, abstract of the top        ``cdr_lane.lef``
   Liberty       ``edasich_cdr_{slow,typical,fast}.lib``         ``cdr_lane_{slow,typical,fast}.lib``
   netlist       ``edasich_cdr.v``, partitions as instances      ``cdr_lane.v``
   SPEF          ``edasich_cdr_CORNER.spef``, one extraction     ``cdr_lane_CORNER.spef``
   SDC           ``edasich_cdr_MODE_CORNER.sdc``, stand-alone    ``cdr_lane_MODE_CORNER.sdc``
   ============  ==============================================  ==============================================

CORNER is ``slow``, ``typical`` or ``fast``, and MODE ``func`` or ``shift``. ASAP7 has one set of
extraction rules, so a level's three SPEF are the same extraction of the routed layout, as the first
line of each says. The project's SDC count the port budgets from each clock's mean register arrival
through a helper of the sign-off installation; ``flow/handoff_sdc.tcl`` writes them as applied to the
routed level at each corner, with that arrival added into the budgets, so each file stands alone and
holds only for this layout at its corner. ``checks/handoff_sdc.tcl`` times each file alone and
matches the worst setup and hold slack of every path group and every port under the original to
within 0.1 ps.

The abstracts block every layer that the level uses over its whole outline (M1 to M9 at the top, M1
to M6 in the partition), so the chip reaches the block only at its pins and routes around it. The Liberty views are written by OpenSTA's
``write_timing_model`` from the routed level with extracted parasitics and propagated clocks, one
corner per session (with several corners loaded, the fast view gets the slow delays). The SRAM
macros have a typical view only, so every view's SRAM arcs, and every figure that rests on them, are
estimates.

Limits of the timing views
--------------------------

The views are written without port drivers, and their setup and hold constraints are scalars. Each
data input carries ``max_transition : 60`` (ps), and its setup checks and delays are written for an
edge of that transition, its hold checks for an ideal edge. The chip must therefore hold every net
into a data input of the block to 60 ps at every corner. Its sign-off checks that limit from the
views, and within it the views' setup figures are not optimistic. A slower edge costs more inside the
level than the view states: in run T9 a 147 ps edge at partition 4's ``scan_in[0]`` made the flat run
miss that chain's first register by 51 ps while the view's check, written for an ideal edge, showed
about 220 ps to spare. The top holds its own partitions' inputs to the same limit. The clock pins'
insertion (``min_clock_tree_path`` and ``max_clock_tree_path``) is written for a 20 ps edge. It grows
by about 3 ps for every further 10 ps of slew at the pin (52 ps for an ideal edge, 64 ps for a 40 ps
edge at the lane's ``core_clk``, slow corner).

Clocks
======

``core_clk`` (888 ps) enters at the middle of the east edge, ``hclk`` (2.5 ns) at the north edge and
each ``laneN_clk`` (903 ps) on the west edge beside its partition. They are asynchronous to each
other. The port budgets count from each clock's mean arrival at its registers, so a chip clock tree
that balances the block against its neighbours must allow for the block's own insertion, given below
from the block's clock pin to its registers (own clock-tree check, run T19, extracted). The
``core_clk`` spread at the slow corner is 76.2 ps, within the statement's 100 ps.

.. table:: Clock insertion of the block (T19)

   ============================  ================  ==========================  ==========================
   clock                         sinks             slow, min and max (ps)      fast, min and max (ps)
   ============================  ================  ==========================  ==========================
   ``core_clk``, every sink      4,333             359.4, 435.6                212.8, 261.2
   ``core_clk`` in ``u_lane0``   85                391.4, 395.1                242.6, 245.6
   ``core_clk`` in ``u_lane1``   85                391.7, 395.4                244.1, 247.0
   ``core_clk`` in ``u_lane2``   85                393.1, 396.8                242.9, 245.9
   ``core_clk`` in ``u_lane3``   85                415.3, 419.0                243.3, 246.3
   ``core_clk`` in ``u_lane4``   85                402.3, 406.1                235.5, 238.5
   ``core_clk`` in ``u_lane5``   85                400.3, 404.0                240.5, 243.5
   ``core_clk`` in ``u_lane6``   85                399.7, 403.4                241.6, 244.6
   ``core_clk`` in ``u_lane7``   85                387.0, 390.7                239.1, 242.1
   ``hclk``                      1,064             367.6, 477.1                233.0, 306.8
   ``lane2_clk``, ``lane5_clk``  3,212 each        224.0, 256.0                131.4, 149.2
   every other ``laneN_clk``     3,212 each        223.8, 255.9                131.3, 149.1
   ============================  ================  ==========================  ==========================

The ``core_clk`` figures cover every sink of the clock at the top: the top's registers, the 24 SRAM
clock pins and every register inside the eight partitions. A ``laneN_clk`` reaches only partition N.
The skew of each clock in each partition instance, and the top's registers and SRAM clock pins on
their own, are in the run record Clock insertion and Gray buses by instance
(``runs/instance_tables.rst``), which is of release 1.0's run T15.

Resets
======

Each reset asserts at once and is released inside the block, so the chip needs no timing on its
assertion.

.. list-table:: Resets by domain
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - domain
     - behaviour
   * - ``laneN_rst_n``
     - partition N's ``laneN_clk``
     - Asserted at once and released after two ``laneN_clk`` edges. The lane's registers return to
       their reset values, and its register accesses get ERROR until the lane is out of reset.
   * - ``core_rst_n``
     - ``core_clk``: deskew, FEC output, histograms and the partitions' core side
     - Asserted at once and released after two ``core_clk`` edges. The histograms clear
       themselves afterwards, and lane and top registers keep their values.
   * - ``hresetn``
     - ``hclk``: AHB slave, top registers and bridges
     - Synchronous, released on an ``hclk`` edge. Lane registers keep their values.
   * - ``test_mode``
     - every reset synchronizer
     - Held at 1 in scan tests, which forces each synchronizer's output inactive.

The interface document (section "Resets, stopped clocks and timeouts") gives the outcome of each
access that a reset meets.

Scan
====

In ``shift`` every clock port runs at the tester's 200 MHz, ``test_mode`` is held at 1 and
``scan_en`` comes from the tester 500 to 600 ps after its shift clock's edge. Each chain is on one
clock, so no lockup latch is needed between chains. The scan cells have only an inverted output, so
a chain passes its data inverted or not by the parity of its cells and inverters, which the
scan-shift check lists chain by chain (``make scan_shift``).

.. table:: Scan chains

   ==================  =============  ==================================  =================
   chains              clock          cells                               ports
   ==================  =============  ==================================  =================
   ``3N`` to ``3N+2``  ``laneN_clk``  1,063, 1,062 and 1,063 in           east edge, beside
                                      partition N                         row N
   ``24+N``            ``core_clk``   69 in partition N, then 415 to      east edge, beside
                                      524 in row N                        row N
   ``32``              ``hclk``       896                                 south edge
   ==================  =============  ==================================  =================

The longest chains are the partitions' 1,063 cells, which take 5.3 us to load at 200 MHz. ``scan_en``, ``test_mode`` and chain 32's ports sit on the south edge.

Supply
======

VDD and VSS are M9 straps at a 21.6 um pitch, alternating, 1.6 um wide and 3.6 um over the SRAM
column and the strap west of it, where the deskew SRAMs draw most of their current (the wide straps
keep their centres, so the bumps stay over them). The chip must provide flip-chip bumps of 16 um on
these straps at least as densely as the drop analysis assumed (``signoff/edasich_cdr_bumps.toml``,
generated by ``flow/bumps.tcl``):

- each rail's bumps stand in columns over every other M9 strap of that rail, 43.2 um apart, and
  50 um apart along a column, with the VSS rows 25 um from the VDD rows;
- over the SRAM and row-slice column, the densest load of the die, every M9 strap of each rail
  carries a column (21.6 um apart).

The block's static drop limit is 2.2% of the 3% budget per rail, and the partition's 0.8% is the
rest. Run T19 reads 1.55% on VDD and 1.84% on VSS (12.9 mV), as T18 did. Power at the workload is
280.3 mW in run T19 (280.0 mW in T18), with each partition at the 17.85 mW of its own sign-off (run
L15) and the 16 SRAMs as sign-off takes them, so it is an estimate.

What the views leave out and what was not checked
=================================================

- The Liberty views' setup and hold constraints are scalars, written without port drivers, for the
  input transition stated above. The SRAM macros have a typical view only, so every figure that
  rests on their arcs is an estimate.
- The kit has one set of extraction rules, so the slow, typical and fast SPEF are the same
  extraction and only the cells' corners differ.
- No crosstalk, noise or dynamic drop analysis was run, and no electromigration check, since the
  kit's technology files carry no current limits.
- Antenna rules are not judged, since the kit has none.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts
  no device, and traces the partitions to their pins without checking inside them there (each
  partition has its own sign-off). The SRAMs' cells are empty in the GDS, since the kit has no
  layout for them.
- The hand-off SDC hold only for this layout: a changed clock tree changes the arrivals written
  into them.

The README lists what is signed off and what is open at each commit, and ``tb/pending`` gives each
open item with its figure and cause.
