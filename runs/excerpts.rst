================
Report excerpts
================

Excerpts of the sign-off and own-check output of runs L8, T9, T11, T13, L10, T14, L11 and T15 (see ``clock_trees.rst``), copied
from the runs' console output; the full reports stay in ``build/signoff`` and ``build/reports``.

L8, ``signoff run signoff/cdr_lane.toml``
============================================

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  equiv        5 of 5 items passed, 368 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  crossings    12 of 12 items passed, 486 s
    PASS  coverage     3 of 3 items passed, 492 s
    PASS  parasitics   3 of 3 items passed, 635 s
    PASS  electrical   13 of 13 items passed, 635 s
    PASS  slack        33 of 33 items passed, 636 s
    PASS  corners      11 of 11 items passed, 636 s
    PASS  bench        13 of 13 items passed, 867 s
    PASS  gatesim      18 of 18 items passed, 872 s
    PASS  clocks       16 of 16 items passed, 937 s
    PASS  constrained  19 of 19 items passed, 937 s
    PASS  exceptions   3 of 3 items passed, 937 s
    PASS  sdc          23 of 23 items passed, 938 s
    PASS  power        4 of 4 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  rtl          5 of 5 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1158 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

T9, ``signoff run signoff/edasich_cdr.toml``
===============================================

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 105 s
    FAIL  electrical   13 of 14 items passed, 198 s
            fail pending/*: nothing fails under the pending row edasich_cdr:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 202 s
            fail setup/shift/SS: -1.413 ns (at least 0), scan_en to u_lane6/scan_en; 7 of 16247 endpoints miss, by 5.526 ns in all [open]
            fail setup/shift/TT: -0.72965 ns (at least 0), scan_en to u_lane6/scan_en; 5 of 16247 endpoints miss, by 1.994 ns in all [open]
            fail setup/shift/FF: -0.37644 ns (at least 0), scan_en to u_lane6/scan_en; 3 of 16247 endpoints miss, by 0.7717 ns in all [open]
    PASS  corners      11 of 11 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  grid         7 of 7 items passed, 263 s
    PASS  bench        23 of 23 items passed, 568 s
    PASS  crossings    10 of 10 items passed, 624 s
    PASS  power        12 of 12 items passed, 720 s
    PASS  routing      6 of 6 items passed, 846 s
    PASS  coverage     3 of 3 items passed, 879 s
    PASS  lvs          7 of 7 items passed, 1029 s
    PASS  macros       15 of 15 items passed, 1087 s
            fail drop/VDD: 3.8054 % (at most 2.2), 26.6 mV at u_deskew_sram1.u_macro (145.444, 100.32) [open]
            fail drop/VSS: 4.3036 % (at most 2.2), 30.1 mV at u_deskew_sram6.u_macro (145.444, 424.32) [open]
    PASS  exceptions   3 of 3 items passed, 1314 s
            fail slew/func/TT: 159.39 ps (at most 60), row[0].u_bridge.u_row_sync.stage1_reg[2]$_DFF_P_/CLK; 16 of 4677 pins over [open]
            fail slew/shift/TT: 159.39 ps (at most 60), row[0].u_bridge.u_row_sync.stage1_reg[2]$_DFF_P_/CLK; 16 of 4677 pins over [open]
    PASS  constrained  19 of 19 items passed, 1314 s
    FAIL  sdc          31 of 32 items passed, 1317 s
            fail pending/*: nothing fails under the pending row edasich_cdr:sdc: remove the row
    PASS  gatesim      22 of 22 items passed, 1350 s
    PASS  rtl          6 of 6 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 2769 s
    FAIL  drc          3 of 4 items passed, 3441 s
            fail pending/*: nothing fails under the pending row edasich_cdr:drc: remove the row
            fail cdr_lane: no run of its own has judged this GDS; see 'signoff help levels' [open]
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL edasich_cdr (not signed off): 22 passed; failed: drc, electrical, sdc; open: ir, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on L8 and T9 (``make reports scan_shift shift_hold four_state check_floorplan``)
===========================================================================================

::

    FAIL  setup WNS -76.8 ps, TNS -208.7 ps
    PASS  hold  WNS 2.5 ps, TNS 0.0 ps
    PASS  phase_code lane 0: arrival 481.7 ps after lane0_clk at its pin, slack 34.2 ps (360 ps external)
    PASS  hold  WNS 1.2 ps, TNS 0.0 ps
    PASS  core_clk   all          insertion 74.2 ps (at most 120), skew 3.6 ps (at most 100), 85 sinks
    PASS  core_clk   all          insertion 44.8 ps (at most 120), skew 3.8 ps (at most 100), 85 sinks
    PASS  core_clk   edasich_cdr  insertion 447.0 ps (at most 590), skew 96.9 ps (at most 100), 3653 sinks
    FAIL  core_clk   all          insertion 447.0 ps (at most 590), skew 101.9 ps (at most 100), 4333 sinks
    PASS  lane0_clk  u_lane0      insertion 258.7 ps (at most 350), skew 35.6 ps (at most 80), 3212 sinks
    PASS  core_clk   edasich_cdr  insertion 279.8 ps (at most 590), skew 70.5 ps (at most 100), 3653 sinks
    PASS  core_clk   all          insertion 279.8 ps (at most 590), skew 70.5 ps (at most 100), 4333 sinks
    PASS  lane0_clk  u_lane0      insertion 149.4 ps (at most 350), skew 18.4 ps (at most 80), 3212 sinks
    PASS  cdr_lane  write  delay 108.7 ps (at most 700), spread 10.5 ps (at most 120)
    PASS  cdr_lane  read   delay 106.5 ps (at most 700), spread 12.5 ps (at most 120)
    PASS  cdr_lane  write  delay 56.1 ps (at most 700), spread 5.5 ps (at most 120)
    PASS  cdr_lane  read   delay 55.2 ps (at most 700), spread 7.0 ps (at most 120)
    PASS  u_lane0   write  delay 108.7 ps (at most 700), spread 10.5 ps (at most 120)
    PASS  u_lane0   read   delay 106.5 ps (at most 700), spread 12.5 ps (at most 120)
    PASS  u_lane0   write  delay 56.1 ps (at most 700), spread 5.5 ps (at most 120)
    PASS  u_lane0   read   delay 55.2 ps (at most 700), spread 7.0 ps (at most 120)
    PASS  slvt-share   0.1% of 29333 cells (at most 32%)
    PASS  utilization  58.6% (target 58 +- 2)
    PASS  slvt-share   0.5% of 29549 cells (at most 32%)
    PASS  channels     8 partitions, widest channel 2.97 um (at most 12)
    scan inputs checked 3257, with a hold check 3257, without 0
    scan inputs checked 4433, with a hold check 4433, without 0
    four_state: PASS: every checked control output of both levels is known after reset
    PASS  utilization            56.8% (target 58 +- 2)
    PASS  channels               8 partitions, widest channel 2.97 um (at most 12)

Scan shift simulation (``make scan_shift``)
===========================================

::

    scan shift passed on 4 chains
    scan shift passed on 33 chains

T11, ``signoff run signoff/edasich_cdr.toml`` after the threshold-swap stage
============================================================================

The two drop lines are followed in the output by the text of their pending row, left out here.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  corners      11 of 11 items passed, 198 s
    PASS  slack        39 of 39 items passed, 200 s
    PASS  crossings    10 of 10 items passed, 335 s
    PASS  bench        23 of 23 items passed, 472 s
    PASS  macros       15 of 15 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 722 s
    PASS  gatesim      22 of 22 items passed, 753 s
    PASS  power        12 of 12 items passed, 796 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  rtl          6 of 6 items passed, 859 s
    PASS  lvs          7 of 7 items passed, 996 s
    OPEN  ir           0 of 2 items passed, 1080 s
            fail drop/VDD: 2.2334 % (at most 2.2), 15.6 mV at u_deskew_sram4.u_macro (145.444, 294.72)
            fail drop/VSS: 2.6597 % (at most 2.2), 18.6 mV at u_deskew_sram6.u_macro (145.444, 424.32)
    PASS  exceptions   3 of 3 items passed, 1280 s
    PASS  clocks       16 of 16 items passed, 1280 s
    PASS  constrained  19 of 19 items passed, 1281 s
    PASS  sdc          31 of 31 items passed, 1289 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 2822 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN edasich_cdr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

T11, own checks on the same layout (``make reports scan_shift shift_hold four_state check_floorplan``)
======================================================================================================

::

    check  slack_ps  startpoint -> endpoint
    setup    -109.0  scan_in[21] -> u_lane7/u_adc_capture.capture_reg[143]$_DFF_N_/SI
    setup     -67.5  scan_in[15] -> u_lane5/u_adc_capture.capture_reg[143]$_DFF_N_/SI
    setup     -56.5  scan_in[18] -> u_lane6/u_adc_capture.capture_reg[143]$_DFF_N_/SI
    setup     -48.1  scan_in[12] -> u_lane4/u_adc_capture.capture_reg[143]$_DFF_N_/SI
    setup       3.2  u_deskew_control.clear$_SDFF_PP1_/QN -> row[1].u_deskew.u_low_gate.u_icg/ENA
    setup       8.2  row[3].u_histogram.low_full$_DFF_P_/QN -> u_histogram_sram3.u_macro/wd_in[14]
    flat_timing_slow.txt:FAIL  setup WNS -109.0 ps, TNS -281.1 ps
    flat_timing_slow.txt:PASS  hold  WNS 21.5 ps, TNS 0.0 ps
    flat_timing_fast.txt:INFO  setup WNS 4.5 ps, TNS 0.0 ps
    flat_timing_fast.txt:PASS  hold  WNS 4.9 ps, TNS 0.0 ps
    FAIL  core_clk   edasich_cdr  insertion 447.1 ps (at most 590), skew 118.6 ps (at most 100), 3653 sinks
    FAIL  core_clk   all          insertion 447.1 ps (at most 590), skew 118.6 ps (at most 100), 4333 sinks
    PASS  core_clk   all          insertion 280.0 ps (at most 590), skew 86.7 ps (at most 100), 4333 sinks
    cells 29568 slvt 130 fill_and_decaps 79447
    PASS  slvt-share   0.4% of 29568 cells (at most 32%)
    PASS  channels     8 partitions, widest channel 2.97 um (at most 12)
    scan shift passed on 33 chains
    scan flops 30489, on chains 30489, missing 0, on two chains 0
    scan inputs checked 4433, with a hold check 4433, without 0
    four_state: PASS: every checked control output of both levels is known after reset
    floorplan check: all passed

T13, ``signoff run signoff/edasich_cdr.toml`` of ``make signoff`` from a clean checkout
=======================================================================================

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 196 s
    FAIL  electrical   9 of 13 items passed, 198 s
            fail slew/func/SS: 3 pins over; worst u_lane2/scan_en 0.1042 ns (at most 0.06), u_lane0/reg_host_reset 0.06462 ns (at most 0.06)
            fail slew/func/TT: 1 pins over; worst u_lane2/scan_en 0.07273 ns (at most 0.06)
            fail slew/shift/SS: 3 pins over; worst u_lane2/scan_en 0.1042 ns (at most 0.06), u_lane0/reg_host_reset 0.06462 ns (at most 0.06)
            fail slew/shift/TT: 1 pins over; worst u_lane2/scan_en 0.07273 ns (at most 0.06)
    FAIL  slack        38 of 39 items passed, 207 s
            fail setup/func/SS: -0.005169 ns (at least 0), fec_ready to row[0].u_fec_output.stored_count[1]$_DFF_P_/D; 38 of 11709 endpoints miss, by 0.09571 ns in all
    PASS  corners      11 of 11 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  crossings    10 of 10 items passed, 509 s
    PASS  bench        23 of 23 items passed, 616 s
    PASS  coverage     3 of 3 items passed, 695 s
    PASS  routing      6 of 6 items passed, 765 s
    PASS  power        12 of 12 items passed, 843 s
    PASS  macros       15 of 15 items passed, 894 s
    PASS  lvs          7 of 7 items passed, 903 s
    PASS  gatesim      22 of 22 items passed, 1081 s
    PASS  rtl          6 of 6 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1252 s
    PASS  exceptions   3 of 3 items passed, 1504 s
    PASS  clocks       16 of 16 items passed, 1505 s
    PASS  constrained  19 of 19 items passed, 1505 s
    PASS  sdc          31 of 31 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 3000 s
    PASS  drc          3 of 3 items passed, 3239 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL edasich_cdr (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

T13, own checks on the same layout
==================================

::

    PASS  core_clk   all          insertion 427.8 ps (at most 590), skew 99.3 ps (at most 100), 4333 sinks
    PASS  core_clk   all          insertion 265.1 ps (at most 590), skew 70.7 ps (at most 100), 4333 sinks
    FAIL  setup WNS -6.5 ps, TNS -152.8 ps
    PASS  hold  WNS 21.5 ps, TNS 0.0 ps
    Gray bus edasich_cdr slow: all passed
    scan flops 30489, on chains 30489, missing 0, on two chains 0
    scan inputs checked 4433, with a hold check 4433, without 0
    four_state: PASS: every checked control output of both levels is known after reset

L10 and T14, ``signoff run`` of ``make signoff`` into an empty build
====================================================================

The electrical lines are followed in the output by the text of T13's pending row, which was still
listed when the run began. It is left out here.

::

    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 153 s
    OPEN  electrical   9 of 13 items passed, 154 s
            fail slew/func/SS: 1 pins over; worst scan_en_branch_buffer/A 0.3734 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst scan_en_branch_buffer/A 0.3365 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst scan_en_branch_buffer/A 0.3734 ns (at most 0.32)
            fail slew/shift/TT: 1 pins over; worst scan_en_branch_buffer/A 0.3365 ns (at most 0.32)
    FAIL  slack        39 of 40 items passed, 155 s
            fail pending/*: nothing fails under the pending row edasich_cdr:slack: remove the row
    PASS  corners      11 of 11 items passed, 155 s
    PASS  grid         7 of 7 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  crossings    10 of 10 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 789 s
    PASS  bench        24 of 24 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 1189 s
    PASS  exceptions   3 of 3 items passed, 1192 s
    FAIL  clocks       14 of 16 items passed, 1192 s
            fail slew/func/TT: 67.272 ps (at most 60), row[5].u_bridge.histogram_access$_SDFFE_PN0P_/CLK; 23 of 4677 pins over
            fail slew/shift/TT: 67.272 ps (at most 60), row[5].u_bridge.histogram_access$_SDFFE_PN0P_/CLK; 23 of 4677 pins over
    PASS  constrained  19 of 19 items passed, 1192 s
    PASS  sdc          31 of 31 items passed, 1196 s
    PASS  coverage     3 of 3 items passed, 1244 s
    PASS  macros       15 of 15 items passed, 1387 s
    PASS  power        12 of 12 items passed, 1629 s
    PASS  gatesim      24 of 24 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 1884 s
    PASS  rtl          6 of 6 items passed, 1948 s
    PASS  mutants      2 of 2 items passed, 3177 s
    PASS  drc          3 of 3 items passed, 3859 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL edasich_cdr (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

T14, own checks on the same layout
==================================

::

    PASS  core_clk   all          insertion 74.2 ps (at most 120), skew 3.6 ps (at most 100), 85 sinks
    PASS  core_clk   all          insertion 44.8 ps (at most 120), skew 3.8 ps (at most 100), 85 sinks
    PASS  setup WNS 9.2 ps, TNS 0.0 ps
    PASS  hold  WNS 21.5 ps, TNS 0.0 ps
    INFO  setup WNS 49.8 ps, TNS 0.0 ps
    PASS  hold  WNS 4.9 ps, TNS 0.0 ps
    PASS  core_clk   all          insertion 420.2 ps (at most 590), skew 93.4 ps (at most 100), 4333 sinks
    PASS  core_clk   all          insertion 266.2 ps (at most 590), skew 68.1 ps (at most 100), 4333 sinks
    PASS  slvt-share   0.6% of 30363 cells (at most 32%)
    PASS  channels     8 partitions, widest channel 2.97 um (at most 12)
    scan inputs checked 4433, with a hold check 4433, without 0
    four_state: PASS: every checked control output of both levels is known after reset
    Gray bus edasich_cdr slow: all passed
    Gray bus edasich_cdr fast: all passed
    scan shift passed on 33 chains
    floorplan check: all passed

L11 and T15, ``signoff run`` of ``make signoff`` with the resize stage
=======================================================================

::

    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        39 of 39 items passed, 198 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  crossings    10 of 10 items passed, 469 s
    PASS  grid         7 of 7 items passed, 595 s
    PASS  routing      6 of 6 items passed, 839 s
    PASS  lvs          7 of 7 items passed, 911 s
    PASS  bench        24 of 24 items passed, 1084 s
    PASS  exceptions   3 of 3 items passed, 1332 s
    PASS  clocks       16 of 16 items passed, 1332 s
    PASS  constrained  19 of 19 items passed, 1333 s
    PASS  sdc          31 of 31 items passed, 1337 s
    PASS  power        12 of 12 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 1745 s
    PASS  macros       15 of 15 items passed, 2038 s
    PASS  coverage     3 of 3 items passed, 2171 s
    PASS  rtl          6 of 6 items passed, 2265 s
    PASS  mutants      2 of 2 items passed, 3350 s
    PASS  drc          3 of 3 items passed, 3887 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS edasich_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` at commit b43f8ed, the last line of each level:

::

    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS edasich_cdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

T15, own checks on the same layout
==================================

::

    PASS  core_clk   all          insertion 74.2 ps (at most 120), skew 3.6 ps (at most 100), 85 sinks
    PASS  core_clk   all          insertion 44.8 ps (at most 120), skew 3.8 ps (at most 100), 85 sinks
    PASS  setup WNS 8.7 ps, TNS 0.0 ps
    PASS  hold  WNS 21.5 ps, TNS 0.0 ps
    INFO  setup WNS 49.8 ps, TNS 0.0 ps
    PASS  hold  WNS 4.9 ps, TNS 0.0 ps
    PASS  core_clk   all          insertion 420.3 ps (at most 590), skew 93.4 ps (at most 100), 4333 sinks
    PASS  core_clk   all          insertion 266.3 ps (at most 590), skew 68.2 ps (at most 100), 4333 sinks
    PASS  slvt-share   0.6% of 30363 cells (at most 32%)
    PASS  channels     8 partitions, widest channel 2.97 um (at most 12)
    scan inputs checked 4433, with a hold check 4433, without 0
    four_state: PASS: every checked control output of both levels is known after reset
    Gray bus edasich_cdr slow: all passed
    Gray bus edasich_cdr fast: all passed
    scan shift passed on 33 chains
    floorplan check: all passed
