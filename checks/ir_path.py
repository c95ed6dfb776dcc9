#!/usr/bin/env python3
"""Static drop from the feeding bump to one instance's supply pin, segment by segment, from the
ir/, layout/ and macros/ files of a sign-off run folder."""

import argparse
import glob
import heapq
import math
import os
import re
import sys

import numpy


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file: {path}")
    return open(path, encoding="utf-8")


# Solver setup
def read_setup(path):
    with open_text(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        fail(f"{path}: no volts, ohms or sources line")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(values) % 2:
        fail(f"{path}: odd ohms list")
    resistance = {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       sources.group(1))
    if not boxes:
        fail(f"{path}: no feed points")
    feeds = [(layer, *map(int, box)) for layer, *box in boxes]
    return float(volts.group(1)), resistance, feeds


# Solver output
def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: not a number: {text!r}")


def read_voltages(path, instance):
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    found = None
    rows = 0
    with open_text(path) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}: header is not '{header}'")
        for line_number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{line_number}: line not terminated (file cut short?)")
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path}:{line_number}: {len(fields)} fields, not 6")
            x, y, volts = (number(value, path, line_number) for value in fields[3:])
            rows += 1
            if fields[0].replace("\\", "") == instance:
                found = (fields[1], x, y, volts)
    if rows == 0:
        fail(f"{path}: no rows")
    if found is None:
        fail(f"{path}: instance {instance} not found")
    return found


def read_currents(path, scale):
    header = ("Node0 Layer,Node0 X location,Node0 Y location,"
              "Node1 Layer,Node1 X location,Node1 Y location,Current")
    edges = []
    with open_text(path) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}: header is not '{header}'")
        for line_number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{line_number}: line not terminated (file cut short?)")
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                fail(f"{path}:{line_number}: {len(fields)} fields, not 7")
            values = [number(fields[i], path, line_number) for i in (1, 2, 4, 5, 6)]
            if values[4] < 0:
                fail(f"{path}:{line_number}: negative current")
            edges.append((fields[0], round(values[0] * scale), round(values[1] * scale),
                          fields[3], round(values[2] * scale), round(values[3] * scale),
                          values[4]))
    if not edges:
        fail(f"{path}: no rows")
    return edges


# Layout
def read_def(path, net):
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        vias[name.group(1)] = parse_via(entry, path)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = (
            match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no SPECIALNETS")
    body = re.search(r"^\s*- " + re.escape(net) + r" .*?;\s*$", section.group(1), re.M | re.S)
    if not body:
        fail(f"{path}: net {net} not in SPECIALNETS")
    use = re.search(r"\+ USE (POWER|GROUND)", body.group(0))
    if not use:
        fail(f"{path}: {net} is neither POWER nor GROUND")
    wires, placed_vias = [], []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", body.group(0))[1:]:
        wire = re.match(r"\s*(\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) "
                        r"\( (-?\d+|\*) (-?\d+|\*) \)", piece)
        via = re.match(r"\s*(\w+) \d+(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) ([A-Za-z]\w*)", piece)
        if wire:
            layer, width = wire.group(1), int(wire.group(2))
            x0, y0 = int(wire.group(3)), int(wire.group(4))
            x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
            y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
            half = width // 2
            if y0 == y1:
                wires.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                wires.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif via:
            if via.group(4) not in vias:
                fail(f"{path}: via {via.group(4)} not defined")
            placed_vias.append((via.group(4), int(via.group(2)), int(via.group(3))))
        else:
            fail(f"{path}: unparsed wire of {net}: {piece.strip()[:80]}")
    return int(units.group(1)), use.group(1), vias, components, wires, placed_vias


def parse_via(entry, path):
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
    if rowcol:
        layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", entry).groups()
        size = list(map(int, re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups()))
        space = list(map(int, re.search(r"\+ CUTSPACING (-?\d+) (-?\d+)", entry).groups()))
        rows, columns = map(int, rowcol.groups())
        pitch_x, pitch_y = size[0] + space[0], size[1] + space[1]
        cuts = [((j - (columns - 1) / 2) * pitch_x, (i - (rows - 1) / 2) * pitch_y)
                for i in range(rows) for j in range(columns)]
        return layers[1], cuts
    rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    cut_layers = {rect[0] for rect in rects if rect[0].startswith("V")}
    if len(cut_layers) != 1:
        fail(f"{path}: via without one cut layer: {entry.strip()[:80]}")
    cuts = [((int(r[1]) + int(r[3])) / 2, (int(r[2]) + int(r[4])) / 2)
            for r in rects if r[0].startswith("V")]
    return cut_layers.pop(), cuts


def read_macro_pins(folder, net, dbu):
    pins = {}
    for path in sorted(glob.glob(os.path.join(folder, "macros", "*", "signoff_view.lef"))):
        with open_text(path) as handle:
            text = handle.read()
        # Sign-off names each view's macro signoff_view; the folder gives the master.
        master = os.path.basename(os.path.dirname(path))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            pin = re.search(r"^\s*PIN " + re.escape(net) + r"\s*$(.*?)^\s*END " + re.escape(net),
                            body, re.M | re.S)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not pin or not size:
                continue
            rects, layer = [], None
            for line in pin.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    rects.append((layer, *(round(float(v) * dbu) for v in words[1:5])))
            width, height = (round(float(v) * dbu) for v in size.groups())
            pins[master] = (width, height, rects)
    return pins


def place(rect, x, y, width, height, orientation):
    layer, x0, y0, x1, y1 = rect
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orientation not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orientation} not handled")
    return layer, x + x0, y + y0, x + x1, y + y1


