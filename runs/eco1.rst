===========================================
Release 1.1: functional ECO on release 1.0
===========================================

Release 1.1 changes the AHB slave so that an address that maps to nothing and a write to a
read-only top register get the two-cycle ERROR. The change went in as a functional ECO on release
1.0's routed top (``build/edasich_cdr/6_final.odb``), and ``make eco1`` repeats it. The frozen RTL
and bench stay as they are, ``eco/ahb_error_rtl.patch`` and ``eco/ahb_error_bench.patch`` are
applied to a copy under ``build/eco1/src``, and ``signoff/edasich_cdr_eco1.toml`` signs off the
result with release 1.0's limits. The bench side is in ``eco1_bench.rst``. Runs E1 to E3 below are
the ECO's layouts, each from the same release 1.0 database. E3 is release 1.1.

Stages
======

.. table:: ECO stages (``mk/eco1.mk``)

   ==========================  =============================================================================
   stage                       what it does
   ==========================  =============================================================================
   ``1_synth.v``               the patched RTL through release 1.0's synthesis script and settings
   ``cone.txt``                the changed registers and their cones (``flow/eco_cone.py``)
   ``1_eco_logic.odb``         the cones into the routed release, the dead gates swept, the changed nets
                               repaired, the new cells legalized with every start cell locked
                               (``flow/eco_logic.tcl``)
   ``2_eco_route.odb``         the changed nets routed with every other net's wiring held
                               (``flow/eco_route.tcl``, ``flow/eco_route.py``)
   ``6_final.odb``, GDS        release 1.0's final stage and GDS rules, unchanged
   ==========================  =============================================================================

The cone
========

No tool computes a functional patch, so ``flow/eco_cone.py`` finds it. Both netlists, release 1.0's
``1_synth.v`` and the patched one, are cut at every register, macro and port, and Yosys proves each
of the 13,234 cut points (every register input, macro input and output port) equal or not
(``equiv_simple``, ``equiv_induct``). 13,228 are equal, and six registers, all in the AHB slave, take
a new next state::

    eco_cone: 13234 points, 13228 proven equal, 6 changed
      changed u_ahb_slave.hreadyout$_SDFFE_PN1P_/D
      changed u_ahb_slave.hresp$_SDFFE_PN0P_/D
      changed u_ahb_slave.plain_read$_SDFF_PP0_/D
      changed u_ahb_slave.plain_write$_SDFF_PP0_/D
      changed u_ahb_slave.state[0]$_DFF_P_/D
      changed u_ahb_slave.state[3]$_DFF_P_/D

Their fan-in cones in the patched netlist reach back to registers and ports through 71 cells, and
they would have pulled the rows' ``access_done`` and ``access_error`` flags across the die. Since
ABC restructures the whole netlist, the new cones do not share net names with the old. We therefore
simulate both netlists with 512 random vectors on the cut points and pair each cone net with an old
net of the same values. 43 cone nets found a partner, and Yosys proved 32 of the pairs. The cone then
stops at those nets and reuses release 1.0's logic (the rows' done and error multiplexers, for
example), which leaves 35 cells to copy and 21 boundary signals (18 ports and the QN of three slave
registers) besides the 19 reused nets.

The logic stage
===============

``flow/eco_logic.tcl`` reads release 1.0's database, creates the 35 cells and their nets, connects the
boundary inputs, and moves the six registers' ``D`` pins to the new nets. A port or register output
sits behind buffers in the release, so each cone input takes the buffered copy nearest its cell.
The old next-state logic then drives nothing, and 19 gates are swept (``_23916_`` and the others that
``[frozen]`` lists). Every fill and decap cell is taken out and every start cell is locked, and the
new cells are legalized into the free sites. They landed in the free column at x = 132.4 um beside
the slave, between y = 402 and 446 um. Each fill cell that no new cell overlaps goes back under its
own name and in its own place, and a second session fills what is left.

