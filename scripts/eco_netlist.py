"""Gate-level netlists, Liberty cell functions and bit-parallel simulation for the ECO scripts."""

import hashlib
import os
import random
import re
import subprocess


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.+\-!*&|^\'\[\]]+|[{}();:,]|\\\n')


def read_liberty_groups(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if t != '\\\n']
    root = {'name': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == '}':
            stack.pop()
            i += 1
            continue
        if token == ';':
            i += 1
            continue
        name = token
        following = tokens[i + 1] if i + 1 < count else ''
        if following == ':':
            value = tokens[i + 2]
            stack[-1]['attrs'][name] = value.strip('"')
            i += 3
            continue
        if following == '(':
            j = i + 2
            args = []
            while tokens[j] != ')':
                if tokens[j] != ',':
                    args.append(tokens[j].strip('"'))
                j += 1
            j += 1
            if j < count and tokens[j] == '{':
                group = {'name': name, 'args': args, 'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                i = j + 1
            else:
                stack[-1]['attrs'].setdefault(name, args)
                i = j
            continue
        raise NetlistError(f'Liberty: cannot parse near token {i}: {token!r} {following!r}')
    return root


# Boolean expressions in Liberty syntax, kept as small trees

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == '^':
            take()
            node = ('xor', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                raise NetlistError(f'function {text!r}: missing )')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise NetlistError(f'function {text!r}: trailing tokens')
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != 'const':
        for child in tree[1:]:
            function_variables(child, found)
    return found


def function_python(tree, names):
    """Python source over bit-parallel ints; names maps a variable to its source text."""
    kind = tree[0]
    if kind == 'var':
        return names[tree[1]]
    if kind == 'const':
        return 'M' if tree[1] else '0'
    if kind == 'not':
        return f'(M^{function_python(tree[1], names)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_python(tree[1], names)}{operator}{function_python(tree[2], names)})'


def function_text(tree):
    kind = tree[0]
    if kind == 'var':
        return tree[1]
    if kind == 'const':
        return str(tree[1])
    if kind == 'not':
        inner = function_text(tree[1])
        return '!' + inner
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_text(tree[1])}{operator}{function_text(tree[2])})'


def function_truth(tree, inputs):
    """Truth table as an int over 2**len(inputs) rows, input 0 the least significant."""
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(inputs):
        value = 0
        for row in range(rows):
            if row >> index & 1:
                value |= 1 << row
        columns[name] = value
    source = function_python(tree, {name: f'c[{name!r}]' for name in inputs})
    return eval(source, {'M': mask, 'c': columns})


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}          # pin -> function tree, or None
        self.flop = None           # dict: next_state, clear, preset, clock (trees), state names
        self.latch = False
        self.clock_gate = None     # dict: clock, enable, test, output pins


def read_liberty(path):
    with open(path) as handle:
        root = read_liberty_groups(handle.read())
    cells = {}
    for library in root['groups']:
        for group in library['groups']:
            if group['name'] != 'cell':
                continue
            cell = Cell(group['args'][0])
            gating = 'clock_gating_integrated_cell' in group['attrs']
            roles = {}
            for pin in group['groups']:
                if pin['name'] != 'pin':
                    continue
                pin_name = pin['args'][0]
                direction = pin['attrs'].get('direction')
                if direction == 'input':
                    cell.inputs.append(pin_name)
                    for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin'):
                        if pin['attrs'].get(role) == 'true':
                            roles[role] = pin_name
                elif direction == 'output':
                    function = pin['attrs'].get('function')
                    cell.outputs[pin_name] = parse_function(function) if function else None
                    if pin['attrs'].get('clock_gate_out_pin') == 'true':
                        roles['out'] = pin_name
            for inner in group['groups']:
                if inner['name'] == 'ff':
                    attrs = inner['attrs']
                    cell.flop = {
                        'states': inner['args'],
                        'next_state': parse_function(attrs['next_state']),
                        'clock': parse_function(attrs['clocked_on']),
                        'clear': parse_function(attrs['clear']) if 'clear' in attrs else None,
                        'preset': parse_function(attrs['preset']) if 'preset' in attrs else None,
                    }
                elif inner['name'] == 'latch':
                    cell.latch = True
            if gating:
                cell.clock_gate = {
                    'clock': roles.get('clock_gate_clock_pin', 'CLK'),
                    'enable': roles.get('clock_gate_enable_pin', 'GATE'),
                    'test': roles.get('clock_gate_test_pin'),
                    'out': roles.get('out', 'GCLK'),
                }
                cell.outputs = {cell.clock_gate['out']: None}
            cells[cell.name] = cell
    return cells


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")

