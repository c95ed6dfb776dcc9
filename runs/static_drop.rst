=========================================
Static drop at the deskew SRAMs (run T11)
=========================================

The top's static drop check failed in run T11 on both rails, at two of the eight deskew SRAMs
(``fakeregfile_64x64``, 10.22 mW each as sign-off takes it, 14.6 mA at 0.7 V). The block's limit
is 2.2% (15.4 mV)::

    fail drop/VDD: 2.2334 % (at most 2.2), 15.6 mV at u_deskew_sram4.u_macro (145.444, 294.72)
    fail drop/VSS: 2.6597 % (at most 2.2), 18.6 mV at u_deskew_sram6.u_macro (145.444, 424.32)

The figures below come from T11's sign-off run folder (``ir/VDD.*`` and ``ir/VSS.*``,
``layout/final.def`` and ``macros/*/signoff_view.lef``) through ``checks/ir_path.py``, for
example::

    python3 checks/ir_path.py build/signoff/edasich_cdr VSS u_deskew_sram6.u_macro

How the breakdown is made
=========================

``ir/NET.voltage.csv`` holds one row per instance supply pin (the solver's pin node, labelled M1
whatever the pin's layer, in um and V). ``ir/NET.current.csv`` holds every resistor of the grid
with its two nodes (layer, x and y in um) and its current in A, without a sign. The script rebuilds
each resistor from the layout as the solver does: sheet resistance times length over the strap
width for a wire, and the cut layer's resistance over the number of cuts for a via, with the
resistances that sign-off set (``ir/NET.tcl``). Current flows only downhill from the bumps, so
the drop at a node is the least sum of ``|I| R`` over the paths that reach it. The script walks
that path from the pin back to its bump and sums it layer by layer.

The solver feeds a macro's current into the middle of each of its pin shapes (x = 145.444 on
every deskew SRAM). The sum over the walked path falls 9% to 37% short of the pin's reported drop;
the rest is listed as ``pin``. We did not find which part of the solver's node model that share
belongs to, so the rows give a lower bound for each layer and the ``pin`` row is not located.

The script stops with an error, and prints no table, on a missing file, a line it can't parse, an
instance that isn't in the voltage file, or a path sum that exceeds the reported drop or falls
more than 40% short of it. On a current file cut at 20 MB::

    ir_path: error: bad/ir/VSS.current.csv:391760: line not terminated (file cut short?)

T11 by layer
============

Drop along the walked path, in mV. VDD at ``u_deskew_sram4`` and VSS at ``u_deskew_sram6`` fail.
The other two are given for comparison.

.. table:: Path drop by layer in T11 (mV)

   =====  =========  =========  =========  =========
   layer  VDD sram4  VSS sram6  VDD sram6  VSS sram4
   =====  =========  =========  =========  =========
   M9     0          6.31       0          0.39
   V8     0.05       0.55       0.15       0.23
   M8     2.58       0.23       1.43       0.18
   V7     0.18       0.30       0.04       0.23
   M7     8.21       2.81       3.40       1.21
   V6     0.17       0.31       0.23       0.39
   M6     0.06       0          0.10       0
   V5     0.21       0.40       0.37       0.51
   M5     0.08       0.14       0.14       0.28
   V4     0.43       0.47       0.68       0.59
   M4     1.80       2.66       2.88       3.50
   pin    1.87       4.44       0.89       4.44
   total  15.63      18.62      10.29      11.97
   =====  =========  =========  =========  =========

The failing VSS path, from the bump at (132.68, 400) up to the SRAM::

    segment      edges   max mA       mV      %  where
    bump source                    0.000    0.0  M9 (133.333, 399.687)
    V8               1    0.100    0.105    0.6  (133.333, 399.687) to (133.333, 399.687)
    M8               1    0.392    0.030    0.2  (133.333, 399.687) to (141.363, 399.528)
    V7               1    0.170    0.087    0.5  (141.363, 399.528) to (141.363, 399.840)
    M7               2    0.597    0.969    5.2  (141.363, 399.840) to (141.363, 408.119)
    V7               1    0.005    0.003    0.0  (141.363, 408.119) to (141.363, 407.885)
    M8               1    0.409    0.032    0.2  (141.363, 407.885) to (133.333, 408.327)
    V8               1    0.289    0.303    1.6  (133.333, 408.327) to (133.333, 408.327)
    M9               4    3.155    6.310   33.9  (133.333, 408.327) to (133.333, 416.967)
    V8               1    0.134    0.141    0.8  (133.333, 416.967) to (133.333, 416.967)
    M8               1    2.152    0.170    0.9  (133.333, 416.967) to (141.687, 416.808)
    V7               1    0.288    0.215    1.2  (141.687, 416.808) to (141.804, 417.420)
    M7               3    0.311    1.837    9.9  (141.804, 417.420) to (141.804, 410.940)
    V6               1    0.151    0.310    1.7  (141.804, 410.940) to (141.764, 410.940)
    V5               1    0.068    0.398    2.1  (141.764, 410.940) to (141.764, 410.940)
    M5               1    0.080    0.137    0.7  (141.764, 410.940) to (141.764, 410.496)
    V4               1    0.080    0.470    2.5  (141.764, 410.496) to (141.764, 410.496)
    M4               2    0.232    2.662   14.3  (141.764, 410.496) to (145.444, 410.496)
    pin                            4.440   23.8  VSS of u_deskew_sram6.u_macro, joined at M4 (145.444, 410.496)
    total                         18.618  100.0

On VDD at ``u_deskew_sram4`` the path comes down from the bump at (143.48, 325) and drops 8.2 mV
on M7 (0.288 um wide, 12 ohm per 8.64 um) as it crosses from the M8 straps north of the SRAM to
the ones over it, and 2.6 mV on M8.

Why VSS drops more
==================

The grid over each deskew SRAM, counted in T11's ``6_final.odb`` over ``u_deskew_sram4`` (x
141.264 to 149.624, y 280.8 to 308.8). ``u_deskew_sram6`` has the same counts.

.. table:: Grid over one deskew SRAM in T11

   ==========================  ==============================  ==============================
   level                       VDD                             VSS
   ==========================  ==============================  ==============================
   M9 straps over the SRAM     1 (x 142.68 to 144.28)          none (x 131.88 to 133.48 and
                                                               153.48 to 155.08 beside it)
   nearest bump rows           y 275 and 325 (sram4),          y 300 (sram4),
                               425 (sram6), at x 143.48        400 and 450 (sram6), at x
                                                               132.68 and 154.28
   V8 (M8 to M9)               3 vias, 588 cuts                none
   M8 straps                   3 (y 284.58, 293.22, 301.86)    3 (y 286.74, 295.38, 304.02)
   V7 (M7 to M8)               9 vias, 756 cuts                12 vias, 1008 cuts
   M7 straps                   3 (x 142.884 to 147.204)        4 (x 141.804 to 148.284)
   V6 (M6 to M7)               39 vias, 156 cuts               52 vias, 208 cuts
   M6 straps                   13                              13
   V5 (M5 to M6)               52 vias, 104 cuts               52 vias, 104 cuts
   M5 straps                   4 (x 141.956 to 148.436)        4 (x 141.764 to 148.244)
   V4 (M4 to M5)               72 vias, 144 cuts               76 vias, 152 cuts
   M4 pin shapes               18                              19
   nearest V4 to the middle     0.832 and 1.328 um             0.640 and 1.520 um
   ==========================  ==============================  ==============================

From M8 down, VSS has as many vias as VDD or more. The difference is M9. The VDD strap of the
SRAM column runs over every deskew SRAM, but the VSS straps lie 10.8 um to either side, and
pdngen draws no V8 over the SRAM for VSS. At ``u_deskew_sram6`` the VSS bump rows (y 400 and 450)
are also 10 to 12 um beyond the SRAM's ends. Its current climbs 8.6 um of a 1.6 um VSS strap
(2.2 ohm) at 3.2 mA before it crosses onto the SRAM's M8 straps, and that one segment carries 6.3
mV, a third of the drop.

Both rails lose a further 1.8 to 3.5 mV on the 0.096 um M4 pins, between the nearest V4 and the
middle of the pin where sign-off draws the current.

Fix
===

Three changes to ``flow/pdn_top.tcl``, with the bumps and the SRAM and partition powers as they
were:

- The M9 straps over the SRAM column and the VSS strap west of it (x 132.68, 143.48, 154.28 and
  165.08) are widened from 1.6 to 3.6 um about their centres, so ``signoff/edasich_cdr_bumps.toml``
  comes out the same. The deck allows M9 up to 4 um (M9.W.5). pdngen can't draw them wider
  itself, since a wide strap at the die's west edge leaves no room for the VDD sliver that it
  draws beside the port strip (``PDN-0179``), so they are widened after ``pdngen``. The strap at
  the east edge (x 175.88) stays 1.6 um.
- The SRAM grid's M5 offset goes from 0.5 to 1.924 um, so that a VSS and a VDD strap sit 0.1 um
  either side of the deskew SRAM's middle (three straps per rail instead of four).
- The core grid stops 0.27 um short of each SRAM instead of at the 2.16 um placement halo. With
  the halo there, no core M5 strap reached the row beside a deskew SRAM's halo (y 149.04 beside
  ``u_deskew_sram2``, 343.44 beside ``u_deskew_sram5``), whose rails ran 12 um west to the strap at
  x 136.5.

To check this without a whole flow run, the grid of T11's ``6_final.odb`` was removed and drawn
again with the changed grid script, and ``signoff run signoff/edasich_cdr.toml --only ir`` was run
on it with T11's bumps and powers. Signal wiring was left as it was, so only the drop figures mean
anything. ``--early`` can't be used for this, since it runs its own checks and refuses
``--only``::

    SIGNOFF ERROR: --early has its own checks, and goes without --only, --record and --release

Three such runs were made: T11g with the M9 straps at 4.8 um and the new M5 offset, T11g36 with
3.6 um straps, and T11gh with 3.6 um straps and the core grid 0.27 um from the SRAMs. 4.8 um
breaks M9.W.5, so T11g only shows what the width buys.

.. table:: Static drop before and after the grid change (mV, % of 0.7 V)

   =======================  ====  ============  ============  ============  ============
   pin                      rail  T11           T11g          T11g36        T11gh
   =======================  ====  ============  ============  ============  ============
   worst deskew SRAM        VDD   15.63 (2.23)  9.90 (1.41)   10.97 (1.57)  10.82 (1.55)
   worst deskew SRAM        VSS   18.62 (2.66)  12.28 (1.75)  13.02 (1.86)  12.86 (1.84)
   worst pin                VSS   18.62 (2.66)  17.04 (2.43)  17.24 (2.46)  12.86 (1.84)
   sign-off ``ir``                fail          fail (VSS)    fail (VSS)    pass
   =======================  ====  ============  ============  ============  ============

In T11g and T11g36 the worst VSS pin was ``delaybuf_19_core_clk`` at (148.932, 149.04), and the
whole row beside ``u_deskew_sram2``'s halo read 16.9 to 17.2 mV, fillers included, as did the row
beside ``u_deskew_sram5``. In T11gh those rows reach the core M5 straps and the deskew SRAMs set the
worst pin on both rails.

.. table:: Path drop by layer in T11g (mV)

   =====  =========  =========  =========  =========
   layer  VDD sram4  VSS sram6  VDD sram6  VSS sram4
   =====  =========  =========  =========  =========
   M9     0.73       2.10       0          1.02
   V8     0.06       0.26       0.06       0.34
   M8     0.54       0.17       0.98       0.15
   V7     0.10       0.20       0.03       0.17
   M7     4.78       1.95       2.81       1.81
   V6     0.15       0.32       0.18       0.30
   M6     0.03       0.29       0.04       0.27
   V5     0.29       0.83       0.39       0.77
   M5     0.11       0.07       0.14       0.20
   V4     0.52       0.79       0.68       0.68
   M4     1.01       1.47       1.31       1.26
   pin    1.28       3.83       0.58       3.37
   total  9.62       12.28      7.21       10.32
   =====  =========  =========  =========  =========

The VSS strap segment at ``u_deskew_sram6`` fell from 6.31 to 2.10 mV at 4.8 um. The M4 rows fell
by half rather than to the 0.4 mV estimated from T11: the walked path still reaches the middle of
a pin along M4 from a strap 2.16 um away, and V5, with a quarter fewer vias, rose by 0.4 mV.

Open
====

- The ``pin`` share of each path (9% to 37%) is not located.
- T11g, T11g36 and T11gh have T11's signal wiring under a new grid, so routing, DRC and LVS were
  not run on them. The grid comes into the flow at ``2_3_pdn``, and the first run with it is the
  one that the README names.