A cone input now runs from a small driver at the ports on the north edge down to the slave. So
``repair_design`` buffers the changed nets with every other net and every start cell held by
``dont_touch``. A start cell that loads a changed net stays free so that a buffer can go in ahead of
it, and one that the repair resizes anyway would get its master back (none was resized). The margins
are 30% of the slew and capacitance limits, to cover the routed detours that the placement's estimate
misses.

.. table:: ECO runs

   =====  ====================  ===========  =======  =======  ===========  ===============================
   run    repair                cells added  swept    nets     route        result
                                                               rounds
   =====  ====================  ===========  =======  =======  ===========  ===============================
   E1     none                  35           19       84       1, clean at  sign-off: all passed but
                                                               iteration 5  electrical, 23 pins over 320 ps
                                                                            at SS, worst 579.5 ps
   E2     no margin, 13 buffers  48          19       97       2            own check: 12 pins over at SS,
                                                                            worst 392.0 ps on ``net2760``
   E3     30% margin,            54          19       103 + 1  2            release 1.1, below
          19 buffers in 7 nets
   =====  ====================  ===========  =======  =======  ===========  ===============================

In E1 the cone inputs ran straight from the ports' ``BUFx2`` input buffers (``input2781`` and its
neighbours at y = 543 um) to the cells at y = 413 to 441 um, 580 ps of slew at SS. In E2 the repair
ran without a margin and judged on the placement's estimate; once routed, ``net2760`` (16 pins, a
``BUFx3``, two cone inputs added) read 392 ps. E3 added the margins, and its 19 buffers are 13
``BUFx6f``, 5 ``BUFx4f`` and one ``BUFx16f``. E3's cells by type are the 35 cone cells (5 ``NOR2x1``,
5 ``AO21x1``, 4 ``OR4x1``, 3 each of ``NAND2x1``, ``INVx1`` and ``AND2x2``, and 12 others) and the
19 buffers. No start cell moved, and none was resized.

The route
=========

Why T15's route stalled
-----------------------

Run T15's resize stage first tried to route only the six resized cells' nets and kept every other
wire. Its first iteration ended at 708 markers (304 M1 and 291 M2 spacing), and the stage fell back
on a route of the whole design. The 11 re-routed nets did not cause those markers. On a routed
database the detailed router reads every net's wires back and checks them again. The 201 clock nets
carry the tree's non-default rule (36 nm spacing on M1 to M3 against 18), and the router tapers them
to the default rule at their pins but writes the tapered stubs without saying so. Read back, every
such stub is judged at the doubled spacing, so nearly every clock-pin via beside a rail or a
neighbouring pin is a marker. While any net has wires, iterations 0 to 2 run in incremental mode,
in which a net with wires may not be ripped up, and the later ones move the clock nets and their
neighbours. Each iteration also builds and checks every tile of the die, and with every net's
global-route guides kept, track assignment redid the whole design: 271,802 guides and 125,954 plus
93,587 track-assigned wires in T15's log, the counts of a full route.

Two experiments on release 1.0's database show it. With the other nets' guides removed, track
assignment fell to 441 wires, but iteration 0 still took 35 minutes and ended at 542 markers (177 M1
and 293 M2 spacing), and the wire length per layer stayed within 14 um of the input's, so no held net
had been re-routed. With 38 AHB nets re-routed and everything else kept, 470 of the 489 markers of
the first iteration had one of the 201 clock nets on one side, 391 of them against VDD or VSS, and
only 19 touched a re-routed net. After that single iteration the router had rewritten all 201 clock
nets' wires and no other held net's.

The held-wire route
-------------------

``flow/eco_route.tcl`` routes in a scratch copy of the database in which every net but the changed
ones is special, its wires, vias and the router's patches turned into special wires. The router then
neither rips up nor re-routes a held net and only keeps clear of its shapes, and the clock stubs are
no longer judged. The stored access points are cleared in the scratch copy, since the router
otherwise stops on writing its result (``DRT-0300``). Only the changed nets' wires go back into the
ECO's database, copied from the routed scratch and compared with it. ``eco_route.py check`` then
compares the ECO's database with its input: every other net's wiring, the special nets, cells, rows,
blockages and rules must be identical, and every routed net must join all its pins.

