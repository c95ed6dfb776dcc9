# edasich-cdr

edasich-cdr is the eight-lane 26.5625 GBd PAM4 receive equalizer and clock-recovery block of a
400G-FR8 module DSP, in ASAP7 at a 1.125 GHz core clock. Each lane partition (`cdr_lane`, hardened
once and placed eight times) equalizes its 24 samples a lane cycle, slices them into PAM4 symbols,
steers its front end's sampling phase through a second-order loop, locks onto the alignment marker and
hands the words to the core clock. The top (`edasich_cdr`) deskews the eight lanes into one 384-bit
valid/ready word per core cycle for the FEC decoder, keeps an eye histogram of each lane in SRAM and
has an AHB-Lite slave for configuration and histogram reads.

![Routed top: eight partitions on the west edge, each row's SRAMs and logic east of it, M4 to M7 drawn](doc/images/edasich_cdr_routed.png)

`make pictures` draws `doc/images/edasich_cdr_routed.png` and `doc/images/cdr_lane_routed.png` from
the final GDS with KLayout (`flow/gds_picture.py`); the top's picture is of run T15, the lane's of
run L8 (L9 to L11 are the same layout).

## Targets and results

**Both levels are signed off.** One `make -k -j2 signoff` at commit 0170bd0, with the `build/` that
runs L10 and T14 left, gave SIGNOFF PASS for the lane partition (run L11, 27 passed) and for the
top (run T15, 29 passed), and every own check passed on the same layouts. Each stage follows the
content of its inputs, so the lane's stages and the top's up to the ECO stage were kept from L10
and T14 (their inputs were unchanged), and the top's new resize stage and the stages after it ran.
`tb/pending` lost its last two rows at commit b43f8ed, before the top's sign-off run started; no
stage reads it. `signoff run --release` then passed at both levels at commit b43f8ed, which is
**release 1.0**.

**Release 1.1** adds one change to the AHB slave: an address that maps to nothing and a write to a
read-only top register get the two-cycle ERROR, where release 1.0 answers OKAY (interface document,
section "Changes from release 1.0"). It is a functional ECO on release 1.0's routed top, built by
`make eco1` from `eco/`'s RTL and bench patches without touching `rtl/` or `tb/`, so `make signoff`
still builds release 1.0. Six `ahb_slave` registers take new next-state logic: 35 cells copied from
the patched netlist, 19 buffers from a repair of the changed nets only, 19 old gates swept, no
release 1.0 cell moved or resized, and 104 nets routed again with every other net's wiring held
(run E3, `runs/eco1.rst`). `signoff run signoff/edasich_cdr_eco1.toml --release` gave **SIGNOFF PASS**
(31 passed, `[frozen]`, `equiv` and the ECO's goals among them) on E3 with the files of commit
111889e, which is **release 1.1**. Its figures stand beside release 1.0's in the table below, and
`runs/eco1.rst` compares them.

**Neither release can be rebuilt now.** Run R1.1 (`runs/r1_1.rst`), one `make -k -j2 signoff`
from an empty `build/` in a clean clone of commit a229f25, was to rebuild both releases and write
their hand-off views. It rebuilt the lane exactly as L11 (SIGNOFF PASS), but the top, from the same
inputs as T14 and T15, came out different (global route +10.1 ps against T14's +10.6 ps), and its
resize stage stopped: the clock tree stage had hung two of row 2's histogram registers on a
`core_clk` leaf in row 0, 114 um away, and their clock pins read 100.4 ps at TT, which no driver
size fixes. No top GDS was made, so neither top was signed off again, the ECO did not run and no
hand-off view was written. A second build on the same machine repeated R1.1's databases byte for
byte up to global route, so the flow repeats on one machine but gave another layout here than
in the session that built T14. The databases of T15 and E3 were in a cached build that is gone, so no layout, GDS or
view of either release exists. The figures below are those of the runs named in each column.

T15 closes T14's two misses, both slews: a stage after the ECO stage (`flow/eco_resize.tcl`) finds
on the extracted design every register clock pin over 54 ps at the typical corner and every pin
within 10% of its slew limit at the slow or fast corner, gives each one's driver the smallest larger
size that brings its loads within that, routes the design again, and checks the clock pins at the
typical corner. In T15 it resized four clock leaf drivers and two buffers
(`runs/clock_trees.rst`).

Sign-off figures are from `signoff run` (slow corner SS 0.63 V 100 C, fast FF, extracted
parasitics, 5% OCV); "own" marks the project's scripts in `checks/`, run on the same layouts.
Records are in `runs/` (`runs/clock_trees.rst`, `runs/static_drop.rst`, `runs/mutants.rst`,
excerpts in `runs/excerpts.rst`). The release record of each partition instance's clock insertion
and skew and its Gray buses at both corners is `runs/instance_tables.rst`. Figures that rest on
the typical-only SRAM views or on the partition's abstract are estimates.

| target | limit | lane partition (L11) | top, release 1.0 (T15) | top, release 1.1 (E3) | source |
|---|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | 425.08 Gb/s | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +16.8 ps | +8.7 ps at SS | +8.5 ps at SS | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | +16.8 ps | +50.8 ps at SS | +49.6 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +5.3 ps (FF) | +9.8 ps (FF) | +10.6 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 74 ps in the partition | 420.3 ps (slow), 266.3 ps (fast), over all 4,333 sinks | as T15 | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 4 ps | 93.4 ps (slow), 68.2 ps (fast) | as T15 | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 255.9 ps, 35.5 ps (slow); 146.6 ps, 18.4 ps (fast) | 258.9 ps, 35.6 ps (slow); 149.4 ps, 18.4 ps (fast), worst of the eight instances | as T15 | own `clock_tree` |
| clock-pin slew at TT | 60 ps or less | met | 57.3 ps worst | 57.3 ps worst | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 108.7 ps, 12.5 ps (slow); 56.1 ps, 7.0 ps (fast) | 108.7 ps, 12.5 ps (slow); 56.1 ps, 7.0 ps (fast), in each instance | as T15 | own `gray_bus` |
| phase code from `laneN_clk` at its pin | 360 ps external | | +34.1 ps of slack or more in every partition (slow) | as T15 | own `flat_timing` |
| flat setup and hold, partitions' netlists and SPEF in place | 0 or more | | setup +8.7 ps (SS), hold +21.5 ps (SS) and +4.9 ps (FF) | setup +8.5 ps (SS), hold +21.5 ps (SS) and +4.9 ps (FF) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.40% | 1.54% VDD, 1.84% VSS, at the deskew SRAMs | 1.54% VDD, 1.84% VSS | sign-off `ir` |
| partition utilization | 58% | 58.6% | | | own `figures` |
| top channels | 12 um or narrower | | 2.97 um | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.6% | 0.6% | own `figures` |
| slew, capacitance, port buffers | no violation | met | met (worst slew 294.1 ps at SS against 320); every partition input within 60 ps | met (worst slew 288.7 ps at SS) | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (planned, estimate) | about 27,000 and 16,400 | 26,809 | 16,381 of its own, 230,853 with the partitions | 16,413 of its own (patched netlist) | sign-off `size` |
| cell area | | 4,336.5 um2 with taps | 4,010.0 um2, 65,848.8 um2 of macros | 4,014.4 um2 | sign-off `placement` |
| power at the workload | (reported) | 17.8 mW | 280.1 mW, each partition at the 17.8 mW of its own run (an estimate) | 280.1 mW | sign-off `power` |

## What is closed and what is open

Closed at this commit:
- The RTL is frozen: the last RTL change is commit 7ac663e (the lane's read data keeps its value
  across a lane reset). The specification, interface, integration notes and design review in
  `doc/`, the bit-exact model in `model/`, and benches that pass at both levels with 100% (lane)
  and 98% (top) of lines and branches covered and all mutant bars met.
- Sign-off of both levels (L11 and T15) and `signoff run --release` at both levels: setup, hold,
  electrical, clocks, DRC, LVS, routing, grid, drop, crossings, equivalence, gate simulation,
  bench, coverage, power, mutants and the SDC checks.
- The own checks on T15 and L11: flat timing (setup +8.7 ps, hold +4.9 ps at FF), `core_clk`
  insertion and skew (420.3 ps and 93.4 ps at SS, 266.3 ps and 68.2 ps at FF, partitions and SRAMs
  included), Gray buses, utilization, channels, SLVT, the floorplan check, the scan shift of all 33
  chains (30,489 scan cells with the partitions'), a shift-mode hold check at all 4,433 of the
  top's and 3,257 of the lane's scan inputs, and the four-state run at both levels.
- The static drop, the `core_clk` skew and the flat `scan_in` misses of T11, T13's `fec_ready`
  miss, T14's clock-pin and `scan_en` slews, and the marker-flag realignment (case C1,
  `make marker_realign`), each recorded in `runs/`.
- The histogram clear against an in-flight increment (design review R12): the directed bench
  `make histogram_clear` meets a clear between an increment's read and write 55 times and an AHB
  read there 136 times, and `make histogram_clear_fails` shows it failing with the fix removed.
- Hand-off: `make handoff` writes stand-alone SDC for each level, mode and corner, with each
  clock's mean register arrival written into the budgets, and checks each against the original on
  the same layout (`checks/handoff_sdc.tcl`, failing case `make handoff_sdc_fails`). On T15's six
  files every slack matched the original's within 0.001 ps; the lane's six, checked on L10's
  layout, which L11 repeats, matched within 0.0005 ps.
- The build follows the content of each stage's inputs (`build/sums`), so a cached build survives
  a fresh checkout and reruns only what changed.
- The own checks of the statement, each seen failing once on a bad input (`make reports_fail`,
  `scan_shift_fails`, `shift_hold_fails`, `four_state_fails`, `check_floorplan_fails`,
  `marker_realign_fails`, `histogram_clear_fails`, `handoff_sdc_fails`, and the resize stage's
  clock-pin check with `eco_resize_check_fails`).

Closed for release 1.1 (run E3, commit 0b01873 with the record of 111889e):
- `signoff run --release` of `edasich_cdr-eco1` on E3 (SIGNOFF PASS, 31 passed): `[frozen]` keeps
  ports, pins, pin order, outline, clock trees and placement (54 cells added, 19 swept gates
  excepted, none moved or resized), `equiv` proves the ECO netlist against the patched RTL's
  netlist and `rtl` against the patched RTL, and every limit of release 1.0 holds: setup +8.5 ps
  (SS), hold +10.6 ps (FF), drop 1.54% and 1.84%, clock-pin slew 57.3 ps at TT, DRC, LVS and
  routing clean. The ECO's goals hold: cells_added 54 (at most 60), cells_moved 0, nets_rerouted
  123 (at most 130).
- The ECO's own checks on E3's layout (`make eco1_reports eco1_scan eco1_four_state
  eco1_floorplan`): flat setup +8.5 ps (SS), hold +21.5 ps (SS) and +4.9 ps (FF), the clock trees and
  Gray buses of T15 to the tenth of a picosecond (the ECO touched no clock net), SLVT 0.6%, channels
  2.97 um, the floorplan check, the scan shift of all 33 chains, shift-mode hold at all 4,433 scan
  inputs and the four-state run on the patched RTL.
- The bus-error test: `make eco1_bench` passes on the patched RTL and `make eco1_bench_frozen_fails`
  shows it failing on release 1.0's (102 and 3 errors), and twelve hand mutants of the new decode
  were all caught (`runs/eco1_bench.rst`). The top's bench, coverage (98.88% of lines, 98.51% of
  branches) and mutants (28 of 30, and 20 of 20 in control logic) pass on the patched RTL.
- CI with release 1.1's steps: `.ci/run` passed in 16.9 minutes (1,012 s) in a clean clone of
  commit 2c01e60 with an empty HOME on an otherwise idle machine, within the 20-minute aim.
- The route of only the changed nets, with the cause of T15's stalled ECO route found and written
  down (`runs/eco1.rst`): the clock nets' non-default-rule stubs read back from a routed database.

Closed by run R1.1 and its commits (a229f25 and later):
- The make fault: make counted `build/sums/make_THREADS.var` as an intermediate file, whose phony
  prerequisite made the lane's floorplan look out of date with every prerequisite older. The
  Makefile declares `.NOTINTERMEDIATE:` now, and in R1.1 every stage was made once, because it did
  not exist (`make --debug=why`, stage by stage in `runs/r1_1.rst`).
- `make signoff` builds and signs off release 1.1's ECO after release 1.0 and runs the own checks on
  both top layouts; `make handoff` writes the partition and each release's top in folders of their
  own (`build/handoff/cdr_lane`, `release_1.0`, `release_1.1`), with checked SDC and the two tops
  compared at the ports (`flow/compare_views.py`).
- The SRAM clock pins have an own check, `checks/sram_clock_pins.tcl`, at SS, TT and FF against
  the macros' Liberty limit (227 ps, the libraries' `default_max_transition`), with the 60 ps bar
  beside it. It was seen failing once with every limit at 50 ps, as `make sram_clock_pins_fails`
  sets it, on R1.1's ECO-stage top (a probe; the target itself needs a routed top).
- The lane from an empty build: R1.1 repeats L11 in every figure of the table and passed sign-off
  (26 passed; `lock` was not applicable until the lock was placed beside the clone, and then passed).

Open:
- Releases 1.0 and 1.1 can't be rebuilt, and no layout or view of either exists (see above and
  `runs/r1_1.rst`). A clean build needs a flow change, most likely for far sinks of a `core_clk`
  leaf (the tree stage's leaf split covers `hclk` only), which R1.1 was not to make, since it was
  to change no layout. The next release must be handed off from the build that signs it off. A
  probe that moved the three registers farthest from their leaves in a copy of R1.1's clock tree
  database (outside the flow) got through the resize stage and every stage after it, and sign-off
  then failed only `clocks`, on one `core_clk` port register 52.9 ps from the mean against 44.4 ps
  (`runs/r1_1.rst`).
- `tb/pending` is empty.
- Hold at the top is +9.8 ps at FF in T15, against +18.5 ps in T14: the worst path now starts on
  an `hclk` leaf whose driver the resize stage enlarged.
- SRAM clock pins: on E3, before the cached build was lost, the check ran at TT only and read a
  worst of 70.4 ps (`u_deskew_sram1.u_macro/rclk`), 13 of 24 pins over 60 ps and every pin within
  its macro's 227 ps, so no pin is a miss. E3 was never measured at SS or FF, and the instance
  tables have no SRAM slew rows. Sign-off does not judge macro clock pins.
- Run T15 is not a build from an empty `build/`: it reused L10's and T14's stages by content (L10
  and T14 were one such build, at commit 7aa297b), and R1.1 could not repeat it.
- The ECO has never run from an empty `build/`: `make signoff` now builds it, but R1.1 stopped in
  the top's resize stage, ahead of it. E3 was made by the ECO stages' commands on release 1.0's
  cached build.
- Release 1.1's hand-off views were never written, nor release 1.0's since T15: `make handoff`
  writes both now, but R1.1 made no top to write them from. Its release 1.1 rules were checked only
  by the commands that `make -n handoff` prints, and `flow/compare_views.py` only on the lane's
  views.

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels
and for release 1.1 (`signoff/edasich_cdr_eco1.toml`), release 1.1's bus-error bench on the patched
and on the frozen RTL,
the four-state run, the directed marker-flag and histogram-clear benches, each with its failing
case, the flow through placement of both levels (the top against views of the placed partition),
`signoff run --early` on each placed level and the floorplan check with its failing case. In a
clean clone of commit 5e485a3, with an empty HOME on an otherwise idle machine of 15 cores,
`.ci/run` passed in 22.0 minutes (1,320 s); CI's own run of commit c2cf22b took 24.7 minutes
(1,480 s). With release 1.1's steps added, `mk/ci.mk` runs six steps at once in a make of its own:
the two tops' mutants and the flow to placement each in a slot from the start, the shorter steps at
a lower priority. A clean clone of commit 2c01e60, with an empty HOME on an otherwise idle
machine of 15 cores, passed `.ci/run` in 16.9 minutes (1,012 s); with about 12 cores of other work
on the machine, commit 535d7bf took 22.2 minutes (`runs/eco1_bench.rst`). A clean clone of commit
9ffb34e, on the machine of run R1.1 with an empty HOME and nothing else running but a few short
probes of R1.1's databases, passed `.ci/run` in 11.4 minutes (683 s).

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. From an
empty `build/` on 15 cores (runs L10 and T14) the lane took 68 minutes from synthesis to GDS and
the top 2 hours 30 minutes after it (61 minutes of detailed routing and about an hour in the ECO stage's repair and
route). The top's resize stage (run T15) took an hour, 52 minutes of it routing, and the threshold
swaps, final and GDS stages 6 minutes after it. The sign-off runs took about 15 minutes (lane) and
65 minutes (top), and the own checks run after them.
`make reports_fail` and the other `*_fails` targets show each own check failing on a bad input;
`make eco_resize_check_fails` shows the resize stage's check failing on the ECO stage's output,
ahead of the resize.
`make eco1` builds release 1.1 (`mk/eco1.mk`), which `make signoff` also does after release 1.0:
it builds release 1.0 through its prerequisites, applies `eco/*.patch` to a copy of the sources, synthesizes the patched RTL with release 1.0's
settings, finds the changed registers and their cones (`flow/eco_cone.py`), puts them into release
1.0's routed database (`flow/eco_logic.tcl`), routes the changed nets with every other wire held
(`flow/eco_route.tcl`), runs release 1.0's final and GDS steps, then `signoff run
signoff/edasich_cdr_eco1.toml` and the own checks on the ECO's layout. On E3 the ECO's stages took
about half an hour on 15 cores, most of it in the route's two rounds.
`make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration in
`build/handoff`, the partition's in `cdr_lane/` and each release's top in `release_1.0/` and
`release_1.1/`, with stand-alone SDC for each mode and corner (`flow/handoff_sdc.tcl`, checked by
`checks/handoff_sdc.tcl`), a SPEF named for each corner, a comparison of the two tops at the ports
and `MD5SUMS`; `doc/integration.rst` says what they hold and where they fall short.
In R1.1, on 15 otherwise idle cores, the lane took 23 minutes from synthesis to its views (16 of
them in detailed routing) and its sign-off 6 minutes; the top took 51 minutes from its floorplan to
the end of the ECO stage (21 in detailed routing, 22 in the ECO stage).

Tools the project needs: the `signoff` command (the project's sign-off), Yosys, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the ASAP7 platform of the
installed flow (`$FLOW_HOME/platforms/asap7`), used by path.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macro/` holds our models of the SRAM macros and kit cells |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/` | lane and top benches, `tb/pending` |
| `eco/` | release 1.1's RTL and bench patches against the frozen `rtl/` and `tb/`, applied by `make eco1` to a copy |
| `tests/cases/` | vectors written by `model/make_vectors.py` |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the GDS's DEF copy and the floorplan check |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
