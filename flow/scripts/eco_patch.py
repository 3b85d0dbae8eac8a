#!/usr/bin/env python3
# Functional ECO patch

import argparse
import fnmatch
import functools
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CONST0 = "1'b0"
CONST1 = "1'b1"
ASSIGN = '$assign'


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state = None
        self.clock_gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    @property
    def kind(self):
        if self.clock_gate:
            return 'clock_gate'
        if self.state == 'ff':
            return 'flop'
        if self.state is not None:
            return 'latch'
        if not self.outputs:
            return 'passive'
        if all(pin in self.functions for pin in self.outputs):
            return 'tie' if not self.inputs else 'comb'
        return 'macro'


LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;')


def read_liberty(paths):
    cells = {}
    fanout_limits = []
    for path in paths:
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = text.replace('\\\n', ' ')
        types = {}
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, args, close, attribute, value = match.groups()
            if group:
                name = args.strip().strip('"')
                stack.append((group, name))
                if group == 'cell':
                    cell = Cell(name)
                    cells[name] = cell
                elif group in ('ff', 'latch') and cell is not None:
                    cell.state = group
                elif group == 'type':
                    types[name] = {}
                continue
            if close:
                if stack:
                    group, name = stack.pop()
                    if group == 'cell':
                        cell = None
                continue
            value = value.strip().strip('"').strip()
            if not stack:
                continue
            group, name = stack[-1]
            outer = [entry[0] for entry in stack]
            if group == 'library' and attribute == 'default_max_fanout':
                fanout_limits.append(float(value))
            if group == 'type':
                types[name][attribute] = value
            elif cell is None:
                continue
            elif attribute == 'clock_gating_integrated_cell':
                cell.clock_gate = True
            elif group == 'pin' and 'bus' not in outer:
                if attribute == 'direction':
                    cell.pins[name] = value
                elif attribute == 'function':
                    cell.functions[name] = value
            elif group == 'bus':
                if attribute == 'bus_type':
                    width = types[value]
                    cell.buses[name] = (int(width['bit_from']), int(width['bit_to']))
                elif attribute == 'direction':
                    cell.pins[name] = value
            elif group in ('ff', 'latch'):
                if attribute in ('next_state', 'data_in'):
                    cell.next_state = value
                elif attribute == 'clear':
                    cell.clear = value
                elif attribute == 'preset':
                    cell.preset = value
    for cell in cells.values():
        for bus, (first, last) in cell.buses.items():
            direction = cell.pins.pop(bus, 'input')
            step = -1 if first > last else 1
            for bit in range(first, last + step, step):
                cell.pins[f'{bus}[{bit}]'] = direction
    return cells, min(fanout_limits, default=None)


# Continuous assignments of a netlist, read as buffers
def assign_cell():
    cell = Cell(ASSIGN)
    cell.pins = {'A': 'input', 'Y': 'output'}
    cell.functions = {'Y': 'A'}
    return cell


# Liberty functions as Python expressions over words of patterns

@functools.lru_cache(maxsize=None)
def compile_function(text, mask_name='M'):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = f'({mask_name}^{primary()})'
        elif token == '(':
            result = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced function {text}')
        elif token == '0':
            result = '0'
        elif token == '1':
            result = mask_name
        else:
            result = f'p[{token!r}]'
        while peek() == "'":
            take()
            result = f'({mask_name}^{result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result}^{primary()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^')):
            if peek() in ('*', '&'):
                take()
            result = f'({result}&{exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result}|{conjunction()})'
        return result

    code = disjunction()
    if position != len(tokens):
        raise ValueError(f'cannot read function {text}')
    return eval(f'lambda p, {mask_name}: {code}')


def function_pins(text):
    return sorted(set(re.findall(r'[A-Za-z_][\w\[\]]*', text)))


