#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys


# Pin directions and functions of every Liberty cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1).replace(' ', '') if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            cells[name] = pins
    return cells


def group_body(text, open_brace):
    depth = 0
    for i in range(open_brace, len(text)):
        if text[i] == '{':
            depth += 1
        elif text[i] == '}':
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:i]
    raise ValueError('unbalanced braces in Liberty')


TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*|\d+\'[bdh][0-9a-fA-FxzXZ_]+|\d+|[{}()\[\]:;,.=]')


def tokens_of(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token.strip() if token.startswith('\\') else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


# Modules of a structural netlist
def read_netlist(paths):
    modules = {}
    for path in paths:
        items = list(tokens_of(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        def peek():
            return items[position]

        def expect(token):
            found = take()
            if found != token:
                raise ValueError(f'{path}: expected {token}, found {found}')

        def bit_list():
            # Bits of one connection, most significant first
            if peek() == '{':
                take()
                bits = []
                while True:
                    bits += bit_list()
                    if take() == '}':
                        return bits
            name = take()
            if re.match(r"\d+'", name):
                width, value = name.split("'")
                digits = bin(int(value[1:].replace('_', ''), {'b': 2, 'd': 10, 'h': 16}[value[0]]))[2:]
                return ['1\'b' + d for d in digits.zfill(int(width))[-int(width):]]
            if peek() == '[':
                take()
                index = take()
                if peek() == ':':
                    take()
                    low = take()
                    expect(']')
                    step = -1 if int(index) >= int(low) else 1
                    return [f'{name}[{i}]' for i in range(int(index), int(low) + step, step)]
                expect(']')
                return [f'{name}[{index}]']
            return [name]

        while position < len(items):
            if take() != 'module':
                continue
            module = Module(take())
            modules[module.name] = module
            while take() != ';':
                pass
            while True:
                word = take()
                if word == 'endmodule':
                    break
                if word in ('input', 'output', 'inout', 'wire'):
                    width = None
                    if peek() == '[':
                        take()
                        high = int(take())
                        expect(':')
                        low = int(take())
                        expect(']')
                        width = (high, low)
                    names = [take()]
                    while take() == ',':
                        names.append(take())
                    if word != 'wire':
                        for name in names:
                            module.ports[name] = word
                            module.widths[name] = width
                elif word == 'assign':
                    left = bit_list()
                    expect('=')
                    right = bit_list()
                    expect(';')
                    module.assigns += list(zip(left, right))
                else:
                    cell = word
                    if peek() == '#':
                        raise ValueError(f'{path}: parameterized instance of {cell}')
                    name = take()
                    expect('(')
                    connections = {}
                    while peek() != ')':
                        expect('.')
                        pin = take()
                        expect('(')
                        connections[pin] = bit_list() if peek() != ')' else []
                        expect(')')
                        if peek() == ',':
                            take()
                    expect(')')
                    expect(';')
                    module.instances.append((cell, name, connections))
    return modules


def port_bits(module, name):
    width = module.widths[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{name}[{i}]' for i in range(high, low + step, step)]


# Connectivity of one module, assigned nets joined
class Level:

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                for index, net in enumerate(bits):
                    bit = self.pin_bit(cell, pin, len(bits), index)
                    if self.direction(cell, pin) == 'output':
                        self.drivers[self.net(net)] = (cell, name, bit)
                    else:
                        self.loads.setdefault(self.net(net), []).append((cell, name, bit))
        self.outputs = {}
        for port, direction in module.ports.items():
            if direction == 'output':
                for bit in port_bits(module, port):
                    self.outputs.setdefault(self.net(bit), []).append(bit)
        self.instances = {name: (cell, connections) for cell, name, connections in module.instances}

    def join(self, left, right):
        left_root = self.net(left)
        right_root = self.net(right)
        if left_root != right_root:
            self.alias[left_root] = right_root

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_bit(self, cell, pin, count, index):
        if count == 1 and not (cell in self.modules and self.modules[cell].widths.get(pin)):
            return pin
        if cell in self.modules:
            return port_bits(self.modules[cell], pin)[index]
        return f'{pin}[{count - 1 - index}]'

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, 'input')
        return self.cells.get(cell, {}).get(pin, ('input', None))[0]

    def function(self, cell, pin):
        return self.cells.get(cell, {}).get(pin, ('input', None))[1]

    def is_scan_flop(self, cell):
        pins = self.cells.get(cell, {})
        return 'SCD' in pins and 'SCE' in pins and 'CLK' in pins

    def connection(self, instance, pin_bit):
        cell, connections = self.instances[instance]
        for pin, bits in connections.items():
            for index, net in enumerate(bits):
                if self.pin_bit(cell, pin, len(bits), index) == pin_bit:
                    return self.net(net)
        return None

    # Chain elements behind buffers and inverters
    def follow(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for bit in self.outputs.get(net, []):
            if bit.startswith('scan_out'):
                found.append(('port', bit, inverted))
        for cell, name, pin in self.loads.get(net, []):
            if cell in self.modules:
                if pin.startswith('scan_in'):
                    found.append(('block', (name, pin), inverted))
            elif self.is_scan_flop(cell):
                if pin == 'SCD':
                    found.append(('flop', name, inverted))
            else:
                outputs = [p for p, (d, _) in self.cells.get(cell, {}).items() if d == 'output']
                if len(outputs) != 1:
                    continue
                function = self.function(cell, outputs[0])
                if function == pin:
                    found += self.follow(self.connection(name, outputs[0]), inverted, seen)
                elif function in (f'!{pin}', f'!({pin})'):
                    found += self.follow(self.connection(name, outputs[0]), not inverted, seen)
        return found

    # Module input behind a clock net
    def clock_root(self, net):
        for _ in range(64):
            if net in self.module.ports or re.sub(r'\[\d+\]$', '', net) in self.module.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, name, pin = driver
            pins = self.cells.get(cell, {})
            if 'GCLK' in pins:
                net = self.connection(name, 'CLK')
            else:
                inputs = [p for p, (d, _) in pins.items() if d == 'input']
                if len(inputs) != 1:
                    return None
                net = self.connection(name, inputs[0])
        return None


def printable(item):
    if isinstance(item, tuple):
        return '.'.join(item)
    return item.replace('\\', '')


# Flops from a scan input to its scan output
def trace(levels, module_name, scan_in_bit):
    level = levels[module_name]
    net = level.net(scan_in_bit)
    inverted = False
    flops = []
    clocks = set()
    while True:
        found = level.follow(net, inverted, set())
        if len(found) != 1:
            names = ', '.join(printable(item[1]) for item in found) or 'nothing'
            where = printable(flops[-1]) if flops else scan_in_bit
            raise RuntimeError(f'{module_name}: after {where} the chain reaches {names}')
        kind, item, inverted = found[0]
        if kind == 'port':
            return flops, item, inverted, clocks
        if kind == 'flop':
            if item in flops:
                raise RuntimeError(f'{module_name}: chain loops at {item}')
            flops.append(item)
            clocks.add(level.clock_root(level.connection(item, 'CLK')))
            net = level.connection(item, 'Q')
            if net is None:
                net = level.connection(item, 'Q_N')
                inverted = not inverted
            continue
        instance, pin = item
        cell = level.instances[instance][0]
        inner, out_bit, inner_inverted, inner_clocks = trace(levels, cell, pin)
        flops += [f'{instance}/{flop}' for flop in inner]
        for clock in inner_clocks:
            clocks.add(level.clock_root(level.connection(instance, clock)))
        inverted = inverted != inner_inverted
        net = level.connection(instance, out_bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--include', required=True)
    parser.add_argument('--instance', required=True)
    parser.add_argument('--clock', nargs='+', default=[])
    parser.add_argument('--high', nargs='+', default=[])
    args = parser.parse_args()

    print(f'reading {len(args.liberty)} Liberty files and {len(args.netlist)} netlists')
    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    levels = {name: Level(module, modules, cells) for name, module in modules.items()}
    top = modules[args.top]

    # Trace every scan input of the level
    chains = []
    failed = False
    for bit in port_bits(top, 'scan_in'):
        index = int(re.search(r'\[(\d+)\]', bit).group(1)) if '[' in bit else 0
        try:
            flops, out_bit, inverted, clocks = trace(levels, args.top, bit)
        except RuntimeError as error:
            print(f'FAIL chain {index}: {error}')
            failed = True
            continue
        out_index = int(re.search(r'\[(\d+)\]', out_bit).group(1)) if '[' in out_bit else 0
        clock_names = ' '.join(sorted(str(clock) for clock in clocks))
        print(f'chain {index}: {len(flops)} flops to scan_out[{out_index}], '
              f'{"inverted" if inverted else "not inverted"}, clock {clock_names}')
        chains.append((index, out_index, len(flops), inverted, clock_names, flops))
    if failed or not chains:
        print('FAIL scan chain trace')
        sys.exit(1)

    # Report and bench parameters
    with open(args.report, 'w') as report:
        for index, out_index, length, inverted, clock_names, flops in chains:
            report.write(f'chain {index} out {out_index} length {length} inverted {int(inverted)} '
                         f'clock {clock_names} first {printable(flops[0])} last {printable(flops[-1])}\n')
    chains.sort()
    with open(args.include, 'w') as include:
        include.write(f'localparam int CHAINS = {len(chains)};\n')
        include.write('localparam int CHAIN_OUT [CHAINS] = \'{%s};\n' % ', '.join(str(c[1]) for c in chains))
        include.write('localparam int CHAIN_LENGTH [CHAINS] = \'{%s};\n' % ', '.join(str(c[2]) for c in chains))
        include.write('localparam bit CHAIN_INVERTED [CHAINS] = \'{%s};\n' % ', '.join(str(int(c[3])) for c in chains))

    # Instance for the bench, with the listed inputs high and every other input low
    with open(args.instance, 'w') as instance:
        connections = []
        for port, direction in top.ports.items():
            if port in ('scan_in', 'scan_out'):
                connections.append(f'    .{port} ({port})')
            elif port in args.clock:
                connections.append(f'    .{port} (clk)')
            elif direction == 'input':
                level = "'1" if port in args.high else "'0"
                connections.append(f'    .{port} ({level})')
        instance.write(f'  {args.top} dut (\n' + ',\n'.join(connections) + '\n  );\n')
    print(f'PASS {len(chains)} chains traced, {sum(c[2] for c in chains)} flops')


if __name__ == '__main__':
    main()
