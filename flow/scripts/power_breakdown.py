#!/usr/bin/env python3
"""Power breakdown of sign-off runs"""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
]
WORKLOAD_FIGURES = ["workload_ns", "workload_energy_nj"]
SUM_TOLERANCE = 0.005
FREE_TOLERANCE = 0.01

# Units by instance name, first match wins
PARTITION_UNITS = ["u_header", "u_lookup", "u_enqueue", "u_dequeue", "u_discard", "u_free_list", "u_queue_state",
                   "u_aging", "u_link_sched", "u_regs", "u_status", "u_link_sram", "u_stamp_sram"]
UNITS = {
    "rlu_quad": [(re.escape(unit), f"``{unit}``") for unit in PARTITION_UNITS],
    "rlu_top": [
        (r"u_lookup\.u_lane(\d)", r"``u_lookup.u_lane\1``"),
        (r"u_lookup\.g_bank\[(\d+)\]", r"``u_lookup.g_bank[\1]``"),
        (r"u_lookup\.u_arbiter", "``u_lookup.u_arbiter``"),
        (r"u_lookup", "``u_lookup``, other parts"),
        (r"u_timebase", "``u_timebase``"),
        (r"u_register_block", "``u_register_block``"),
        (r"u_axi_slave", "``u_axi_slave``"),
        (r"u_core_reset|u_axi_reset", "Reset synchronizers"),
        (r"u_rbus_station(\d)", r"``u_rbus_station\1``"),
        (r"u_quad(\d)", r"``u_quad\1``"),
    ],
}

# Cells without a unit
REPAIR = r"(rebuffer|hold|fanout|load_slew|split|wire|max_cap|max_length|remap|input|output)\d+(_\d+)?"
PORT_BUFFER = r"port_buffer\d+"
SYNTHESIZED = r"_\d+_"
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
LINES = {
    "tree": "Clock tree buffers",
    "delay": "Clock delay buffers",
    "port": "Port buffers",
    "repair": "Repair buffers and gates",
    "spare": "Spare cells",
    "eco": "ECO cells",
    "antenna": "Antenna diodes",
    "fill": "Fill cells",
    "shared": "Synthesized logic shared by several units",
    "edge": "Synthesized logic that feeds only ports, SRAMs or partitions",
    "named": "Clock-named cells off the clock trees",
}

# Clock tree lines, in order
TREE_LINES = ["Buffers", "Buffers below clock gates", "Series buffers of {clock}", "Partition clock-pin delay buffers",
              "Read-data delay buffers of the link SRAM", "Read-data delay buffers", "Other delay buffers",
              "Clock gates", "Register clock pins, free-running", "Register clock pins, gated", "Antenna diodes",
              "SRAM clock pins, counted with the SRAMs", "Partition clock pins, counted with the partitions"]


class Failure(Exception):
    pass


def kind_of_cell(cell):
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fill"
    if cell.startswith("sg13g2_antenna"):
        return "antenna"
    if cell.startswith("RM_"):
        return "sram"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "gate"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell):
        return "register"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if not cell.startswith("sg13g2_"):
        return "block"
    return "logic"


def read_text(path):
    print(f"reading {path}")
    try:
        return path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Read a tab-separated table
def read_table(path, header, numbers):
    text = read_text(path)
    if not text.endswith("\n"):
        raise Failure(f"{path}: the file ends inside a line")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: the header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        try:
            values = [float(field) for field in fields[-numbers:]]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        if not all(map(math.isfinite, values)):
            raise Failure(f"{path}:{number}: a power that is not a number")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [key for key, label in FIGURES if key not in figures] + [key for key in WORKLOAD_FIGURES if key not in figures]
    if missing or "top" not in report:
        raise Failure(f"{path}: no {', '.join(missing or ['top'])}")
    return report


# Read every pin's activity
def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
        except (AttributeError, ValueError):
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not activity:
        raise Failure(f"{path}: no pin activity")
    return activity