CONSTANT_NETS = ('$false', '$true')


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins           # pin (bit-expanded for buses) -> net or None


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}            # bit net -> 'input' | 'output' | 'inout'
        self.port_order = []
        self.instances = {}
        self.assigns = []          # (target net, source net)


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search('[xXzZ?]', digits):
        raise NetlistError(f'constant {token} holds x or z')
    value = int(digits, base)
    return [CONSTANT_NETS[value >> bit & 1] for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    ranges = {}
    position = 0
    count = len(tokens)

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def expand(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def read_expression(start):
        """One connection expression as a list of bit nets, MSB first; returns (bits, next index)."""
        i = start
        token = tokens[i]
        if token == '{':
            bits = []
            i += 1
            while tokens[i] != '}':
                if tokens[i] == ',':
                    i += 1
                    continue
                part, i = read_expression(i)
                bits.extend(part)
            return bits, i + 1
        if "'" in token:
            return constant_bits(token), i + 1
        name = name_of(token)
        i += 1
        if i < count and tokens[i] == '[':
            high = int(tokens[i + 1])
            if tokens[i + 2] == ':':
                low = int(tokens[i + 3])
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)], i + 5
            return [f'{name}[{high}]'], i + 3
        return expand(name), i

    while position < count:
        token = tokens[position]
        if token == 'module':
            netlist.name = name_of(tokens[position + 1])
            while tokens[position] != ';':
                position += 1
            position += 1
        elif token == 'endmodule':
            position += 1
        elif token in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
            kind = token
            position += 1
            bus = None
            if tokens[position] == '[':
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ';':
                if tokens[position] == ',':
                    position += 1
                    continue
                name = name_of(tokens[position])
                position += 1
                if bus:
                    ranges[name] = bus
                if kind in ('input', 'output', 'inout'):
                    for bit in expand(name):
                        netlist.ports[bit] = kind
                        netlist.port_order.append(bit)
                elif kind.startswith('supply'):
                    netlist.assigns.extend((bit, CONSTANT_NETS[kind == 'supply1']) for bit in expand(name))
            position += 1
        elif token == 'assign':
            position += 1
            target, position = read_expression(position)
            if tokens[position] != '=':
                raise NetlistError(f'{path}: unsupported assign near {target}')
            source, position = read_expression(position + 1)
            if tokens[position] != ';' or len(source) != len(target):
                raise NetlistError(f'{path}: unsupported assign to {target}')
            netlist.assigns.extend(zip(target, source))
            position += 1
        else:
            cell = token
            name = name_of(tokens[position + 1])
            position += 2
            if tokens[position] == '#':
                raise NetlistError(f'{path}: parameterized instance {name}')
            if tokens[position] != '(':
                raise NetlistError(f'{path}: cannot parse instance {cell} {name}')
            position += 1
            pins = {}
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                if tokens[position] != '.':
                    raise NetlistError(f'{path}: positional connection in {name}')
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ')':
                    bits = []
                else:
                    bits, position = read_expression(position)
                if tokens[position] != ')':
                    raise NetlistError(f'{path}: cannot parse pin {pin} of {name}')
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{width - 1 - index}]'] = bit
            position += 1
            if tokens[position] != ';':
                raise NetlistError(f'{path}: missing ; after instance {name}')
            position += 1
            if name in netlist.instances:
                raise NetlistError(f'{path}: instance {name} twice')
            netlist.instances[name] = Instance(name, cell, pins)
    return netlist


