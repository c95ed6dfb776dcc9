"""Copy of the final DEF for the GDS writer.

OpenROAD's database gives each segment of a routed path its own rectangle, with the default
extension at both ends, while the GDS writer draws a path as one polygon with the extensions of
its first and last points only. The two differ where a path ends in a short collinear stub with
an extension of 0 (the detailed router's patches): the database's rectangle of the segment
before the stub reaches past the stub's end, and the GDS stops at it, so the GDS lacks a few nm
of metal that the database holds. The stub lies inside that rectangle, so dropping it makes the
GDS writer draw exactly the database's metal. Only a stub that ends its path, runs along the
path's last segment and is no longer than the smallest half width of a routing layer (9 nm)
is dropped.

Usage: python3 def_for_gds.py IN.def OUT.def
"""

import re
import sys

HALF_WIDTH = 9
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
STUB = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)"
PATTERN = re.compile(POINT + r"(\s+)" + STUB + r"(?=\s*(?:;|\+|NEW\b))")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{source}: no NETS section")
    dropped = 0

    def replace(match):
        nonlocal dropped
        x2, y2, space, x3, y3 = match.groups()
        # The point before the stub must itself end a segment along the same axis.
        if x3 != "*" and y3 == "*" and x2 != "*" and y2 == "*":
            length = abs(int(x3) - int(x2))
        elif x3 == "*" and y3 != "*" and x2 == "*" and y2 != "*":
            length = abs(int(y3) - int(y2))
        else:
            return match.group(0)
        if length > HALF_WIDTH:
            return match.group(0)
        dropped += 1
        return f"( {x2} {y2} )"

    nets = PATTERN.sub(replace, text[start:end])
    with open(target, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    print(f"{source}: {dropped} path-end stubs inside the segment before them dropped for the GDS")


if __name__ == "__main__":
    main()
