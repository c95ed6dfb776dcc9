# Held wires of flow/eco_route.tcl: scratch copy, splice and check
import re
import sys
from collections import defaultdict

import odb

# Opcodes of the wire's raw stream
OPCODE_MASK = 0x1F
VIA_OPCODE = 7
RECT_OPCODE = 14


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def net_names(path):
    with open(path) as file:
        names = [line.strip() for line in file]
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        sys.exit(f"no net named in {path}")
    return names


def listed_nets(block, names):
    nets = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"{name}: no such net")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            sys.exit(f"{name}: a special or supply net")
        nets.append(net)
    return nets


def patches(wire):
    """The router's patches (RECT): absolute boxes and their layers.

    dbWirePathItr leaves them out and the decoder's getRect has no Python form, so the
    offsets come from the raw stream, in the order the decoder meets them.
    """
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + k) for k in range(4)])
    if not offsets:
        return []
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = bottom if layer == top else top
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets[len(boxes)]
            boxes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
        opcode = decoder.next()
    if len(boxes) != len(offsets):
        sys.exit(f"{wire.getNet().getName()}: {len(offsets)} patches in the stream, {len(boxes)} decoded")
    return boxes


def wire_shapes(wire):
    """Segments, vias and patches of a wire: ('box', layer, x1, y1, x2, y2) or ('via', via, x, y)."""
    shapes = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in patches(wire):
        shapes.append(("box", layer, x1, y1, x2, y2))
    return shapes


def hold(input_path, nets_path, scratch_path):
    db, block = read(input_path)
    listed = listed_nets(block, net_names(nets_path))
    for net in listed:
        if net.getWire() is not None:
            sys.exit(f"{net.getName()}: listed for routing but has wires")
        net.clearGuides()
    listed = set(listed)
    held = boxes = vias = unrouted = 0
    for net in block.getNets():
        if net.isSpecial() or net in listed:
            continue
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted += 1
                print(f"held without wires: {net.getName()}")
        else:
            swire = odb.dbSWire_create(net, "ROUTED")
            for shape in wire_shapes(wire):
                if shape[0] == "via":
                    _, via, x, y = shape
                    odb.dbSBox_create(swire, via, x, y, "STRIPE")
                    vias += 1
                    continue
                _, layer, x1, y1, x2, y2 = shape
                # The router reads a special box as a path down its middle and stops on a box
                # odd in both directions (DRT-0102): such a patch goes in as two overlapping
                # boxes one unit narrower.
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    odb.dbSBox_create(swire, layer, x1, y1, x2 - 1, y2, "STRIPE")
                    odb.dbSBox_create(swire, layer, x1 + 1, y1, x2, y2, "STRIPE")
                    boxes += 2
                else:
                    odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "STRIPE")
                    boxes += 1
            odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
        held += 1
    # The router keeps the access points stored with the database, and on writing stops at a
    # held cell pin whose point it no longer computes (DRT-0300); it computes them all afresh.
    indices = defaultdict(set)
    for inst in block.getInsts():
        if inst.getPinAccessIdx() >= 0:
            indices[inst.getMaster()].add(inst.getPinAccessIdx())
        inst.setPinAccessIdx(-1)
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for master, master_indices in indices.items():
        for index in master_indices:
            master.clearPinAccess(index)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for point in bpin.getAccessPoints():
                odb.dbAccessPoint_destroy(point)
    print(f"held nets: {held} ({boxes} boxes, {vias} vias), of which without wires and two or more pins: {unrouted}")
    print(f"nets to route: {len(listed)}")
    odb.write_db(db, scratch_path)