# Gate-level Verilog

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.widths = {}
        self.instances = {}
        if ASSIGN not in library:
            library[ASSIGN] = assign_cell()
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise ValueError(f'{path}: expected {expected}, found {token}')
            return token

        def peek():
            return tokens[position]

        def width():
            if peek() != '[':
                return None
            take('[')
            high = int(take())
            take(':')
            low = int(take())
            take(']')
            return high, low

        def bits(name, span):
            if span is None:
                return [name]
            high, low = span
            step = -1 if high > low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]

        def net_name(token):
            return '\\' + token[1:] if token.startswith('\\') else token

        def expression():
            token = take()
            if token == '{':
                result = []
                while True:
                    result += expression()
                    if take() == '}':
                        return result
            if "'" in token:
                size, value = token.split("'")
                value = int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()])
                return [CONST1 if (value >> bit) & 1 else CONST0 for bit in reversed(range(int(size)))]
            name = net_name(token)
            if peek() == '[':
                take('[')
                high = int(take())
                if peek() == ':':
                    take(':')
                    low = int(take())
                    take(']')
                    return bits(name, (high, low))
                take(']')
                return [f'{name}[{high}]']
            return bits(name, self.widths.get(name))

        take('module')
        take()
        while take() != ';':
            pass
        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                span = width()
                while True:
                    name = net_name(take())
                    self.widths[name] = span
                    if token != 'wire':
                        for bit in bits(name, span):
                            self.ports[bit] = token
                    if take() == ';':
                        break
                continue
            if token == 'assign':
                target = expression()
                take('=')
                source = expression()
                take(';')
                for target_bit, source_bit in zip(target, source):
                    instance = Instance(f'{ASSIGN}{len(self.instances)}', ASSIGN)
                    instance.pins = {'A': source_bit, 'Y': target_bit}
                    self.instances[instance.name] = instance
                continue
            cell_name = token
            instance = Instance(net_name(take()), cell_name)
            if cell_name not in self.library:
                take('(')
                if take() != ')':
                    raise ValueError(f'{path}: cell {cell_name} is in no Liberty file')
                take(';')
                continue
            cell = self.library[cell_name]
            take('(')
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                nets = [] if peek() == ')' else expression()
                take(')')
                if peek() == ',':
                    take(',')
                if not nets:
                    continue
                if pin in cell.buses:
                    first, last = cell.buses[pin]
                    step = -1 if first > last else 1
                    names = [f'{pin}[{bit}]' for bit in range(first, last + step, step)]
                    if len(names) != len(nets):
                        raise ValueError(f'{path}: {instance.name}.{pin} has {len(nets)} bits, not {len(names)}')
                    instance.pins.update(zip(names, nets))
                else:
                    instance.pins[pin] = nets[0]
            take(')')
            take(';')
            self.instances[instance.name] = instance

    def cell(self, instance):
        return self.library[instance.cell]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
            else:
                self.loads[name].append(('port', name))
        for instance in self.instances.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                direction = cell.pins.get(pin, 'input')
                if direction == 'output':
                    self.driver[net] = (instance.name, pin)
                elif cell.kind != 'passive':
                    self.loads[net].append((instance.name, pin))

    def of_kind(self, *kinds):
        return sorted(name for name, instance in self.instances.items() if self.cell(instance).kind in kinds)

    # Clock nets: from the clock ports through one-input cells and clock gates
    def clock_nets(self, clock_ports):
        found = set()
        work = [port for port in clock_ports if port in self.ports]
        while work:
            net = work.pop()
            if net in found:
                continue
            found.add(net)
            for name, pin in self.loads.get(net, []):
                if name == 'port':
                    continue
                instance = self.instances[name]
                cell = self.cell(instance)
                if cell.kind == 'clock_gate' and pin == 'CLK':
                    work += [instance.pins[out] for out in cell.outputs if out in instance.pins]
                elif cell.kind == 'comb' and len(cell.inputs) == 1:
                    work += [instance.pins[out] for out in cell.outputs if out in instance.pins]
        return found


# Simulation on words of random patterns

class Patterns:
    # Eight blocks of patterns: half even, the others leaning to 0 or to 1
    # (1/4, 1/8, 3/4, 7/8), so that wide ANDs and ORs are seen both ways
    BLOCKS = ((None, 0), (None, 0), (None, 0), (None, 0), ('and', 1), ('and', 2), ('or', 1), ('or', 2))

    def __init__(self, count, seed, held):
        if count % len(self.BLOCKS):
            raise ValueError(f'the pattern count must be a multiple of {len(self.BLOCKS)}')
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.held = held
        self.values = {}
        self.bits = {}

    def word(self):
        block = self.count // len(self.BLOCKS)
        word = 0
        for index, (lean, rounds) in enumerate(self.BLOCKS):
            part = self.random.getrandbits(block)
            for _ in range(rounds):
                extra = self.random.getrandbits(block)
                part = part & extra if lean == 'and' else part | extra
            word |= part << (index * block)
        return word

    def value(self, key):
        if key not in self.values:
            self.values[key] = self.word()
        return self.values[key]

    # One bit for each cut point, for the structural support of a net
    def bit(self, key):
        if key not in self.bits:
            self.bits[key] = 1 << len(self.bits)
        return self.bits[key]


# Value of every net on the patterns, and its support: the cut points that
# its logic reads, whatever its function
def simulate(netlist, patterns):
    mask = patterns.mask
    values = {CONST0: 0, CONST1: mask}
    supports = {CONST0: 0, CONST1: 0}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            held = patterns.held.get(port)
            if held is None:
                held = patterns.held.get(port.split('[')[0])
            if held is not None:
                values[port] = mask if held else 0
                supports[port] = 0
            else:
                values[port] = patterns.value(('port', port))
                supports[port] = patterns.bit(('port', port))

    # Cut points of sequential cells and macros
    compiled = {}
    pending = []
    for instance in netlist.instances.values():
        cell = netlist.cell(instance)
        kind = cell.kind
        if kind in ('comb', 'tie'):
            pending.append(instance)
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            if kind in ('flop', 'latch'):
                state = patterns.value(('state', instance.name))
                function = cell.functions.get(pin, 'IQ')
                values[net] = state if function.replace(' ', '') in ('IQ',) else mask ^ state
                supports[net] = patterns.bit(('state', instance.name))
            else:
                values[net] = patterns.value(('pin', instance.name, pin))
                supports[net] = patterns.bit(('pin', instance.name, pin))

    # Combinational cells in order of their inputs
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for instance in pending:
        cell = netlist.cell(instance)
        needs = 0
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is not None and net not in values:
                driver = netlist.driver.get(net)
                if driver is not None and driver[0] != 'port':
                    waiting[net].append(instance)
                    needs += 1
        missing[instance.name] = needs
        if needs == 0:
            ready.append(instance)
    done = 0
    netlist.rank = {}
    while ready:
        instance = ready.pop()
        netlist.rank[instance.name] = done
        done += 1
        cell = netlist.cell(instance)
        inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in cell.inputs}
        support = 0
        for pin in cell.inputs:
            support |= supports.get(instance.pins.get(pin), 0)
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            key = (cell.name, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin])
            values[net] = compiled[key](inputs, mask)
            supports[net] = support
            for waiter in waiting.pop(net, []):
                missing[waiter.name] -= 1
                if missing[waiter.name] == 0:
                    ready.append(waiter)
    if done != len(pending):
        stuck = sorted(name for name, count in missing.items() if count)[:5]
        raise ValueError(f'combinational loop or undriven input at {stuck}')
    return values, supports