# Resistance of each segment
def layer_widths(edges, rects, scale):
    by_layer = {}
    for layer, x0, y0, x1, y1 in rects:
        by_layer.setdefault(layer, []).append((x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    arrays = {layer: numpy.array(boxes, dtype=float) for layer, boxes in by_layer.items()}
    groups = {}
    for index, edge in enumerate(edges):
        if edge[0] != edge[3]:
            continue
        horizontal = edge[2] == edge[5]
        fixed = edge[2] if horizontal else edge[1]
        groups.setdefault((edge[0], horizontal, fixed), []).append(index)
    widths = {}
    for (layer, horizontal, fixed), indices in groups.items():
        boxes = arrays.get(layer)
        if boxes is None:
            continue
        low, high = (1, 3) if horizontal else (0, 2)
        along_low, along_high = (0, 2) if horizontal else (1, 3)
        covering = boxes[(boxes[:, low] <= fixed) & (boxes[:, high] >= fixed)]
        for index in indices:
            edge = edges[index]
            start, end = sorted((edge[1], edge[4]) if horizontal else (edge[2], edge[5]))
            inside = covering[(covering[:, along_low] <= start) & (covering[:, along_high] >= end)]
            if len(inside):
                widths[index] = inside[:, high].max() - inside[:, low].min()
    return widths


def via_cuts(edges, placed_vias, vias, scale, dbu):
    by_cut = {}
    for index, edge in enumerate(edges):
        if edge[0] != edge[3]:
            by_cut.setdefault(cut_layer_between(edge[0], edge[3]), []).append(index)
    points = {cut: numpy.array([((edges[i][1] + edges[i][4]) / 2, (edges[i][2] + edges[i][5]) / 2)
                                for i in indices]) for cut, indices in by_cut.items()}
    buckets = {}
    bucket = 2 * dbu * scale
    for cut, array in points.items():
        table = {}
        for position, (x, y) in enumerate(array):
            table.setdefault((int(x // bucket), int(y // bucket)), []).append(position)
        buckets[cut] = table
    cuts = {}
    for name, x, y in placed_vias:
        cut, offsets = vias[name]
        if cut not in points:
            continue
        centres = numpy.array([(x + dx, y + dy) for dx, dy in offsets]) * scale
        low, high = centres.min(axis=0), centres.max(axis=0)
        candidates = []
        for bx in range(int(low[0] // bucket) - 1, int(high[0] // bucket) + 2):
            for by in range(int(low[1] // bucket) - 1, int(high[1] // bucket) + 2):
                candidates.extend(buckets[cut].get((bx, by), []))
        if not candidates:
            continue
        candidates = numpy.array(candidates)
        nearby = points[cut][candidates]
        # Long via rows go in pieces, each against the nodes near it only.
        for first in range(0, len(centres), 256):
            piece = centres[first:first + 256]
            low, high = piece.min(axis=0) - bucket, piece.max(axis=0) + bucket
            near = numpy.all((nearby >= low) & (nearby <= high), axis=1)
            if not near.any():
                near[:] = True
            distance = ((piece[:, None, :] - nearby[near][None, :, :]) ** 2).sum(axis=2)
            for position in candidates[near][distance.argmin(axis=1)]:
                index = by_cut[cut][position]
                cuts[index] = cuts.get(index, 0) + 1
    return cuts


def cut_layer_between(lower, upper):
    if lower[0] != "M" or upper[0] != "M":
        fail(f"via between {lower} and {upper}")
    low, high = sorted((int(lower[1:]), int(upper[1:])))
    if high != low + 1:
        fail(f"via between {lower} and {upper} skips a layer")
    return f"V{low}"


# Path
# The CSV gives each segment's current without its direction. Current only flows downhill
# from the bumps, so a node's drop is the least sum of |I| R over the paths that reach it, and
# that path is one the current takes.
def shortest_drops(edges, resistances, sources):
    neighbours = {}
    for index, edge in enumerate(edges):
        if index not in resistances:
            continue
        a, b = edge[0:3], edge[3:6]
        drop = edge[6] * resistances[index]
        neighbours.setdefault(a, []).append((b, drop, index))
        neighbours.setdefault(b, []).append((a, drop, index))
    distance = {node: 0.0 for node in sources}
    previous = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        drop, node = heapq.heappop(queue)
        if drop > distance[node]:
            continue
        for other, step, index in neighbours.get(node, ()):
            total = drop + step
            if total < distance.get(other, math.inf):
                distance[other] = total
                previous[other] = (node, index)
                heapq.heappush(queue, (total, other))
    return distance, previous


def segment_name(edge):
    if edge[0] == edge[3]:
        return edge[0]
    return cut_layer_between(edge[0], edge[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/edasich_cdr")
    parser.add_argument("net")
    parser.add_argument("instance")
    parser.add_argument("--shapes", action="store_true",
                        help="also list each pin shape with its current and grid drop")
    parser.add_argument("--tolerance", type=float, default=0.4,
                        help="largest share of the pin's drop left to the pin's own connection")
    arguments = parser.parse_args()
    ir = os.path.join(arguments.run, "ir")
    net = arguments.net
    scale = 10000

    supply, resistance, feeds = read_setup(os.path.join(ir, f"{net}.tcl"))
    terminal, pin_x, pin_y, pin_volts = read_voltages(
        os.path.join(ir, f"{net}.voltage.csv"), arguments.instance)
    edges = read_currents(os.path.join(ir, f"{net}.current.csv"), scale)
    dbu, use, vias, components, wires, placed_vias = read_def(
        os.path.join(arguments.run, "layout", "final.def"), net)
    macro_pins = read_macro_pins(arguments.run, net, dbu)
    to_node = scale // dbu if scale % dbu == 0 else fail(f"DEF units {dbu} not handled")

    # Pin shapes of every placed macro join the strap shapes.
    rects = list(wires)
    instance_rects = []
    for name, (master, x, y, orientation) in components.items():
        if master not in macro_pins:
            continue
        width, height, pin_rects = macro_pins[master]
        placed = [place(rect, x, y, width, height, orientation) for rect in pin_rects]
        rects.extend(placed)
        if name == arguments.instance:
            instance_rects = placed

    widths = layer_widths(edges, rects, to_node)
    cuts = via_cuts(edges, placed_vias, vias, to_node, dbu)
    resistances = {}
    for index, edge in enumerate(edges):
        if edge[0] == edge[3]:
            if index in widths:
                length = abs(edge[4] - edge[1]) + abs(edge[5] - edge[2])
                resistances[index] = resistance[edge[0]] * length / widths[index]
        elif index in cuts:
            resistances[index] = resistance[segment_name(edge)] / cuts[index]
    if not resistances:
        fail("no segment matched the layout")

    # Feed points: every top-layer node inside a bump's boxes
    sources = set()
    top_nodes = {}
    for edge in edges:
        for node in (edge[0:3], edge[3:6]):
            top_nodes.setdefault(node[0], set()).add(node)
    for layer, x0, y0, x1, y1 in feeds:
        for node in top_nodes.get(layer, ()):
            if x0 * to_node <= node[1] <= x1 * to_node and y0 * to_node <= node[2] <= y1 * to_node:
                sources.add(node)
    if not sources:
        fail("no node of the grid lies on a feed point")

    distance, previous = shortest_drops(edges, resistances, sources)

    # The solver joins the pin to the centre of each of its shapes.
    # The node at a shape's middle can be merged into a neighbour, so the nearest is taken.
    if instance_rects:
        low_x = min(rect[1] for rect in instance_rects) * to_node
        high_x = max(rect[3] for rect in instance_rects) * to_node
        low_y = min(rect[2] for rect in instance_rects) * to_node
        high_y = max(rect[4] for rect in instance_rects) * to_node
        inside = [node for node in distance
                  if low_x <= node[1] <= high_x and low_y <= node[2] <= high_y]
        ends = []
        for layer, x0, y0, x1, y1 in instance_rects:
            x0, y0, x1, y1 = (value * to_node for value in (x0, y0, x1, y1))
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            on_shape = [node for node in inside
                        if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            if on_shape:
                ends.append(min(on_shape, key=lambda node: (node[1] - middle[0]) ** 2
                                + (node[2] - middle[1]) ** 2))
    else:
        point = (round(pin_x * scale), round(pin_y * scale))
        ends = [min((node for node in distance),
                    key=lambda node: (node[1] - point[0]) ** 2 + (node[2] - point[1]) ** 2)]
    if not ends:
        fail(f"no grid node reached at the pin shapes of {arguments.instance}")
    end = min(ends, key=lambda node: distance[node])
    spread = max(distance[node] for node in ends) - distance[end]

    level = supply if use == "POWER" else 0.0
    reported = abs(level - pin_volts)
    path_drop = distance[end]
    if reported <= 0:
        fail(f"{arguments.instance}: no drop reported")
    gap = (path_drop - reported) / reported
    if gap > 0.01 or -gap > arguments.tolerance:
        fail(f"path sum {path_drop * 1e3:.3f} mV against the pin's {reported * 1e3:.3f} mV "
             f"({gap:+.1%}): the resistances read from the layout do not match the solver's")

    # Walk back to the bump and group runs on one layer or one via level
    steps = []
    node = end
    while node in previous:
        before, index = previous[node]
        steps.append((before, node, index))
        node = before
    steps.reverse()

    def where(node):
        return f"({node[1] / scale:.3f}, {node[2] / scale:.3f})"

    rows = [["bump source", "", "", 0.0, f"{node[0]} {where(node)}"]]
    for before, after, index in steps:
        edge = edges[index]
        name = segment_name(edge)
        drop = edge[6] * resistances[index]
        if rows[-1][0] == name:
            rows[-1][1] += 1
            rows[-1][2] = max(rows[-1][2], edge[6])
            rows[-1][3] += drop
            rows[-1][4] = rows[-1][4].split(" to ")[0] + " to " + where(after)
        else:
            rows.append([name, 1, edge[6], drop, f"{where(before)} to {where(after)}"])
    rows.append(["pin", "", "", reported - path_drop,
                 f"{terminal} of {arguments.instance}, joined at {end[0]} {where(end)}"])

    # Report
    print(f"net {net} ({use.lower()}), supply {supply} V, instance {arguments.instance}")
    print(f"pin voltage {pin_volts:.6f} V against {level} V: drop {reported * 1e3:.3f} mV "
          f"({reported / supply * 100:.3f} % of {supply} V)")
    print(f"grid path {path_drop * 1e3:.3f} mV, {gap:+.2%} of the pin's drop; "
          f"the pin's {len(ends)} shapes lie within {spread * 1e3:.3f} mV on it")
    print(f"segments with a resistance: {len(resistances)} of {len(edges)}")
    print()
    print(f"{'segment':<12} {'edges':>5} {'max mA':>8} {'mV':>8} {'%':>6}  where")
    for name, count, current, drop, place_text in rows:
        current_text = f"{current * 1e3:8.3f}" if current != "" else " " * 8
        print(f"{name:<12} {str(count):>5} {current_text} {drop * 1e3:8.3f} "
              f"{drop / reported * 100:6.1f}  {place_text}")
    print(f"{'total':<12} {'':>5} {'':>8} {reported * 1e3:8.3f} {100.0:6.1f}")

    if arguments.shapes:
        into = {node: 0.0 for node in ends}
        for edge in edges:
            for node in (edge[0:3], edge[3:6]):
                if node in into:
                    into[node] += edge[6]
        print()
        print(f"{'shape centre':<24} {'mA in':>8} {'grid mV':>8} {'left mV':>8} {'ohm':>7}")
        for node in sorted(ends, key=lambda node: (node[2], node[1])):
            left = reported - distance[node]
            print(f"{node[0]} {where(node):<21} {into[node] * 1e3:8.3f} {distance[node] * 1e3:8.3f} "
                  f"{left * 1e3:8.3f} {left / into[node] if into[node] else math.nan:7.2f}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"ir_path: error: {error}", file=sys.stderr)
        sys.exit(1)