# Read lookups and clocks
def read_workload(folder):
    path = folder / "activity" / "run.log"
    text = read_text(path)
    drains = set(re.findall(r"drain: done, \d+ accepted, \d+ refused, (\d+) lookups since reset", text))
    if len(drains) != 1:
        raise Failure(f"{path}: {len(drains)} different drain lines, not one")
    lookups = int(drains.pop())
    if lookups == 0:
        raise Failure(f"{path}: the workload made no lookups")
    clocks = {}
    for port, period, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\S+)$", text, re.MULTILINE):
        try:
            found = (float(period), int(cycles))
        except ValueError:
            raise Failure(f"{path}: cannot read the clock line of {port}")
        if clocks.setdefault(port, found) != found:
            raise Failure(f"{path}: two different clock lines of {port}")
    if "clk" not in clocks:
        raise Failure(f"{path}: no clock line of clk")
    offered = dict(re.findall(r"workload: quad (\d+) offered a header in (\S+) of the window's cycles", text))
    return lookups, clocks, offered


# Read the flat netlist
def read_netlist(folder):
    path = folder / "layout" / "final.v"
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", read_text(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: '{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def number():
        token = take()
        if not token.isdigit():
            raise Failure(f"{path}: a bit number expected, '{token}' found at token {position}")
        return int(token)

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    widths, directions, cells, aliases = {}, {}, {}, []

    def bits(token):
        base = plain(token)
        if re.match(r"\d", base):
            return []
        if peek() == "[":
            take("[")
            high = low = number()
            if peek() == ":":
                take(":")
                low = number()
            take("]")
            return [f"{base}[{bit}]" for bit in span(high, low)]
        if base in widths:
            return [f"{base}[{bit}]" for bit in span(*widths[base])]
        return [base]

    def expression():
        if peek() != "{":
            return bits(take())
        take("{")
        nets = []
        while True:
            nets += expression()
            if take() == "}":
                return nets

    take("module")
    top = plain(take())
    while take() != ";":
        pass
    while (token := take()) != "endmodule":
        if token in ("input", "output", "inout", "wire"):
            declared = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                declared = (high, number())
                take("]")
            while True:
                name = plain(take())
                if declared:
                    widths[name] = declared
                if token != "wire":
                    directions[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: an assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        else:
            instance = plain(take())
            take("(")
            pins = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                if peek() != ")":
                    pins += [(pin, net) for net in expression()]
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            cells[instance] = (token, pins)
    ports = {bit: direction for name, direction in directions.items() for bit in bits(name)}
    if not cells:
        raise Failure(f"{path}: no instances")
    return top, ports, cells, aliases


class Netlist:
    def __init__(self, folder):
        self.top, self.ports, self.cells, aliases = read_netlist(folder)
        self.kinds = {instance: kind_of_cell(cell) for instance, (cell, pins) in self.cells.items()}
        self.same = dict(aliases)

        # Find drivers and loads
        self.drivers, self.loads = collections.defaultdict(list), collections.defaultdict(list)
        for instance, (cell, pins) in self.cells.items():
            if self.kinds[instance] == "block":
                continue
            for pin, net in pins:
                (self.drivers if pin in OUTPUT_PINS else self.loads)[self.net(net)].append((instance, pin))
        for port, direction in self.ports.items():
            (self.drivers if direction == "input" else self.loads)[self.net(port)].append(("port", port))

        # Take undriven block pins as drivers
        for instance, (cell, pins) in self.cells.items():
            if self.kinds[instance] == "block":
                for pin, net in pins:
                    (self.loads if self.drivers.get(self.net(net)) else self.drivers)[self.net(net)].append((instance, pin))

    def net(self, net):
        seen = 0
        while net in self.same:
            net, seen = self.same[net], seen + 1
            if seen > len(self.same):
                raise Failure(f"the assigns of {net} form a loop")
        return net

    def outputs(self, instance):
        return [self.net(net) for pin, net in self.cells[instance][1] if pin in OUTPUT_PINS]

    def inputs(self, instance):
        return [self.net(net) for pin, net in self.cells[instance][1] if pin not in OUTPUT_PINS]


# Trace the clock trees
def trace_clocks(netlist, clocks):
    roles = {}
    for clock in clocks:
        if clock not in netlist.ports:
            raise Failure(f"the netlist has no port {clock}")
        pending, seen = [(netlist.net(clock), False)], set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    roles[f"port {pin}"] = (clock, "port", gated)
                    continue
                kind = netlist.kinds[instance]
                if kind == "buffer" and pin == "A":
                    role = "buffer"
                elif kind == "gate" and pin == "CLK":
                    role = "gate"
                elif kind == "register" and pin == "CLK":
                    role = "register"
                elif kind == "sram" and pin in ("A_CLK", "B_CLK"):
                    role = "sram"
                elif kind in ("block", "antenna"):
                    role = kind
                else:
                    role = "other"
                if instance in roles and roles[instance][0] != clock:
                    raise Failure(f"{instance} is on the trees of both {roles[instance][0]} and {clock}")
                roles[instance] = (clock, role, gated)
                if role in ("buffer", "gate"):
                    pending += [(out, gated or role == "gate") for out in netlist.outputs(instance)]
    return roles


def delay_line(instance, clock):
    if re.fullmatch(r"u_quad\d+_clk_delay\d+", instance):
        return "Partition clock-pin delay buffers"
    if re.match(r"link_[AB]_read_delay", instance):
        return "Read-data delay buffers of the link SRAM"
    if "read_delay" in instance:
        return "Read-data delay buffers"
    if instance.startswith(f"{clock}_delay"):
        return f"Series buffers of {clock}"
    if "_delay" in instance:
        return "Other delay buffers"
    return None


def unit_of_name(top, instance):
    for pattern, label in UNITS[top]:
        found = re.match(f"(?:{pattern})(?=\\.|$)", instance)
        if found:
            return found.expand(label)
    if "." in instance:
        return f"``{instance.split('.')[0]}``, not a listed unit"
    return None


def spelled(number):
    return ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"][number] if number < 10 else f"{number:,}"


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


class Config:
    def __init__(self, folder, clock_pins):
        self.folder = folder
        self.report = read_report(folder)
        self.name = self.report.get("name", folder.name)
        self.top = self.report["top"]
        self.figures = self.report["figures"]
        if self.top not in UNITS:
            raise Failure(f"{folder}: no units are listed for {self.top}")
        rows = read_table(folder / "power" / "instances.tsv",
                          ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"], 4)
        self.cell = {instance: row[0] for instance, row in rows.items()}
        self.power = {instance: row[4] for instance, row in rows.items()}
        self.clock_pins = {instance: row[1] for instance, row in
                           read_table(clock_pins, ["instance", "cell", "clock_pin_w"], 1).items()}
        self.activity = read_activity(folder)
        self.lookups, self.clocks, self.offered = read_workload(folder)
        self.netlist = Netlist(folder)
        if self.netlist.top != self.top:
            raise Failure(f"{folder}: the netlist holds {self.netlist.top}, not {self.top}")
        self.blocks = {}

    def pin(self, name):
        if name not in self.activity:
            raise Failure(f"{self.folder}: no activity of {name}")
        return self.activity[name]

    def clock_pin(self, instance):
        if instance not in self.clock_pins:
            raise Failure(f"{self.name}: the clock-pin table lacks {instance}")
        return self.clock_pins[instance]

    def runs_free(self, instance, clock):
        rate = self.pin(clock)[0]
        return abs(self.pin(f"{instance}.CLK")[0] - rate) <= FREE_TOLERANCE * rate

    # Take partition power from the run that this configuration read
    def take_blocks(self, configs):
        read = {pathlib.PurePath(path).parent.name for path in self.report.get("inputs", {})
                if pathlib.PurePath(path).name == "report.json"}
        for instance, cell in self.cell.items():
            if kind_of_cell(cell) != "block":
                continue
            runs = [config for config in configs if config is not self and config.top == cell
                    and (config.name in read or config.folder.name in read)]
            if not runs:
                raise Failure(f"{self.folder}: {instance} is an instance of {cell}, whose power comes from the run "
                              f"that {self.name} read ({', '.join(sorted(read)) or 'none listed'}), so give that run too")
            if len(runs) > 1:
                raise Failure(f"{self.folder}: {instance} matches the runs {', '.join(run.name for run in runs)}")
            if self.power[instance] == 0:
                self.power[instance] = runs[0].figures["power_mw"] / 1e3
            self.blocks[instance] = runs[0]


# Place every instance on a line
def assign_lines(config):
    netlist, top = config.netlist, config.top
    config.roles = trace_clocks(netlist, config.clocks)
    print(f"{config.name}: {sum(1 for key in config.roles if key in netlist.cells)} instances on the clock trees")

    lines, traced = {}, []
    for instance, cell in config.cell.items():
        kind = kind_of_cell(cell)
        unit = unit_of_name(top, instance)
        role = config.roles.get(instance)
        if kind == "sram":
            lines[instance] = f"``{instance}``"
        elif unit:
            lines[instance] = unit
        elif kind in ("fill", "antenna"):
            lines[instance] = LINES[kind]
        elif role and role[1] == "buffer":
            lines[instance] = LINES["delay" if delay_line(instance, role[0]) else "tree"]
        elif instance.startswith("spare_"):
            lines[instance] = LINES["spare"]
        elif instance.startswith("eco_"):
            lines[instance] = LINES["eco"]
        elif re.fullmatch(PORT_BUFFER, instance):
            lines[instance] = LINES["port"]
        elif re.fullmatch(REPAIR, instance):
            lines[instance] = LINES["repair"]
        elif re.fullmatch(SYNTHESIZED, instance) and instance in netlist.cells:
            traced.append(instance)
        elif "clkbuf" in instance or "_delay" in instance:
            lines[instance] = LINES["named"]
        else:
            lines[instance] = f"Not classified, ``{re.sub(r'[0-9_]+$', '', instance)}*``"

    # Find the units that a gate reaches
    # SRAMs and partitions are left out, since the logic around an SRAM
    # belongs to its users more than to its wrapper
    memos = {True: {}, False: {}}

    def reached(instance, forward, trail):
        memo = memos[forward]
        if instance in memo:
            return memo[instance]
        if instance in trail:
            raise Failure(f"{config.folder}: a combinational loop through {instance}")
        found = set()
        nets = netlist.outputs(instance) if forward else netlist.inputs(instance)
        for net in nets:
            for other, pin in (netlist.loads if forward else netlist.drivers).get(net, []):
                if other == "port" or other.startswith("spare_"):
                    continue
                if netlist.kinds[other] in ("sram", "block", "antenna", "fill", "tie"):
                    continue
                unit = unit_of_name(top, other)
                if unit:
                    found.add(unit)
                elif other not in config.roles:
                    found |= reached(other, forward, trail | {instance})
        memo[instance] = found
        return found

    # Place synthesized gates by unit
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    for instance in traced:
        units = reached(instance, True, frozenset())
        if len(units) != 1:
            sources = reached(instance, False, frozenset())
            units = sources if len(sources) == 1 else units
        lines[instance] = units.pop() if len(units) == 1 else LINES["shared" if units else "edge"]
    print(f"{config.name}: {len(traced):,} synthesized gates traced to their units")
    return lines


# Sum units, largest first
def unit_table(config, lines):
    power, count = collections.Counter(), collections.Counter()
    for instance, line in lines.items():
        power[line] += config.power[instance]
        count[line] += 1
    total = sum(power.values())
    signed = config.figures["power_mw"] / 1e3
    if abs(total - signed) > SUM_TOLERANCE * signed:
        raise Failure(f"{config.name}: the units add up to {total * 1e3:.4f} mW, but sign-off's total is {signed * 1e3:.4f} mW")
    print(f"{config.name}: {len(power)} lines add up to {total * 1e3:.4f} mW, sign-off's total is {signed * 1e3:.4f} mW")
    rows = [[line, f"{count[line]:,}", mw(power[line]), f"{100 * power[line] / total:.1f}"]
            for line in sorted(power, key=lambda line: (-power[line], line))]
    rows.append(["Total", f"{sum(count.values()):,}", mw(total), "100.0"])
    return rows, total, signed


# Split registers by clock
def register_table(config, lines):
    groups = collections.defaultdict(lambda: {"free": [0, 0.0, 0.0], "gated": [0, 0.0, 0.0]})
    unclocked = collections.defaultdict(lambda: [0, 0.0])
    stopped = crossed = 0
    for instance, cell in config.cell.items():
        if kind_of_cell(cell) != "register":
            continue
        clock_pin = config.clock_pin(instance)
        if instance not in config.roles:
            unclocked[lines[instance]][0] += 1
            unclocked[lines[instance]][1] += config.power[instance]
            continue
        clock, role, gated = config.roles[instance]
        free = config.runs_free(instance, clock)
        stopped += config.pin(f"{instance}.CLK")[0] == 0
        crossed += free == gated
        entry = groups[lines[instance]]["free" if free else "gated"]
        entry[0] += 1
        entry[1] += config.power[instance]
        entry[2] += clock_pin
    totals = {side: [sum(group[side][index] for group in groups.values()) for index in range(3)] for side in ("free", "gated")}
    rows = []
    for line in sorted(groups, key=lambda line: -(groups[line]["free"][1] + groups[line]["gated"][1])):
        rows.append([line] + [value for side in ("free", "gated") for value in
                              (f"{groups[line][side][0]:,}", mw(groups[line][side][1]), mw(groups[line][side][2]))])
    rows.append(["Total"] + [value for side in ("free", "gated") for value in
                             (f"{totals[side][0]:,}", mw(totals[side][1]), mw(totals[side][2]))])
    return rows, unclocked, stopped, crossed


# Count one clock tree
def clock_table(config, clock):
    counts, power = collections.Counter(), collections.Counter()
    counted = set()
    for instance, (owner, role, gated) in config.roles.items():
        if owner != clock:
            continue
        watts = None
        if role == "port":
            line = "Output ports"
        elif role == "buffer":
            line = delay_line(instance, clock) or ("Buffers below clock gates" if gated else "Buffers")
            watts = config.power[instance]
        elif role == "gate":
            line, watts = "Clock gates", config.power[instance]
        elif role == "register":
            free = config.runs_free(instance, clock)
            line = f"Register clock pins, {'free-running' if free else 'gated'}"
            watts = config.clock_pin(instance)
        elif role == "antenna":
            line, watts = "Antenna diodes", config.power[instance]
        elif role == "sram":
            line = "SRAM clock pins, counted with the SRAMs"
        elif role == "block":
            line = "Partition clock pins, counted with the partitions"
        else:
            line = f"Other loads, ``{config.cell[instance]}``"
        counts[line] += 1
        if watts is not None:
            power[line] += watts
            counted.add(line)
    order = [line.format(clock=clock) for line in TREE_LINES]
    ordered = [line for line in order if line in counts] + sorted(line for line in counts if line not in order)
    rows = [[line, f"{counts[line]:,}", mw(power[line]) if line in counted else "\\-"] for line in ordered]
    rows.append(["Total", "\\-", mw(sum(power.values()))])
    return rows


# Rate SRAM accesses
def sram_table(config):
    if config.pin("test_mode")[1] != 0:
        raise Failure(f"{config.name}: test_mode is high in the workload, so a macro enable need not follow its write enable")
    rows = []
    for instance in sorted(instance for instance, cell in config.cell.items() if kind_of_cell(cell) == "sram"):
        ports = [port for port in "AB" if f"{instance}.{port}_MEN" in config.activity]
        if not ports:
            raise Failure(f"{config.name}: no activity of {instance}.A_MEN")
        rates = []
        for port in ports:
            enable = config.pin(f"{instance}.{port}_MEN")[1]
            write = config.pin(f"{instance}.{port}_WEN")[1]
            if write > enable + 1e-6:
                raise Failure(f"{config.name}: the write enable of {instance} port {port} is high more often than its macro enable")
            rates.append((port, enable, write, enable - write))
        sums = [sum(rate[index] for rate in rates) for index in (1, 2, 3)]
        rows.append([f"``{instance}``", " and ".join(ports), *(f"{value:.4f}" for value in sums), mw(config.power[instance])])
        if len(ports) > 1:
            rows += [[f"``{instance}``, port {port}", port, *(f"{value:.4f}" for value in values), "\\-"]
                     for port, *values in rates]
    return rows


# Find the counted partition place
def place_of(config, others):
    ports = [port for port in config.netlist.ports if port in config.activity]
    for other in others:
        matches = {instance: sum(other.activity.get(f"{instance}.{port}") == config.activity[port] for port in ports)
                   for instance, run in other.blocks.items() if run is config}
        best = sorted(matches, key=lambda instance: -matches[instance])
        if best and matches[best[0]] >= 0.9 * len(ports) and (len(best) == 1 or matches[best[1]] < 0.5 * len(ports)):
            return best[0]
    return None


def list_table(rows, header, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        out.append("   * - " + "\n     - ".join(str(cell) or "\\-" for cell in row))
    return "\n".join(out) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def paragraph(text):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + len(word) >= 100:
            lines.append(line)
            line = ""
        line = f"{line} {word}" if line else word
    return "\n".join(lines + [line]) + "\n"


# Write one configuration
def write_config(config, others):
    lines = assign_lines(config)
    figures = config.figures
    print(f"{config.name}: writing its tables")
    out = [heading(config.name, "-")]

    # Sign-off's groups
    out.append(heading(f"Sign-off's figures of {config.name}", "~"))
    out.append(list_table([[label, f"{figures[key]:.3f}"] for key, label in FIGURES], ["Group", "Power (mW)"], [40, 16]))
    parts = sum(figures[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if config.blocks and abs(parts - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        blocks = sum(config.power[instance] for instance in config.blocks) * 1e3
        out.append(paragraph(
            f"Internal, switching and leakage power cover the top's own cells, {parts:.3f} mW in all. The "
            f"{spelled(len(config.blocks))} partitions add {blocks:.3f} mW to the total and to the macro group, "
            f"each with the power of its own run."))

    # Units
    rows, total, signed = unit_table(config, lines)
    out.append(heading(f"Power by unit of {config.name}", "~"))
    out.append(paragraph(
        "Every instance of sign-off's power table counts once. Registers, clock gates and SRAM wrappers count "
        "with their unit by name, and each SRAM macro has a line of its own. Synthesis leaves the gates between "
        "registers without a unit in their names. Each counts with the one unit whose registers and clock gates it "
        "feeds, through other gates and buffers, or else with the one unit that drives it. Gates that neither rule "
        "places have lines of their own. The other cells without a unit are split by kind, and a buffer counts "
        "with the clock trees where the trace from a clock port reaches its input."))
    if config.blocks:
        runs = " and ".join(sorted({run.name for run in config.blocks.values()}))
        out.append(paragraph(f"Each partition counts with the power of its own run, {runs}."))
    out.append(list_table(rows, ["Unit", "Instances", "Power (mW)", "Share (%)"], [50, 12, 12, 10]))
    out.append(paragraph(f"The lines add up to {total * 1e3:.4f} mW, and sign-off's total is {signed * 1e3:.4f} mW."))
    odd = [row[0] for row in rows if row[0].startswith("Not classified") or "not a listed unit" in row[0]
           or row[0] == LINES["named"]]
    if odd:
        out.append(paragraph(f"The rules above do not place the lines {', '.join(odd)}."))

    # Registers
    rows, unclocked, stopped, crossed = register_table(config, lines)
    out.append(heading(f"Registers of {config.name}", "~"))
    out.append(paragraph(
        "A register runs free where its clock pin switches at its clock's rate, within 1 %, and is gated "
        "otherwise. Power is the register's own from sign-off's table. Clock-pin power is what its clock pin "
        "draws while every other pin is held still, with its leakage."))
    out.append(list_table(rows, ["Unit", "Free-running", "Power (mW)", "Clock pins (mW)", "Gated", "Power (mW)",
                                 "Clock pins (mW)"], [34, 10, 10, 10, 10, 10, 10]))
    if crossed:
        out.append(paragraph(f"{crossed} registers run free behind a clock gate or are gated with none above them."))
    else:
        out.append(paragraph("The registers that run free are those with no clock gate above them."))
    if stopped:
        out.append(paragraph(f"The clock of {stopped} gated registers never switched in the workload."))
    for line, (count, watts) in sorted(unclocked.items()):
        out.append(paragraph(f"The {count} registers under {line} are on no clock tree and draw {mw(watts)} mW, "
                             f"so the table leaves them out."))

    # Clock trees
    out.append(heading(f"Clock trees of {config.name}", "~"))
    out.append(paragraph(
        "Buffers, delay buffers and clock gates count with their whole power, which holds the switching of the "
        "nets that they drive. Register clock pins count with their clock-pin power."))
    for clock, (period, cycles) in config.clocks.items():
        out.append(paragraph(f"``{clock}`` has a period of {period:g} ns and ran {cycles:,} cycles in the workload."))
        out.append(list_table(clock_table(config, clock), ["Part", "Count", "Power (mW)"], [60, 12, 12]))

    # SRAMs
    out.append(heading(f"SRAMs of {config.name}", "~"))
    out.append(paragraph(
        "Accesses per cycle are the share of the workload in which a macro enable is high, summed over the "
        "ports, and writes per cycle the same for the write enable."))
    out.append(paragraph(
        "The wrappers in rtl/common do not gate the macro's write enable with the enable themselves, but every "
        "caller raises write only together with enable, which is the macro enable while test_mode is low as it is "
        "throughout the workload, so reads per cycle are accesses less writes."))
    out.append(list_table(sram_table(config), ["Macro", "Ports", "Accesses per cycle", "Writes per cycle",
                                               "Reads per cycle", "Power (mW)"], [44, 8, 12, 12, 12, 12]))

    # Energy per lookup
    out.append(heading(f"Energy per lookup of {config.name}", "~"))
    energy = figures["workload_energy_nj"]
    if not config.blocks:
        place = place_of(config, others)
        counted = f" in ``{place}``, the place whose port activity it matches" if place else ""
        out.append(paragraph(
            f"The partition's workload is the same bench run as the top's, with the partition's activity counted"
            f"{counted}. Its energy is divided by all {config.lookups:,} lookups of the run."))
        offered = sorted(set(config.offered.values()))
        if len(config.offered) == 4 and len(offered) == 1:
            out.append(paragraph(
                f"The log shows that each of the four partitions was offered a header in {offered[0]} of the measured "
                f"window's cycles, but not how many lookups each one made. So the energy per lookup of the partition "
                f"alone is not given."))
        else:
            out.append(paragraph("The log does not show how many lookups each partition made, so the energy per "
                                 "lookup of the partition alone is not given."))
    period, cycles = config.clocks["clk"]
    rows = [[f"{figures['workload_ns']:,.0f}", f"{cycles:,}", f"{energy:,.1f}", f"{config.lookups:,}",
             f"{energy / config.lookups:.4f}"]]
    out.append(list_table(rows, ["Workload (ns)", "Cycles of clk", "Energy (nJ)", "Lookups", "Energy per lookup (nJ)"],
                          [16, 14, 14, 12, 18]))
    return "\n".join(out)


# Name the run folders
def source_of(configs):
    names = " and ".join(config.name for config in configs)
    paths = []
    for config in configs:
        try:
            paths.append(str(config.folder.resolve().relative_to(pathlib.Path.cwd().resolve())))
        except ValueError:
            paths = None
            break
    if paths:
        return f"the sign-off run folders {' and '.join(paths)}"
    digests = []
    for config in configs:
        found = [digest for path, digest in config.report.get("inputs", {}).items()
                 if path.endswith(f"/{config.top}/final/final.gds")]
        digests.append(f"{config.name} {found[0] if len(found) == 1 else 'unknown'}")
    return (f"the sign-off run folders {names}, which are kept outside the repository. Their layouts have the "
            f"GDS SHA-256 digests {' and '.join(digests)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="page to write, in reStructuredText")
    parser.add_argument("--config", nargs=2, action="append", required=True, metavar=("RUN", "CLOCK_PINS"),
                        help="a sign-off run folder and its clock-pin table")
    options = parser.parse_args()

    try:
        configs = [Config(pathlib.Path(folder), pathlib.Path(pins)) for folder, pins in options.config]
        for config in configs:
            config.take_blocks(configs)
        sections = [write_config(config, [other for other in configs if other is not config]) for config in configs]
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    comment = paragraph(f"Generated by flow/scripts/power_breakdown.py from {source_of(configs)}. Do not edit it.")
    intro = paragraph(
        "These tables split sign-off's power of its workload at the typical corner into parts. Instance power is "
        "sign-off's own. Register clock-pin power comes from flow/scripts/power_clock_pins.tcl, which reads the "
        "same layout, parasitics and activity.")
    text = "\n".join([".. " + comment.replace("\n", "\n   ").rstrip(" "),
                      heading(f"Power breakdown of {' and '.join(config.name for config in configs)}", "="),
                      intro, *sections])
    try:
        pathlib.Path(options.out).write_text(text)
    except OSError as error:
        print(f"FAIL cannot write {options.out}: {error.strerror}")
        return 1
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
