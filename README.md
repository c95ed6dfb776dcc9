# edasich-cdr

edasich-cdr is the eight-lane 26.5625 GBd PAM4 receive equalizer and clock-recovery block of a
400G-FR8 module DSP, in ASAP7 at a 1.125 GHz core clock. Each lane partition (`cdr_lane`, hardened
once and placed eight times) equalizes its 24 samples a lane cycle, slices them into PAM4 symbols,
steers its front end's sampling phase through a second-order loop, locks onto the alignment marker and
hands the words to the core clock. The top (`edasich_cdr`) deskews the eight lanes into one 384-bit
valid/ready word per core cycle for the FEC decoder, keeps an eye histogram of each lane in SRAM and
has an AHB-Lite slave for configuration and histogram reads.

![Routed top of run T17: eight partitions on the west edge, each row's SRAMs and logic east of it, M4 to M7 drawn, the 20 spare islands outlined in black](doc/images/edasich_cdr_routed.png)

`make pictures` draws `doc/images/edasich_cdr_routed.png` and `doc/images/cdr_lane_routed.png` from
the final GDS with KLayout (`flow/gds_picture.py`), with each spare island outlined from the
level's spare list. Both pictures are of release 2.0's layouts, runs T17 and L13.

## Releases

| release | commit | layouts | content | state |
|---|---|---|---|---|
| 1.0 | b43f8ed | L11, T15 | the block as first signed off | signed off; no layout of it exists now and a rebuild gives another top (`runs/r1_1.rst`) |
| 1.1 | 111889e | L11, E3 | release 1.0's routed top with the AHB error decode as a functional ECO | signed off; no layout of it exists now, as for 1.0 |
| 2.0 | e76bf31 | L13, T17 | the AHB error decode in the RTL, spare-cell islands at both levels, both levels implemented again | signed off: SIGNOFF PASS from one `make -k -j2 signoff` and `signoff run --release` at both levels, every own check passed |

Each release builds from its own commit. Releases 1.0 and 1.1 no longer match
what such a build gives: run R1.1 rebuilt the lane exactly, but the top from release 1.0's inputs
came out different and stopped in its resize stage, and the cached build that held T15 and E3 is
gone. The AHB change of release 1.1 answers a transfer to an address that maps to nothing, and a
write to a read-only top register, with the two-cycle ERROR (interface document, section "Changes
from release 1.0"). Release 2.0 keeps release 1.0's outlines, pins and pin order, partitions and
power grid.

## Targets and results

**Release 2.0 is signed off.** One `make -k -j2 signoff` at commit e76bf31, on the `build/` that
make had built from the same committed inputs, gave SIGNOFF PASS for the lane partition (run L13, 27
passed) and for the top (run T17, 29 passed), every own check passed, and `signoff run --release`
then passed at both levels (`runs/r2_0.rst`). The top's first layout, T16, missed the statement's
100 ps `core_clk` skew (101.5 ps at SS): row 5's histogram read-data registers arrived 70 ps after
the median behind a delay buffer that the clock-gate balance put ahead of their gate. The resize
stage now enlarges the driver at the clock pin of a late `core_clk` gate, and T17, that stage and
the ones after it rebuilt by make, reads 85.6 ps.

Each level carries spare-cell islands for metal-only fixes (specification, section "Spare cells"):
492 cells in 20 islands at the top, sized so that release 1.1's fix fits in the islands at the AHB
slave and the top registers, and 99 cells in three islands in each lane. The islands are placed and
fixed by query before global placement (`flow/spares.tcl`) and listed in the hand-off.

The figures below come from sign-off (`signoff run`, every mode and corner, extracted parasitics,
5% OCV) and from the project's own checks in `checks/`, run on the same layouts. Release 1.1's are
those of runs L11 and E3, release 2.0's those of runs L13 and T17, all at commit e76bf31's record
(`runs/signoff.csv`, `runs/r2_0.rst`). Figures that rest on the typical-only SRAM views or on the
partition's abstract are estimates.

| target | limit | lane, release 1.1 (L11) | lane, release 2.0 (L13) | top, release 1.1 (E3) | top, release 2.0 (T17) | source |
|---|---|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | | 425.08 Gb/s | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | 7 | | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +16.8 ps | +21.6 ps | +8.5 ps at SS | +7.6 ps at SS | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | +16.8 ps | +21.6 ps | +49.6 ps at SS | +108.2 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +5.3 ps (FF) | +7.1 ps (FF) | +10.6 ps (FF) | +14.6 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 74 ps in the partition | 72.9 ps in the partition | 420.3 ps (slow), 266.3 ps (fast) | 414.6 ps (slow), 252.9 ps (fast) | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 4 ps | 3.1 ps | 93.4 ps (slow), 68.2 ps (fast) | 85.6 ps (slow), 57.7 ps (fast) | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 255.9 ps, 35.5 ps (slow); 146.6 ps, 18.4 ps (fast) | 256.9 ps, 34.9 ps (slow); 148.4 ps, 19.5 ps (fast) | 258.9 ps, 35.6 ps (slow); 149.4 ps, 18.4 ps (fast), worst instance | 259.9 ps, 35.0 ps (slow); 151.3 ps, 19.5 ps (fast), worst instance | own `clock_tree` |
| clock-pin slew at TT | 60 ps or less | met | 29.7 ps | 57.3 ps | 54.1 ps | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 108.7 ps, 12.5 ps (slow); 56.1 ps, 7.0 ps (fast) | 112.5 ps, 18.2 ps (slow); 57.9 ps, 9.4 ps (fast) | as L11, in each instance | as L13, in each instance | own `gray_bus` |
| flat setup and hold, partitions' netlists and SPEF in place | 0 or more | | | setup +8.5 ps (SS), hold +4.9 ps (FF) | setup +7.6 ps (SS), hold +21.2 ps (SS) and +6.7 ps (FF) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.40% | 0.54% VDD, 0.22% VSS | 1.54% VDD, 1.84% VSS | 1.54% VDD, 1.84% VSS, at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% (the floorplan check's 58 +- 2) | 58.6% | 58.7% | | | own `figures` |
| top channels | 12 um or narrower | | | 2.97 um | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.1% | 0.6% | 0.6% | own `figures` |
| slew, capacitance, port buffers | no violation | met | met | met | met (worst slew 50.1 ps into a partition's `scan_en` against 60) | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (planned, estimate) | about 27,000 and 16,400 | 26,809 | 26,809 and 99 spares | 16,413 of its own | 16,413 of its own and 492 spares, 230,885 with the partitions | sign-off `size`, stage summaries |
| cell area | | 4,336.5 um2 with taps | 4,347.3 um2 with taps | 4,014.4 um2 | 4,040.9 um2, 65,848.8 um2 of macros | sign-off `placement` |
| power at the workload | (reported) | 17.8 mW | 17.8 mW | 280.1 mW | 280.2 mW, each partition at its own run's 17.8 mW (an estimate) | sign-off `power` |

## What is closed and what is open

Closed at this commit (release 2.0, runs L13 and T17):
- The AHB error decode is in `rtl/` and the top bench. The top's bench passes all runs, with the
  bus-error run among them, with 98.88% of lines and 98.51% of branches covered and 28 of 30
  mutants (20 of 20 in control logic) caught. `make bus_error_fails` shows the bus-error run failing
  on release 1.0's slave, made by reversing `eco/ahb_error_rtl.patch` (102 errors).
- Spare cells at both levels, with their sizing, mix, places and connections in the specification,
  and a review of the plan before the layout ran (design review, S1 to S12). Every stage summary
  counts the spares (99 and 492 from the spare stage to the final database), and the floorplan check
  fails a spare flop whose clock pin is on a clock tree (`make check_floorplan_fails`).
- SIGNOFF PASS at both levels from one `make -k -j2 signoff` at commit e76bf31, and `signoff run
  --release` at both levels.
- Every own check on L13 and T17: flat timing, the clock trees of the partition and of every clock
  at the top (`core_clk` skew 85.6 ps at SS), Gray buses, figures, channels, the SRAM clock pins at
  SS, TT and FF, the floorplan check, the scan shift of all 33 chains (30,489 scan cells),
  shift-mode hold at every scan input, and the four-state run. `tb/pending` is empty.
- The resize stage enlarges the driver at the clock pin of a `core_clk` gate whose registers arrive
  more than 30 ps after the median of the ungated registers at TT; on T17 it chose a `BUFx6f` for
  the delay buffer ahead of row 5's histogram read-data gate, which closed T16's skew miss.
- `make handoff` wrote release 2.0's views of L13 and T17 into `build/handoff/release_2.0`, with
  the spare lists (99 and 492 cells), and every stand-alone SDC matched the original on the same
  layout within 0.0005 ps (`checks/handoff_sdc.tcl`, 12 files).
- The final stage's summary reads the extracted parasitics back and the SDC after them (commit
  5c52c75). It had timed ideal wires, with T17 at setup +54.7 ps and hold -6.1 ps at SS; it now
  reads +7.6 ps and +25.6 ps on T17 and +21.6 ps and +21.6 ps on L13, sign-off's setup slack at
  both levels. `make -k -j2 signoff` at that commit remade both final stages and GDS from the same
  databases (same checksums; the GDS differ only in their date records) and gave SIGNOFF PASS at
  both levels again, with every own check; `signoff run --release` passed at both levels again at
  commit 296f013 (lane 28, top 30).
- The top's clock tree stage moves any `core_clk` register further than 60 um from its leaf driver
  to the nearest leaf, the cause of R1.1's stop. T16's and T17's tree had none to move.
- CI without release 1.1's steps: `.ci/run` passed in 9.7 minutes (583 s) in a clean clone of
  commit 4323177 with an empty HOME on an otherwise idle machine, and in 10.5 minutes (631 s) at
  commit 5ff0b28 with the top's sign-off running beside it. In clean clones with an empty HOME it
  passed at commit 7e5586b in 9.5 minutes (571 s) and at commit 296f013 in 12.6 minutes (755 s),
  the latter with both levels' release runs beside it.

Open:
- The flow's repair stages time the ports against shifted budgets. Every stage from the clock tree
  to the threshold swaps reads the SDC before its parasitics, so `at_mean_arrival` picks each
  port's reference register on arrivals without wires: on T17 the `core_clk` one arrives 25.1 ps
  ahead of the mean, the `hclk` one 11.3 ps. Sign-off, the own checks and the hand-off SDC read
  parasitics first and are not affected (`runs/r2_0.rst`, `tests/port_reference_probe.tcl`).
  Mending those stages changes the layout, so it is left to the next implementation of both levels.
- SRAM clock pins: every pin of T17 is within its macro's 227 ps at every corner, but
  `u_histogram_sram6` reads 91.2 ps at TT (99.8 ps at SS), over the 60 ps that the check prints
  beside the limit. Sign-off does not judge macro clock pins.
- No fix has used a spare yet, so the islands' routability, the hook-up of a spare flop to a clock
  leaf and a replay of release 1.1's cone onto the spares are untested.
- Releases 1.0 and 1.1 can't be rebuilt exactly, and no layout or view of either exists
  (`runs/r1_1.rst`).
- The layouts of release 2.0 come from one build on this machine, and R1.1 found that another
  session can give another top from the same inputs.

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the bus-error bench on the RTL and on release 1.0's slave (`make bus_error bus_error_fails`), the
four-state run, the directed marker-flag and histogram-clear benches, each with its failing case,
the flow through placement of both levels (the top against views of the placed partition), `signoff
run --early` on each placed level and the floorplan check with its failing cases. `mk/ci.mk` runs six
steps at once in a make of its own: the top's mutants and the flow to placement each in a slot from
the start, the shorter steps at a lower priority. A clean clone of commit 4323177, with an empty
HOME on the machine's 15 otherwise idle cores, passed `.ci/run` in 9.7 minutes (583 s).

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. For runs
L13 and T16, on 15 cores, the lane took 24 minutes from its spare stage to its views and the top 79
minutes from its floorplan to GDS, 21 of them in detailed routing, 22 in the ECO stage and 24 in the
resize stage, which routes the whole top again. The sign-off runs took about 7 minutes (lane) and
28 minutes (top), and the own checks about 10 minutes after them.
`make reports_fail` and the other `*_fails` targets show each own check failing on a bad input;
`make eco_resize_check_fails` shows the resize stage's check failing on the ECO stage's output,
ahead of the resize.
`make handoff` collects release 2.0's GDS, LEF, Liberty, netlists, SPEF, SDC and spare lists for chip
integration in `build/handoff/release_2.0`, the partition's in `cdr_lane/` and the top's in
`edasich_cdr/`, with stand-alone SDC for each mode and corner (`flow/handoff_sdc.tcl`, checked by
`checks/handoff_sdc.tcl`), a SPEF named for each corner and `MD5SUMS`; `doc/integration.rst` says what
they hold and where they fall short.

Tools the project needs: the `signoff` command (the project's sign-off), Yosys, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the ASAP7 platform of the
installed flow (`$FLOW_HOME/platforms/asap7`), used by path.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macro/` holds our models of the SRAM macros and kit cells |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/` | lane and top benches, `tb/pending` |
| `eco/` | release 1.1's RTL change as a patch against release 1.0's `rtl/`, which `make bus_error_fails` reverses |
| `tests/` | vectors written by `model/make_vectors.py` (`tests/cases/`), the floorplan check's spare-clock fault and the port-reference probe |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the GDS's DEF copy and the floorplan check |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