# Compare points: register next states and resets, clock gate enables,
# macro inputs and output ports

FLOP_POINTS = (('next', 'next_state'), ('clear', 'clear'), ('preset', 'preset'))


def compare_points(netlist, values, ignored_ports):
    points = {}
    for name in netlist.of_kind('flop'):
        cell = netlist.cell(netlist.instances[name])
        for label, attribute in FLOP_POINTS:
            if getattr(cell, attribute):
                points[('flop', name, label)] = None
    for name in netlist.of_kind('clock_gate'):
        points[('gate', name, 'GATE')] = None
    for name in netlist.of_kind('macro'):
        for pin in netlist.cell(netlist.instances[name]).inputs:
            points[('macro', name, pin)] = None
    for port, direction in netlist.ports.items():
        if direction == 'output' and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            points[('port', port, '')] = None
    mask = mask_of(values)
    return {point: point_value(netlist, point, values, mask) for point in points}


def point_value(netlist, point, values, mask):
    kind, name, pin = point
    if kind == 'port':
        return values.get(name, 0)
    instance = netlist.instances[name]
    if kind != 'flop':
        return values.get(instance.pins.get(pin), 0)
    cell = netlist.cell(instance)
    inputs = {input_pin: values.get(instance.pins.get(input_pin), 0) for input_pin in cell.inputs}
    return compile_function(getattr(cell, dict(FLOP_POINTS)[pin]))(inputs, mask)


# The compare points that a load pin feeds
def load_points(netlist, load):
    name, pin = load
    if name == 'port':
        return [('port', pin, '')]
    instance = netlist.instances[name]
    cell = netlist.cell(instance)
    kind = cell.kind
    if kind == 'flop':
        return [('flop', name, label) for label, attribute in FLOP_POINTS
                if getattr(cell, attribute) and pin in function_pins(getattr(cell, attribute))]
    if kind == 'clock_gate':
        return [('gate', name, 'GATE')] if pin == 'GATE' else []
    if kind == 'macro':
        return [('macro', name, pin)]
    return []


def mask_of(values):
    return values[CONST1]


# Names in the layout database, which escapes the brackets of a name that
# the netlist escapes as a whole

def db_name(name):
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


# Placement of the routed design from its DEF