A first round stops after 16 iterations. A marker that stays is most often a held net in the way of
a new wire, so the next round releases the held signal nets that the router's markers name and routes
again, up to four rounds. E3 needed two, and the released neighbour was ``row[6].u_bridge.reg_rdata[3]``,
whose M2 wire broke the spacing and end-of-line rules against a cone net's at (132.83, 410.71) um.

.. table:: E3's route, violations by iteration (12 threads)

   =====  ================================================  ==============
   round  iterations 0, 1, 2 and on                         nets routed
   =====  ================================================  ==============
   1      660, 99, 77, 14, 7, 7, 1, 1, 1 ... 1 (16th: 1)    103
   2      683, 77, 56, 20, 5, 5, 0                          104
   =====  ================================================  ==============

The 104 nets routed again are the cone's and the buffers' new nets (``eco1_*`` and ``net*`` above
``net14200``), the nets that gained a cone input or lost a swept gate's pin, and the released
neighbour::

    _00164_ _04376_ _04379_ _10241_ _10243_ _10244_ _10245_ _10250_ _10292_ _12793_ _12794_ _12799_
    _12804_ _12805_ _12806_ _12810_ _12815_ _12832_ _13368_ eco1__04652_ eco1__04654_ eco1__06057_
    eco1__06058_ eco1__06062_ eco1__06063_ eco1__10237_ eco1__10238_ eco1__12784_ eco1__12787_
    eco1__12788_ eco1__12789_ eco1__12790_ eco1__12791_ eco1__12792_ eco1__12793_ eco1__12794_
    eco1__12795_ eco1__12796_ eco1__12797_ eco1__12798_ eco1__13383_ eco1__13384_ eco1__13385_
    eco1__13386_ eco1__13387_ eco1__13388_ eco1__13389_ eco1__13390_ eco1__13391_ eco1__13392_
    eco1__13393_ eco1__13394_ eco1__13395_ eco1__13401_ net1026 net1027 net1028 net1029 net1030
    net1031 net1032 net1033 net1035 net14227 net14228 net14229 net14230 net14231 net14232 net14233
    net14234 net14235 net14236 net14237 net14238 net14239 net14240 net14241 net14242 net14243
    net14244 net14245 net2157 net2241 net2310 net2312 net2355 net2356 net2667 net2669 net2672
    net2745 net2746 net2757 net2760 net2781 net2782 net2783 net2786 net2788 net474 net476 net902
    row[6].u_bridge.reg_rdata[3]

The route's own check at the end::

    nets compared: 33060, with held wires 32514; instances 120760
    routed nets: 104, wire length 4736.6 um
    every other net's wiring, the special nets, cells, rows, blockages and rules are unchanged

Each round took about 12 minutes, most of it in pin access and the first three iterations. E2's
route before the rounds existed ran all 64 iterations in one round and ended with four markers on
the same neighbour. The method was tried first on 38 AHB nets of release 1.0 stripped of their wires:
they came back clean at the second iteration with 99.7 um against the release's 101.1 um, and
sign-off's routing check passed on the result. Its checks were seen to fail on a held net nudged by
2 nm, on a routed net cut open, and on a pin that a held patch covered.

Sign-off
========

Both runs of E3's sign-off read ``signoff/edasich_cdr_eco1.toml`` with release 1.0's locked limits:
a run with ``--record`` of the checks that give the recorded figures, and ``signoff run --release``
of every check. The release run gave SIGNOFF PASS with 31 checks passed, among them ``frozen``,
``equiv``, ``rtl``, ``goals`` and ``record``. It started at commit 0b01873, and its record check read
the figures of commit 111889e, which added only those, so commit 111889e is release 1.1.

