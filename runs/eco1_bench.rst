==========================================
Release 1.1: the bus-error test and its CI
==========================================

Release 1.1 answers ERROR to a transfer that the AHB slave takes to an address that maps to
nothing, and to a write to a read-only top register. Release 1.0 answered both with OKAY. The top
bench gets a test of both cases, ``bus_error``, through ``eco/ahb_error_bench.patch``, which make
applies to a copy of the frozen bench with the RTL patch (``make eco1_sources``).

The test
========

``bus_error`` brings the block up, or starts where another test left it aligned, and then walks
through fifteen steps of listed transfers, each with the response it expects and, for a read, the
value. An ERROR decided in the address phase must hold ``hreadyout`` low for exactly one cycle with
``hresp`` high. A top register must answer OKAY without wait states. A monitor in the bench also
checks every ERROR on the bus, in every run, for its two cycles. Stray writes carry
``0x5A5A_A5FE``, which would stop the deskew and request a realignment through
``DESKEW_CONTROL``, change ``BRIDGE_TIMEOUT`` and ``HISTOGRAM_CONTROL``, or change a lane's marker
spacing. After each step that writes it, and once a reset is over, the test reads back every top
register and every lane's ``CONTROL``, ``MARKER_CONFIG`` and ``STATUS``, and the deskew's realign
count and overflow bits must not have moved. The output checks of the bench run throughout.

.. table:: Steps of ``bus_error``

   =========================  =========  =====================================================================
   step                       transfers  what it shows
   =========================  =========  =====================================================================
   edges of the ranges        17         OKAY at 0x0014, 0x1000, 0x17FC, 0x8000 and 0x9FFC, ERROR at 0x0018,
                                         0x0FFC, 0x1800, 0x7FFC, 0xA000 and 0xFFFC, and histogram writes keep
                                         their ERROR
   unmapped words             54         27 words read and written, next to a mapped range or one address bit
                                         away from a mapped word
   read-only registers        6          writes to ID, DESKEW_STATUS and LANE_STATUS answer ERROR and change
                                         nothing
   writable registers         7          BRIDGE_TIMEOUT, HISTOGRAM_CONTROL (freeze and clear) and DESKEW_CONTROL
                                         take writes as in release 1.0
   address bits               14         haddr[31:16] and haddr[1:0] change no response and no register
   mixed traffic              21         ERRORs between lane, histogram and top transfers, each address phase
                                         overlapping the data phase before it
   after hresetn (2 steps)    10         the first transfer in the first cycle after ``hresetn`` rises is an
                                         unmapped read, then a write to LANE_STATUS
   lane 4 reset (2 steps)     11         ERRORs while lane 4 is in reset and as it leaves it, lanes 3 and 5
                                         served, lane 4 locked and the block aligned again afterwards
   core reset (2 steps)       11         ERRORs while the core is in reset and as it leaves it, histogram reads
                                         refused and then served again
   realign request            7          DESKEW_CONTROL's realign bit, and lane 0's words 0, 2 and 3, which
                                         share haddr[11:2] with the read-only registers
   =========================  =========  =====================================================================

The two steps after the resets only read the registers back. The sign-off's design check allows
twelve bench runs, which the bench already had, and a thirteenth run failed it with
``fail bench/runs: 13 runs (at most 12)``. A run may therefore name a second test after a comma,
and ``bus_error`` runs after ``hreset`` as ``+test=hreset,bus_error``. ``hreset`` leaves the block
aligned, with every lane as bring-up set it up.

One existing test expected release 1.0's answers. The workload's read and write of 0x0F00 and its
write to ID now expect ERROR, with ID still reading ``0x45444352`` afterwards. The histogram-clear and
marker-flag benches and the lane bench neither touch an unmapped address nor write a read-only
register.

The frozen RTL fails, the patched RTL passes
============================================

