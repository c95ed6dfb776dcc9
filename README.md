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
the final GDS with KLayout (`flow/gds_picture.py`); the top's picture is of run T13, the lane's of run L8 (L9 is the same layout).

## Targets and results

One build from clean checkouts into one cached `build/`, at the Makefile's thread counts, made both
levels (runs L9 and T13). Its inputs changed twice while it ran (the grid, then the clock ECO taken
out of the chain), and each time only the stages after the change ran again; the top's last stages
ran at commit 2614b52 (`runs/README.rst` lists the commits). **The lane
partition is signed off (SIGNOFF PASS, L9)**, and repeats run L8's figures exactly. **The top is
not (SIGNOFF FAIL, T13)**: two checks miss, `electrical` (three partition input pins over the
views' new 60 ps slew limit, worst 104.2 ps) and `slack` (functional setup -5.2 ps at SS on
`fec_ready` paths). Each stands in `tb/pending` with its cause. The static drop that T11 missed
now passes (1.55% VDD, 1.84% VSS), and so does the own `core_clk` skew check (99.3 ps at SS).

Sign-off figures are from `signoff run` (slow corner SS 0.63 V 100 C, fast FF, extracted
parasitics, 5% OCV); "own" marks the project's scripts in `checks/`, run by the same
`make signoff` on the same layouts. Records are in `runs/` (`runs/clock_trees.rst`,
`runs/static_drop.rst`, `runs/mutants.rst`, excerpts in `runs/excerpts.rst`). Figures that rest
on the typical-only SRAM views or on the partition's abstract are estimates.

| target | limit | lane partition (L9) | top (T13) | source |
|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +16.8 ps | **-5.2 ps** at SS (`fec_ready`, 38 endpoints) | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | met | +128.1 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +5.3 ps | +17.7 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 74 ps in the partition | 428 ps (slow), 265 ps (fast), over all 4,333 sinks | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 4 ps | 99.3 ps (slow), 70.7 ps (fast) | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 256 ps, 36 ps | 259 ps, 36 ps in each instance | own `clock_tree`, slow |
| clock-pin slew at TT | 60 ps or less | met | met | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 109 ps, 13 ps (slow); 56 ps, 7 ps (fast) | the same in each instance | own `gray_bus` |
| phase code from `laneN_clk` at its pin | 360 ps external | | +34.1 ps of slack or more in every partition (slow) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.40% | 1.55% VDD, 1.84% VSS, at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% | 58.6% | | own `figures` |
| top channels | 12 um or narrower | | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.6% | own `figures` |
| slew, capacitance, port buffers | no violation | met | **3 partition input pins over 60 ps** (104.2 ps worst) | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (planned, estimate) | about 27,000 and 12,000 | 26,809 | 16,381 of its own, 230,853 with the partitions | sign-off `size` |
| power at the workload | (reported) | 17.8 mW | 279.8 mW, each partition at the 17.8 mW of its own run (an estimate) | sign-off `power` |

## What is closed and what is open

Closed at this commit:
- The RTL is frozen: the last RTL change is commit 7ac663e (the lane's read data keeps its value
  across a lane reset). The specification, interface, integration notes and design review in
  `doc/`, the bit-exact model in `model/`, and benches that pass at both levels with 100% (lane)
  and 98% (top) of lines and branches covered and all mutant bars met.
- The lane partition: signed off at full size (L9, by `make signoff` from a clean checkout), with
  setup, hold, electrical, clocks, DRC, LVS, routing, drop, crossings, equivalence, gate
  simulation, bench, coverage and mutants passed. L9 repeats L8's figures exactly.
- The top, in T13: hold in both modes at every corner, shift-mode setup, clocks, static drop,
  LVS, routing, grid, placement, crossings, equivalence, gate simulation, bench, coverage, power
  and the SDC checks pass.
