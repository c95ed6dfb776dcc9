#!/usr/bin/env python3
"""Scan chains traced from the netlist, and the testbench that shifts a pattern through them."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<literal>\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

DIRECTIONS = ('input', 'output', 'inout')


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction
                for bit in self.bits(port)]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f'cannot read netlist near "{text[position:position + 40]}"')
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
        yield kind, value


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ('symbol', ';'):
            yield statement
            statement = []
        elif token == ('name', 'endmodule'):
            yield [token]
            statement = []
        else:
            statement.append(token)


def expression(module, items, position):
    """Bits of one connection expression, most significant first."""
    kind, value = items[position]
    if value == '{' and kind == 'symbol':
        bits = []
        position += 1
        while items[position][1] != '}':
            more, position = expression(module, items, position)
            bits.extend(more)
            if items[position][1] == ',':
                position += 1
        return bits, position + 1
    if kind == 'literal':
        width, digits = value.split("'")
        base = {'b': 2, 'd': 10, 'h': 16}[digits[0].lower()]
        number = int(digits[1:].replace('_', ''), base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))], position + 1
    if kind in ('name', 'escaped'):
        position += 1
        if position < len(items) and items[position][1] == '[':
            first = int(items[position + 1][1])
            if items[position + 2][1] == ':':
                last = int(items[position + 3][1])
                step = -1 if first >= last else 1
                return [f'{value}[{index}]' for index in range(first, last + step, step)], position + 5
            return [f'{value}[{first}]'], position + 3
        return module.bits(value), position
    raise TraceError(f'unexpected "{value}" in a connection of {module.name}')


def read_netlist(path, modules):
    with open(path) as source:
        text = source.read()
    module = None
    for items in statements(text):
        if not items:
            continue
        head = items[0][1]
        if head == 'module':
            module = Module(items[1][1])
            modules[module.name] = module
        elif head == 'endmodule':
            module = None
        elif head in DIRECTIONS or head == 'wire':
            position = 1
            span = None
            if items[1][1] == '[':
                span = (int(items[2][1]), int(items[4][1]))
                position = 6
            for kind, value in items[position:]:
                if value == ',':
                    continue
                if span:
                    module.ranges[value] = span
                if head in DIRECTIONS:
                    module.ports.append(value)
                    module.direction[value] = head
        elif head == 'assign':
            left, position = expression(module, items, 1)
            right, _ = expression(module, items, position + 1)
            for first, second in zip(left, right):
                module.join(first, second)
        else:
            master, name = items[0][1], items[1][1]
            pins = {}
            position = 3
            while position < len(items) and items[position][1] == '.':
                pin = items[position + 1][1]
                position += 3
                if items[position][1] == ')':
                    bits = []
                else:
                    bits, position = expression(module, items, position)
                pins[pin] = bits
                position += 1
                if items[position][1] == ',':
                    position += 1
            module.instances[name] = (master, pins)


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.exits = {}
        self.segments = {}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, master, pin):
        if master in self.cells:
            cell = self.cells[master]
            return 'input' if pin in cell['inputs'] else 'output' if pin in cell['outputs'] else None
        if master in self.modules:
            return self.modules[master].direction.get(re.sub(r'\[\d+\]$', '', pin))
        return None

    def index(self, module):
        loads = {}
        drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in self.modules:
                    pin_bits = self.modules[master].bits(pin)
                    if len(pin_bits) != len(bits):
                        raise TraceError(f'{module.name}/{name}: {pin} has {len(bits)} bits')
                else:
                    pin_bits = [pin]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = module.net(bit)
                    direction = self.pin_direction(master, pin_bit)
                    if direction == 'input':
                        loads.setdefault(net, []).append((name, pin_bit))
                    elif direction == 'output':
                        drivers[net] = (name, pin_bit)
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.exits[module.name] = {module.net(port): port for port in module.port_bits('output')
                                   if port.startswith('scan_out[')}

    def kind(self, master):
        if master in self.cells:
            return self.cells[master]['kind']
        return 'module' if master in self.modules else 'other'

    # Continuation of a chain from one net, through buffers and inverters
    def reach(self, module, net, inverted=0, repeaters=None, seen=None):
        repeaters = repeaters or []
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in self.exits[module.name]:
            found.append(('exit', self.exits[module.name][net], inverted, repeaters))
        for name, pin in self.loads[module.name].get(net, []):
            master, pins = module.instances[name]
            kind = self.kind(master)
            if kind == 'scan_flop' and pin == 'SI':
                found.append(('flop', name, inverted, repeaters))
            elif kind == 'module' and pin.startswith('scan_in['):
                found.append(('enter', (name, pin), inverted, repeaters))
            elif kind in ('buffer', 'inverter'):
                output = self.cells[master]['outputs'][0]
                following = module.net(pins[output][0])
                found.extend(self.reach(module, following, inverted ^ (kind == 'inverter'),
                                        repeaters + [(name, kind)], seen))
        return found

    def segment(self, module_name, port):
        """Flops and repeaters from an input port of a module to the output port it reaches."""
        key = (module_name, port)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        net = module.net(port)
        stages = []
        limit = len(module.instances) + 1
        while True:
            found = self.reach(module, net)
            if len(found) != 1:
                flops = [stage[1] for stage in stages if stage[0] == 'flop']
                where = flops[-1] if flops else port
                if not found:
                    raise TraceError(f'{module_name}: the chain from {port} ends after {where} '
                                     f'({len(flops)} flops)')
                raise TraceError(f'{module_name}: the chain from {port} forks after {where}: '
                                 + ', '.join(str(item[1]) for item in found))
            kind, target, inverted, repeaters = found[0]
            stages.extend((repeater_kind, name, None) for name, repeater_kind in repeaters)
            if kind == 'exit':
                break
            if kind == 'flop':
                master, pins = module.instances[target]
                stages.append(('flop', target, self.cells[master]['edge']))
                net = module.net(pins['QN'][0])
            else:
                name, pin = target
                master, pins = module.instances[name]
                inner, exit_port = self.segment(master, pin)
                stages.extend((stage_kind, f'{name}/{stage_name}', edge)
                              for stage_kind, stage_name, edge in inner)
                bits = dict(zip(self.modules[master].bits(re.sub(r'\[\d+\]$', '', exit_port)),
                                pins[re.sub(r'\[\d+\]$', '', exit_port)]))
                net = module.net(bits[exit_port])
            if len(stages) > limit:
                raise TraceError(f'{module_name}: the chain from {port} loops')
        self.segments[key] = (stages, target)
        return stages, target

    # Clock port behind a flop's clock pin, through buffers, inverters and clock gates
    def clock(self, path):
        *instances, leaf = path.split('/')
        module = self.modules[self.top]
        trail = []
        for name in instances:
            trail.append((module, name))
            module = self.modules[module.instances[name][0]]
        net = module.net(module.instances[leaf][1]['CLK'][0])
        inverted = False
        while True:
            driver = self.drivers[module.name].get(net)
            if driver is None:
                port = next((bit for bit in module.port_bits('input') if module.net(bit) == net), None)
                if port is None:
                    return '?', inverted
                if not trail:
                    return port, inverted
                module, name = trail.pop()
                base = re.sub(r'\[\d+\]$', '', port)
                master, pins = module.instances[name]
                net = module.net(dict(zip(self.modules[master].bits(base), pins[base]))[port])
                continue
            name, pin = driver
            master, pins = module.instances[name]
            kind = self.kind(master)
            if kind in ('buffer', 'inverter'):
                net = module.net(pins[self.cells[master]['inputs'][0]][0])
                inverted ^= kind == 'inverter'
            elif kind == 'clock_gate':
                net = module.net(pins['CLK'][0])
            else:
                return f'?{name}', inverted

    def scan_flops(self, module_name, prefix=''):
        module = self.modules[module_name]
        for name, (master, _) in module.instances.items():
            kind = self.kind(master)
            # Spare flops are scan cells kept off the chains until a fix uses one.
            if kind == 'scan_flop' and not name.startswith('spare_'):
                yield prefix + name
            elif kind == 'module':
                yield from self.scan_flops(master, f'{prefix}{name}/')


# Cycles from scan_in, driven after a rising edge, to scan_out, sampled after a rising edge
# Rising flops capture on even half cycles and falling ones on odd ones.
def latency(edges):
    half = 0
    for edge in edges:
        half += 1
        if (half % 2 == 1) == (edge == 'rise'):
            half += 1
    return (half + 1) // 2


def testbench(design, chains, pattern, clocks):
    top = design.modules[design.top]
    count = len(chains)
    latencies = [chain['latency'] for chain in chains]
    inverted = ''.join(str(chain['inverted']) for chain in reversed(chains))
    cycles = max(latencies) + pattern

    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;', '',
             f'  localparam int CHAINS = {count};',
             f'  localparam int CYCLES = {cycles};',
             f"  localparam int LATENCY [CHAINS] = '{{{', '.join(map(str, latencies))}}};",
             f"  localparam bit [CHAINS-1:0] INVERTED = {count}'b{inverted};", '',
             "  logic clock = 1'b0;",
             "  logic [CHAINS-1:0] scan_in = '0;",
             '  wire [CHAINS-1:0] scan_out;',
             '  bit sent [CHAINS][CYCLES];',
             '  logic [31:0] lfsr [CHAINS];',
             '  int checked [CHAINS];',
             '  int errors [CHAINS];', '']

    # Every clock port runs at 5 ns in phase; the chains never cross clocks.
    lines.append('  always #2.5 clock = ~clock;')
    lines.append('')
    connections = []
    for port in top.ports:
        direction = top.direction[port]
        if port in ('scan_in', 'scan_out'):
            connections.append(f'.{port}({port})')
        elif direction == 'input' and port in clocks:
            connections.append(f'.{port}(clock)')
        elif direction == 'input':
            width = len(top.bits(port))
            value = "1'b1" if port in ('scan_en', 'test_mode') or re.search(r'rst_n|resetn', port) \
                else f"{width}'d0"
            connections.append(f'.{port}({value})')
        else:
            connections.append(f'.{port}()')
    lines.append(f'  {design.top} dut (')
    lines.append(',\n'.join('    ' + connection for connection in connections))
    lines.append('  );')
    lines.append('''
  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'hace1_0001 ^ (32'h9e37_79b9 * (chain + 1));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LATENCY[chain];
        if (index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d came out as %b at cycle %0d", chain, index,
                       scan_out[chain], cycle);
            errors[chain]++;
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d bits checked after %0d cycles, %0d wrong", chain, checked[chain],
                 LATENCY[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] == 0)
          failed++;
      end
      if (failed != 0)
        $fatal(1, "scan shift failed on %0d of %0d chains", failed, CHAINS);
      $display("scan shift passed on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule''')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--testbench', required=True)
    parser.add_argument('--stubs', required=True)
    parser.add_argument('--pattern', type=int, default=256)
    parser.add_argument('--listing')
    parser.add_argument('--model', action='append', default=[])
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    with open(arguments.cells) as source:
        cells = json.load(source)
    modules = {}
    try:
        for path in arguments.netlists:
            read_netlist(path, modules)
        model_modules = set()
        for path in arguments.model:
            with open(path) as source:
                model_modules.update(re.findall(r'^\s*module\s+(\w+)', source.read(), re.M))

        # Empty modules for the physical cells, which have no Liberty view
        stubs = set()
        for module in modules.values():
            for name, (master, pins) in module.instances.items():
                if master in cells or master in modules or master in model_modules:
                    continue
                if pins:
                    raise TraceError(f'no model for {master} ({module.name}/{name})')
                stubs.add(master)

        if arguments.top not in modules:
            raise TraceError(f'no module {arguments.top} in the netlists')
        design = Design(modules, cells, arguments.top)
        top = modules[arguments.top]
        count = len(top.bits('scan_in'))
        if len(top.bits('scan_out')) != count:
            raise TraceError('scan_in and scan_out differ in width')

        chains = []
        for index in range(count):
            stages, end = design.segment(arguments.top, f'scan_in[{index}]')
            if end != f'scan_out[{index}]':
                raise TraceError(f'chain {index} ends at {end}')
            flops = [stage for stage in stages if stage[0] == 'flop']
            inverters = sum(stage[0] == 'inverter' for stage in stages)

            # A flop behind an inverted clock captures on its other edge.
            clocks = [design.clock(stage[1]) for stage in flops]
            edges = [{'rise': 'fall', 'fall': 'rise'}[stage[2]] if clock_inverted else stage[2]
                     for stage, (_, clock_inverted) in zip(flops, clocks)]
            chains.append({
                'index': index,
                'stages': stages,
                'length': len(flops),
                'falling': edges.count('fall'),
                'inverters': inverters,
                'buffers': sum(stage[0] == 'buffer' for stage in stages),
                'inverted': (len(flops) + inverters) % 2,
                'latency': latency(edges),
                'clocks': sorted({port for port, _ in clocks}),
            })

        # The stitch step's listing names this level's own flops in chain order.
        if arguments.listing:
            listed = {}
            with open(arguments.listing) as source:
                for line in source:
                    index, name, _ = line.split()
                    listed.setdefault(int(index), []).append(name.replace('\\', ''))
            for chain in chains:
                own = [stage[1] for stage in chain['stages']
                       if stage[0] == 'flop' and '/' not in stage[1]]
                expected = listed.get(chain['index'], [])
                if own != expected:
                    position = next((place for place, (first, second) in enumerate(zip(own, expected))
                                     if first != second), min(len(own), len(expected)))
                    raise TraceError(f'chain {chain["index"]} leaves the stitch listing at flop '
                                     f'{position} ({len(own)} traced, {len(expected)} listed)')

        on_chains = [stage[1] for chain in chains for stage in chain['stages'] if stage[0] == 'flop']
        all_flops = set(design.scan_flops(arguments.top))
        twice = len(on_chains) - len(set(on_chains))
        missing = sorted(all_flops - set(on_chains))
    except TraceError as problem:
        sys.exit(f'scan chains: {problem}')

    clocks = {clock for chain in chains for clock in chain['clocks']}
    clocks.update(port for port in top.port_bits('input') if re.search(r'clk', port))
    with open(arguments.report, 'w') as report:
        report.write(f'{"chain":>5} {"flops":>6} {"falling":>7} {"inverters":>9} {"buffers":>7} '
                     f'{"inverted":>8} {"cycles":>6}  clocks\n')
        for chain in chains:
            report.write(f'{chain["index"]:>5} {chain["length"]:>6} {chain["falling"]:>7} '
                         f'{chain["inverters"]:>9} {chain["buffers"]:>7} {chain["inverted"]:>8} '
                         f'{chain["latency"]:>6}  {" ".join(chain["clocks"])}\n')
        report.write(f'scan flops {len(all_flops)}, on chains {len(on_chains)}, '
                     f'missing {len(missing)}, on two chains {twice}\n')
        for name in missing[:20]:
            report.write(f'not on a chain: {name}\n')
        report.write('\n')
        for chain in chains:
            for kind, name, edge in chain['stages']:
                report.write(f'{chain["index"]} {kind} {name} {edge or ""}\n')
    with open(arguments.testbench, 'w') as output:
        output.write(testbench(design, chains, arguments.pattern, clocks))
    with open(arguments.stubs, 'w') as output:
        output.write(''.join(f'module {name};\nendmodule\n' for name in sorted(stubs)))

    for chain in chains:
        print(f'chain {chain["index"]}: {chain["length"]} flops ({chain["falling"]} falling), '
              f'{chain["inverters"]} inverters, {chain["buffers"]} buffers, '
              f'{chain["latency"]} cycles, {"inverting" if chain["inverted"] else "true"}, '
              f'{" ".join(chain["clocks"])}')
    print(f'scan flops {len(all_flops)}, on chains {len(on_chains)}')
    if missing or twice or '?' in ''.join(clocks):
        sys.exit(f'scan chains: {len(missing)} scan flops on no chain, {twice} on two')


if __name__ == '__main__':
    main()
