#!/bin/bash
# stage_record.sh TARGET TOOL[+TOOL...] -- COMMAND [ARGUMENT...]
# Runs a stage's command, then records beside the stage's file what ran it: each tool's
# fingerprint as make wrote it under build/sums (an input of the stage) and the machine's
# processor and C library (recorded, no input), in TARGET's name with _tools.txt. A stage summary
# that the command wrote gets the same lines. A failed command leaves no record.
set -euo pipefail
target=$1
tools=$2
[ "$3" = "--" ] || { echo "stage_record.sh: usage: TARGET TOOLS -- COMMAND" >&2; exit 2; }
shift 3
"$@"
sums=${SUMS:-build/sums}
base=${target%.*}
record=${base}_tools.txt
{
    echo "stage $target"
    echo "threads openroad ${THREADS:-unset} yosys ${YOSYS_MAX_THREADS:-unset}"
    for tool in ${tools//+/ }; do
        cat "$sums/tool_$tool.fp"
    done
    python3 "$(dirname "$0")/fingerprint.py" machine
} > "$record.new"
mv "$record.new" "$record"
summary=${base}_summary.txt
if [ -f "$summary" ] && ! grep -q '^stage ' "$summary"; then
    cat "$record" >> "$summary"
fi