def read_def(path):
    text = open(path).read()
    places = {}
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    for match in re.finditer(r'^\s*-\s+(\S+)\s+\S+(.*?);', components.group(1), re.S | re.M):
        location = re.search(r'\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(2))
        if location:
            places[match.group(1)] = (int(location.group(1)), int(location.group(2)))
    pins = {}
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
    if section:
        for match in re.finditer(r'^\s*-\s+(\S+)(.*?);\s*$', section.group(1), re.S | re.M):
            location = re.search(r'\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', match.group(2))
            if location:
                pins[match.group(1)] = (int(location.group(1)), int(location.group(2)))
    return places, pins


# Values of a cone laid over those of the whole netlist
class LayeredValues(dict):
    def __init__(self, top, base):
        super().__init__(top)
        self.base = base

    def get(self, key, default=None):
        if key in self:
            return self[key]
        return self.base.get(key, default)


# The patch: edits of the routed netlist, kept in order for the Tcl script
class Patch:
    def __init__(self, routed, new, routed_values, new_values, places, pin_places, scan_twin, clock, max_fanout):
        self.routed = routed
        self.new = new
        self.new_values, self.new_supports = new_values
        self.places = places
        self.pin_places = pin_places
        self.scan_twin = scan_twin
        self.mask = mask_of(self.new_values)
        self.edits = []
        self.added = []
        self.removed = []
        self.created_nets = []
        self.reused = {}
        self.rewired = []
        self.memo = {}
        self.counter = 0
        self.routed_clocks = routed.clock_nets([clock])
        self.new_clocks = new.clock_nets([clock])
        self.new_registers = set()
        self.max_fanout = max_fanout
        self.load_count = defaultdict(int)
        for instance in routed.instances.values():
            cell = routed.cell(instance)
            for pin, net in instance.pins.items():
                if cell.pins.get(pin) == 'input':
                    self.load_count[net] += 1
        for port, direction in routed.ports.items():
            if direction == 'output':
                self.load_count[port] += 1
        self.reindex(routed_values)

    # Nets of the routed design by signature and support, but clocks and
    # the port names that an assignment stands for. A net that equals
    # another on the patterns but reads more cut points differs from it on
    # some pattern that the draw missed, such as a rare select
    def reindex(self, routed_values):
        self.routed_values, self.routed_supports = routed_values
        self.by_signature = defaultdict(list)
        for net, value in self.routed_values.items():
            driver = self.routed.driver.get(net)
            if net in (CONST0, CONST1) or net in self.routed_clocks or driver is None:
                continue
            if driver[0] != 'port' and self.routed.instances[driver[0]].cell == ASSIGN:
                continue
            self.by_signature[(value, self.routed_supports[net])].append(net)

        # Drop the matches whose routed net a rewiring has changed
        for net, match in list(self.memo.items()):
            if self.routed_values.get(match) != self.new_values.get(net):
                del self.memo[net]

    # Comb fan-out of a routed net: its nets, its cells in order of
    # evaluation, and the compare points that it reaches
    def fanout(self, net):
        nets = {net}
        cells = set()
        points = set()
        work = [net]
        while work:
            current = work.pop()
            for load in self.routed.loads.get(current, []):
                name = load[0]
                if name != 'port':
                    instance = self.routed.instances[name]
                    cell = self.routed.cell(instance)
                    if cell.kind == 'comb':
                        if name not in cells:
                            cells.add(name)
                            for pin in cell.outputs:
                                output = instance.pins.get(pin)
                                if output is not None and output not in nets:
                                    nets.add(output)
                                    work.append(output)
                        continue
                points.update(load_points(self.routed, load))
        return nets, sorted(cells, key=self.routed.rank.__getitem__), points

    # Nets that a net reads through comb cells, itself included
    @staticmethod
    def fan_in_nets(netlist, nets, clocks):
        found = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in found or net in clocks or net in (CONST0, CONST1):
                continue
            found.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            instance = netlist.instances[driver[0]]
            cell = netlist.cell(instance)
            if cell.kind == 'comb':
                work += [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
        return found

    @staticmethod
    def point_nets(netlist, point):
        kind, name, pin = point
        if kind == 'port':
            return [name]
        instance = netlist.instances[name]
        if kind == 'flop':
            cell = netlist.cell(instance)
            pins = function_pins(getattr(cell, dict(FLOP_POINTS)[pin]))
            return [instance.pins[pin] for pin in pins if pin in instance.pins]
        return [instance.pins[pin]] if pin in instance.pins else []

    # The rewiring that mends the most changed points: the loads of one
    # routed net X move to a net with the function of a new net Y. Flipping
    # X shows where each compare point observes it: there Y must differ
    # from X on the patterns where a changed point is wrong, and equal it
    # everywhere else, so that no other point changes. No loop may close
    def best_rewire(self, changed, new_points, routed_points):
        differences = {point: new_points[point] ^ routed_points[point] for point in changed}
        compared = set(new_points) - {point for point in new_points if point[1] in self.new_registers}
        targets_x = self.fan_in_nets(self.routed, [net for point in changed
                                                   for net in self.point_nets(self.routed, point)], self.routed_clocks)
        targets_y = self.fan_in_nets(self.new, [net for point in changed
                                                for net in self.point_nets(self.new, point)], self.new_clocks)
        candidates = [(net, self.new_values[net]) for net in sorted(targets_y)
                      if self.new_values.get(net) not in (None, 0, self.mask)]
        best = None
        for x in sorted(targets_x):
            driver = self.routed.driver.get(x)
            if driver is None or driver[0] == 'port' or self.routed.cell(self.routed.instances[driver[0]]).kind != 'comb':
                continue
            loads = self.routed.loads.get(x, [])
            if not loads or any(name == 'port' or self.routed.instances[name].cell == ASSIGN for name, _ in loads):
                continue
            nets, cells, points = self.fanout(x)
            points &= compared
            if not any(point in differences for point in points):
                continue
            value = self.routed_values[x]
            flipped = self.evaluate(cells, {x: self.mask ^ value})
            keep = 0
            needs = []
            for point in points:
                observed = point_value(self.routed, point, flipped, self.mask) ^ routed_points[point]
                if point not in differences:
                    keep |= observed
                elif not differences[point] & ~observed:
                    needs.append((differences[point], observed & ~differences[point]))
            if not needs:
                continue
            cache = {}
            for y, y_value in candidates:
                delta = value ^ y_value
                if not delta or delta & keep:
                    continue
                fixed = sum(1 for wrong, same in needs if delta & wrong == wrong and not delta & same)
                if not fixed:
                    continue
                plan = self.plan(y, frozenset(nets), cache)
                if plan is None:
                    continue
                score = (fixed, -len(plan))
                if best is None or score > best[0]:
                    best = (score, x, y, nets)
        return best

    def evaluate(self, cells, overrides):
        values = dict(overrides)
        base = self.routed_values
        for name in cells:
            instance = self.routed.instances[name]
            cell = self.routed.cell(instance)
            inputs = {}
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                inputs[pin] = values[net] if net in values else base.get(net, 0)
            for pin in cell.outputs:
                if pin in instance.pins:
                    values[instance.pins[pin]] = compile_function(cell.functions[pin])(inputs, self.mask)
        return LayeredValues(values, base)

    def apply_rewire(self, x, y, nets):
        reference = self.location(self.routed.driver.get(x))
        target = self.resolve(y, reference, frozenset(nets))
        for name, pin in list(self.routed.loads[x]):
            self.connect(name, pin, target)
        self.rewired.append((x, target))
        self.routed.index()
        return target

    def location(self, driver):
        if driver is None:
            return None
        name, pin = driver
        if name == 'port':
            return self.pin_places.get(pin)
        return self.places.get(db_name(name))

    # The net nearest to a place, among those with a load to spare under
    # the fanout limit where there are any
    def nearest(self, nets, reference):
        def distance(net):
            place = self.location(self.routed.driver.get(net))
            if place is None or reference is None:
                return (1 << 60, net)
            return (abs(place[0] - reference[0]) + abs(place[1] - reference[1]), net)
        spare = [net for net in nets if self.max_fanout is None or self.load_count[net] < self.max_fanout]
        return min(spare or nets, key=distance)

    def fresh(self, prefix):
        while True:
            self.counter += 1
            name = f'eco_{prefix}_{self.counter}'
            if name not in self.routed.instances and name not in self.routed.driver and name not in self.routed.loads:
                return name

    def create_net(self, name):
        self.created_nets.append(name)
        self.edits.append(('net', name))
        return name

    def add_instance(self, name, cell, pins):
        instance = Instance(name, cell)
        self.routed.instances[name] = instance
        self.added.append(name)
        self.edits.append(('inst', name, cell))
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def connect(self, name, pin, net):
        instance = self.routed.instances[name]
        load = self.routed.cell(instance).pins.get(pin) == 'input'
        if pin in instance.pins:
            self.edits.append(('disconnect', name, pin))
            self.load_count[instance.pins[pin]] -= load
        instance.pins[pin] = net
        self.load_count[net] += load
        self.edits.append(('connect', name, pin, net))

    # How to get a net of the new netlist in the routed design: reuse a net
    # of equal signature and support, outside the nets forbidden, or build
    # it from its driver
    def choose(self, net, reference, forbidden):
        if net in (CONST0, CONST1):
            raise ValueError('a constant connection in the new netlist has no tie cell')
        signature = (self.new_values.get(net, 0), self.new_supports.get(net, 0))
        driver = self.new.driver.get(net)
        driver_cell = None
        if driver is not None and driver[0] != 'port':
            driver_cell = self.new.cell(self.new.instances[driver[0]])
        if net not in self.new_clocks:
            candidates = [candidate for candidate in self.by_signature.get(signature, []) if candidate not in forbidden]
            if signature[0] in (0, self.mask):
                if driver_cell is not None and driver_cell.kind == 'tie':
                    candidates = [candidate for candidate in candidates if self.routed_tie(candidate)]
                else:
                    candidates = []
            if candidates:
                return ('reuse', self.nearest(candidates, reference))
        if driver is None:
            raise ValueError(f'net {net} of the new netlist has no driver and no match')
        name, pin = driver
        if name == 'port':
            return ('reuse', net)
        instance = self.new.instances[name]
        kind = driver_cell.kind
        if driver_cell.name == ASSIGN:
            return ('same', instance.pins['A'])
        if kind in ('comb', 'tie'):
            return ('copy', instance, pin)
        if kind in ('flop', 'macro', 'latch'):
            if name in self.new_registers:
                return ('register', name, pin)
            if name not in self.routed.instances:
                raise ValueError(f'{name} of the new netlist is not in the routed design')
            if pin in self.routed.instances[name].pins:
                return ('reuse', self.routed.instances[name].pins[pin])
            return ('open', name, pin)
        raise ValueError(f'net {net} is driven by a {kind}, which the patch cannot copy')

    # A net of the routed design with the function of a net of the new one
    def resolve(self, net, reference, forbidden=frozenset()):
        if net in self.memo:
            if self.memo[net] in forbidden:
                raise ValueError(f'the match of {net} would close a loop')

            # A reused net that has no load to spare gives way to another
            # of the same function where one has
            if net in self.reused and self.max_fanout is not None and self.load_count[self.memo[net]] >= self.max_fanout:
                choice = self.choose(net, reference, forbidden)
                if choice[0] == 'reuse' and choice[1] != net:
                    self.memo[net] = self.reused[net] = choice[1]
            return self.memo[net]
        choice = self.choose(net, reference, forbidden)
        action = choice[0]
        if action == 'reuse':
            result = choice[1]
            if result != net:
                self.reused[net] = result
        elif action == 'same':
            result = self.resolve(choice[1], reference, forbidden)
        elif action == 'copy':
            _, instance, pin = choice
            cell = self.new.cell(instance)
            inputs = {input_pin: self.resolve(instance.pins[input_pin], reference, forbidden)
                      for input_pin in cell.inputs if input_pin in instance.pins}
            result = self.create_net(self.fresh('net'))
            self.add_instance(self.fresh('cell'), instance.cell, dict(inputs, **{pin: result}))
        elif action == 'register':
            return self.new_register_output(choice[1], choice[2])
        else:
            result = self.create_net(self.fresh('net'))
            self.connect(choice[1], choice[2], result)
        self.memo[net] = result
        return result

    # The new nets that resolve would copy, or None where it would reach a
    # forbidden net
    def plan(self, net, forbidden, cache):
        if net in cache:
            return cache[net]
        result = frozenset()
        if net in self.memo:
            if self.memo[net] in forbidden:
                result = None
        else:
            choice = self.choose(net, None, forbidden)
            if choice[0] == 'same':
                result = self.plan(choice[1], forbidden, cache)
            elif choice[0] == 'copy':
                _, instance, _ = choice
                copies = {net}
                for pin in self.new.cell(instance).inputs:
                    part = self.plan(instance.pins[pin], forbidden, cache) if pin in instance.pins else frozenset()
                    if part is None:
                        copies = None
                        break
                    copies |= part
                result = None if copies is None else frozenset(copies)
        cache[net] = result
        return result

    def routed_tie(self, net):
        driver = self.routed.driver.get(net)
        return driver is not None and driver[0] != 'port' and \
            self.routed.cell(self.routed.instances[driver[0]]).kind == 'tie'

    # New registers, as scan twins, created up front so that cones may
    # reach their outputs
    def declare_registers(self, names):
        self.new_registers = set(names)
        self.register_outputs = {}
        for name in names:
            cell = self.new.instances[name].cell
            self.add_instance(name, self.scan_twin.get(cell, cell), {})

    # Output of a new register, named as in the new netlist where that name
    # is the source's own
    def new_register_output(self, name, pin):
        key = (name, pin)
        if key not in self.register_outputs:
            net = self.new.instances[name].pins[pin]
            if not net.startswith('\\') or net in self.routed.driver or net in self.routed.loads \
                    or net in self.created_nets:
                net = self.fresh('net')
            self.register_outputs[key] = self.create_net(net)
            self.memo[self.new.instances[name].pins[pin]] = self.register_outputs[key]
            self.connect(name, pin, self.register_outputs[key])
        return self.register_outputs[key]

    def add_register(self, name, scan_enables):
        instance = self.new.instances[name]
        cell = self.new.cell(instance)
        reference = self.register_reference(name)
        self.new_register_output(name, 'Q')
        self.connect(name, 'CLK', self.register_clock(instance, reference))
        for pin in cell.inputs:
            if pin != 'CLK' and pin in instance.pins:
                self.connect(name, pin, self.resolve(instance.pins[pin], reference))
        if self.routed.instances[name].cell != instance.cell:
            self.connect(name, 'SCE', self.nearest(scan_enables, reference))

    # Clock of a new register: the gated clock of the clock gate of the same
    # name, else the clock net of the nearest register on the same clock
    def register_clock(self, instance, reference):
        clock = instance.pins['CLK']
        driver = self.new.driver.get(clock)
        if driver and driver[0] in self.routed.instances:
            gate = self.routed.instances[driver[0]]
            if self.routed.cell(gate).kind == 'clock_gate' and driver[1] in gate.pins:
                return gate.pins[driver[1]]
        siblings = [name for name, _ in self.new.loads.get(clock, [])
                    if name in self.routed.instances and self.routed.cell(self.routed.instances[name]).kind == 'flop'
                    and 'CLK' in self.routed.instances[name].pins]
        if not siblings:
            raise ValueError(f'no register of the routed design shares the clock of {instance.name}')
        nets = [self.routed.instances[name].pins['CLK'] for name in siblings]
        return self.nearest(nets, reference)

    # Where a new register belongs: at its clock gate, else amid the
    # registers and macros that its logic reads and that read it
    def register_reference(self, name):
        instance = self.new.instances[name]
        driver = self.new.driver.get(instance.pins.get('CLK'))
        if driver and driver[0] in self.routed.instances:
            place = self.places.get(db_name(driver[0]))
            if place:
                return place
        neighbours = self.fan_in(instance) | self.fan_out(instance)
        places = [self.places[db_name(other)] for other in sorted(neighbours)
                  if other in self.routed.instances and db_name(other) in self.places]
        if places:
            return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
        return None

    def fan_in(self, instance):
        found = set()
        seen = set()
        work = [net for pin, net in instance.pins.items() if pin != 'CLK' and
                self.new.cell(instance).pins.get(pin) == 'input']
        while work:
            net = work.pop()
            if net in seen or net in self.new_clocks:
                continue
            seen.add(net)
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            source = self.new.instances[driver[0]]
            if self.new.cell(source).kind in ('comb', 'tie'):
                work += [source.pins[pin] for pin in self.new.cell(source).inputs if pin in source.pins]
            else:
                found.add(source.name)
        return found

    def fan_out(self, instance):
        found = set()
        seen = set()
        work = [net for pin, net in instance.pins.items() if self.new.cell(instance).pins.get(pin) == 'output']
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.new.loads.get(net, []):
                if name == 'port':
                    continue
                load = self.new.instances[name]
                if self.new.cell(load).kind == 'comb':
                    work += [load.pins[out] for out in self.new.cell(load).outputs if out in load.pins]
                else:
                    found.add(name)
        return found

    # Remove the cells that drive nothing after the patch, and their nets
    def sweep(self, start_nets):
        self.routed.index()
        work = list(start_nets)
        while work:
            net = work.pop()
            if self.routed.loads.get(net):
                continue
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            instance = self.routed.instances.get(driver[0])
            if instance is None:
                continue
            cell = self.routed.cell(instance)
            if cell.kind not in ('comb', 'tie') or cell.name == ASSIGN:
                self.drop_dangling(net)
                continue
            if any(self.routed.loads.get(instance.pins.get(pin)) for pin in cell.outputs if instance.pins.get(pin)):
                continue
            self.remove_instance(instance.name)
            work += [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]

    # A net left with a register or macro output alone goes
    def drop_dangling(self, net):
        if self.routed.loads.get(net) or net in self.routed.ports or net in self.created_nets:
            return
        driver = self.routed.driver.get(net)
        if driver is None or driver[0] == 'port':
            return
        instance = self.routed.instances[driver[0]]
        if self.routed.cell(instance).kind in ('flop', 'macro', 'latch'):
            del instance.pins[driver[1]]
            self.routed.driver.pop(net)
            self.edits.append(('remove_net', net))

    def remove_instance(self, name):
        instance = self.routed.instances.pop(name)
        cell = self.routed.cell(instance)
        self.edits.append(('remove', name))
        if name in self.added:
            self.added.remove(name)
        else:
            self.removed.append(name)
        for pin, net in instance.pins.items():
            if cell.pins.get(pin) == 'output':
                self.routed.driver.pop(net, None)
                # Antenna diodes on a net that loses its driver go with it
                for other in sorted(self.routed.instances):
                    passive = self.routed.instances[other]
                    if self.routed.cell(passive).kind == 'passive' and net in passive.pins.values():
                        self.remove_instance(other)
                if not self.routed.loads.get(net):
                    self.edits.append(('remove_net', net))
            else:
                self.routed.loads[net] = [load for load in self.routed.loads[net] if load != (name, pin)]


# Tcl of the edit in odb commands

def write_tcl(path, patch, points, registers):
    def quoted(text):
        return '{' + text + '}'

    lines = [
        '# Functional ECO patch, generated by flow/scripts/eco_patch.py',
        '',
        'set eco_block [ord::get_db_block]',
        'set eco_db [ord::get_db]',
        '',
        'proc eco_net {name} {',
        '  set net [$::eco_block findNet $name]',
        '  if {$net eq "NULL"} {',
        '    error "ECO patch: no net $name"',
        '  }',
        '  return $net',
        '}',
        '',
        'proc eco_inst {name} {',
        '  set inst [$::eco_block findInst $name]',
        '  if {$inst eq "NULL"} {',
        '    error "ECO patch: no instance $name"',
        '  }',
        '  return $inst',
        '}',
        '',
        'proc eco_pin {name pin} {',
        '  set iterm [[eco_inst $name] findITerm $pin]',
        '  if {$iterm eq "NULL"} {',
        '    error "ECO patch: no pin $pin on $name"',
        '  }',
        '  return $iterm',
        '}',
        '',
    ]
    for edit in patch.edits:
        action = edit[0]
        if action == 'net':
            lines.append(f'odb::dbNet_create $eco_block {quoted(db_name(edit[1]))}')
        elif action == 'inst':
            lines.append(f'odb::dbInst_create $eco_block [$eco_db findMaster {edit[2]}] {quoted(db_name(edit[1]))}')
        elif action == 'disconnect':
            lines.append(f'[eco_pin {quoted(db_name(edit[1]))} {edit[2]}] disconnect')
        elif action == 'connect':
            lines.append(f'[eco_pin {quoted(db_name(edit[1]))} {edit[2]}] connect [eco_net {quoted(db_name(edit[3]))}]')
        elif action == 'remove':
            lines.append(f'odb::dbInst_destroy [eco_inst {quoted(db_name(edit[1]))}]')
        elif action == 'remove_net':
            lines.append(f'odb::dbNet_destroy [eco_net {quoted(db_name(edit[1]))}]')
    lines += [
        '',
        '# Cells and registers of the patch, for placement and scan',
        'set eco_added_cells [list ' + ' '.join(quoted(db_name(name)) for name in patch.added) + ']',
        'set eco_new_registers [list ' + ' '.join(quoted(db_name(name)) for name in registers) + ']',
        'set eco_removed_cells [list ' + ' '.join(quoted(db_name(name)) for name in patch.removed) + ']',
        'set eco_changed_points [list ' + ' '.join(quoted(text) for text in points) + ']',
        '',
    ]
    with open(path, 'w') as out:
        out.write('\n'.join(lines))


def point_text(point):
    kind, name, pin = point
    if kind == 'port':
        return name
    pin = {'next': 'D', 'clear': 'RESET_B', 'preset': 'SET_B'}.get(pin, pin) if kind == 'flop' else pin
    return f'{db_name(name)}/{pin}'


def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch of a routed netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed design')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed design, for locations')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'test_mode=0'])
    parser.add_argument('--ignore-port', nargs='*', default=['scan_out*'])
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-twin', nargs='*', default=['sg13g2_dfrbp_1=sg13g2_sdfrbp_1'])
    parser.add_argument('--spare-prefix', default='spare_', help='name prefix of the spare cells')
    parser.add_argument('--patterns', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--tcl', required=True, help='patch to write, in odb commands')
    parser.add_argument('--report', help='summary to write as well')
    args = parser.parse_args()

    held = {}
    for item in args.hold:
        port, value = item.split('=')
        held[port] = int(value)
    scan_twin = dict(item.split('=') for item in args.scan_twin)

    library, max_fanout = read_liberty(args.liberty)
    print(f'eco_patch: {len(library)} cells in {len(args.liberty)} Liberty files')
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)

    # Leave the spare cells out of the patch: they serve no function, and a
    # new register must never take a spare's tie as its scan enable
    spares = [name for name in routed.instances if db_name(name).startswith(args.spare_prefix)]
    for name in spares:
        del routed.instances[name]
    routed.index()
    print(f'eco_patch: {len(spares)} spare cells left out of the routed netlist')
    print(f'eco_patch: new netlist {len(new.instances)} instances, routed {len(routed.instances)}')
    places, pin_places = read_def(args.def_file)

    # Signatures of both netlists on the same values of the cut points
    patterns = Patterns(args.patterns, args.seed, held)
    new_values = simulate(new, patterns)
    routed_values = simulate(routed, patterns)
    new_points = compare_points(new, new_values[0], args.ignore_port)
    routed_points = compare_points(routed, routed_values[0], args.ignore_port)
    print(f'eco_patch: {len(new_points)} compare points, {args.patterns} patterns')

    # Changed points, and registers new in the synthesized netlist
    registers = [name for name in new.of_kind('flop') if name not in routed.instances]
    unsupported = [name for name in new.of_kind('clock_gate', 'macro', 'latch') if name not in routed.instances]
    if unsupported:
        raise SystemExit(f'eco_patch: new clock gates, macros or latches are not supported: {unsupported[:5]}')
    missing = [name for name in routed.of_kind('flop') if name not in new.instances]
    for name in missing:
        print(f'eco_patch: warning: register {name} is not in the new netlist and stays')
    changed = []
    for point, value in sorted(new_points.items()):
        if point[0] == 'flop' and point[1] in registers:
            continue
        if point not in routed_points:
            raise SystemExit(f'eco_patch: compare point {point} is not in the routed design')
        if routed_points[point] != value:
            changed.append(point)

    patch = Patch(routed, new, routed_values, new_values, places, pin_places, scan_twin, args.clock, max_fanout)
    patch.declare_registers(registers)
    scan_enables = sorted({routed.instances[name].pins['SCE'] for name in routed.of_kind('flop')
                           if 'SCE' in routed.instances[name].pins})

    # Rewire the loads of routed nets wherever that mends changed points
    all_changed = list(changed)
    dropped = []
    while changed:
        best = patch.best_rewire(changed, new_points, routed_points)
        if best is None:
            break
        (fixed, cost), net, source, nets = best
        target = patch.apply_rewire(net, source, nets)
        dropped.append(net)
        print(f'eco_patch: rewired the loads of {net} to {target}, for {source} of the new netlist,'
              f' mending {fixed} points with {-cost} new cells')
        routed_values = simulate(routed, patterns)
        routed_points = compare_points(routed, routed_values[0], args.ignore_port)
        patch.reindex(routed_values)
        changed = [point for point in changed if routed_points[point] != new_points[point]]

    # Cones of the new registers and of the changed points left
    for name in registers:
        patch.add_register(name, scan_enables)
    for point in changed:
        kind, name, pin = point
        if kind == 'port':
            reference = pin_places.get(name)
            net = patch.resolve(name, reference)
            driver = routed.driver.get(name)
            if driver is None or driver[0] == 'port':
                raise SystemExit(f'eco_patch: output {name} has no cell to reconnect')
            buffer = routed.instances[driver[0]]
            cell = routed.cell(buffer)
            if cell.kind != 'comb' or len(cell.inputs) != 1 or cell.functions[driver[1]] != cell.inputs[0]:
                raise SystemExit(f'eco_patch: output {name} is not driven by a buffer')
            dropped.append(buffer.pins[cell.inputs[0]])
            patch.connect(buffer.name, cell.inputs[0], net)
            continue
        reference = places.get(db_name(name))
        instance = new.instances[name]
        routed_pin = {'next': 'D', 'clear': 'RESET_B', 'preset': 'SET_B'}.get(pin, pin) if kind == 'flop' else pin
        net = patch.resolve(instance.pins[routed_pin], reference)
        old = routed.instances[name].pins.get(routed_pin)
        if old is not None:
            dropped.append(old)
        patch.connect(name, routed_pin, net)
    patch.sweep(dropped)

    # Prove the patched netlist on patterns of another seed
    routed.index()
    check = Patterns(args.patterns, args.seed + 1, held)
    new_checked = simulate(new, check)[0]
    routed_checked = simulate(routed, check)[0]
    checked_new = compare_points(new, new_checked, args.ignore_port)
    checked_routed = compare_points(routed, routed_checked, args.ignore_port)
    wrong = [point for point, value in checked_new.items() if checked_routed.get(point) != value]
    if wrong:
        for point in wrong[:10]:
            print(f'eco_patch: ERROR patched design differs at {point_text(point)}')
        for net, match in sorted(patch.memo.items()):
            if new_checked.get(net) != routed_checked.get(match):
                print(f'eco_patch: ERROR {net} and its match {match} differ on the new patterns')
        raise SystemExit(f'eco_patch: the patched netlist differs from the new one at {len(wrong)} points')

    # Summary
    changed = all_changed
    texts = [point_text(point) for point in changed]
    cells = defaultdict(int)
    for name in patch.added:
        cells[routed.instances[name].cell] += 1
    summary = [f'changed_points {len(changed)}']
    summary += [f'changed {text}' for text in texts]
    summary += [f'new_register {db_name(name)}' for name in registers]
    summary += [f'rewired {db_name(net)} {db_name(target)}' for net, target in patch.rewired]
    summary += [f'reused_nets {len(patch.reused)}', f'cells_added {len(patch.added)}',
                f'cells_removed {len(patch.removed)}', f'nets_created {len(patch.created_nets)}']
    summary += [f'added {cell} {count}' for cell, count in sorted(cells.items())]
    summary += [f'removed {db_name(name)}' for name in patch.removed]
    summary.append(f'check {args.patterns} patterns of seed {args.seed + 1}: the patched netlist matches the new one')
    for line in summary:
        print(f'eco_patch: {line}')
    if args.report:
        with open(args.report, 'w') as out:
            out.write('\n'.join(summary) + '\n')
    write_tcl(args.tcl, patch, texts, registers)
    print(f'eco_patch: wrote {args.tcl}')


if __name__ == '__main__':
    main()
