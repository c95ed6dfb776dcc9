# Changed registers between two netlists of one design, and the new netlist's fan-in cones of them
import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"eco_cone: {message}")


# Liberty: pin directions and which cells hold state
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    with opener(path, "rt") as file:
        pin = None
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match:
                pin = re.sub(r"\[.*", "", match.group(2))
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cell["pins"].setdefault(pin, match.group(1))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                cell.setdefault("functions", {}).setdefault(pin, match.group(1))
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                cell["state"] = True
    return cells


# Structural Verilog as written by Yosys: one module, no assigns
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def identifier(text):
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*;", text, re.M):
            name = identifier(name)
            if msb:
                self.vectors[name] = (int(msb), int(lsb))
            if direction != "wire":
                self.ports[name] = direction
        for master, name, body in re.findall(
                r"^  ([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\(\s*\n(.*?)\n\s*\);", text, re.M | re.S):
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*,?\s*$", body, re.M):
                pins[pin] = self.bits(expression.strip())
            self.instances[identifier(name)] = {"master": master, "pins": pins}
        if not self.instances:
            fail(f"no instance read from {path}")

    def bits(self, expression):
        if expression == "":
            return []
        if expression.startswith("{"):
            items = re.findall(r"(\\\S+\s|[^\s,{}]+)", expression[1:-1])
            return [bit for item in items for bit in self.bits(item.strip() if not item.startswith("\\") else item)]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            fail(f"unparsed connection {expression!r}")
        name, high, low = match.groups()
        if high is None:
            if name in self.vectors:
                msb, lsb = self.vectors[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, name):
        return self.bits(name)


def classify(netlist, cells):
    """Sources and sinks of the combinational logic: state and macro pins, and ports."""
    drivers = {}
    sinks = []
    for name, instance in netlist.instances.items():
        master = cells.get(instance["master"])
        if master is None:
            fail(f"no Liberty cell {instance['master']} for {name}")
        boundary = master["state"] or not instance["master"].endswith(("_L", "_R", "_SL"))
        for pin, bits in instance["pins"].items():
            direction = master["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {instance['master']} has no direction")
            for index, net in enumerate(bits):
                key = (name, pin, index if len(bits) > 1 else None)
                if direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = ("boundary" if boundary else "cell", key)
                elif boundary:
                    sinks.append((key, net))
    for port, direction in netlist.ports.items():
        for net in netlist.port_bits(port):
            if direction == "input":
                drivers[net] = ("boundary", ("port", net, None))
            else:
                sinks.append((("port", net, None), net))
    return drivers, sinks


def boundary_name(key):
    return "b_" + hashlib.md5(repr(key).encode()).hexdigest()[:16]


def key_text(key):
    name, pin, index = key
    if name == "port":
        return pin
    return f"{name}/{pin}" + (f"[{index}]" if index is not None else "")


def combinational_module(netlist, cells, module):
    """The netlist with every register and macro cut: their outputs become inputs and their inputs outputs."""
    drivers, sinks = classify(netlist, cells)
    local = {}

    def wire(net):
        source = drivers.get(net)
        if source is None:
            return None
        if source[0] == "boundary":
            return boundary_name(source[1])
        return local.setdefault(net, f"{module}_n{len(local)}")

    lines = []
    inputs = sorted({boundary_name(source[1]) for source in drivers.values() if source[0] == "boundary"})
    outputs = {}
    for key, net in sinks:
        outputs[boundary_name(key)] = (key, net)
    body = []
    for name, instance in netlist.instances.items():
        master = cells[instance["master"]]
        if master["state"] or not instance["master"].endswith(("_L", "_R", "_SL")):
            continue
        connections = []
        for pin, bits in instance["pins"].items():
            if len(bits) != 1:
                fail(f"{name}/{pin} is not one bit")
            target = wire(bits[0])
            if target is None:
                fail(f"net {bits[0]} at {name}/{pin} has no driver")
            connections.append(f".{pin}({target})")
        body.append(f"  {instance['master']} {module}_c{len(body)} ({', '.join(connections)});")
    undriven = 0
    for port, (key, net) in sorted(outputs.items()):
        target = wire(net)
        if target is None:
            undriven += 1
            body.append(f"  assign {port} = 1'b0;")
        else:
            body.append(f"  assign {port} = {target};")
    netlist.local_wires = local
    lines.append(f"module {module} ({', '.join(inputs + sorted(outputs))});")
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in sorted(outputs)]
    lines += [f"  wire {name};" for name in local.values()]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", outputs, drivers, undriven


