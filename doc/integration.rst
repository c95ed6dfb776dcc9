=======================
Integration notes
=======================

What chip integration receives for ``edasich_cdr``, and what it must know to place, supply, time and
test the block. The ports, registers and their timing budgets are in ``interface.rst``; the plan
behind them is in ``specification.rst``. Figures name the run that made them (see ``runs/``).

Hand-off views
==============

``make handoff`` collects them in ``build/handoff``:

.. table:: Hand-off views

   ============  ==============================================  ==============================================
   view          ``edasich_cdr`` (the block)                     ``cdr_lane`` (placed eight times inside it)
   ============  ==============================================  ==============================================
   GDS           ``edasich_cdr.gds``, partitions' cells merged    ``cdr_lane.gds``
   LEF           ``edasich_cdr.lef``, abstract of the routed top  ``cdr_lane.lef``
   Liberty       ``edasich_cdr_{slow,typical,fast}.lib``          ``cdr_lane_{slow,typical,fast}.lib``
   netlist       ``edasich_cdr.v``, partitions as instances       ``cdr_lane.v``
   SPEF          ``edasich_cdr_CORNER.spef``, one extraction      ``cdr_lane_CORNER.spef``
   SDC           ``edasich_cdr_MODE_CORNER.sdc``, stand-alone     ``cdr_lane_MODE_CORNER.sdc``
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

Clocks, resets and modes
========================

``core_clk`` (888 ps) enters at the middle of the east edge, ``hclk`` (2.5 ns) at the north edge and
each ``laneN_clk`` (903 ps) on the west edge beside its partition. They are asynchronous to each
other. The port budgets count from each clock's mean arrival at its port registers, which is the
block's insertion: about 380 ps for ``core_clk`` and 480 ps for ``hclk`` at the slow corner in the
tree stage of run T11, so a chip clock tree that balances the block with its neighbours must
account for it. The resets assert at once and are released inside the block after two edges of their
clock (``interface.rst``).

In ``shift`` every clock port runs at the tester's 200 MHz, ``test_mode`` is held at 1 and
``scan_en`` comes from the tester 500 to 600 ps after its shift clock's edge. The block has 33
chains (``scan_in[3N+2:3N]`` for lane N's ``laneN_clk`` chains, ``scan_in[24+N]`` for lane N's and
row N's ``core_clk`` chain, ``scan_in[32]`` for ``hclk``), each on one clock, so no lockup latch is
needed between them. Each partition's chain ports and its row's ``core_clk`` chain ports sit on the
east edge among that row's FEC bits, and ``scan_en``, ``test_mode`` and chain 32 on the south edge.

Supply
======

VDD and VSS are M9 straps at a 21.6 um pitch, alternating, 1.6 um wide and 3.6 um over the SRAM
column and the strap west of it, where the deskew SRAMs draw most of their current (the wide straps
keep their centres, so the bumps stay over them). The drop analysis feeds the
grid at flip-chip bumps no more than 50 um apart over the straps, denser over the SRAM and row-slice
column, as ``signoff/edasich_cdr_bumps.toml`` lists them; the chip's bump map must give at least
that. The block's static drop limit is 2.2% of the 3% budget per rail, the partition's 0.8% the rest.
Power at the workload was 279.9 mW in run T11, with each partition at the 17.8 mW of its own
sign-off and the 16 SRAMs as sign-off takes them, an estimate.

Open items
==========

The README lists what is signed off and what is open at each commit, and ``tb/pending`` gives each
open item with its figure and cause.