- The static drop (T11: 2.23% VDD, 2.66% VSS): traced layer by layer (`checks/ir_path.py`,
  `runs/static_drop.rst`). VSS lost a third of it on an M9 strap run, since no VSS M9 strap crossed
  the SRAMs, and both rails 2 to 3.5 mV on the SRAMs' own M4 pins. The M9 straps over the SRAM
  column are now 3.6 um wide, the SRAM M5 straps sit at the SRAM's middle, and the core grid reaches
  the rows beside the SRAMs; T13 reads 1.55% and 1.84%.
- The own `core_clk` skew (T11: 118.6 ps): the partitions' and SRAMs' clock pins are hung from the
  register tree at their targets after the tree stage (`flow/clock_sinks.tcl`); T13 reads 99.3 ps at
  SS and 70.7 ps at FF, with insertion 427.8 ps. The check now lists each partition's and SRAM's pin.
- The flat `scan_in` misses of T11 (-109.0 ps): the partitions' timing views state a 60 ps input
  edge as each data input's `max_transition` and are written for it (clock pins for a 20 ps edge),
  so the top's repair and sign-off hold the nets into the partitions to it, and each partition's
  chain ports sit on the east edge beside its row (`doc/integration.rst`). Those paths pass in T13.
- Scan at both levels by the project's own scripts (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`),
  33 chains at the top.
- The build follows the content of each stage's inputs (`build/sums`), so a cached build survives
  a fresh checkout and reruns only what changed.
- The deskew's realignment on disagreeing marker flags (case C1) is reached by a directed bench
  (`make marker_realign`, which CI runs with its failing case): `core_clk` stopped for 40 ns fills
  the elastic buffers, the lanes drop different numbers of words, and the next marker's read step
  disagrees.
- Four of the six mutants that the top's bench left alive are killed by `+test=reset_corners`; the
  other two are equivalent at the ports (`runs/mutants.rst`). That run came in after T13's commit
  and was checked by `signoff run --only lock,design,bench,coverage,mutants`.
- The own checks of the statement, each seen failing once on a bad input (`make reports_fail`,
  `scan_shift_fails`, `shift_hold_fails`, `four_state_fails`, `check_floorplan_fails`,
  `marker_realign_fails`).
- CI takes 22.6 minutes in a clean clone of commit ca0254c with its steps three at a time, at a
  reduced priority beside routing runs (load average about 20 on 15 cores), against 40.9 minutes
  for the same steps one at a time. The directed marker-flag bench (about 2.5 minutes, beside the
  others) came in after that measurement.

Open (each stands in `tb/pending` with its figure and cause):
- `edasich_cdr:electrical`: slew at three partition inputs over the views' 60 ps limit in T13
  (`u_lane2/scan_en` 104.2 ps at SS, `u_lane0/reg_host_reset` 64.6 ps, `u_lane7/test_mode`
  61.4 ps), left by the ECO stage's repair.
- `edasich_cdr:slack`: functional setup -5.2 ps at SS from `fec_ready` into rows 0 and 1 of the FEC
  output (38 endpoints). The threshold-swap stage, which closed T11's last 1.8 ps, runs only when
  slew is met, so it chose nothing in T13.
- `flat_timing` (own): -6.5 ps at SS on the same `fec_ready` paths.
- The clock ECO on the routed design (`flow/clock_eco.tcl`, `make clock_eco`) is out of the
  chain: its route, which keeps every other wire in place, did not converge in T13 (634 spacing
  violations left after three iterations).
- The flow's bound on `scan_en` is about 100 ps tighter than sign-off's shift budget, so the ECO
  stage repairs and routes the whole top again in every run (about an hour) and still misses it.

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state run and its failing case, the flow through placement of both levels (the top
against views of the placed partition), `signoff run --early` on each placed level and the
floorplan check with its failing case.

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. The
lane took 1 hour 25 minutes from synthesis to GDS on 15 cores in L9 (most of it in detailed
routing and its ECO), and the top 3 hours 20 minutes in T13, not counting the stopped clock ECO;
the sign-off runs took 19 minutes (lane) and 54 minutes (top).
`make reports_fail` and the other `*_fails` targets show each own check failing on a bad input.
`make handoff` collects GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration in
`build/handoff`, the top's own abstract and timing views among them; `doc/integration.rst` says
what they hold and where they fall short.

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