def fan_in(netlist, cells, drivers, nets, stops):
    """Cells behind the nets, up to registers, macros, ports and the stop nets."""
    cone = {}
    boundary = {}
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, key = drivers[net]
        if kind == "boundary" or net in stops:
            boundary[net] = key
            continue
        instance = netlist.instances[key[0]]
        cone[key[0]] = instance
        master = cells[instance["master"]]
        for pin, bits in instance["pins"].items():
            if master["pins"][pin] == "input":
                stack.extend(bits)
    return cone, boundary, seen


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
        fail(f"unparsed Liberty function {function!r}")
    return compile(expression, function, "eval")


SIMULATION_BITS = 512


def simulate(netlist, cells, drivers, nets):
    """Values of the nets under random values of every register, macro output and input port."""
    import random
    mask = (1 << SIMULATION_BITS) - 1
    values = {}
    compiled = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        kind, key = drivers[net]
        if kind == "boundary":
            seed = int(hashlib.md5(repr(key).encode()).hexdigest(), 16)
            result = random.Random(seed).getrandbits(SIMULATION_BITS)
        else:
            instance = netlist.instances[key[0]]
            master = cells[instance["master"]]
            function = master.get("functions", {}).get(key[1])
            if function is None:
                fail(f"no function for {instance['master']}/{key[1]}")
            if function not in compiled:
                compiled[function] = python_function(function)
            inputs = {pin: value(bits[0]) for pin, bits in instance["pins"].items()
                      if master["pins"][pin] == "input"}
            if function.strip() in ("0", "1"):
                result = mask if function.strip() == "1" else 0
            else:
                result = eval(compiled[function], {}, inputs) & mask
        values[net] = result
        return result

    return {net: value(net) for net in nets if net in drivers}


def prove_pairs(args, old, new, cells, candidates, liberty_files):
    """The candidate pairs that Yosys proves equal, each as one more output of both cut netlists."""
    if not candidates:
        return {}
    pairs = sorted(candidates.items())
    for module, netlist, index in (("gold", old, 1), ("gate", new, 0)):
        text, _, drivers, _ = combinational_module(netlist, cells, module)
        extra = [pair[index] for pair in pairs]
        outputs = [f"p{number}" for number in range(len(pairs))]
        text = text.replace(f"module {module} (", f"module {module} ({', '.join(outputs)}, ", 1)
        assigns = []
        for output, net in zip(outputs, extra):
            kind, key = drivers[net]
            if kind == "boundary":
                target = boundary_name(key)
            else:
                target = net_wire(netlist, cells, module, drivers, net)
            assigns.append(f"  output {output};\n  assign {output} = {target};")
        text = text.replace("endmodule", "\n".join(assigns) + "\nendmodule")
        open(os.path.join(args.work, f"{module}_pairs.v"), "w").write(text)
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    script += [f"read_verilog {os.path.join(args.work, 'gold_pairs.v')}",
               f"read_verilog {os.path.join(args.work, 'gate_pairs.v')}",
               "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_simple", "equiv_induct", "equiv_status"]
    open(os.path.join(args.work, "pairs.ys"), "w").write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "pairs.log"),
                             "-s", os.path.join(args.work, "pairs.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys run on the candidate pairs failed:\n" + result.stderr[-2000:])
    log = open(os.path.join(args.work, "pairs.log")).read()
    if not re.search(r"Found \d+ \$equiv cells in equiv", log):
        fail("no equiv_status summary in the pairs log")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\(p\d+)_gold", log))
    return {new_net: old_net for number, (new_net, old_net) in enumerate(pairs) if f"p{number}" not in unproven}


