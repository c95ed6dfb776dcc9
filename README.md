# edasich-cdr

edasich-cdr is the eight-lane 26.5625 GBd PAM4 receive equalizer and clock-recovery block of a
400G-FR8 module DSP, in ASAP7 at a 1.125 GHz core clock. Each lane partition (`cdr_lane`, hardened
once and placed eight times) equalizes its 24 samples a lane cycle, slices them into PAM4 symbols,
steers its front end's sampling phase through a second-order loop, locks onto the alignment marker and
hands the words to the core clock. The top (`edasich_cdr`) deskews the eight lanes into one 384-bit
valid/ready word per core cycle for the FEC decoder, keeps an eye histogram of each lane in SRAM and
has an AHB-Lite slave for configuration and histogram reads.

![Routed top of run T18: eight partitions on the west edge, each row's SRAMs and logic east of it, M4 to M7 drawn, the 20 spare islands outlined in black](doc/images/edasich_cdr_routed.png)

`make pictures` draws `doc/images/edasich_cdr_routed.png` and `doc/images/cdr_lane_routed.png` from
the final GDS with KLayout (`flow/gds_picture.py`), with each spare island outlined from the
level's spare list. Both pictures are of release 2.0's layouts as rebuilt, runs T18 and L14.

## Releases

| release | commit | layouts | content | state |
|---|---|---|---|---|
| 1.0 | b43f8ed | L11, T15 | the block as first signed off | signed off; no layout of it exists now and a rebuild gives another top (`runs/r1_1.rst`) |
| 1.1 | 111889e | L11, E3 | release 1.0's routed top with the AHB error decode as a functional ECO | signed off; no layout of it exists now, as for 1.0 |
| 2.0 | f26bf9e | L14, T18 | the AHB error decode in the RTL, spare-cell islands at both levels, both levels implemented again; first built at e76bf31 as L13 and T17, rebuilt from an empty `build/` at f26bf9e with a canonical netlist order (`runs/r2_0_rebuild.rst`) | signed off: SIGNOFF PASS from one `make -k -j2 signoff` and `signoff run --release` at both levels, every own check passed, for L13 and T17 and again for L14 and T18 |

Each release builds from its own commit. Releases 1.0 and 1.1 no longer match
what such a build gives: run R1.1 rebuilt the lane exactly, but the top from release 1.0's inputs
came out different and stopped in its resize stage, and the cached build that held T15 and E3 is
gone. The AHB change of release 1.1 answers a transfer to an address that maps to nothing, and a
write to a read-only top register, with the two-cycle ERROR (interface document, section "Changes
from release 1.0"). Release 2.0 keeps release 1.0's outlines, pins and pin order, partitions and
power grid.

Release 2.0 was first built at commit e76bf31 as runs L13 and T17, in one cached `build/`; that build
is gone with the machine that held it, and `runs/manifest_r2_0.txt` records the MD5 of each of its
stage files. Commit f26bf9e rebuilds release 2.0 from an empty `build/` (run R2.0,
`runs/r2_0_rebuild.rst`) with the same RTL, constraints, floorplans and settings and four changes
to the flow: synthesis runs one thread and writes its netlist in a canonical order, since the
top's netlist had come out in another order in nearly every run; the threshold-swap stage undoes a
change of its repair that is not a threshold swap and repairs again, where it stopped; and the ECO
and threshold-swap stages read the SDC after the extracted parasitics, as sign-off does. The new
netlist order gives other layouts, runs L14 and T18. L13's and T17's figures stay in the tables
below beside them.

## Targets and results

**Release 2.0 is signed off, and its rebuild too.** One `make -k -j2 signoff` at commit e76bf31, on
the `build/` that make had built from the same committed inputs, gave SIGNOFF PASS for the lane
partition (run L13, 27 passed) and for the top (run T17, 29 passed), every own check passed, and
`signoff run --release` then passed at both levels (`runs/r2_0.rst`). The rebuild, `make -k -j2
signoff` and `make handoff` in a clean clone of commit f26bf9e with `build/` linked to an empty
folder, gave SIGNOFF PASS for L14 (26 passed; `lock`, which needs the locked limits beside the
clone, passed in a run of its own) and for T18 (29 passed), every own check passed, `signoff run
--release` passed at both levels (lane 28, top 30), and `make handoff` wrote release 2.0's views
of L14 and T18 (`runs/r2_0_rebuild.rst`). The top's first layout, T16, missed the statement's
100 ps `core_clk` skew (101.5 ps at SS): row 5's histogram read-data registers arrived 70 ps after
the median behind a delay buffer that the clock-gate balance put ahead of their gate. The resize
stage now enlarges the driver at the clock pin of a late `core_clk` gate, and T17, that stage and
the ones after it rebuilt by make, reads 85.6 ps.

Each level carries spare-cell islands for metal-only fixes (specification, section "Spare cells"):
492 cells in 20 islands at the top, sized so that release 1.1's fix fits in the islands at the AHB
slave and the top registers, and 99 cells in three islands in each lane. The islands are placed and
fixed by query before global placement (`flow/spares.tcl`) and listed in the hand-off.

The figures below come from sign-off (`signoff run`, every mode and corner, extracted parasitics,
5% OCV) and from the project's own checks in `checks/`, run on the same layouts. Release 2.0's first
build is runs L13 and T17, at commit e76bf31's record (`runs/r2_0.rst`); its rebuild is runs L14 and
T18, R2.0 at commit f26bf9e (`runs/r2_0_rebuild.rst`, `runs/signoff.csv`). Release 1.1's figures
(runs L11 and E3) are in `runs/eco1.rst`. Figures that rest on the typical-only SRAM views or on the
partition's abstract are estimates.

| target | limit | lane, L13 | lane, L14 (rebuild) | top, T17 | top, T18 (rebuild) | source |
|---|---|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | | 425.08 Gb/s | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | 7 | | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +21.6 ps | +16.1 ps | +7.6 ps at SS | +7.3 ps at SS | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | +21.6 ps | +16.1 ps | +108.2 ps at SS | +82.1 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +7.1 ps (FF) | +6.3 ps (FF) | +14.6 ps (FF) | +5.0 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 72.9 ps in the partition | 73.0 ps in the partition | 414.6 ps (slow), 252.9 ps (fast) | 412.3 ps (slow), 255.1 ps (fast) | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 3.1 ps | 2.8 ps | 85.6 ps (slow), 57.7 ps (fast) | 77.7 ps (slow), 56.1 ps (fast) | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 256.9 ps, 34.9 ps (slow); 148.4 ps, 19.5 ps (fast) | 255.6 ps, 33.0 ps (slow); 148.3 ps, 19.0 ps (fast) | 259.9 ps, 35.0 ps (slow); 151.3 ps, 19.5 ps (fast), worst instance | 258.6 ps, 33.1 ps (slow); 151.3 ps, 19.0 ps (fast), worst instance | own `clock_tree` |
| clock-pin slew at TT | 60 ps or less | 29.7 ps | 32.4 ps | 54.1 ps | 53.3 ps | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 112.5 ps, 18.2 ps (slow); 57.9 ps, 9.4 ps (fast) | 109.1 ps, 13.8 ps (slow); 56.3 ps, 7.4 ps (fast) | as L13, in each instance | as L14, in each instance | own `gray_bus` |
| flat setup and hold, partitions' netlists and SPEF in place | 0 or more | | | setup +7.6 ps (SS), hold +21.2 ps (SS) and +6.7 ps (FF) | setup +7.3 ps (SS), hold +18.6 ps (SS) and +5.9 ps (FF) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.54% VDD, 0.22% VSS | 0.48% VDD, 0.25% VSS | 1.54% VDD, 1.84% VSS, at the deskew SRAMs | 1.55% VDD, 1.84% VSS, at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% (the floorplan check's 58 +- 2) | 58.7% | 58.7% | | | own `figures` |
| top channels | 12 um or narrower | | | 2.97 um | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.1% | 0.6% | 0.7% | own `figures` |
| slew, capacitance, port buffers | no violation | met | met | met (worst slew 50.1 ps into a partition's `scan_en` against 60) | met (worst slew 22.1 ps into a partition's `scan_in[1]` against 60) | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (statement's estimate) | about 27,000 a lane and 12,000 at the top; the lane is built with `FFE_TAPS` = 2 (planned 3, accepted 2 to 4), and the top's 16,413 are 37% over its estimate, within its ceiling of 24,000 | 26,809 and 99 spares | 26,809 and 99 spares | 16,413 of its own and 492 spares, 230,885 with the partitions | 16,413 of its own and 492 spares, 230,885 with the partitions | sign-off `size`, stage summaries |
| cell area | | 4,347.3 um2 with taps | 4,348.2 um2 with taps | 4,040.9 um2, 65,848.8 um2 of macros | 4,023.5 um2, 65,848.8 um2 of macros | sign-off `placement` |
| power at the workload | (reported) | 17.8 mW | 17.8 mW | 280.2 mW, each partition at its own run's 17.8 mW (an estimate) | 280.0 mW, each partition at its own run's 17.8 mW (an estimate) | sign-off `power` |

## What is closed and what is open

Closed at this commit (release 2.0: runs L13 and T17 as first built, L14 and T18 as rebuilt):
- Release 2.0 rebuilt from an empty `build/` (run R2.0, `runs/r2_0_rebuild.rst`): in a clean clone
  of commit f26bf9e, `make -k -j2 signoff` gave SIGNOFF PASS for L14 and T18 with every own check
  passing, `signoff run --release` passed at both levels, and `make handoff` wrote release 2.0's
  views. `make manifest` lists every stage file of the build with date records stripped
  (`runs/manifest_r2_0_rebuild.txt`); against release 2.0's first build (`runs/manifest_r2_0.txt`)
  both levels differ from synthesis on, as the canonical netlist order makes them. The rebuild ran
  on another processor than build A of the same commits (AMD EPYC family 23 against family 25) and
  gave the same netlists and, in every figure recorded of build A, the same lane and the same top
  up to its ECO stage; the old flow built L13's lane exactly, file by file, to its global route on
  this processor.
- The top's netlist no longer changes from run to run: synthesis runs one thread and writes a
  canonical order (`make synth_repeat`, in CI, with `make synth_repeat_fails` on the old script).
  Every stage records the tools that ran it (binary behind its wrapper, MD5, version, C and maths
  libraries, shared libraries) with the processor and C library, and each tool's fingerprint is an
  input of the stages that run it.
- The ECO and threshold-swap stages read the SDC after the extracted parasitics (commit f26bf9e), as
  sign-off does, and the swap stage takes back a change of its repair that is not a threshold swap
  and repairs again (commit 6832ac4). Without them a build of these commits' netlists missed
  setup by 14.9 ps at SS on `fec_ready` into the deskew control (`runs/r2_0_rebuild.rst`).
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
- Every own check on L13 and T17, and again on L14 and T18: flat timing, the clock trees of the
  partition and of every clock at the top (`core_clk` skew 85.6 ps at SS on T17, 77.7 ps on T18), Gray buses, figures, channels, the SRAM clock pins at
  SS, TT and FF, the floorplan check, the scan shift of all 33 chains (30,489 scan cells),
  shift-mode hold at every scan input, and the four-state run. `tb/pending` is empty.
- The resize stage enlarges the driver at the clock pin of a `core_clk` gate whose registers arrive
  more than 30 ps after the median of the ungated registers at TT; on T17 it chose a `BUFx6f` for
  the delay buffer ahead of row 5's histogram read-data gate, which closed T16's skew miss.
- `make handoff` wrote release 2.0's views of L13 and T17 into `build/handoff/release_2.0`, with
  the spare lists (99 and 492 cells), and every stand-alone SDC matched the original on the same
  layout within 0.0005 ps (`checks/handoff_sdc.tcl`, 12 files); at commit f26bf9e it wrote them
  again from L14 and T18, every stand-alone SDC again within 0.0003 ps of the original.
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
  the latter with both levels' release runs beside it. With the synthesis repeat added, it passed
  at commit 665d6f9 in 19.3 minutes (1,155 s) beside the rebuild's lane stages (detailed routing on
  12 threads), at commit f4d7ef5 in 14.7 minutes (884 s) beside the top's release run, and at
  commit fcc1635 in 15.1 minutes (908 s) with nothing beside it; all are within the 20-minute aim,
  the first by less than a minute.

Open:
- The clock tree, clock sink, global route and resize stages still read the SDC before their
  parasitics, so `at_mean_arrival` picks each port's reference register on arrivals without wires
  there (on T17 the `core_clk` one arrived 25.1 ps ahead of the mean, the `hclk` one 11.3 ps). The
  ECO and threshold-swap stages, which repair on the routed design, now read them in sign-off's
  order, and the final stage, sign-off, the own checks and the hand-off SDC already did
  (`runs/r2_0.rst`, `runs/r2_0_rebuild.rst`, `tests/port_reference_probe.tcl`). Mending the rest
  changes the layout, so it is left to the next implementation of both levels.
- SRAM clock pins: every pin of T17 and of T18 is within its macro's 227 ps at every corner, but
  `u_histogram_sram6` reads 91.2 ps at TT on T17 (99.8 ps at SS) and 69.0 ps at TT on T18 (78.0 ps at
  SS, 64.5 ps at FF), over the 60 ps that the check prints beside the limit. Sign-off does not judge macro
  clock pins.
- No fix has used a spare yet, so the islands' routability, the hook-up of a spare flop to a clock
  leaf and a replay of release 1.1's cone onto the spares are untested.
- Releases 1.0 and 1.1 can't be rebuilt exactly, and no layout or view of either exists
  (`runs/r1_1.rst`).
- Release 2.0's first layouts, L13 and T17, can't be rebuilt: their build is gone, and the flow of
  their commit gives the lane exactly but orders the top's netlist anew in each run. Release 2.0 is
  now L14 and T18 from commit f26bf9e. That build repeated across two processors of this machine
  kind, as far as the records of the first one reach (its files are gone, so no file-by-file
  comparison was made across processors, and the top was not compared beyond its ECO stage). With
  other tool binaries or libraries, which the fingerprints would show, a rebuild is untested.

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the bus-error bench on the RTL and on release 1.0's slave (`make bus_error bus_error_fails`), the
four-state run, the directed marker-flag and histogram-clear benches, each with its failing case,
the synthesis repeat of both levels (`make synth_repeat`: one thread, every core, and one thread with
a longer environment and no address randomization must give one netlist),
the flow through placement of both levels (the top against views of the placed partition), `signoff
run --early` on each placed level and the floorplan check with its failing cases. `mk/ci.mk` runs six
steps at once in a make of its own: the top's mutants and the flow to placement each in a slot from
the start, the shorter steps at a lower priority. A clean clone of commit 4323177, with an empty
HOME on the machine's 15 otherwise idle cores, passed `.ci/run` in 9.7 minutes (583 s); with the
synthesis repeat, a clean clone of commit f4d7ef5 passed in 14.7 minutes (884 s) with a sign-off
run beside it, and one of commit fcc1635 in 15.1 minutes (908 s) on the otherwise idle cores of a
machine of an older processor family (AMD EPYC family 23).

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. The tools
are inputs too: each tool's fingerprint (`flow/fingerprint.py`) is rewritten under `build/sums` only
when it changes, and each stage records what ran it in its `_tools.txt` (`flow/stage_record.sh`).
For run R2.0 (L14 and T18) from an empty `build/`, on 15 cores, the lane took 59 minutes from
synthesis to its views, 41 of them in detailed routing, and the top 134 minutes from its floorplan
to GDS, 35 of them in detailed routing, 37 in the ECO stage and 39 in the resize stage, which routes
the whole top again. The sign-off runs took 9 minutes (lane) and 48 minutes (top), and the own
checks 35 minutes after them, beside the top's release run. `make manifest` writes the MD5 of every stage file of both levels,
date records stripped, into `build/manifest.txt` (`flow/manifest.py`), and `make manifest_compare`
compares it with `runs/manifest_r2_0.txt` stage by stage (`make manifest_compare_fails` shows it
failing on one changed checksum).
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
| `tests/` | vectors written by `model/make_vectors.py` (`tests/cases/`), the floorplan check's spare-clock fault, the port-reference, synthesis-repeat and placement-shift probes |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the GDS's DEF copy, the floorplan check, the tool fingerprints, stage records and the build manifest |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