``make eco1_bench eco1_bench_frozen_fails`` runs ``+test=hreset,bus_error`` and ``+test=workload``
on both. These lines are from CI run C5 at commit 535d7bf, and every run of the two targets since
the patch was committed gave the same. On release 1.0's RTL both runs fail (``hreset`` itself
passes) and the target passes::

    hreset: 2251 output words, 2251 checked, 0 tolerated, 1 restarts, 27 AHB transfers
    2816.500 ns  ERROR edges of the ranges: read of 00000018 answered OKAY, expected ERROR
    2821.500 ns  ERROR edges of the ranges: read of 00000ffc answered OKAY, expected ERROR
    2876.500 ns  ERROR edges of the ranges: read of 00001800 answered OKAY, expected ERROR
    2881.500 ns  ERROR edges of the ranges: read of 00007ffc answered OKAY, expected ERROR
    2941.500 ns  ERROR edges of the ranges: read of 0000a000 answered OKAY, expected ERROR
    2946.500 ns  ERROR edges of the ranges: read of 0000fffc answered OKAY, expected ERROR
    ...
    5 ERROR responses checked cycle by cycle, 106 expected
    bus_error: 10678 output words, 10678 checked, 0 tolerated, 4 restarts, 593 AHB transfers
    BENCH FAIL (102 errors)

    716.500 ns  ERROR unmapped top word: read of 00000f00 answered OKAY, expected ERROR
    721.500 ns  ERROR unmapped top word: write of 00000f00 answered OKAY, expected ERROR
    746.500 ns  ERROR read-only ID: write of 00000000 answered OKAY, expected ERROR
    workload: 7819 output words, 7819 checked, 0 tolerated, 1 restarts, 108 AHB transfers
    BENCH FAIL (3 errors)

The 102 errors are the 101 listed ERRORs, which release 1.0 answers with OKAY, and the monitor's
count of ERRORs on the bus. On the patched RTL::

    hreset: 2251 output words, 2251 checked, 0 tolerated, 1 restarts, 27 AHB transfers
    105 ERROR responses checked cycle by cycle, 105 expected
    bus_error: 10931 output words, 10931 checked, 0 tolerated, 4 restarts, 559 AHB transfers
    BENCH PASS
    workload: 7819 output words, 7819 checked, 0 tolerated, 1 restarts, 108 AHB transfers
    BENCH PASS

Run M1: hand mutants of the new decode
======================================

The sign-off's mutant draw has no mutant in the slave's new lines. Run M1 changes each of them in a
copy of the RTL patched at commit 5f1162a and runs ``+test=hreset,bus_error`` on it, built
unoptimized. Every change fails the run.

.. table:: Hand mutants of the new decode (run M1)

   ====  ==========================================================  =======  ===============================================
   #     change                                                      errors   first failure
   ====  ==========================================================  =======  ===============================================
   1     top words mapped up to index 4 instead of 5                 16       write of 0x0014 answered ERROR
   2     top words mapped up to index 7                              11       read of 0x0018 answered OKAY
   3     ``top_region`` dropped from ``top_mapped``                  21       read of 0xA000 answered OKAY
   4     ``top_region`` dropped from ``top_read_only``               3        write of 0x1000 (lane 0) answered ERROR
   5     DESKEW_STATUS decoded as index 6                            9        write of 0x0008 answered OKAY
   6     ID decoded as index 8                                       6        write of 0x0000 answered OKAY
   7     reads of read-only registers refused too                    348      ID read after hresetn answered ERROR
   8     ``unmapped`` left out of the ERROR condition                83       read of 0x0018 answered OKAY
   9     haddr[11] ignored in ``top_mapped``                         3        read of 0x0800 answered OKAY
   10    ``top_region`` inverted in ``top_read_only``                23       write of 0x0000 answered OKAY
   11    LANE_STATUS decoded as index 1                              10       write of 0x000C answered OKAY
   12    ``histogram_region`` dropped from ``unmapped``              6        read of 0x8000 answered ERROR
   ====  ==========================================================  =======  ===============================================

Run S1: sign-off of the bench, coverage and mutants
===================================================

Run S1 is ``signoff run signoff/edasich_cdr_eco1.toml --only lock,design,bench,coverage,mutants
--out build/signoff/ci_eco1 -j 8`` at commit 0b01873, whose patches and bench are those of commit
535d7bf. It took 967 seconds (16.1 minutes) and 59.7 core-minutes, with a mean load of 13.7 on the
15 cores, and ended in SIGNOFF PARTIAL with all five checks passed, as ``--only`` leaves the others
out.

.. table:: Run S1

   ==========  ======================================================================  ========
   check       result                                                                  seconds
   ==========  ======================================================================  ========
   lock        passed                                                                  0
   design      14 of 14 items, twelve bench runs                                       36
   bench       24 of 24 items, 23.5 s of simulation over the twelve runs, throughput   286
               425.08 Gb/s as at release 1.0
   coverage    98.88% of lines and 98.51% of branches, the same five points missed as  320
               at release 1.0
   mutants     28 of 30 caught (93.3%, at least 85%) and one proved equivalent, and    963
               20 of 20 in control logic (at least 70%) and one proved equivalent
   ==========  ======================================================================  ========

