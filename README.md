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
the final GDS with KLayout (`flow/gds_picture.py`); the top's picture is of run T14, the lane's of run L8 (L9 and L10 are the same layout).

## Targets and results

Both levels were built by one `make -k -j3 signoff` into an empty `build/` of a fresh checkout,
with the flow of commit 7aa297b at the Makefile's thread counts (runs L10 and T14). The commits
after it change no input of a stage. **The lane partition is signed off** (SIGNOFF PASS in L10,
and PASS again with `signoff run --release`), repeating L8 and L9 exactly. **The top is not**
(SIGNOFF FAIL in T14). Two checks miss, both on slews:

- `clocks`: 23 register clock pins over the 60 ps clock-pin slew at TT (61.9 to 67.3 ps), 22 of
  them on `hclk` leaves in rows 4 and 5's bridges, the AHB slave and the top registers;
- `electrical`: one pin, `scan_en_branch_buffer/A`, at 373.4 ps against the top's 320 ps (SS).

The run's `slack` check also reads FAIL, but only because `tb/pending` still listed T13's
`fec_ready` miss when it ran: every setup and hold check of every mode and corner passes. Every other sign-off
check passes, and so does every own check on the same layout (flat timing, clock insertion and
skew per instance, Gray buses, utilization, channels, SLVT, four-state, scan shift, shift-mode hold
and floorplan). The two misses are in
`runs/clock_trees.rst`, and `tb/pending` gives each with its figure and
cause.

Sign-off figures are from `signoff run` (slow corner SS 0.63 V 100 C, fast FF, extracted
parasitics, 5% OCV); "own" marks the project's scripts in `checks/`, run on the same layouts.
Records are in `runs/` (`runs/clock_trees.rst`, `runs/static_drop.rst`, `runs/mutants.rst`,
excerpts in `runs/excerpts.rst`). Figures that rest on the typical-only SRAM views or on the
partition's abstract are estimates.

| target | limit | lane partition (L10) | top (T14) | source |
|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +16.8 ps | +9.2 ps at SS | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | +16.8 ps | +18.0 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +5.3 ps (FF) | +18.5 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 74 ps in the partition | 420.2 ps (slow), 266.2 ps (fast), over all 4,333 sinks | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 4 ps | 93.4 ps (slow), 68.1 ps (fast) | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 256 ps, 36 ps | 259 ps, 36 ps in each instance | own `clock_tree`, slow |
| clock-pin slew at TT | 60 ps or less | met | **23 register pins over, 67.3 ps worst** | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 109 ps, 13 ps (slow); 56 ps, 7 ps (fast) | 108.7 ps, 12.5 ps (slow) in each instance | own `gray_bus` |
| phase code from `laneN_clk` at its pin | 360 ps external | | +34.1 ps of slack or more in every partition (slow) | own `flat_timing` |
| flat setup and hold, partitions' netlists and SPEF in place | 0 or more | | setup +9.2 ps (SS), hold +21.5 ps (SS) and +4.9 ps (FF) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.40% | 1.54% VDD, 1.84% VSS, at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% | 58.6% | | own `figures` |
| top channels | 12 um or narrower | | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.6% | own `figures` |
| slew, capacitance, port buffers | no violation | met | **1 pin over 320 ps** (373.4 ps); every partition input within 60 ps | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (planned, estimate) | about 27,000 and 16,400 | 26,809 | 16,381 of its own, 230,853 with the partitions | sign-off `size` |
| power at the workload | (reported) | 17.8 mW | 280.1 mW, each partition at the 17.8 mW of its own run (an estimate) | sign-off `power` |

## What is closed and what is open

Closed at this commit:
- The RTL is frozen: the last RTL change is commit 7ac663e (the lane's read data keeps its value
  across a lane reset). The specification, interface, integration notes and design review in
  `doc/`, the bit-exact model in `model/`, and benches that pass at both levels with 100% (lane)
  and 98% (top) of lines and branches covered and all mutant bars met.
- The lane partition: signed off at full size from an empty build (L10), with setup, hold,
  electrical, clocks, DRC, LVS, routing, drop, crossings, equivalence, gate simulation, bench,
  coverage and mutants passed, and passed again by `signoff run --release`.
- The top, in T14: setup and hold in both modes at every corner (T13's `fec_ready` miss of
  -5.2 ps is now +9.2 ps of slack at worst, after setup repair to a 10 ps margin), every partition
  input within the views' 60 ps (a buffer beside each shared partition input pin), static drop,
  LVS, routing, grid, placement, crossings, equivalence, gate simulation, bench, coverage, power
  and the SDC checks.