def net_wire(netlist, cells, module, drivers, net):
    """The cut module's wire name of a net, as combinational_module numbered it last."""
    return netlist.local_wires[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    old = Netlist(args.old)
    new = Netlist(args.new)

    # Both netlists must hold the same registers and macros
    def held(netlist):
        return {name for name, instance in netlist.instances.items()
                if cells[instance["master"]]["state"] or not instance["master"].endswith(("_L", "_R", "_SL"))}
    if held(old) != held(new):
        fail(f"registers differ: only old {sorted(held(old) - held(new))[:10]}, only new {sorted(held(new) - held(old))[:10]}")

    old_text, old_outputs, _, _ = combinational_module(old, cells, "gold")
    new_text, new_outputs, new_drivers, _ = combinational_module(new, cells, "gate")
    if set(old_outputs) != set(new_outputs):
        fail("the cut netlists have different outputs")
    open(os.path.join(args.work, "gold.v"), "w").write(old_text)
    open(os.path.join(args.work, "gate.v"), "w").write(new_text)

    # Equivalence of every cut output, by name
    combinational = sorted({cell for netlist in (old, new) for cell in
                            (instance["master"] for instance in netlist.instances.values())
                            if not cells[cell]["state"] and cell.endswith(("_L", "_R", "_SL"))})
    liberty_files = []
    for path in args.liberty:
        if "_SEQ_" in path or not re.search(r"asap7sc7p5t_", path):
            continue
        plain = os.path.join(args.work, os.path.basename(path).replace(".gz", ""))
        if not os.path.exists(plain):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(plain, "w") as target:
                target.write(source.read())
        liberty_files.append(plain)
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    script += [f"read_verilog {os.path.join(args.work, 'gold.v')}",
               f"read_verilog {os.path.join(args.work, 'gate.v')}",
               "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_simple", "equiv_induct", "equiv_status"]
    open(os.path.join(args.work, "equiv.ys"), "w").write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "equiv.log"),
                             "-s", os.path.join(args.work, "equiv.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail("yosys equivalence run failed:\n" + result.stderr[-2000:])
    log = open(os.path.join(args.work, "equiv.log")).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not summary:
        fail("no equiv_status summary in the Yosys log")
    total, proven, unproven = (int(value) for value in summary.groups())
    names = set(re.findall(r"Unproven \$equiv \S+: \\(b_[0-9a-f]+)_gold \\b_[0-9a-f]+_gate", log))
    if len(names) != unproven:
        fail(f"{unproven} unproven points but {len(names)} named in the log")
    if total != len(new_outputs):
        fail(f"{total} equivalence points for {len(new_outputs)} outputs")
    changed = sorted(new_outputs[name][0] for name in names)

    # Nets of the new cones that the old netlist already has
    # Random simulation pairs each new cone net with old nets of the same values, and the pairs are
    # proved like the registers. The cone then stops at a proved net, so that unchanged logic (the
    # rows' done and error multiplexers, say) is reused rather than copied.
    changed_nets = [new_outputs[name][1] for name in names]
    cone_nets = fan_in(new, cells, new_drivers, changed_nets, set())[2]
    old_drivers = classify(old, cells)[0]
    old_values = simulate(old, cells, old_drivers, old_drivers.keys())
    new_values = simulate(new, cells, new_drivers, cone_nets)
    by_value = {}
    for net, value in old_values.items():
        if old_drivers[net][0] == "cell":
            by_value.setdefault(value, []).append(net)
    candidates = {net: sorted(by_value[new_values[net]])[0] for net in cone_nets
                  if new_drivers[net][0] == "cell" and new_values[net] in by_value}
    proved = prove_pairs(args, old, new, cells, candidates, liberty_files)
    print(f"eco_cone: {len(candidates)} cone nets match an old net in simulation, {len(proved)} proved")

    # Fan-in cones of the changed points in the new netlist
    cone, boundary, _ = fan_in(new, cells, new_drivers, changed_nets, proved)
    report_cuts = {net: proved[net] for net in boundary if net in proved}

    report = {
        "points": total,
        "proven": proven,
        "changed": [{"instance": key[0], "pin": key[1], "index": key[2],
                     "net": new_outputs[boundary_name(key)][1], "text": key_text(key)} for key in changed],
        "cells": [{"name": name, "master": instance["master"],
                   "pins": {pin: bits[0] for pin, bits in instance["pins"].items()}}
                  for name, instance in sorted(cone.items())],
        "outputs": {name: sorted(pin for pin in instance["pins"]
                                 if cells[instance["master"]]["pins"][pin] == "output")
                    for name, instance in cone.items()},
        "boundary": [{"net": net, "instance": key[0], "pin": key[1], "index": key[2], "text": key_text(key)}
                     for net, key in sorted(boundary.items()) if net not in report_cuts],
        "reused": [{"net": net, "old": old_net} for net, old_net in sorted(report_cuts.items())],
    }
    json.dump(report, open(args.output, "w"), indent=1)

    # The same for the database stage, one record a line
    with open(os.path.splitext(args.output)[0] + ".txt", "w") as file:
        for item in report["changed"]:
            if item["instance"] == "port" or item["index"] is not None:
                fail(f"changed point {item['text']} is not a register's single-bit input")
            file.write(f"changed {item['instance']} {item['pin']} {item['net']}\n")
        for item in report["boundary"]:
            file.write(f"boundary {item['net']} {item['instance']} {item['pin']}\n")
        for item in report["reused"]:
            file.write(f"reused {item['net']} {item['old']}\n")
        for item in report["cells"]:
            pins = " ".join(f"{pin} {net}" for pin, net in item["pins"].items())
            outputs = ",".join(report["outputs"][item["name"]])
            file.write(f"cell {item['master']} {outputs} {pins}\n")
    print(f"eco_cone: {total} points, {proven} proven equal, {len(changed)} changed")
    for key in changed:
        print(f"  changed {key_text(key)}")
    counts = defaultdict(int)
    for instance in cone.values():
        counts[instance["master"]] += 1
    print(f"eco_cone: cone of {len(cone)} cells, {len(boundary)} boundary nets")
    for master, count in sorted(counts.items()):
        print(f"  {count:4d} {master}")


if __name__ == "__main__":
    main()