The two survivors, 3 (``elastic_buffer.v:143``) and 14 (``synchronizer.v:13``), are release 1.0's,
which the record "Surviving mutants of the top" explains. The draw holds no mutant in the slave's
new lines, which run M1 covers by hand.

CI
==

At release 1.0 CI ran three steps at a time, and the README's run took 22.0 minutes on an idle
machine. Its build's file times show where the time went. The top's mutants ended at 15.6 minutes,
but the lane's floorplan started only at 8.0 minutes, 6.6 minutes after the lane's synthesis. Make
gives each slot that frees up to the next step of its list, here the directed benches, so the flow
waited, and it ended at 21.9 minutes with the top's early sign-off.

Release 1.1 adds the ECO's bench, coverage and mutants (``function_eco1``, 60 core-minutes, about as
long as the top's) and ``eco1_bench`` with ``eco1_bench_frozen_fails``. In three slots the two mutant
steps and the flow would each hold one for a quarter of an hour or more, with the ten shorter steps,
some 30 core-minutes of work, queued behind them. ``mk/ci.mk`` now

- makes the ECO's patched sources first, since they follow the RTL's checksums as the flow does,
- runs six steps at once (``CI_STEPS``) in a make of its own, whatever ``-j`` CI's make has,
- starts the top's mutants, the ECO's mutants and the flow first, each in a slot of its own, with the
  flow in a make of its own so that its stages follow one another,
- runs the checks of both placed levels once the top is placed, so that the lane's early sign-off
  no longer holds up the top's floorplan,
- runs the shorter steps at nice 5 in the other slots.

No check is left out. ``eco1_bench`` builds its bench unoptimized, which takes each of its two builds
from about 6.7 core-minutes (C1) to 2.4 (C5).

Every run below is ``make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place`` in a clean clone
with an empty HOME and an empty ``build/``, with a recipe shell that logs each line's times. The
machine has 15 cores and other work ran on it throughout. The load is the mean of the one-minute
load average, sampled every 20 seconds. Other work is that load less CI's own CPU time over its
wall time.

.. table:: CI runs

   ======  =================================================  =======  =========  ===========  ==========
   run     layout of the steps                                minutes  mean load  CI's CPU     other work
                                                                                  (core-min)   (cores)
   ======  =================================================  =======  =========  ===========  ==========
   README  release 1.0, three steps at once                   22.0     idle       --           0
   C1      ECO steps added, six at once, ECO bench at -O1     36.8     25.6       193          20
   C2      ECO sources first, flow in a make of its own,      30.5     28.4       190          22
           shorter steps at nice 10, ECO bench unoptimized
   C3      shorter steps at nice 5, placed-level checks       19.6     16.2       183          7
           held back by ``.WAIT``, which make did not always
           keep to
   C4      placed-level checks in a second make after the     25.2     19.1       187          12
           top's placement
   C5      commit 535d7bf as committed, same layout as C4     22.2     20.1       182          12
   ======  =================================================  =======  =========  ===========  ==========

Every run passed. In C1 make started the ECO's mutants only at 6.9 minutes, behind the shorter
steps, and in C2 the shorter steps at nice 10 got so little of the machine that they ended last.

.. table:: Steps of run C5 (minutes from the start)

   ================================  =====  =====  ==========
   step                              start  end    core-min
   ================================  =====  =====  ==========
   function_top                      0.1    22.0   60.6
   function_eco1                     0.1    21.9   60.1
   lane synthesis                    0.2    2.0    1.3
   lane floorplan to placement       2.5    8.8    8.0
   lane views                        8.8    10.3   1.9
   top floorplan to placement        10.3   19.2   7.0
   early_lane                        19.2   21.3   4.8
   early_top                         19.2   22.2   6.0
   check_floorplan and its failure   19.2   19.4   0.2
   function_lane                     0.1    6.6    11.0
   eco1_bench                        0.1    4.8    3.5
   eco1_bench_frozen_fails           0.1    5.0    3.6
   four_state and its failure        4.8    5.2    0.4
   marker_realign                    5.0    10.7   3.1
   marker_realign_fails              5.2    11.0   3.2
   histogram_clear                   6.7    12.1   3.4
   histogram_clear_fails             10.8   17.3   3.4
   test_model                        11.0   11.1   0.2
   ================================  =====  =====  ==========

In C5 the three long steps ended within 0.3 minutes of each other, and the shorter ones had ended
by 17.3 minutes. With about 12 cores of other work the committed layout took 22.2 minutes (C5), and
with about 7 it took 19.6 (C3, whose flow lost 1.4 minutes to the lane's early sign-off). There is
no run on an idle machine, where CI's 182 core-minutes would have the 15 cores to themselves.