- The own checks on T14: flat timing (setup +9.2 ps, hold +4.9 ps at FF), `core_clk` insertion and
  skew (420.2 ps and 93.4 ps at SS, 266.2 ps and 68.1 ps at FF, partitions and SRAMs included),
  Gray buses, utilization, channels, SLVT, the floorplan check, the scan shift of all 33 chains
  (30,489 scan cells with the partitions'), a shift-mode hold check at all 4,433 of the top's and
  3,257 of the lane's scan inputs, and the four-state run at both levels.
- The static drop, the `core_clk` skew and the flat `scan_in` misses of T11, and the marker-flag
  realignment (case C1, `make marker_realign`), as recorded for T13 in `runs/`.
- The histogram clear against an in-flight increment (design review R12): the directed bench
  `make histogram_clear` meets a clear between an increment's read and write 55 times and an AHB
  read there 136 times, and `make histogram_clear_fails` shows it failing with the fix removed.
- Hand-off: `make handoff` writes stand-alone SDC for each level, mode and corner, with each
  clock's mean register arrival written into the budgets, and checks each against the original on
  the same layout (`checks/handoff_sdc.tcl`, failing case `make handoff_sdc_fails`). On T14 and
  L10 all twelve files matched their originals' slack on every path group and port within
  0.0005 ps.
- The build follows the content of each stage's inputs (`build/sums`), so a cached build survives
  a fresh checkout and reruns only what changed.
- The own checks of the statement, each seen failing once on a bad input (`make reports_fail`,
  `scan_shift_fails`, `shift_hold_fails`, `four_state_fails`, `check_floorplan_fails`,
  `marker_realign_fails`, `histogram_clear_fails`, `handoff_sdc_fails`).

Open (each stands in `tb/pending` with its figure and cause):
- `edasich_cdr:clocks`: 23 register clock pins at 61.9 to 67.3 ps at TT against 60 ps in T14, 22
  of them on `hclk` leaves of rows 4 and 5, the AHB slave and the top registers, one on `core_clk`
  in row 5's histogram. The 22 `hclk` pins are every sink of one leaf that the tree stage's leaf
  split drives from a `BUFx4` across rows 4 and 5 and the top registers. The flow checks no
  clock-pin slew at TT.
- `edasich_cdr:electrical`: `scan_en_branch_buffer/A` at 373.4 ps (SS) against 320 ps in T14. The
  ECO stage's repair put a `BUFx2` on the 160 um net into it, holding it under 288 ps on estimated
  parasitics, and the routed net read 396.9 ps; a `BUFx4` there clears it on the same extraction.
- Both can be fixed by resizing two drivers on the routed design and routing their nets only, or
  by building again from the tree stage with a larger leaf-split buffer and a larger slew margin in
  the ECO stage's repair. The flow has no stage for the first yet: the clock ECO, which works that
  way, did not converge on T13, and a trial of that route on T14 is recorded in
  `runs/clock_trees.rst`.
- The release: `signoff run --release` passed for the lane and was not run for the top, which is
  not signed off, so no commit is called release 1.0.
- CI took 59.9 minutes in a clean clone beside this run's routing, over the 20-minute aim (see Building and testing).

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state run, the directed marker-flag and histogram-clear benches, each with its failing
case, the flow through placement of both levels (the top against views of the placed partition),
`signoff run --early` on each placed level and the floorplan check with its failing case. In a
clean clone of commit fea460c it took 59.9 minutes at the lowest priority beside this run's
routing (load average about 26 on 15 cores); the same steps took 22.6 minutes at commit ca0254c
beside a lighter load.

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. From an
empty `build/` on 15 cores (runs L10 and T14) the lane took 68 minutes from synthesis to GDS and
the top 2 hours 30 minutes after it (61 minutes of detailed routing and about an hour in the ECO stage's repair and
route); the sign-off runs took about 15 minutes (lane) and an hour (top), and the own checks run
after them.
`make reports_fail` and the other `*_fails` targets show each own check failing on a bad input.
`make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration in
`build/handoff`, the top's own abstract and timing views among them, with stand-alone SDC for each
mode and corner (`flow/handoff_sdc.tcl`, checked by `checks/handoff_sdc.tcl`) and a SPEF named for
each corner; `doc/integration.rst` says what they hold and where they fall short.

Tools the project needs: the `signoff` command (the project's sign-off), Yosys, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the ASAP7 platform of the
installed flow (`$FLOW_HOME/platforms/asap7`), used by path.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macro/` holds our models of the SRAM macros and kit cells |
| `model/` | Python reference model, its tests and the vector generator |
| `tb/` | lane and top benches, `tb/pending` |
| `tests/cases/` | vectors written by `model/make_vectors.py` |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the GDS's DEF copy and the floorplan check |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