def register_name(instance_name):
    """u_cfg.sticky[5]$_DFF_PP0_ -> u_cfg.sticky[5]; names without a suffix stay."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance_name)


# Design graph over a netlist

class Design:
    """Drivers, loads, registers, clock paths and a combinational order of one netlist."""

    def __init__(self, netlist, cells, constants, label, skip_prefix=None):
        self.netlist = netlist
        self.cells = cells
        self.constants = dict(constants)
        self.label = label
        self.skip_prefix = skip_prefix
        self.driver = {}           # net -> (instance name or None for a port, pin)
        self.loads = {}            # net -> [(instance, pin)]
        self.registers = {}        # register name -> instance name
        self.clock_gates = {}
        self.macros = {}
        self.combinational = []    # instance names
        self.sources = {}          # net -> source name for random values
        self.undriven = []
        self.build()

    def add_driver(self, net, who):
        if net in CONSTANT_NETS:
            raise NetlistError(f'{self.label}: {who} drives a constant')
        if net in self.driver:
            raise NetlistError(f'{self.label}: net {net} has two drivers: {self.driver[net]} and {who}')
        self.driver[net] = who

    def build(self):
        netlist = self.netlist
        for net, direction in netlist.ports.items():
            if direction == 'input':
                self.add_driver(net, (None, net))
            elif direction == 'inout':
                raise NetlistError(f'{self.label}: inout port {net}')
        for target, source in netlist.assigns:
            self.add_driver(target, ('$assign', source))
            self.loads.setdefault(source, []).append(('$assign', target))
        unknown_pins = {}
        for name in sorted(netlist.instances):
            if self.skip_prefix and name.startswith(self.skip_prefix):
                continue
            instance = netlist.instances[name]
            cell = self.cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if cell is None:
                    unknown_pins.setdefault(net, []).append((name, pin))
                    continue
                if pin in cell.outputs:
                    self.add_driver(net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None:
                self.macros[name] = instance
                continue
            if cell.latch:
                raise NetlistError(f'{self.label}: latch {name} ({instance.cell})')
            if cell.flop:
                if register_name(name) in self.registers:
                    raise NetlistError(f'{self.label}: flops {self.registers[register_name(name)]} and {name} '
                                       f'share a register name')
                self.registers[register_name(name)] = name
            elif cell.clock_gate:
                self.clock_gates[name] = instance
            elif any(function is not None for function in cell.outputs.values()):
                self.combinational.append(name)
        # Macro pins: a net with no other driver is taken as driven by the macro pin on it.
        for net in sorted(unknown_pins):
            pins = unknown_pins[net]
            if net in self.driver or net in CONSTANT_NETS:
                for name, pin in pins:
                    self.loads.setdefault(net, []).append((name, pin))
            elif len(pins) == 1:
                self.add_driver(net, pins[0])
                self.sources[net] = f'macro:{pins[0][0]}/{pins[0][1]}'
            else:
                raise NetlistError(f'{self.label}: net {net} joins macro pins {pins} with no driver')
        for net, (name, pin) in self.driver.items():
            if name is None:
                self.sources[net] = f'port:{net}'
            elif name in netlist.instances and self.cells.get(netlist.instances[name].cell) is not None:
                cell = self.cells[netlist.instances[name].cell]
                if cell.flop:
                    states = cell.flop['states']
                    tree = cell.outputs[pin]
                    if tree == ('var', states[0]):
                        self.sources[net] = f'reg:{register_name(name)}/Q'
                    elif len(states) > 1 and tree == ('var', states[1]):
                        self.sources[net] = f'reg:{register_name(name)}/QN'
                    else:
                        raise NetlistError(f'{self.label}: flop output {name}/{pin} is not its state')
        for net in sorted(self.loads):
            if net not in self.driver and net not in CONSTANT_NETS:
                self.undriven.append(net)
        self.order_combinational()
        self.find_clock_nets()

    def order_combinational(self):
        netlist = self.netlist
        producer = {}
        for name in self.combinational:
            for pin, net in netlist.instances[name].pins.items():
                if net is not None and pin in self.cells[netlist.instances[name].cell].outputs:
                    producer[net] = name
        for target, source in netlist.assigns:
            producer[target] = ('$assign', target)
        waiting = {}
        dependants = {}
        ready = []
        assigned = dict(netlist.assigns)
        units = list(self.combinational) + [('$assign', target) for target, _ in netlist.assigns]
        for unit in units:
            if isinstance(unit, tuple):
                inputs = [assigned[unit[1]]]
            else:
                instance = netlist.instances[unit]
                cell = self.cells[instance.cell]
                inputs = [instance.pins.get(pin) for pin in cell.inputs]
            needed = 0
            for net in set(inputs):
                if net in producer:
                    needed += 1
                    dependants.setdefault(producer[net], []).append(unit)
            waiting[unit] = needed
            if needed == 0:
                ready.append(unit)
        order = []
        while ready:
            unit = ready.pop()
            order.append(unit)
            for other in dependants.get(unit, ()):
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)
        if len(order) != len(units):
            stuck = sorted(str(unit) for unit in units if waiting[unit] > 0)
            raise NetlistError(f'{self.label}: combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}')
        self.order = order

    def find_clock_nets(self):
        """Clock paths of registers and macro clock pins, and every net of the clock network."""
        self.clock_nets = set()
        self.clock_path = {}
        for register, name in sorted(self.registers.items()):
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            clock_pin = function_variables(cell.flop['clock'])[0]
            self.clock_path[register] = self.trace_clock(instance.pins.get(clock_pin), cell.flop['clock'])
        roots = sorted({path[0] for path in self.clock_path.values() if path[0] in self.netlist.ports})
        self.clock_roots = roots
        frontier = list(roots)
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited or net is None:
                continue
            visited.add(net)
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, ()):
                if name == '$assign':
                    frontier.append(pin)
                    continue
                instance = self.netlist.instances[name]
                cell = self.cells.get(instance.cell)
                if cell is None:
                    continue
                if cell.clock_gate and pin == cell.clock_gate['clock']:
                    frontier.append(instance.pins.get(cell.clock_gate['out']))
                    continue
                for out, function in cell.outputs.items():
                    if function is not None and len(function_variables(function)) == 1 and \
                            function in (('var', pin), ('not', ('var', pin))):
                        frontier.append(instance.pins.get(out))
        self.clock_nets.discard(None)

    def trace_clock(self, net, clock_tree=None):
        """Follow a clock pin to its root; returns (root port, inverted, [clock gate instances])."""
        inverted = clock_tree is not None and clock_tree[0] == 'not'
        gates = []
        seen = 0
        while True:
            seen += 1
            if seen > 200 or net is None or net in CONSTANT_NETS:
                return (None if net is None else net, inverted, gates)
            self.clock_nets.add(net)
            who = self.driver.get(net)
            if who is None:
                return (None, inverted, gates)
            name, pin = who
            if name is None:
                return (net, inverted, gates)
            if name == '$assign':
                net = pin
                continue
            instance = self.netlist.instances[name]
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f'{self.label}: clock net {net} driven by macro {name}')
            if cell.clock_gate:
                gates.append(name)
                net = instance.pins.get(cell.clock_gate['clock'])
                continue
            function = cell.outputs.get(pin)
            variables = function_variables(function) if function else []
            if len(variables) == 1 and function in (('var', variables[0]), ('not', ('var', variables[0]))):
                if function[0] == 'not':
                    inverted = not inverted
                net = instance.pins.get(variables[0])
                continue
            if cell.flop or function is None or not variables:
                return (f'{name}/{pin}', inverted, gates)
            raise NetlistError(f'{self.label}: clock net {net} passes through logic cell {name} ({instance.cell})')


# Simulation

def random_word(seed, name, width):
    digest = hashlib.sha256(f'{seed}:{name}'.encode()).digest()
    return random.Random(digest).getrandbits(width)


class Simulation:
    """Values of every net of a design over width random vectors, as Python ints."""

    GUIDE_SLOT = 128

    def __init__(self, design, width, seed, free=(), guides=()):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.guides = list(guides)
        if len(self.guides) * self.GUIDE_SLOT > width // 2:
            raise NetlistError(f'too many guided vector sets ({len(self.guides)}) for {width} vectors')
        self.values = {CONSTANT_NETS[0]: 0, CONSTANT_NETS[1]: self.mask}
        for net, source in design.sources.items():
            if source.startswith('port:') and net in design.constants and net not in free:
                self.values[net] = self.mask if design.constants[net] else 0
            elif source.startswith('reg:') and source.endswith('/QN'):
                self.values[net] = self.mask ^ self.source_value(source[:-3] + '/Q')
            else:
                self.values[net] = self.source_value(source)
        for net in design.undriven:
            self.values[net] = 0
        self.run()

    def source_value(self, source):
        """Random values of a source; each guide holds a slot of vectors near its counterexample."""
        value = random_word(self.seed, source, self.width)
        for index, guide in enumerate(self.guides):
            if source not in guide:
                continue
            slot = ((1 << self.GUIDE_SLOT) - 1) << (self.width - self.GUIDE_SLOT * (index + 1))
            flips = self.mask
            for step in range(4):
                flips &= random_word(self.seed, f'{source}/flip{index}/{step}', self.width)
            centre = self.mask if guide[source] else 0
            value = (value & ~slot & self.mask) | ((centre ^ flips) & slot)
        return value

    def run(self):
        design = self.design
        values = self.values
        netlist = design.netlist
        compiled = compiled_cells(design.cells)
        mask = self.mask
        clock_nets = design.clock_nets
        assigned = dict(netlist.assigns)
        for unit in design.order:
            if isinstance(unit, tuple):
                source = assigned[unit[1]]
                if source in values:
                    values[unit[1]] = values[source]
                continue
            instance = netlist.instances[unit]
            pins = instance.pins
            for pin, (function, inputs) in compiled[instance.cell].items():
                out = pins.get(pin)
                if out is None or out in clock_nets:
                    continue
                try:
                    arguments = [values[pins[name]] for name in inputs]
                except KeyError:
                    missing = [pins.get(name) for name in inputs if pins.get(name) not in values]
                    if all(net in clock_nets for net in missing):
                        clock_nets.add(out)
                        continue
                    raise NetlistError(f'{design.label}: inputs {missing} of {unit} have no value')
                values[out] = function(mask, *arguments)

    def value(self, expression):
        if isinstance(expression, str):
            if expression not in self.values:
                raise NetlistError(f'{self.design.label}: net {expression} has no value')
            return self.values[expression]
        tree, operands = expression
        names = {}
        for variable, operand in operands.items():
            if isinstance(operand, tuple):
                key = '$' + operand[1]
                if key not in self.values:
                    self.values[key] = self.source_value(operand[1])
                names[variable] = f'v[{key!r}]'
            else:
                if operand not in self.values:
                    raise NetlistError(f'{self.design.label}: net {operand} has no value')
                names[variable] = f'v[{operand!r}]'
        return eval(function_python(tree, names), {'M': self.mask, 'v': self.values})

    def evaluate(self, tree, pins):
        names = {}
        for variable in function_variables(tree):
            names[variable] = f'v[{pins[variable]!r}]'
        return eval(function_python(tree, names), {'M': self.mask, 'v': self.values})


_COMPILED = {}


def compiled_cells(cells):
    key = id(cells)
    if key not in _COMPILED:
        table = {}
        for name, cell in cells.items():
            entry = {}
            for pin, tree in cell.outputs.items():
                if tree is None:
                    continue
                inputs = function_variables(tree)
                arguments = ', '.join(f'x{index}' for index in range(len(inputs)))
                body = function_python(tree, {variable: f'x{index}' for index, variable in enumerate(inputs)})
                entry[pin] = (eval(f'lambda M{", " if inputs else ""}{arguments}: {body}'), inputs)
            table[name] = entry
        _COMPILED[key] = table
    return _COMPILED[key]


# Compare points

def point_expressions(design, skip_outputs=()):
    """What a register loads (next state with its clock enables), its clear and preset, every output
    and every macro input, as expressions over nets: a net name, or (tree, {variable: net or
    ('source', name)}). Also returns the clock (root, inverted) of every register and macro clock pin."""
    expressions = {}
    clocks = {}
    netlist = design.netlist

    def enable_tree(gates, operands):
        tree = None
        for index, gate in enumerate(gates):
            instance = netlist.instances[gate]
            roles = design.cells[instance.cell].clock_gate
            term = ('var', f'e{index}')
            operands[f'e{index}'] = instance.pins[roles['enable']]
            if roles['test'] and instance.pins.get(roles['test']) is not None:
                operands[f't{index}'] = instance.pins[roles['test']]
                term = ('or', term, ('var', f't{index}'))
            tree = term if tree is None else ('and', tree, term)
        return tree

    for register, name in sorted(design.registers.items()):
        instance = netlist.instances[name]
        flop = design.cells[instance.cell].flop
        operands = {}
        for variable in function_variables(flop['next_state']):
            if instance.pins.get(variable) is None:
                raise NetlistError(f'{design.label}: register {name} has pin {variable} open')
            operands['p_' + variable] = instance.pins[variable]
        data = rename_tree(flop['next_state'], {v: 'p_' + v for v in function_variables(flop['next_state'])})
        root, inverted, gates = design.clock_path[register]
        enable = enable_tree(gates, operands)
        if enable is None:
            tree = data
        else:
            operands['state'] = ('source', f'reg:{register}/Q')
            tree = ('or', ('and', enable, data), ('and', ('not', enable), ('var', 'state')))
        expressions[('register', register, 'next')] = (tree, operands)
        for kind in ('clear', 'preset'):
            if flop[kind] is not None:
                variables = function_variables(flop[kind])
                expressions[('register', register, kind)] = (
                    rename_tree(flop[kind], {v: 'p_' + v for v in variables}),
                    {'p_' + v: instance.pins[v] for v in variables})
            else:
                expressions[('register', register, kind)] = CONSTANT_NETS[0]
        clocks[register] = (root, inverted)

    for net, direction in sorted(netlist.ports.items()):
        if direction == 'output' and not any(net.startswith(prefix) for prefix in skip_outputs):
            expressions[('output', net)] = net

    for name, instance in sorted(design.macros.items()):
        for pin, net in sorted(instance.pins.items()):
            if net is None or design.driver.get(net) == (name, pin):
                continue
            point = f'{name}/{pin}'
            if net in design.clock_nets:
                root, inverted, gates = design.trace_clock(net)
                clocks[point] = (root, inverted)
                operands = {}
                tree = enable_tree(gates, operands)
                expressions[('macro clock', point)] = (tree, operands) if tree else CONSTANT_NETS[1]
            else:
                expressions[('macro', point)] = net
    return expressions, clocks


def point_name(point):
    return point[1] if point[0] != 'register' or point[2] == 'next' else f'{point[1]} ({point[2]})'


# Formal checks through ABC

class View:
    """A design seen through an overlay of extra drivers (patch cells, moved drivers, new flops)."""

    def __init__(self, design, overlay=None):
        self.design = design
        self.overlay = overlay or {}   # net -> ('tree', tree, operands) | ('source', name) | ('net', net)

    def driver(self, net):
        if net in self.overlay:
            return self.overlay[net]
        if net == CONSTANT_NETS[0]:
            return ('const', 0)
        if net == CONSTANT_NETS[1]:
            return ('const', 1)
        design = self.design
        who = design.driver.get(net)
        if who is None:
            return ('const', 0)
        name, pin = who
        if name is None:
            if net in design.constants:
                return ('const', design.constants[net])
            return ('source', f'port:{net}')
        if name == '$assign':
            return ('net', pin)
        instance = design.netlist.instances[name]
        cell = design.cells.get(instance.cell)
        if cell is None:
            return ('source', f'macro:{name}/{pin}')
        if cell.flop:
            register = register_name(name)
            tree = cell.outputs[pin]
            state = cell.flop['states']
            if tree == ('var', state[0]):
                return ('source', f'reg:{register}/Q')
            if len(state) > 1 and tree == ('var', state[1]):
                return ('inverted source', f'reg:{register}/Q')
            raise NetlistError(f'{design.label}: flop output {name}/{pin} is neither state nor its complement')
        if cell.clock_gate:
            raise NetlistError(f'{design.label}: clock net {net} reached in a data cone')
        return ('cell', cell, instance.pins, pin)


class MiterWriter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.nodes = 0
        self.names = {}

    def source(self, name):
        if name not in self.inputs:
            self.inputs[name] = f'i{len(self.inputs)}'
        return self.inputs[name]

    def new_node(self):
        self.nodes += 1
        return f'n{self.nodes}'

    def emit_tree(self, tree, operands, out):
        """operands maps each variable of tree to a BLIF signal; repeated signals are merged."""
        signals = []
        for variable in function_variables(tree):
            if operands[variable] not in signals:
                signals.append(operands[variable])
        renamed = rename_tree(tree, {variable: f'x{signals.index(operands[variable])}'
                                     for variable in function_variables(tree)})
        lines = cover(renamed, len(signals))
        if not lines:
            self.lines.append(f'.names {out}')
        elif len(lines) == 1 << len(signals):
            self.lines += [f'.names {out}', '1']
        else:
            self.lines.append('.names ' + ' '.join(signals + [out]))
            self.lines.extend(lines)

    def net(self, view, key, net):
        """BLIF signal of a net of a view, emitting its cone first."""
        names = self.names.setdefault(key, {})
        if net in names:
            return names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            kind = view.driver(current)
            if kind[0] == 'const':
                signal = self.new_node()
                self.lines.append(f'.names {signal}')
                if kind[1]:
                    self.lines.append('1')
                names[current] = signal
                stack.pop()
            elif kind[0] == 'source':
                names[current] = self.source(kind[1])
                stack.pop()
            elif kind[0] == 'inverted source':
                signal = self.new_node()
                self.emit_tree(('not', ('var', 'a')), {'a': self.source(kind[1])}, signal)
                names[current] = signal
                stack.pop()
            elif kind[0] == 'net':
                if kind[1] in names:
                    names[current] = names[kind[1]]
                    stack.pop()
                else:
                    stack.append(kind[1])
            else:
                if kind[0] == 'tree':
                    _, tree, pins = kind
                else:
                    _, cell, pins, pin = kind
                    tree = cell.outputs[pin]
                variables = function_variables(tree)
                missing = [pins[variable] for variable in variables if pins.get(variable) not in names]
                if any(pins.get(variable) is None for variable in variables):
                    raise NetlistError(f'net {current}: a cell input is open')
                if missing:
                    if len(stack) > 1_000_000:
                        raise NetlistError('cone too deep')
                    stack.extend(missing)
                    continue
                signal = self.new_node()
                self.emit_tree(tree, {variable: names[pins[variable]] for variable in variables}, signal)
                names[current] = signal
                stack.pop()
        return names[net]

    def expression(self, view, key, expression):
        """expression: a net name, or (tree, {variable: net or ('source', name)})."""
        if isinstance(expression, str):
            return self.net(view, key, expression)
        tree, operands = expression
        signals = {}
        for variable, operand in operands.items():
            if isinstance(operand, tuple):
                signals[variable] = self.source(operand[1])
            else:
                signals[variable] = self.net(view, key, operand)
        signal = self.new_node()
        self.emit_tree(tree, signals, signal)
        return signal

    def text(self, outputs):
        head = ['.model miter', '.inputs ' + ' '.join(sorted(self.inputs.values(), key=lambda s: int(s[1:]))),
                '.outputs ' + ' '.join(outputs)]
        return '\n'.join(head + self.lines + ['.end', ''])


_COVERS = {}


def cover(tree, count):
    """On-set minterms of a tree over variables x0..x(count-1), as BLIF cover lines."""
    key = (tree, count)
    if key not in _COVERS:
        inputs = [f'x{index}' for index in range(count)]
        truth = function_truth(tree, inputs)
        lines = []
        for row in range(1 << count):
            if truth >> row & 1:
                cube = ''.join('1' if row >> index & 1 else '0' for index in range(count))
                lines.append(f'{cube} 1' if count else '1')
        _COVERS[key] = lines
    return _COVERS[key]


def rename_tree(tree, names):
    kind = tree[0]
    if kind == 'var':
        return ('var', names[tree[1]])
    if kind == 'const':
        return tree
    return (kind,) + tuple(rename_tree(child, names) for child in tree[1:])


PROOF_ATTEMPTS = 32


def prove_pairs(pairs, work, tag, abc='yosys-abc', counterexamples=16):
    """Formal comparison of pairs [(view_a, expression_a, view_b, expression_b, inverted)].

    Returns (status, examples): a status per pair ('equal', 'different' or 'undecided') and, for up
    to counterexamples of the different pairs, the source values that tell them apart."""
    if not pairs:
        return [], {}
    writer = MiterWriter()
    outputs = []
    for index, (view_a, left, view_b, right, inverted) in enumerate(pairs):
        a = writer.expression(view_a, 'a', left)
        b = writer.expression(view_b, 'b', right)
        out = f'd{index}'
        tree = ('xor', ('var', 'a'), ('var', 'b'))
        writer.emit_tree(('not', tree) if inverted else tree, {'a': a, 'b': b}, out)
        outputs.append(out)
    miter = os.path.join(work, f'{tag}_miter.blif')
    swept = os.path.join(work, f'{tag}_swept.blif')
    with open(miter, 'w') as handle:
        handle.write(writer.text(outputs))
    if os.path.exists(swept):
        os.remove(swept)
    command = f'read_blif {miter}; strash; &get; &fraig -x; &put; write_blif {swept}'
    run = subprocess.run([abc, '-c', command], capture_output=True, text=True, timeout=600, cwd=work)
    if run.returncode != 0 or not os.path.exists(swept):
        raise NetlistError(f'ABC failed on {miter}: {run.stdout[-2000:]} {run.stderr[-2000:]}')
    constant = swept_constants(swept, len(outputs))
    # The swept network keeps the order of the inputs but not their names.
    by_position = {int(signal[1:]): source for source, signal in writer.inputs.items()}
    with open(swept) as handle:
        text = handle.read().replace('\\\n', ' ')
    swept_inputs = re.search(r'^\.inputs(.*)$', text, re.M).group(1).split()
    if len(swept_inputs) != len(by_position):
        raise NetlistError(f'{swept}: {len(swept_inputs)} inputs, expected {len(by_position)}')
    names = {name: by_position[position] for position, name in enumerate(swept_inputs)}
    status = []
    examples = {}
    attempts = 0
    for index in range(len(outputs)):
        if constant.get(index) == 0:
            status.append('equal')
            continue
        attempts += 1
        if attempts > PROOF_ATTEMPTS:
            status.append('undecided')
            continue
        example = os.path.join(work, f'{tag}_cex{index}.txt')
        if os.path.exists(example):
            os.remove(example)
        command = f'read_blif {swept}; strash; cone -a -O {index}; iprove; write_cex -n {example}'
        run = subprocess.run([abc, '-c', command], capture_output=True, text=True, timeout=600, cwd=work)
        if 'UNSATISFIABLE' in run.stdout:
            status.append('equal')
        elif 'SATISFIABLE' in run.stdout:
            status.append('different')
            if len(examples) < counterexamples and os.path.exists(example):
                values = {}
                with open(example) as handle:
                    for line in handle:
                        match = re.match(r'(\S+)@0=([01])', line.strip())
                        if match and match.group(1) in names:
                            values[names[match.group(1)]] = int(match.group(2))
                examples[index] = values
        else:
            status.append('undecided')
    return status, examples


def swept_constants(path, count):
    """Outputs of an ABC-written BLIF that are constants: index -> 0 or 1."""
    with open(path) as handle:
        lines = handle.read().replace('\\\n', ' ').split('\n')
    outputs = []
    for line in lines:
        if line.startswith('.outputs'):
            outputs = line.split()[1:]
    if len(outputs) != count:
        raise NetlistError(f'{path}: {len(outputs)} outputs, expected {count}')
    position = {name: index for index, name in enumerate(outputs)}
    constant = {}
    for number, line in enumerate(lines):
        parts = line.split()
        if len(parts) == 2 and parts[0] == '.names' and parts[1] in position:
            following = lines[number + 1].strip() if number + 1 < len(lines) else ''
            if following.startswith('.') or following == '':
                constant[position[parts[1]]] = 0
            elif following in ('0', '1'):
                constant[position[parts[1]]] = int(following)
    return constant


def liberty_subset(text, keep):
    """The Liberty text with only the cells named in keep (library header and templates stay)."""
    pieces = []
    position = 0
    depth = 0
    index = 0
    length = len(text)
    cell_pattern = re.compile(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    while index < length:
        character = text[index]
        if text.startswith('/*', index):
            index = text.index('*/', index) + 2
            continue
        if character == '"':
            index += 1
            while text[index] != '"':
                index += 2 if text[index] == '\\' else 1
            index += 1
            continue
        if depth == 1 and character == 'c':
            match = cell_pattern.match(text, index)
            if match:
                close = matching_brace(text, match.end() - 1)
                if match.group(1) not in keep:
                    pieces.append(text[position:index])
                    position = close + 1
                index = close + 1
                continue
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        index += 1
    pieces.append(text[position:])
    return ''.join(pieces)


def matching_brace(text, open_index):
    depth = 0
    index = open_index
    while True:
        character = text[index]
        if text.startswith('/*', index):
            index = text.index('*/', index) + 2
            continue
        if character == '"':
            index += 1
            while text[index] != '"':
                index += 2 if text[index] == '\\' else 1
        elif character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
            if depth == 0:
                return index
        index += 1
