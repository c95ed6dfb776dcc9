#!/usr/bin/env python3
"""Start, end and duration of each stage of a make run, from its --debug=why log and the stages' files."""

import argparse
import datetime
import os
import re
import sys

# Lines as the run's log has them: each of make's lines behind the time it was printed.
UPDATE = re.compile(r"^(\d\d:\d\d:\d\d) \S+:\d+: update target '([^']+)' due to: (.*)$")
STAGE = re.compile(r"^build/(cdr_lane|edasich_cdr)/(\d_\w+\.(?:odb|v|gds|stamp)|\w+\.(?:lib|lef))$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--root", required=True, help="the checkout that the run built in")
    parser.add_argument("--date", required=True, help="the run's first day, YYYY-MM-DD (UTC)")
    arguments = parser.parse_args()

    day = datetime.datetime.strptime(arguments.date, "%Y-%m-%d").replace(tzinfo=datetime.timezone.utc)
    starts, reasons, failures = {}, {}, []
    last = None
    with open(arguments.log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            match = UPDATE.match(line.rstrip("\n"))
            if not match:
                continue
            clock, target, reason = match.groups()
            moment = datetime.datetime.combine(day.date(), datetime.time.fromisoformat(clock),
                                               tzinfo=datetime.timezone.utc)
            # The log gives the time of day only, so a run past midnight moves to the next day.
            while last and moment < last:
                moment += datetime.timedelta(days=1)
            last = moment
            if not STAGE.match(target):
                continue
            if target in starts:
                failures.append(f"{target}: made twice, at {starts[target]:%H:%M:%S} and {moment:%H:%M:%S}")
                continue
            starts[target] = moment
            reasons[target] = reason

    rows = []
    for target, start in starts.items():
        path = os.path.join(arguments.root, target)
        if not os.path.isfile(path):
            failures.append(f"{target}: made but missing")
            continue
        end = datetime.datetime.fromtimestamp(os.path.getmtime(path), tz=datetime.timezone.utc)
        rows.append((start, end, target, reasons[target]))

    if not rows:
        failures.append(f"{arguments.log}: no stage found")
    print(f"{'stage':<40} {'start':>8} {'end':>8} {'minutes':>8}  reason")
    for start, end, target, reason in sorted(rows):
        minutes = (end - start).total_seconds() / 60
        print(f"{target:<40} {start:%H:%M:%S} {end:%H:%M:%S} {minutes:8.1f}  {reason}")
    for message in failures:
        print(f"FAIL  {message}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