def raw_stream(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def splice(input_path, routed_path, nets_path, output_path):
    db, block = read(input_path)
    routed_db, routed_block = read(routed_path)
    names = net_names(nets_path)
    nets = listed_nets(block, names)
    for net in nets:
        source = routed_block.findNet(net.getName()).getWire()
        if source is None:
            sys.exit(f"{net.getName()}: not routed")
        if net.getWire() is not None:
            sys.exit(f"{net.getName()}: has wires in the input")
        for index in range(source.length()):
            if source.getOpcode(index) & OPCODE_MASK == VIA_OPCODE:
                via = odb.dbVia_getVia(routed_block, source.getData(index))
                if block.findVia(via.getName()) is None:
                    odb.dbVia_copy(block, via)
        wire = odb.dbWire_create(net)
        wire.append(source)
        net.setWireType(source.getNet().getWireType())
        # Layers, technology vias and cell pins carry the same ids in both databases, which
        # stem from the same file; a block via may not, so it is compared by name.
        copied, original = raw_stream(wire), raw_stream(source)
        same = len(copied) == len(original)
        for (opcode, data), (source_opcode, source_data) in zip(copied, original):
            if opcode != source_opcode:
                same = False
            elif opcode & OPCODE_MASK == VIA_OPCODE:
                via = odb.dbVia_getVia(block, data)
                same &= via is not None and via.getName() == odb.dbVia_getVia(routed_block, source_data).getName()
            elif data != source_data:
                same = False
        if not same:
            sys.exit(f"{net.getName()}: the copied wire differs from the routed one")
    print(f"wires copied: {len(nets)}")
    odb.write_db(db, output_path)


def pin_shapes(net):
    """Shapes of a net's cell and port pins, one list of (layer, x1, y1, x2, y2) a pin."""
    pins = {}
    for iterm in net.getITerms():
        pins[f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"] = [
            (layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for layer, rect in iterm.getGeometries()]
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = boxes
    return pins


def connection(net):
    """The pins that a net's wires leave apart from its first pin, and its wire pieces that touch
    no pin joined to the first."""
    pieces = []
    for shape in wire_shapes(net.getWire()):
        if shape[0] == "via":
            _, via, x, y = shape
            pieces.append([(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                            x + box.xMax(), y + box.yMax()) for box in via.getBoxes()])
        else:
            _, layer, x1, y1, x2, y2 = shape
            pieces.append([(layer.getName(), x1, y1, x2, y2)])
    pins = pin_shapes(net)
    groups = pieces + list(pins.values())
    parent = list(range(len(groups)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = defaultdict(list)
    for group, boxes in enumerate(groups):
        for layer, x1, y1, x2, y2 in boxes:
            by_layer[layer].append((group, x1, y1, x2, y2))
    for boxes in by_layer.values():
        for i, (group_a, ax1, ay1, ax2, ay2) in enumerate(boxes):
            for group_b, bx1, by1, bx2, by2 in boxes[i + 1:]:
                if ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                    parent[root(group_a)] = root(group_b)
    names = list(pins)
    first = root(len(pieces))
    apart = [name for index, name in enumerate(names) if root(len(pieces) + index) != first]
    loose = sum(1 for index in range(len(pieces)) if root(index) != first)
    return apart, loose


def differences(block, other, listed):
    """What differs between two blocks outside the listed nets' wires."""
    found = []
    insts = {inst.getName(): inst for inst in other.getInsts()}
    if len(insts) != len(block.getInsts()):
        found.append(f"instances: {len(block.getInsts())} against {len(insts)}")
    for inst in block.getInsts():
        twin = insts.get(inst.getName())
        if twin is None:
            found.append(f"instance {inst.getName()} missing")
        elif (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()) != \
                (twin.getMaster().getName(), twin.getLocation(), twin.getOrient(), twin.getPlacementStatus()):
            found.append(f"instance {inst.getName()} differs")
    if len(block.getNets()) != len(other.getNets()):
        found.append(f"nets: {len(block.getNets())} against {len(other.getNets())}")
    for net in block.getNets():
        twin = other.findNet(net.getName())
        if twin is None:
            found.append(f"net {net.getName()} missing")
            continue
        terms = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        twin_terms = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in twin.getITerms())
        rule, twin_rule = net.getNonDefaultRule(), twin.getNonDefaultRule()
        if (terms, net.isSpecial(), net.getSigType(), rule and rule.getName()) != \
                (twin_terms, twin.isSpecial(), twin.getSigType(), twin_rule and twin_rule.getName()):
            found.append(f"net {net.getName()}: pins, type or rule differ")
        if sorted(bterm.getName() for bterm in net.getBTerms()) != sorted(bterm.getName() for bterm in twin.getBTerms()):
            found.append(f"net {net.getName()}: ports differ")
        special = [(swire.getWireType(), [special_box(box) for box in swire.getWires()]) for swire in net.getSWires()]
        if special != [(swire.getWireType(), [special_box(box) for box in swire.getWires()]) for swire in twin.getSWires()]:
            found.append(f"net {net.getName()}: special wires differ")
        if net.getName() in listed:
            continue
        wire, twin_wire = net.getWire(), twin.getWire()
        if (wire is None) != (twin_wire is None):
            found.append(f"net {net.getName()}: wire {'lost' if twin_wire is None else 'added'}")
        elif wire is not None and (raw_stream(wire) != raw_stream(twin_wire) or net.getWireType() != twin.getWireType()):
            found.append(f"net {net.getName()}: wires differ")
    for kind, items, twin_items in (
            ("ports", block.getBTerms(), other.getBTerms()),
            ("rows", block.getRows(), other.getRows()),
            ("blockages", block.getBlockages(), other.getBlockages()),
            ("obstructions", block.getObstructions(), other.getObstructions()),
            ("regions", block.getRegions(), other.getRegions()),
            ("non-default rules", block.getNonDefaultRules(), other.getNonDefaultRules())):
        if [describe(item) for item in items] != [describe(item) for item in twin_items]:
            found.append(f"{kind} differ")
    vias = {via.getName() for via in other.getVias()}
    for via in block.getVias():
        if via.getName() not in vias:
            found.append(f"via {via.getName()} missing")
    return found


def special_box(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return (via.getName(), *box.getViaXY())
    return (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())


def describe(item):
    """A comparable summary of a port, row, blockage, obstruction, region or rule."""
    if isinstance(item, odb.dbBTerm):
        return (item.getName(), item.getSigType(), item.getIoType(),
                [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in item.getBPins() for box in bpin.getBoxes()])
    if isinstance(item, odb.dbRow):
        return (item.getName(), item.getSite().getName(), item.getOrigin(), item.getOrient(),
                item.getDirection(), item.getSiteCount(), item.getSpacing())
    if isinstance(item, (odb.dbBlockage, odb.dbObstruction)):
        box = item.getBBox()
        layer = box.getTechLayer()
        return (layer and layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if isinstance(item, odb.dbRegion):
        return (item.getName(), [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in item.getBoundaries()])
    return item.getName()


def check(input_path, output_path, nets_path):
    _, block = read(input_path)
    _, output = read(output_path)
    names = net_names(nets_path)
    listed_nets(block, names)
    found = differences(block, output, set(names))
    length = 0
    for net in listed_nets(output, names):
        if net.getWire() is None:
            found.append(f"{net.getName()}: unrouted")
            continue
        apart, loose = connection(net)
        if apart or loose:
            found.append(f"{net.getName()}: open, pins apart {apart}, wire pieces apart {loose}")
        length += net.getWire().getLength()
    held = sum(1 for net in block.getNets() if net.getName() not in names and net.getWire() is not None)
    print(f"nets compared: {len(block.getNets())}, with held wires {held}; instances {len(block.getInsts())}")
    print(f"routed nets: {len(names)}, wire length {length / block.getDbUnitsPerMicron():.1f} um")
    for line in found[:40]:
        print(f"differs: {line}")
    if found:
        sys.exit(f"{len(found)} differences between {input_path} and {output_path}")
    print("every other net's wiring, the special nets, cells, rows, blockages and rules are unchanged")


def release(input_path, drc_path, nets_path, output_path, released_path):
    """The held signal nets that the router's last markers name, their wires taken out of INPUT."""
    db, block = read(input_path)
    names = set(net_names(nets_path))
    with open(drc_path) as file:
        sources = re.findall(r"net:(\S+)", file.read())
    released = []
    for name in sources:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"{name}: named by the router but not in {input_path}")
        if name in names or name in released or net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        released.append(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    if not released:
        sys.exit("no held signal net among the markers' sources")
    with open(released_path, "w") as file:
        file.write("".join(f"{name}\n" for name in released))
    print(f"released: {' '.join(released)}")
    odb.write_db(db, output_path)


commands = {"hold": hold, "splice": splice, "check": check, "release": release}
usage = {"hold": "INPUT NETS SCRATCH", "splice": "INPUT ROUTED NETS OUTPUT", "check": "INPUT OUTPUT NETS",
         "release": "INPUT DRC NETS OUTPUT RELEASED"}
if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != len(usage[sys.argv[1]].split()):
    sys.exit("usage: openroad -python -exit eco_route.py " + " | ".join(f"{name} {args}" for name, args in usage.items()))
commands[sys.argv[1]](*sys.argv[2:])
