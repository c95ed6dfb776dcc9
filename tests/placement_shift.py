#!/usr/bin/env python3
"""Compare two instance lists of tests/placement_shift_probe.tcl: how far the instances that both
layouts name alike moved, by kind (registers, macros and partitions, spares, other named cells).

Private cells (Yosys's _NNNNN_ numbers, repair and tree buffers) carry numbers that follow their
creation, so two layouts from differently ordered netlists share those names by chance only; they
are counted but not matched.
"""

import re
import statistics
import sys


def read(path):
    places = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: unparsed line")
            name, master, x, y, _ = fields
            places[name] = (master, float(x), float(y))
    if not places:
        raise SystemExit(f"{path}: no instances")
    return places


def kind(name, master):
    if master.startswith(("fake", "cdr_lane")):
        return "macros and partitions"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"^_\d+_$", name) or re.match(r"^(clkbuf|clkload|rebuffer|hold|split|input|output|place|wire|max_cap|max_length|delay|TAP|PHY|FILLER|ANTENNA|clone)", name):
        return "private or flow-made"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "registers and clock gates"
    return "other named cells"


def main():
    old, new = read(sys.argv[1]), read(sys.argv[2])
    groups = {}
    for name in set(old) | set(new):
        master = (old.get(name) or new.get(name))[0]
        group = groups.setdefault(kind(name, master), {"both": [], "old only": 0, "new only": 0, "resized": 0})
        if name in old and name in new:
            a, b = old[name], new[name]
            group["both"].append(abs(a[1] - b[1]) + abs(a[2] - b[2]))
            if a[0] != b[0]:
                group["resized"] += 1
        elif name in old:
            group["old only"] += 1
        else:
            group["new only"] += 1
    print(f"instances: {len(old)} and {len(new)}")
    print(f"{'kind':<28} {'in both':>8} {'same place':>10} {'median um':>10} {'p90 um':>8} {'max um':>8} "
          f"{'other size':>10} {'old only':>8} {'new only':>8}")
    for name, group in sorted(groups.items()):
        moves = sorted(group["both"])
        if moves:
            same = sum(1 for move in moves if move < 0.001)
            p90 = moves[int(0.9 * (len(moves) - 1))]
            print(f"{name:<28} {len(moves):>8} {same:>10} {statistics.median(moves):>10.2f} {p90:>8.2f} "
                  f"{moves[-1]:>8.2f} {group['resized']:>10} {group['old only']:>8} {group['new only']:>8}")
        else:
            print(f"{name:<28} {0:>8} {'-':>10} {'-':>10} {'-':>8} {'-':>8} {'-':>10} {group['old only']:>8} "
                  f"{group['new only']:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
