#!/bin/bash
# Probe: does the top's synthesis repeat, and after which step does it first differ?
# Runs flow/synth.tcl RUNS times at once (default 2) with YOSYS_MAX_THREADS=THREADS (default:
# unset, one thread a core), from a copy that writes the design's RTLIL after each step
# (hierarchy, synth, rename, dfflibmap, opt, setundef, abc, splitnets, opt_clean, hilomap, insbuf,
# check), and prints the MD5 of each step's RTLIL and of the netlist in each run. The written RTLIL
# changes the copy's numbering, so its netlist is not the flow's; the probe locates a step only.
# Nothing of the flow's build/ is read or written.
#   tests/synth_repeat_probe.sh OUT [RUNS] [THREADS]
set -euo pipefail
out=$1; runs=${2:-2}; threads=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
# The copy: a write_rtlil after each listed step, numbered in order.
# The abc command runs over two lines, so its RTLIL is written after the second.
awk '
    function dump(name) { n++; printf "write_rtlil $::env(BUILD_DIR)/step_%02d_%s.il\n", n, name }
    pending { print; dump("abc"); pending = 0; next }
    /^abc -D/ { print; pending = 1; next }
    /^(hierarchy -check|synth -top|yosys rename -wire|dfflibmap|opt$|setundef|splitnets|opt_clean -purge|hilomap|insbuf|check -assert)/ {
        print; dump($1 == "yosys" ? "rename" : $1); next }
    { print }' "$root/flow/synth.tcl" > "$out/synth_steps.tcl"
grep -c '^write_rtlil' "$out/synth_steps.tcl" | grep -qx 12 || { echo "probe: expected 12 steps in the copy" >&2; exit 1; }
for run in $(seq "$runs"); do
    dir=$out/run$run
    mkdir -p "$dir"
    (
        cd "$root"
        if [ -n "$threads" ]; then export YOSYS_MAX_THREADS=$threads; else unset YOSYS_MAX_THREADS; fi
        DESIGN=edasich_cdr DESIGN_JSON=design.json BUILD_DIR=$dir SDC=constraints/edasich_cdr.sdc \
            MACROS="fakeregfile_64x64 fakeram7_256x32" BLOCKS=cdr_lane BLACKBOXES=cdr_lane FLOW_DIR=flow \
            PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 ABC_PERIOD=888 OUTPUT=$dir/1_synth.v \
            yosys -q -l "$dir/1_synth.log" -c "$out/synth_steps.tcl"
    ) &
done
wait
for step in $(cd "$out/run1" && ls step_*.il) 1_synth.v; do
    line="$step"
    for run in $(seq "$runs"); do
        line="$line $(md5sum < "$out/run$run/$step" | cut -c1-12)"
    done
    echo "$line"
done
