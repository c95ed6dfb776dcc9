#!/usr/bin/env python3
"""Zero-delay Verilog models and a pin summary of the kit's cells, read from their Liberty."""

import argparse
import gzip
import json
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?\s*$')
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.groups = []
        self.clock_gate = False


def read_liberty(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    pending = ''
    table = False
    with opener(path, 'rt') as source:
        for raw in source:
            line = raw.strip()
            if not pending:
                table = line.startswith(('values', 'index_', '"'))
            if line.endswith('\\'):
                pending += ' ' if table else line[:-1] + ' '
                continue
            line = pending + line
            pending = ''
            if table or not line:
                continue

            group = GROUP.match(line)
            rest = line
            if group:
                kind = group.group(1)
                argument = ','.join(part.strip().strip('"') for part in group.group(2).split(','))
                entry = {'kind': kind, 'argument': argument, 'attributes': {}}
                if kind == 'cell' and len(stack) == 1:
                    cells[argument] = Cell(argument)
                    entry['cell'] = cells[argument]
                elif len(stack) == 2 and 'cell' in stack[1]:
                    cell = stack[1]['cell']
                    if kind == 'pin':
                        cell.pins[argument] = entry['attributes']
                    elif kind in ('ff', 'latch', 'statetable'):
                        cell.groups.append(entry)
                stack.append(entry)
                rest = line[group.end():].strip()
            attribute = ATTRIBUTE.match(rest)
            if attribute and stack:
                value = attribute.group(2).rstrip('}').strip().rstrip(';').strip().strip('"')
                stack[-1]['attributes'][attribute.group(1)] = value
                if attribute.group(1) == 'clock_gating_integrated_cell' and len(stack) == 2:
                    stack[-1]['cell'].clock_gate = True
            bare = re.sub(r'"[^"]*"', '', rest)
            for _ in range(bare.count('}')):
                stack.pop()


# Liberty function to Verilog
# Precedence from high to low: ! and ', ^, * & and juxtaposition, + |.
class Expression:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(text):
            if match.group(1):
                self.tokens.append(('name', match.group(1)))
            elif match.group(2):
                self.tokens.append(('constant', match.group(2)))
            elif match.group(3) and not match.group(3).isspace():
                self.tokens.append(('symbol', match.group(3)))
        self.position = 0
        self.names = set()
        self.verilog = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot read function "{text}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        terms = [self.both()]
        while self.peek()[1] in ('+', '|'):
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def both(self):
        factors = [self.exclusive()]
        while True:
            kind, value = self.peek()
            if value in ('*', '&'):
                self.take()
            elif not (kind in ('name', 'constant') or value in ('(', '!')):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive(self):
        operands = [self.unary()]
        while self.peek()[1] == '^':
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def unary(self):
        if self.peek()[1] == '!':
            self.take()
            return '~' + self.unary()
        result = self.primary()
        while self.peek()[1] == "'":
            self.take()
            result = '~' + result
        return result

    def primary(self):
        kind, value = self.take()
        if value == '(':
            inner = self.either()
            if self.take()[1] != ')':
                raise ValueError('unbalanced parentheses')
            return '(' + inner + ')'
        if kind == 'name':
            self.names.add(value)
            return value
        if kind == 'constant':
            return "1'b" + value
        raise ValueError(f'unexpected {value!r}')


def verilog(text):
    return Expression(text).verilog


def state_table(group):
    inputs = group['argument'].split(',')[0].split()
    state = group['argument'].split(',')[1].strip().strip('"')
    lines = ['  always @* begin']
    for row in group['attributes']['table'].split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ['-']:
            raise ValueError(f'unsupported state table row "{row.strip()}"')
        next_state = fields[2][0]
        if next_state == 'N':
            continue
        terms = [name if level == 'H' else '~' + name
                 for name, level in zip(inputs, fields[0]) if level != '-']
        value = {'L': "1'b0", 'H': "1'b1"}[next_state]
        lines.append(f"    if ({' & '.join(terms) or '1'}) {state} = {value};")
    lines.append('  end')
    return state, lines


def model(cell):
    signal_pins = {name: attributes for name, attributes in cell.pins.items()
                   if attributes.get('direction') in ('input', 'output')}
    body = [f'module {cell.name} ({", ".join(signal_pins)});']
    for name, attributes in signal_pins.items():
        body.append(f"  {attributes['direction']} {name};")

    for group in cell.groups:
        kind = group['kind']
        attributes = group['attributes']
        if kind == 'statetable':
            state, lines = state_table(group)
            body.append(f'  reg {state};')
            body.extend(lines)
            continue
        true_name, inverted_name = [name.strip() for name in group['argument'].split(',')]
        body.append(f'  reg {true_name};')
        body.append(f'  wire {inverted_name} = ~{true_name};')
        if kind == 'latch':
            body.append(f"  always @* if ({verilog(attributes['enable'])}) "
                        f"{true_name} = {verilog(attributes['data_in'])};")
            continue

        clock = attributes['clocked_on'].replace(' ', '')
        if re.fullmatch(r'\w+', clock):
            events = [f'posedge {clock}']
        elif re.fullmatch(r'!\w+', clock):
            events = [f'negedge {clock[1:]}']
        else:
            body.append(f'  wire clocked = {verilog(clock)};')
            events = ['posedge clocked']
        branches = []
        if 'clear' in attributes and 'preset' in attributes:
            both = {'L': "1'b0", 'H': "1'b1"}[attributes.get('clear_preset_var1', 'L')]
            branches.append(f'clear & preset) {true_name} <= {both};')
        for name, value in (('clear', "1'b0"), ('preset', "1'b1")):
            if name in attributes:
                body.append(f'  wire {name} = {verilog(attributes[name])};')
                events.append(f'posedge {name}')
                branches.append(f'{name}) {true_name} <= {value};')
        body.append(f"  always @({' or '.join(events)})")
        statement = '    '
        for branch in branches:
            body.append(f'{statement}if ({branch}')
            statement = '    else '
        body.append(f"{statement}{true_name} <= {verilog(attributes['next_state'])};")

    for name, attributes in signal_pins.items():
        if attributes['direction'] != 'output':
            continue
        function = attributes.get('function') or attributes.get('state_function')
        if function is None:
            raise ValueError(f'{cell.name} has no function on {name}')
        body.append(f'  assign {name} = {verilog(function)};')
    body.append('endmodule')
    return body, signal_pins


def summary(cell, signal_pins):
    inputs = [name for name, attributes in signal_pins.items() if attributes['direction'] == 'input']
    outputs = [name for name, attributes in signal_pins.items() if attributes['direction'] == 'output']
    entry = {'inputs': inputs, 'outputs': outputs, 'kind': 'logic'}
    if len(inputs) == 1 and len(outputs) == 1:
        function = Expression(signal_pins[outputs[0]].get('function', '')).verilog
        if function == inputs[0]:
            entry['kind'] = 'buffer'
        elif function == '~' + inputs[0]:
            entry['kind'] = 'inverter'
    flops = [group for group in cell.groups if group['kind'] == 'ff']
    if flops and 'SI' in inputs:
        clock = flops[0]['attributes']['clocked_on'].replace(' ', '')
        entry['kind'] = 'scan_flop'
        entry['edge'] = 'fall' if clock.startswith('!') else 'rise'
    elif flops:
        entry['kind'] = 'flop'
    if cell.clock_gate:
        entry['kind'] = 'clock_gate'
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--models', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    summaries = {}
    with open(arguments.models, 'w') as output:
        output.write('// Generated from the Liberty by cell_models.py\n')
        for name in sorted(cells):
            try:
                body, signal_pins = model(cells[name])
            except (ValueError, KeyError) as problem:
                sys.exit(f'cell_models: {name}: {problem}')
            output.write('\n'.join(body) + '\n\n')
            summaries[name] = summary(cells[name], signal_pins)
    with open(arguments.summary, 'w') as output:
        json.dump(summaries, output, indent=1, sort_keys=True)

    kinds = {}
    for entry in summaries.values():
        kinds[entry['kind']] = kinds.get(entry['kind'], 0) + 1
    print(f'cell_models: {len(summaries)} cells,',
          ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))


if __name__ == '__main__':
    main()