.. table:: Sign-off figures, release 1.0 (T15) and release 1.1 (E3)

   ====================================  ====================  ====================
   figure                                release 1.0, T15      release 1.1, E3
   ====================================  ====================  ====================
   setup slack, functional, SS           +8.7 ps               +8.5 ps
   setup slack, functional, TT and FF    +127.8 and +140.4 ps  +126.5 and +140.4 ps
   setup slack, shift, SS                +50.8 ps              +49.6 ps
   hold slack, FF (both modes)           +9.8 ps               +10.6 ps
   hold slack, SS and TT                 +39.3 and +25.5 ps    +39.4 and +26.2 ps
   static drop, VDD and VSS              1.54% and 1.84%       1.54% and 1.84%
   clock-pin slew at TT                  57.3 ps worst         57.3 ps worst
   worst slew at SS                      294.1 ps              288.7 ps
   power at the workload                 280.107 mW            280.112 mW
   cells of the top's own logic          16,381                16,413 (patched netlist)
   placed cells, cell area               30,363, 4,010.0 um2   30,398, 4,014.4 um2
   wire length, vias                     242,447 um, 271,905   244,484 um, 274,002
   ECO figures                           --                    cells_added 54, cells_removed 19,
                                                               cells_resized 0, cells_moved 0,
                                                               nets_rerouted 123
   ====================================  ====================  ====================

``nets_rerouted`` counts the 104 routed nets and the 19 nets that went with the swept gates. Every
other figure of E3 moved by under 1%. At SS the paths through the new cells have 604 ps of setup
slack and 114 ps of hold slack or more (OpenSTA on E3's extraction), so the worst paths lie
elsewhere. The own checks on E3's layout gave T15's figures: flat setup +8.5 ps at SS and hold
+4.9 ps at FF, ``core_clk`` 420.3 ps and 93.4 ps of skew at SS, every ``laneN_clk`` and Gray bus as in
``instance_tables.rst``, 33 chains shifted and all 4,433 scan inputs with a hold check.

``signoff run signoff/edasich_cdr_eco1.toml --release`` on E3::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 92 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  corners      11 of 11 items passed, 223 s
    PASS  slack        39 of 39 items passed, 225 s
    PASS  frozen       7 of 7 items passed, 263 s
    PASS  crossings    10 of 10 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 810 s
    PASS  lvs          7 of 7 items passed, 963 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  bench        24 of 24 items passed, 1130 s
    PASS  exceptions   3 of 3 items passed, 1130 s
    PASS  clocks       16 of 16 items passed, 1131 s
    PASS  constrained  19 of 19 items passed, 1131 s
    PASS  sdc          31 of 31 items passed, 1133 s
    PASS  macros       15 of 15 items passed, 1135 s
    PASS  power        12 of 12 items passed, 1582 s
    PASS  coverage     3 of 3 items passed, 1640 s
    PASS  rtl          6 of 6 items passed, 1678 s
    PASS  gatesim      24 of 24 items passed, 1687 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 2984 s
    PASS  drc          3 of 3 items passed, 3456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edasich_cdr-eco1: 31 passed; not applicable: antenna, rebuilt, faults

What was not checked
====================

- Every reused net rests on a Yosys proof of its pair. The 11 simulated pairs that Yosys did not
  prove were not reused, and sign-off's ``equiv`` proved the whole ECO netlist against the patched
  one.
- The held nets keep their wires exactly, but the new wires beside them and the new loads on some
  release 1.0 drivers change their parasitics. Sign-off's extraction and timing judge that at every
  corner. No own check looks at the ECO's nets apart from the slew check that stopped E2.
- E2 had no sign-off run of its own. E1's sign-off ran on a layout that the later stages replaced.
- ``make eco1`` from an empty ``build/`` builds release 1.0 first (2 hours 30 minutes on 15 cores)
  and was not run so here. E3 was made by the ECO stages' commands on release 1.0's cached
  database, and ``make --trace build/eco1/6_final.gds`` then found every ECO stage up to date.
