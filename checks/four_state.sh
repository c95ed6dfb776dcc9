#!/usr/bin/env bash
# Four-state Icarus run of both levels: control outputs must be known after reset
#
# usage: checks/four_state.sh [--rtl DIR] [--out DIR]
# DIR replaces rtl/ in the file lists of design.json and designs/cdr_lane.json, and the cell and
# SRAM models come from DIR/macro. Run from the project's root.

set -u

rtl=rtl
out=build/function/four_state

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four_state: FAIL: $*" >&2
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in design.json designs/cdr_lane.json checks/four_state_lane_tb.sv checks/four_state_top_tb.sv; do
  [ -f "$file" ] || fail "$file missing (run from the project's root)"
done
models=("$rtl"/macro/*.v)
[ -f "${models[0]}" ] || fail "no cell or SRAM models in $rtl/macro"

mkdir -p "$out" || fail "cannot make $out"

rtl_files() {
  python3 - "$1" "$rtl" <<'EOF' || return 1
import json, sys
files = json.load(open(sys.argv[1]))["files"]
for name in files:
    if not name.startswith("rtl/"):
        sys.exit("file outside rtl/: " + name)
    print(sys.argv[2] + "/" + name[4:])
EOF
}

# One level: compile, run, and take the verdict from the bench's last status line
run_level() {
  local level="$1" design="$2" bench="$3" top="$4"
  local files
  files=$(rtl_files "$design") || fail "$level: cannot read the file list of $design"
  for file in $files; do
    [ -f "$file" ] || fail "$level: $file missing"
  done

  echo "== $level: $(echo $files | wc -w) RTL files from $rtl, models ${models[*]}"
  iverilog -g2012 -o "$out/$level.vvp" -s "$top" "${models[@]}" $files "$bench" \
    > "$out/$level.compile.log" 2>&1
  if [ $? -ne 0 ]; then
    cat "$out/$level.compile.log"
    fail "$level: iverilog could not compile the level"
  fi

  timeout 600 vvp -n "$out/$level.vvp" > "$out/$level.log" 2>&1
  local status=$?
  grep -v '\$finish called' "$out/$level.log"
  [ $status -eq 0 ] || fail "$level: vvp ended with status $status (log $out/$level.log)"

  local verdict
  verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$out/$level.log" | tail -n 1)
  case "$verdict" in
    "FOUR_STATE PASS $level") return 0 ;;
    "FOUR_STATE FAIL"*) return 1 ;;
    *) fail "$level: the bench gave no verdict (log $out/$level.log)" ;;
  esac
}

failed=""
run_level cdr_lane designs/cdr_lane.json checks/four_state_lane_tb.sv four_state_lane_tb || failed="$failed cdr_lane"
run_level edasich_cdr design.json checks/four_state_top_tb.sv four_state_top_tb || failed="$failed edasich_cdr"

if [ -n "$failed" ]; then
  echo "four_state: FAIL: unknown or wrong control outputs after reset in:$failed"
  exit 1
fi
echo "four_state: PASS: every checked control output of both levels is known after reset"
