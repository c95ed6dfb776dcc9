# edasich-cdr

edasich-cdr is the eight-lane 26.5625 GBd PAM4 receive equalizer and clock-recovery block of a
400G-FR8 module DSP, in ASAP7 at a 1.125 GHz core clock. Each lane partition (`cdr_lane`, hardened
once and placed eight times) equalizes its 24 samples a lane cycle, slices them into PAM4 symbols,
steers its front end's sampling phase through a second-order loop, locks onto the alignment marker and
hands the words to the core clock. The top (`edasich_cdr`) deskews the eight lanes into one 384-bit
valid/ready word per core cycle for the FEC decoder, keeps an eye histogram of each lane in SRAM and
has an AHB-Lite slave for configuration and histogram reads.

![Routed top of run T19: eight partitions on the west edge, each row's SRAMs and logic east of it, M4 to M7 drawn, the 20 spare islands outlined in black](doc/images/edasich_cdr_routed.png)

`make pictures` draws `doc/images/edasich_cdr_routed.png` and `doc/images/cdr_lane_routed.png` from
the final GDS with KLayout (`flow/gds_picture.py`), with each spare island outlined from the
level's spare list. Both pictures are of release 2.1's layouts, runs T19 and L15.

## Releases

| release | commit | layouts | content | state |
|---|---|---|---|---|
| 1.0 | b43f8ed | L11, T15 | the block as first signed off | signed off; no layout of it exists now and a rebuild gives another top (`runs/r1_1.rst`) |
| 1.1 | 111889e | L11, E3 | release 1.0's routed top with the AHB error decode as a functional ECO | signed off; no layout of it exists now, as for 1.0 |
| 2.0 | f26bf9e | L14, T18 | the AHB error decode in the RTL, spare-cell islands at both levels, both levels implemented again; first built at e76bf31 as L13 and T17, rebuilt from an empty `build/` at f26bf9e with a canonical netlist order (`runs/r2_0_rebuild.rst`) | signed off: SIGNOFF PASS from one `make -k -j2 signoff` and `signoff run --release` at both levels, every own check passed, for L13 and T17 and again for L14 and T18 |
| 2.1 | 9b5a0c0 | L15, T19 | the reset handshakes of every crossing mended in the RTL (interface document, section "Changes from release 2.0"), both levels implemented again from an empty `build/` (`runs/r2_1.rst`) | signed off: SIGNOFF PASS from one `make -k -j2 signoff` and `signoff run --release` at both levels, every own check passed |

Each release builds from its own commit; release 2.1's later commits change documents, run
records and the manifest that `make manifest_compare` reads, and `make` at them rebuilds nothing.
Releases 1.0 and 1.1 no longer match what such a build gives: run R1.1 rebuilt the
lane exactly, but the top from release 1.0's inputs came out different and stopped in its resize
stage, and the cached build that held T15 and E3 is gone. The AHB change of release 1.1 answers a
transfer to an address that maps to nothing, and a write to a read-only top register, with the
two-cycle ERROR (interface document, section "Changes from release 1.0"). Releases 2.0 and 2.1 keep
release 1.0's outlines, pins and pin order, partitions and power grid.

Release 2.1 changes the RTL of both levels. Each side of a crossing between clocks now clears its
request toggle, acknowledge or pointer at the edge that raises its flush flag, where release 2.0
cleared it one edge later, so that after a short reset, or with a clock stopping during one, a
partner could take the old toggle or pointer for a new one: a lane write landed after a lane
reset, a realignment was counted after a core reset, an access after `hresetn` got OKAY with stale
data, and a core reset could deliver old words again. The bridge no longer takes the moment of its
reset handshake for an unanswered histogram request, and `LANE_STATUS` and the histogram clear bit
read 0 after `hresetn` where release 2.0 could read 1. The rule for a host at the partition edge
changes with it (interface document, section "Register handshake at the partition edge"). The
change against release 2.0's `rtl/` is `eco/reset_handshake_rtl.patch`, and `make
reset_handshake_fails` and `make lane_reset_handshake_fails` show the new runs failing on release
2.0's RTL.

Release 2.0 was first built at commit e76bf31 as runs L13 and T17, in one cached `build/`; that build
is gone with the machine that held it, and `runs/manifest_r2_0.txt` records the MD5 of each of its
stage files. Commit f26bf9e rebuilt release 2.0 from an empty `build/` as L14 and T18 (run R2.0,
`runs/r2_0_rebuild.rst`), with synthesis writing a canonical netlist order and the ECO and
threshold-swap stages reading the SDC after the extracted parasitics. No build of L14 and T18 is
kept now; `runs/manifest_r2_0_rebuild.txt` records their stage files.

## Targets and results

**Release 2.1 is signed off.** `make -k -j2 signoff` in a clean clone of commit 9b5a0c0, with
`build/` linked to an empty folder, gave SIGNOFF PASS for the lane partition (run L15, 27 passed)
and for the top (run T19, 29 passed), every own check passed, `signoff run --release` passed at
both levels (lane 28, top 30), and `make handoff` wrote release 2.1's views (`runs/r2_1.rst`).
Release 2.0's rebuild, L14 and T18, is in the table beside them for comparison; it was signed off
the same way at commit f26bf9e (`runs/r2_0_rebuild.rst`).

Each level carries spare-cell islands for metal-only fixes (specification, section "Spare cells"):
492 cells in 20 islands at the top, sized so that release 1.1's fix fits in the islands at the AHB
slave and the top registers, and 99 cells in three islands in each lane. The islands are placed and
fixed by query before global placement (`flow/spares.tcl`) and listed in the hand-off.

The figures below come from sign-off (`signoff run`, every mode and corner, extracted parasitics,
5% OCV) and from the project's own checks in `checks/`, run on the same layouts, at commit 9b5a0c0
for L15 and T19 (`runs/signoff.csv`) and at commit f26bf9e for L14 and T18. Figures that rest on the
typical-only SRAM views or on the partition's abstract are estimates.

| target | limit | lane, L14 (2.0) | lane, L15 (2.1) | top, T18 (2.0) | top, T19 (2.1) | source |
|---|---|---|---|---|---|---|
| throughput, sustained | 425 Gb/s or more | | | 425.08 Gb/s | 425.08 Gb/s | top bench `+test=workload` |
| loop latency, ADC port to phase code | 9 lane cycles or fewer | 7 | 7 | | | lane bench `+test=latency` |
| setup slack, functional mode, every corner | 0 or more | +16.1 ps | +28.9 ps | +7.3 ps at SS | +10.6 ps at SS | sign-off `slack` |
| setup slack, shift mode, every corner | 0 or more | +16.1 ps | +28.9 ps | +82.1 ps at SS | +173.4 ps at SS | sign-off `slack` |
| hold slack, every mode and corner | 0 or more | +6.3 ps (FF) | +6.3 ps (FF) | +5.0 ps (FF) | +10.1 ps (FF) | sign-off `slack` |
| core_clk insertion, top pin to every register | 590 ps or less | 73.0 ps in the partition | 73.7 ps in the partition | 412.3 ps (slow), 255.1 ps (fast) | 435.6 ps (slow), 261.2 ps (fast) | own `clock_tree` |
| core_clk skew, partitions and SRAMs included | 100 ps or less | 2.8 ps | 3.7 ps | 77.7 ps (slow), 56.1 ps (fast) | 76.2 ps (slow), 48.4 ps (fast) | own `clock_tree` |
| lane_clk insertion and skew, each partition | 350 ps, 80 ps | 255.6 ps, 33.0 ps (slow); 148.3 ps, 19.0 ps (fast) | 253.1 ps, 31.9 ps (slow); 146.2 ps, 17.8 ps (fast) | 258.6 ps, 33.1 ps (slow); 151.3 ps, 19.0 ps (fast), worst instance | 256.0 ps, 32.0 ps (slow); 149.2 ps, 17.8 ps (fast), worst instance | own `clock_tree` |
| clock-pin slew at TT | 60 ps or less | 32.4 ps | 29.6 ps | 53.3 ps | 51.9 ps | sign-off `clocks` |
| Gray pointer bus delay and spread | 700 ps, 120 ps | 109.1 ps, 13.8 ps (slow); 56.3 ps, 7.4 ps (fast) | 138.0 ps, 45.7 ps (slow); 70.1 ps, 22.5 ps (fast) | as L14, in each instance | as L15, in each instance | own `gray_bus` |
| flat setup and hold, partitions' netlists and SPEF in place | 0 or more | | | setup +7.3 ps (SS), hold +18.6 ps (SS) and +5.9 ps (FF) | setup +10.6 ps (SS), hold +19.4 ps (SS) and +6.3 ps (FF) | own `flat_timing` |
| static IR drop | 0.8% lane, 2.2% top | 0.48% VDD, 0.25% VSS | 0.45% VDD, 0.23% VSS | 1.55% VDD, 1.84% VSS, at the deskew SRAMs | 1.55% VDD, 1.84% VSS, at the deskew SRAMs | sign-off `ir` |
| partition utilization | 58% (the floorplan check's 58 +- 2) | 58.7% | 58.7% | | | own `figures` |
| top channels | 12 um or narrower | | | 2.97 um | 2.97 um | own `figures` |
| SLVT share of cells | 32% or less | 0.1% | 0.1% | 0.7% | 0.5% | own `figures` |
| slew, capacitance, port buffers | no violation | met | met | met (worst slew 22.1 ps into a partition's `scan_in[1]` against 60) | met (worst slew 22.4 ps into a partition's `scan_en` against 60) | sign-off `electrical` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| cells (statement's estimate) | about 27,000 a lane and 12,000 at the top; the lane is built with `FFE_TAPS` = 2 (planned 3, accepted 2 to 4), and the top's own cells are 37% over its estimate, within its ceiling of 24,000 | 26,809 and 99 spares | 26,732 and 99 spares | 16,413 of its own and 492 spares, 230,885 with the partitions | 16,405 of its own and 492 spares, 230,261 with the partitions | sign-off `size`, stage summaries |
| cell area | | 4,348.2 um2 with taps | 4,346.2 um2 with taps | 4,023.5 um2, 65,848.8 um2 of macros | 4,036.1 um2, 65,848.8 um2 of macros | sign-off `placement` |
| power at the workload | (reported) | 17.8 mW | 17.8 mW | 280.0 mW, each partition at its own run's 17.8 mW (an estimate) | 280.3 mW, each partition at its own run's 17.8 mW (an estimate) | sign-off `power` |

## What is closed and what is open

Closed at this commit (release 2.1: runs L15 and T19):
- The reset handshakes: every side of every crossing clears its toggle or pointer at the edge that
  raises its flush flag, with no access at that edge, and the bridge no longer takes a state of its
  reset handshake for an unanswered histogram request or a standing `lane_active` for a running
  clock. The specification's crossing rules and the interface's partition-edge rule say so. The
  directed top bench `tb/edasich_cdr_reset_tb.sv` (`make reset_handshake`) and the lane bench's run
  `reset_handshake` sweep short lane, core and `hresetn` resets and clocks stopping during them; on
  release 2.0's RTL they fail in 105 of 246 swept tries at the top and 53 of 193 in the lane, on
  release 2.1's in none (`runs/r2_1.rst`).
- Release 2.1 implemented from an empty `build/`: SIGNOFF PASS for L15 and T19 with every own check
  passing, `signoff run --release` at both levels, and `make handoff`'s views in
  `build/handoff/release_2.1`, every stand-alone SDC within 0.0005 ps of the original on the same
  layout.
- The interface and the specification state the timeout as `BRIDGE_TIMEOUT` + 3 wait states, the
  two wait states before every ERROR at once, and the reset outcomes that they had left open or
  given wrongly (`DESKEW_STATUS` after a core reset, the clear bit after `hresetn`, an access that
  times out before it is sent, and others).
- The top's netlist does not change from run to run: synthesis runs one thread and writes a
  canonical order (`make synth_repeat`, in CI, with `make synth_repeat_fails` on the old script).
  Every stage records the tools that ran it, and each tool's fingerprint is an input of the stages
  that run it.
- The AHB error decode is in `rtl/` and the top bench; `make bus_error_fails` shows the bus-error run
  failing on release 1.0's slave, made by reversing `eco/ahb_error_rtl.patch`.
- Spare cells at both levels, with their sizing, mix, places and connections in the specification,
  and a review of the plan before the layout ran (design review, S1 to S12). Every stage summary
  counts the spares (99 and 492 from the spare stage to the final database), and the floorplan check
  fails a spare flop whose clock pin is on a clock tree (`make check_floorplan_fails`).
- The resize stage enlarges the driver at the clock pin of a late `core_clk` gate (on T19 four
  drivers), and the top's clock tree stage moves any `core_clk` register further than 60 um from its
  leaf driver to the nearest leaf.
- Mutants: the lane's sign-off catches 30 of 30 (19 of 20 in control logic), the top's 28 of 30 (19
  of 20). The top's survivors are listed in `runs/r2_1.rst` with the reason no run at the top's ports
  can tell them apart within the documents' rules; they are not covered by a new test.
- CI: `.ci/run` passed in clean clones with an empty HOME, of commit 9b5a0c0 in 14.8 minutes (889 s)
  with the top's ECO stage running beside it, and of commit c351ca3 in 11.3 minutes (678 s) on
  otherwise idle cores.

Open:
- The clock tree, clock sink, global route and resize stages still read the SDC before their
  parasitics, so `at_mean_arrival` picks each port's reference register on arrivals without wires
  there. The ECO and threshold-swap stages, which repair on the routed design, read them in
  sign-off's order, and the final stage, sign-off, the own checks and the hand-off SDC do too
  (`runs/r2_0.rst`, `runs/r2_0_rebuild.rst`, `tests/port_reference_probe.tcl`). Release 2.1 was
  implemented with the flow as it stood, so this is still open.
- SRAM clock pins: every pin of T19 is within its macro's 227 ps at every corner, but
  `u_deskew_sram1`'s read clock reads 71.3 ps at TT (79.6 ps at SS, 67.2 ps at FF), over the 60 ps
  that the check prints beside the limit, as release 2.0's worst pin was. Sign-off does not judge
  macro clock pins.
- No fix has used a spare yet, so the islands' routability, the hook-up of a spare flop to a clock
  leaf and a replay of release 1.1's cone onto the spares are untested.
- Releases 1.0 and 1.1 can't be rebuilt exactly, and no layout or view of either exists
  (`runs/r1_1.rst`). Release 2.0's L13 and T17 can't be rebuilt either; L14 and T18 build from
  commit f26bf9e, but no build of them is kept.
- The reset benches see some phases only: the top bench's two runs lie about one core period apart
  in `hclk` phase, and only one of its tries catches a clear write dropped after `hresetn`
  (`runs/r2_1.rst`).

## Building and testing

The test command, which CI runs, is

    make -k -j 3 --output-sync=target ci LANE_VIEWS=3_place

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the bus-error bench on the RTL and on release 1.0's slave (`make bus_error bus_error_fails`), the
four-state run, the directed marker-flag, histogram-clear and reset-handshake benches and the lane
bench's reset-handshake run, each with its failing case (`make reset_handshake_fails` and `make
lane_reset_handshake_fails` on release 2.0's RTL, made by reversing `eco/reset_handshake_rtl.patch`),
the synthesis repeat of both levels (`make synth_repeat`: one thread, every core, and one thread with
a longer environment and no address randomization must give one netlist),
the flow through placement of both levels (the top against views of the placed partition), `signoff
run --early` on each placed level and the floorplan check with its failing cases. `mk/ci.mk` runs six
steps at once in a make of its own: the top's mutants and the flow to placement each in a slot from
the start, the shorter steps at a lower priority. A clean clone of commit 4323177, with an empty
HOME on the machine's 15 otherwise idle cores, passed `.ci/run` in 9.7 minutes (583 s); with the
synthesis repeat, a clean clone of commit f4d7ef5 passed in 14.7 minutes (884 s) with a sign-off
run beside it, and one of commit fcc1635 in 15.1 minutes (908 s) on the otherwise idle cores of a
machine of an older processor family (AMD EPYC family 23). With the reset-handshake benches, a clean
clone of commit 9b5a0c0 passed in 14.8 minutes (889 s) beside the top's ECO stage, and one of commit
c351ca3 in 11.3 minutes (678 s) on otherwise idle cores of a processor of family 25.

`make signoff` builds both levels to GDS, runs `signoff run` at both levels with `--record`
(figures into `runs/signoff.csv`), then the own checks, and writes their results under
`build/signoff` and `build/reports`. Each stage follows the content of its inputs (scripts,
settings, constraints, netlist, views and the pinned thread counts), not their dates: a checksum
of each input under `build/sums` is rewritten only when the input changes. A cached `build/`
therefore survives a fresh checkout, and only the stages whose inputs changed run again. The tools
are inputs too: each tool's fingerprint (`flow/fingerprint.py`) is rewritten under `build/sums` only
when it changes, and each stage records what ran it in its `_tools.txt` (`flow/stage_record.sh`).
For run R2.1 (L15 and T19) from an empty `build/`, on 15 cores of an AMD EPYC of family 25, the
lane took 24 minutes from synthesis to its views, 16 of them in detailed routing, and the top 88
minutes from its floorplan to GDS, 25 of them in detailed routing, 26 in the ECO stage and 26 in the
resize stage, which routes the whole top again. The sign-off runs took 7 minutes (lane) and 32
minutes (top), and the own checks 24 minutes after them. Run R2.0 took 59 and 134 minutes for the
same stages on a processor of family 23 (`runs/r2_0_rebuild.rst`). `make manifest` writes the MD5 of every stage
file of both levels, date records stripped, into `build/manifest.txt` (`flow/manifest.py`), and
`make manifest_compare` compares it with release 2.1's `runs/manifest_r2_1.txt` stage by stage
(`make manifest_compare_fails` shows it failing on one changed checksum).
`make reports_fail` and the other `*_fails` targets show each own check failing on a bad input;
`make eco_resize_check_fails` shows the resize stage's check failing on the ECO stage's output,
ahead of the resize.
`make handoff` collects release 2.1's GDS, LEF, Liberty, netlists, SPEF, SDC and spare lists for chip
integration in `build/handoff/release_2.1`, the partition's in `cdr_lane/` and the top's in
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
| `eco/` | release 1.1's AHB change as a patch against release 1.0's `rtl/`, which `make bus_error_fails` reverses, and release 2.1's reset-handshake change against release 2.0's, which the `*reset_handshake_fails` targets reverse |
| `tests/` | vectors written by `model/make_vectors.py` (`tests/cases/`), the floorplan check's spare-clock fault, the port-reference, synthesis-repeat and placement-shift probes |
| `constraints/` | SDC by level and mode, in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the GDS's DEF copy, the floorplan check, the tool fingerprints, stage records and the build manifest |
| `checks/`, `mk/` | the project's own checks and their make targets |
| `signoff/`, `designs/`, `design.json` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
