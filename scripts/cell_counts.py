#!/usr/bin/env python3
# ==============================================================================
# cell_counts.py : cells and area of a netlist by unit
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]|[^{};"]+')
GROUP_HEAD = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*$', re.S)
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*$', re.S)
COMPLEX_ATTRIBUTE = re.compile(r'^\s*\w+\s*\(.*\)\s*$', re.S)
# Liberty lets a newline end a simple attribute, as some SRAM views do.
OPEN_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^\s;"]+)[ \t]*\n')


def liberty_groups(path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')

    root = ('root', '', {}, [])
    stack = [root]
    pending = ''
    for token in LIBERTY_TOKEN.findall(text):
        if token in '{};':
            while OPEN_ATTRIBUTE.match(pending):
                attribute = OPEN_ATTRIBUTE.match(pending)
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
                pending = pending[attribute.end():]
        if token == '{':
            head = GROUP_HEAD.match(pending)
            if not head:
                raise InputError(f"{path}: group without a name near '{pending.strip()[:60]}'")
            group = (head.group(1), head.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = ''
        elif token == '}':
            if pending.strip():
                raise InputError(f"{path}: statement without ';' near '{pending.strip()[:60]}'")
            if len(stack) == 1:
                raise InputError(f"{path}: '}}' without its group")
            stack.pop()
            pending = ''
        elif token == ';':
            attribute = ATTRIBUTE.match(pending)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
            elif pending.strip() and not COMPLEX_ATTRIBUTE.match(pending):
                raise InputError(f"{path}: statement not understood near '{pending.strip()[:60]}'")
            pending = ''
        else:
            pending += token
    if len(stack) != 1 or pending.strip():
        raise InputError(f"{path}: ends inside a group")
    libraries = [group for group in root[3] if group[0] == 'library']
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries


def has_group(group, kinds):
    return any(child[0] in kinds or has_group(child, kinds) for child in group[3])


def read_cells(paths, macro):
    """Area, class and pin directions of every cell of the libraries."""
    cells = {}
    for path in paths:
        found = 0
        for library in liberty_groups(path):
            for cell in library[3]:
                if cell[0] != 'cell':
                    continue
                name, attributes = cell[1], cell[2]
                if 'area' not in attributes:
                    raise InputError(f"{path}: cell {name} has no area")
                if macro:
                    kind = 'macro'
                elif 'clock_gating_integrated_cell' in attributes:
                    kind = 'gate'
                elif has_group(cell, ('ff', 'latch', 'ff_bank', 'latch_bank')):
                    kind = 'register'
                else:
                    kind = 'logic'
                pins = {}
                for child in cell[3]:
                    if child[0] in ('pin', 'bus', 'bundle') and 'direction' in child[2]:
                        pins[child[1]] = child[2]['direction']
                        for bit in child[3]:
                            if bit[0] == 'pin':
                                pins[bit[1]] = bit[2].get('direction', child[2]['direction'])
                cells[name] = {'area': float(attributes['area']), 'kind': kind, 'pins': pins}
                found += 1
        if not found:
            raise InputError(f"{path}: no cells")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.S | re.X)


def netlist_tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: unexpected text '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == 'escaped':
            value = value[1:]
        if kind not in ('space', 'comment'):
            tokens.append((kind, value, line))
        line += match.group().count('\n')
        position = match.end()
    return tokens


class Netlist:
    """One flat module: declared widths, cell instances and assignments."""

    def __init__(self, path, top):
        self.path = path
        self.tokens = netlist_tokens(path)
        self.position = 0
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.ports = {}
        self.parse(top)

    # tokens
    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][2]
        else:
            line = self.tokens[-1][2] if self.tokens else 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail('the file ends inside a statement')
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, _ = self.peek()
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ('name', 'escaped'):
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != 'number':
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    # module
    def parse(self, top):
        found = False
        while self.position < len(self.tokens):
            self.take('module')
            name = self.identifier()
            if name == top:
                found = True
                self.module()
            else:
                self.skip_module()
        if not found:
            raise InputError(f"{self.path}: no module {top}")

    def skip_module(self):
        while self.take()[1] != 'endmodule':
            pass

    def module(self):
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                self.identifier()
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            value = self.peek()[1]
            if value == 'endmodule':
                self.take()
                return
            if value in ('input', 'output', 'inout', 'wire'):
                self.declaration()
            elif value == 'assign':
                self.assignment()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.integer()
            self.take(':')
            lsb = self.integer()
            self.take(']')
            width = (msb, lsb)
        while True:
            name = self.identifier()
            self.widths[name] = width
            if kind != 'wire':
                self.ports[name] = kind
            if self.take()[1] == ';':
                return
            if self.tokens[self.position - 1][1] != ',':
                self.fail('expected , or ; in a declaration')

    def assignment(self):
        self.take('assign')
        left = self.expression()
        self.take('=')
        right = self.expression()
        self.take(';')
        if len(left) != len(right):
            self.fail('assignment of different widths')
        self.assigns.extend(zip(left, right))

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == '#':
            self.fail(f"parameters on instance of {cell}")
        name = self.identifier()
        self.take('(')
        connections = []
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.identifier()
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression()
            self.take(')')
            connections.append((pin, bits))
            if self.peek()[1] == ',':
                self.take(',')
            elif self.peek()[1] != ')':
                self.fail(f"expected , or ) in instance {name}")
        self.take(')')
        self.take(';')
        self.instances.append((name, cell, connections))

    # expressions, as lists of bits from the most significant down
    def expression(self):
        kind, value, _ = self.peek()
        if value == '{':
            self.take('{')
            bits = self.expression()
            while self.peek()[1] == ',':
                self.take(',')
                bits += self.expression()
            self.take('}')
            return bits
        if kind == 'constant':
            self.take()
            size = value.split("'")[0]
            return [None] * (int(size) if size else 1)
        name = self.identifier()
        if name not in self.widths:
            self.fail(f"net {name} is not declared")
        width = self.widths[name]
        if self.peek()[1] != '[':
            if width is None:
                return [name]
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take('[')
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ':':
            self.take(':')
            lsb = self.integer()
        self.take(']')
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# A unit is the first instance of the path whose name starts with u_, with
# generate indices and trailing instance numbers folded, so the copies of a
# unit share one row.
def unit_of(path):
    parts = re.split(r'\.(?![^\[]*\])', path)
    for depth, part in enumerate(parts[:-1] if len(parts) > 1 else parts):
        if part.startswith('u_'):
            instance = '.'.join(parts[:depth + 1])
            row = re.sub(r'\[\d+\]', '[*]', instance)
            row = re.sub(r'(?<=[A-Za-z_])\d+$', '*', row)
            return row, instance
        if not re.match(r'g_\w+\[\d+\]$', part):
            return None
    return None


# Synthesis keeps the RTL path only in the names of registers, clock gates
# and macros. Every other cell goes to the one unit whose named cells read
# it, else to the one unit whose named cells drive it, else to glue.
def assign_units(netlist, cells):
    # nets joined by assignments
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in netlist.assigns:
        if left is not None and right is not None and root(left) != root(right):
            alias[root(left)] = root(right)

    drivers = defaultdict(list)
    readers = defaultdict(list)
    for index, (name, cell, connections) in enumerate(netlist.instances):
        if cell not in cells:
            raise InputError(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
        pins = cells[cell]['pins']
        for pin, bits in connections:
            if pin not in pins:
                raise InputError(f"{netlist.path}: {cell} has no pin {pin} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                if pins[pin] == 'output':
                    drivers[root(bit)].append(index)
                else:
                    readers[root(bit)].append(index)
    outputs = defaultdict(list)
    for index, (name, cell, connections) in enumerate(netlist.instances):
        pins = cells[cell]['pins']
        outputs[index] = [root(bit) for pin, bits in connections if pins[pin] == 'output'
                          for bit in bits if bit is not None]

    unit = [None] * len(netlist.instances)
    method = ['glue'] * len(netlist.instances)

    # named cells
    # A hardened block placed by the level itself takes no logic, because
    # the cells that feed it belong to the level.
    blocks = set()
    for index, (name, cell, connections) in enumerate(netlist.instances):
        found = unit_of(name)
        if found:
            unit[index] = found[0]
            method[index] = 'name'
            if cells[cell]['kind'] == 'macro' and '.' not in name:
                blocks.add(index)
                method[index] = 'block'

    # the one unit that reads a cell, through unassigned cells
    def reach(start, neighbours):
        memo = {}
        for first in start:
            if first in memo:
                continue
            stack = [(first, iter(neighbours(first)))]
            memo[first] = set()
            while stack:
                node, children = stack[-1]
                child = next(children, None)
                if child is None:
                    stack.pop()
                    if stack:
                        memo[stack[-1][0]] |= memo[node]
                    continue
                if child in blocks:
                    continue
                if unit[child] is not None:
                    memo[node].add(unit[child])
                elif child not in memo:
                    memo[child] = set()
                    stack.append((child, iter(neighbours(child))))
                else:
                    memo[node] |= memo[child]
        return memo

    def cell_readers(index):
        return [reader for net in outputs[index] for reader in readers[net]]

    def cell_drivers(index):
        return [driver for pin, bits in netlist.instances[index][2]
                if cells[netlist.instances[index][1]]['pins'][pin] != 'output'
                for bit in bits if bit is not None for driver in drivers[root(bit)]]

    for neighbours, label in ((cell_readers, 'readers'), (cell_drivers, 'drivers')):
        open_cells = [index for index in range(len(unit)) if unit[index] is None]
        units = reach(open_cells, neighbours)
        for index in open_cells:
            if len(units[index]) == 1:
                unit[index] = next(iter(units[index]))
                method[index] = label
    return unit, method


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
COLUMNS = ('Unit', 'Copies', 'Registers', 'Clock gates', 'Logic', 'Cells', 'Area (um2)', 'Macros')


def number(value):
    return f"{value:,.0f}"


def report(netlist, cells, unit, method, top):
    rows = defaultdict(lambda: {'copies': set(), 'register': 0, 'gate': 0, 'logic': 0,
                                'area': 0.0, 'macro': 0, 'macro_area': 0.0})
    blocks = defaultdict(list)
    for index, (name, cell, _) in enumerate(netlist.instances):
        if method[index] == 'block':
            blocks[cell].append(name)
            continue
        row = rows[unit[index] or 'glue']
        if unit[index] and method[index] == 'name':
            row['copies'].add(unit_of(name)[1])
        kind = cells[cell]['kind']
        row[kind] += 1
        if kind == 'macro':
            row['macro_area'] += cells[cell]['area']
        else:
            row['area'] += cells[cell]['area']

    order = sorted((key for key in rows if key != 'glue'),
                   key=lambda key: -(rows[key]['register'] + rows[key]['gate'] + rows[key]['logic']))
    if 'glue' in rows:
        order.append('glue')

    lines = []
    table = []
    totals = defaultdict(float)
    for key in order:
        row = rows[key]
        standard = row['register'] + row['gate'] + row['logic']
        copies = len(row['copies']) if key != 'glue' else ''
        table.append((key, str(copies), number(row['register']), number(row['gate']), number(row['logic']),
                      number(standard), number(row['area']), number(row['macro']) if row['macro'] else ''))
        for field in ('register', 'gate', 'logic', 'area', 'macro', 'macro_area'):
            totals[field] += row[field]
    standard = totals['register'] + totals['gate'] + totals['logic']
    table.append(('Total', '', number(totals['register']), number(totals['gate']), number(totals['logic']),
                  number(standard), number(totals['area']), number(totals['macro'])))

    widths = [max(len(COLUMNS[column]), *(len(line[column]) for line in table)) for column in range(len(COLUMNS))]
    rule = '  '.join('=' * width for width in widths)

    def format_line(values):
        cells_text = [values[0].ljust(widths[0])]
        cells_text += [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
        return '  '.join(cells_text).rstrip()

    lines.append(f"{top}: {number(standard + totals['macro'])} cells, {number(totals['register'])} registers, "
                 f"{number(totals['macro'])} macro(s); standard-cell area {number(totals['area'])} um2, "
                 f"macro area {number(totals['macro_area'])} um2")
    for cell, names in sorted(blocks.items()):
        lines.append(f"Blocks counted apart: {len(names)} {cell} ({', '.join(sorted(names))})")
    counts = defaultdict(int)
    for kind in method:
        counts[kind] += 1
    lines.append(f"Assigned by name {counts['name']:,}, by readers {counts['readers']:,}, "
                 f"by drivers {counts['drivers']:,}, glue {counts['glue']:,}")
    lines.append('')
    lines.append(rule)
    lines.append(format_line(COLUMNS))
    lines.append(rule)
    for values in table:
        lines.append(format_line(values))
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Cells and area of a synthesized netlist by unit.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', nargs='+', required=True, help='standard-cell Liberty files')
    parser.add_argument('--macro-lib', nargs='*', default=[], help='Liberty files of SRAMs and blocks')
    parser.add_argument('--output', help='table file, written only when the count succeeds')
    parser.add_argument('--netlist', required=True)
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.lib, macro=False)
        cells.update(read_cells(arguments.macro_lib, macro=True))
        netlist = Netlist(arguments.netlist, arguments.top)
        if not netlist.instances:
            raise InputError(f"{arguments.netlist}: module {arguments.top} holds no cells")
        unit, method = assign_units(netlist, cells)
        text = report(netlist, cells, unit, method, arguments.top)
    except InputError as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, 'w') as stream:
            stream.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
