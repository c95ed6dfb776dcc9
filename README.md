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
the final GDS with KLayout (`flow/gds_picture.py`).

## Targets and results

Both levels were taken through scan, clock trees, routing and GDS and through a full `signoff run`.
The design is **not signed off**: both levels end in SIGNOFF FAIL, with the misses listed below and in
`tb/pending`. Figures come from run L7 (lane) and run T8 (top) in `runs/`, built with the scripts of
commit be132a2 and the fill-cell fix of commit a33edda; T8's clock tree and routing used views of
L7 taken after its clock tree stage, and its final timing the final views. Sign-off figures are
from `signoff run` at the configurations of commit 53e7485 (slow corner SS 0.63 V 100 C, fast FF, extracted
parasitics, 5% OCV); "own" marks the project's scripts in `checks/`. The top's `structure` check
failed in that run on 27 AHB inputs that the slave never reads, as the interface states; they are
now listed under `[[allow]]`, and `signoff run --only structure` passes.

| target | limit | lane partition | top | source |
|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | | lane bench `+test=latency` |
| setup slack, every mode and corner | 0 or more | +12.4 ps | +10.4 ps | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +8.5 ps | **-32.0 ps** at FF, 101 endpoints (SRAM input hold) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 74 ps in the partition | 403 ps (slow), 256 ps (fast) | own `clock_tree`, slow |
| core_clk skew, partitions included | 100 ps or less | 3 ps | 86 ps (slow), 65 ps (fast), over 4,333 sinks | own `clock_tree`, slow |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 253 ps, 34 ps | 254 ps, 34 ps in each instance | own `clock_tree`, slow |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 109 ps, 15 ps (slow); 56 ps, 9 ps (fast) | 109 ps, 15 ps in each instance (slow) | own `gray_bus` |
| static IR drop | 0.8% lane, 2.2% top | 0.59% | **3.14% VDD, 4.60% VSS** at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% | 58.6% | | own `figures` |
| top channels | 12 um or narrower | | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 1.8% | own `figures` |
| slew, capacitance, port buffers | no violation | 18 pins 16 ps over at FF | **1,231 ports without a top buffer; 2 pins 25 ps over at SS** | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | **978 DRC markers** (M6 maximum width, V7 enclosure) at the SRAM grid's via stacks; routing and LVS clean | sign-off `drc`, `lvs`, `routing` |
| cells (planned, estimate) | about 27,000 and 12,000 | 26,809 | 16,381 of its own, 230,853 with the partitions | sign-off `size` |
| power at the workload | (reported) | 17.8 mW | 136.6 mW | sign-off `power` |

## What is closed and what is open

Closed at this commit:
- The RTL is frozen: the last RTL change is commit 7ac663e (the lane's read data keeps its value
  across a lane reset). The specification, interface and design review in `doc/`, the bit-exact
  model in `model/`, and benches that pass at both levels with 100% (lane) and 98% (top) of lines
  and branches covered and all mutant bars met (lane 30 of 30, top 26 of 30 and 18 of 20).
- Scan at both levels by the project's own scripts (`flow/scan_swap.tcl`, `flow/scan_stitch.tcl`),
  33 chains at the top, the longest 1,063 registers; the own scan shift simulation traces and
  shifts all of them through the 30,489 scan registers of the final layout, and every scan register
  has a shift-mode hold check (own `shift_hold`: 3,257 in the lane, 4,433 of the top's own).
- Clock trees with clock-gate balance, SRAM clock pins on the register tree and port-register
  balance (`flow/clock_procs.tcl`), routing to GDS at both levels, the partition abstract and its
  timing views, the power grid up to M9 with bump feed points, and the lane's sign-off apart from
  the misses below.
- The own checks of the statement: flat timing, clock insertion and skew per instance, Gray bus
  delay and spread, utilization, channels and SLVT share, the scan shift simulation, the
  shift-mode hold check and the four-state run, each seen failing once on a bad input
  (`make reports_fail`, `scan_shift_fails`, `shift_hold_fails`, `four_state_fails`,
  `check_floorplan_fails`).

Open (each stands in `tb/pending` with its figure and cause):
- `cdr_lane:electrical`: one net of the FFE reaches 336 ps of slew at FF against 320 ps. The ECO
  stage (`flow/eco.tcl`) repaired it on extracted parasitics, but its incremental detailed route ran
  away and was stopped, so the routed lane is the one before the ECO. This is the lane's only
  failing check: with the scan port budgets given since that run, `sdc` passes there too.
- `edasich_cdr:slack`: hold misses at TT and FF (-32 ps at FF), partition outputs into the deskew
  SRAMs' 50 ps input hold. They need the same ECO stage.
- `edasich_cdr:electrical`: the 1,231 ports wired straight to partition pins have no buffer of the
  top's; `flow/resize.tcl` must buffer them, which needs the top rerun from placement.
- `edasich_cdr:clocks`: clock-pin slew up to 250 ps at TT against 60 ps on 610 pins, left by the
  port-register balance, which moves registers between leaf nets and adds delay buffers without a
  clock net repair after it.
- `edasich_cdr:ir`: static drop of 3.14% (VDD) and 4.60% (VSS) against the top's 2.2%, at the
  deskew SRAMs; the SRAM column needs a denser grid or more bumps.
- `edasich_cdr:sdc`: `scan_en` is timed from a virtual tester clock, which sign-off counts from the
  mean `core_clk` arrival, so its budget reads differently at each corner.
- `edasich_cdr:drc`: 822 M6 maximum-width and 156 V7 enclosure markers where the SRAM grid's M5
  straps join the M8 straps through M6 and M7; the via stack needs its own cut pitch and size.
- `edasich_cdr:levels`: follows from the lane's electrical miss.
- Own flat timing of T8: setup -7.4 ps on a scan input under the functional-mode chain budget given
  after the build, and hold -15.8 ps at FF on `hclk` shift paths.
- Not measured or not reached: the phase-code budget counted from `laneN_clk` at its pin, and the
  deskew's marker-flag realignment (no bench reaches it at legal marker spacing).
- Both levels must be rebuilt by `make signoff` from a clean checkout with the committed scripts;
  L7 and T8 were built stage by stage (T8 with early partition views), and the functional-mode
  chain budget changed after them.
- CI takes about 40 minutes, over the 20 aimed at, mostly in the top's mutants and the two placements.

## Building and testing

The test command, which CI runs, is

    make -k ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state run and its failing case, the flow through placement of both levels (the top
against views of the placed partition), `signoff run --early` on each placed level and the
floorplan check with its failing case. It took about 40 minutes here, over the 20 aimed at,
mostly in the top's mutants.

`make -k signoff` builds both levels to GDS (about 1.5 hours for the lane and 1.5 for the top on
15 cores), runs `signoff run` at both levels and the own checks, and writes their results under
`build/signoff` and `build/reports`. `make handoff` collects GDS, LEF, Liberty, netlists, SPEF and
SDC for chip integration in `build/handoff`.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and `signoff.csv` |
