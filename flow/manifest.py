#!/usr/bin/env python3
"""Manifest of a build: the MD5 of every stage's files of both levels, in stage order.

  manifest.py write BUILD [--label TEXT]   print the manifest of BUILD (a build/ folder)
  manifest.py compare OLD NEW              compare two manifests stage by stage; exit 1 if they differ

Hashed, from synthesis to the final stage: each stage's database and the netlists, each ECO
stage's extraction, the final extraction (each corner's, as the hand-off gives it), the final DEF,
the GDS, the partition's and the top's views, the spare lists and the hand-off SDC. Date records are
stripped before hashing: in a GDS the modification and access dates of BGNLIB and BGNSTR are set
to zero, and in a SPEF the *DATE line is dropped; the note column says which. Every other file is
hashed as it is. A file that the stage list names but the build lacks is listed as missing; a
database that the list does not name is listed at the end of its level. Timestamps, logs and
reports are not hashed.
"""

import argparse
import hashlib
import os
import re
import struct
import sys

LEVELS = ("cdr_lane", "edasich_cdr")

# Stage order as the Makefile chains the stages; the lane has no clock-sink or resize stage and
# runs its threshold swaps as 5_4, the top as 5_5.
STAGES = [
    ("synthesis", ["1_synth.v"]),
    ("floorplan", ["2_1_floorplan.odb"]),
    ("tapcell", ["2_2_tapcell.odb"]),
    ("pdn", ["2_3_pdn.odb"]),
    ("scan", ["2_4_scan.odb"]),
    ("spares", ["2_5_spares.odb"]),
    ("global_place", ["3_1_global_place.odb"]),
    ("scan_stitch", ["3_2_scan_stitch.odb"]),
    ("resize", ["3_3_resize.odb"]),
    ("detail_place", ["3_place.odb"]),
    ("cts", ["4_cts.odb"]),
    ("clock_sinks", ["4_1_clock_sinks.odb"]),
    ("global_route", ["5_1_global_route.odb"]),
    ("detail_route", ["5_2_route.odb"]),
    ("eco", ["eco.spef", "5_3_eco.odb"]),
    ("eco_resize", ["eco_resize_slew.rpt", "eco_resize.spef", "eco_resize_edits.txt",
                    "eco_resize_after.spef", "eco_resize_check.spef", "5_4_eco_resize.odb"]),
    ("eco_swap", ["eco_swap.spef", "eco_swaps.txt", "5_4_eco_swap.odb", "5_5_eco_swap.odb"]),
    ("final", ["6_final.odb", "6_final.v", "6_final.def", "6_final_slow.spef"]),
    ("gds", ["6_final.gds"]),
    ("views", ["{level}.lef", "{level}_slow.lib", "{level}_typical.lib", "{level}_fast.lib",
               "spares.csv"]),
    ("handoff", [f"handoff/{corner}.spef" for corner in ("slow", "typical", "fast")]
     + [f"handoff/{mode}_{corner}.sdc" for mode in ("func", "shift")
        for corner in ("slow", "typical", "fast")]),
]
OPTIONAL = {"4_1_clock_sinks.odb", "5_4_eco_resize.odb", "5_4_eco_swap.odb", "5_5_eco_swap.odb",
            "eco_resize_slew.rpt", "eco_resize.spef", "eco_resize_edits.txt", "eco_resize_after.spef",
            "eco_resize_check.spef", "eco_swaps.txt"}

GDS_DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_md5(path):
    """MD5 of a GDS with the 12 date words of each BGNLIB and BGNSTR record set to zero."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position, stripped = 0, 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in GDS_DATED:
            if length != 28:
                raise ValueError(f"{path}: {GDS_DATED[kind]} of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            stripped += 1
        if kind == 0x04:  # ENDLIB
            position += length
            break
        position += length
    if stripped == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return hashlib.md5(bytes(data)).hexdigest(), f"GDS dates zeroed in {stripped} records"


def spef_md5(path):
    digest, dropped = hashlib.md5(), 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        raise ValueError(f"{path}: {dropped} *DATE lines, one expected")
    return digest.hexdigest(), "*DATE line dropped"


def plain_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest(), ""


def file_md5(path):
    if path.endswith(".gds"):
        return gds_md5(path)
    if path.endswith(".spef"):
        return spef_md5(path)
    return plain_md5(path)


def write(build, label):
    rows = []
    for level in LEVELS:
        folder = os.path.join(build, level)
        if not os.path.isdir(folder):
            raise SystemExit(f"manifest.py: {folder}: no such build")
        named = set()
        for stage, names in STAGES:
            for name in names:
                name = name.format(level=level)
                named.add(name)
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    if name not in OPTIONAL:
                        rows.append((level, stage, name, "missing", "-", "not in this build"))
                    continue
                digest, note = file_md5(path)
                rows.append((level, stage, name, digest, str(os.path.getsize(path)), note))
        for name in sorted(os.listdir(folder)):
            if name.endswith(".odb") and name not in named:
                digest, note = file_md5(os.path.join(folder, name))
                rows.append((level, "other", name, digest, str(os.path.getsize(os.path.join(folder, name))),
                             "database of no listed stage"))
    print("# Generated by flow/manifest.py (python3 flow/manifest.py write BUILD); do not edit")
    if label:
        print(f"# {label}")
    print("# level stage file md5 bytes note")
    for row in rows:
        print("\t".join(row))


def read(path):
    rows = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"manifest.py: {path}:{number}: unparsed line")
            level, stage, name, digest, size, note = fields
            rows[(level, name)] = (stage, digest, size, note)
    if not rows:
        raise SystemExit(f"manifest.py: {path}: no rows")
    return rows


def compare(old_path, new_path):
    old, new = read(old_path), read(new_path)
    differ = False
    for level in LEVELS:
        first = None
        print(f"{level}:")
        names = [key[1] for key in old if key[0] == level]
        names += [key[1] for key in new if key[0] == level and key not in old]
        for name in names:
            a, b = old.get((level, name)), new.get((level, name))
            stage = (a or b)[0]
            if a is None or b is None:
                verdict = "only in " + (new_path if a is None else old_path)
            elif a[1] == "missing" or b[1] == "missing":
                verdict = "missing in " + (old_path if a[1] == "missing" else new_path)
            elif a[1] == b[1]:
                verdict = "same"
            else:
                verdict = f"differs ({a[2]} and {b[2]} bytes)"
            if verdict != "same":
                differ = True
                if first is None:
                    first = (stage, name)
            print(f"  {stage:<14} {name:<28} {verdict}")
        print(f"  first difference: {first[0]} ({first[1]})" if first else "  first difference: none")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("build")
    writing.add_argument("--label", default="")
    comparing = commands.add_parser("compare")
    comparing.add_argument("old")
    comparing.add_argument("new")
    arguments = parser.parse_args()
    if arguments.command == "write":
        try:
            write(arguments.build, arguments.label)
        except ValueError as error:
            raise SystemExit(f"manifest.py: {error}")
        return 0
    return compare(arguments.old, arguments.new)


if __name__ == "__main__":
    sys.exit(main())
