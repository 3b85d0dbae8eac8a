#!/usr/bin/env python3
"""Cells by unit"""

import collections
import re
import sys

# Units by instance prefix, longest match first
UNITS = {
    "rlu_quad": [
        ("Header capture", [r"u_header"]),
        ("Lookup queue", [r"u_lookup"]),
        ("Link scheduler", [r"u_link_sched"]),
        ("Enqueue", [r"u_enqueue"]),
        ("Dequeue", [r"u_dequeue"]),
        ("Discard", [r"u_discard"]),
        ("Queue status", [r"u_status"]),
        ("Aging scanner", [r"u_aging"]),
        ("Free list", [r"u_free_list"]),
        ("Queue state", [r"u_queue_state"]),
        ("Registers", [r"u_regs"]),
        ("Read registers of the two SRAMs", [r"u_link_sram", r"u_stamp_sram"]),
        ("SEC-DED encoders (three)", [r"u_enqueue\.u_new_enc", r"u_enqueue\.u_tail_enc", r"u_free_list\.u_enc"]),
        ("SEC-DED decoders (two)", [r"u_link_sched\.u_dec_[ab]"]),
        ("Clock gates", []),
    ],
    "rlu_top": [
        ("Lookup lanes (two)", [r"u_lookup\.u_lane[01]"]),
        ("Arbiter and crossbar", [r"u_lookup\.u_arbiter"]),
        ("Level-1 read registers and table-slot stages", [r"u_lookup\.g_bank\[\d\]", r"u_lookup\.table_stage\d"]),
        ("Result return (four result registers)", [r"u_lookup\.g_return\[\d\]"]),
        ("Read-bus stations (three of 288 bits)", [r"u_rbus_station[123]"]),
        ("Timebase", [r"u_timebase"]),
        ("Register block", [r"u_register_block"]),
        ("AXI4-Lite slave", [r"u_axi_slave"]),
        ("Clock gates and reset synchronizers", [r"u_core_reset", r"u_axi_reset"]),
    ],
}
CLOCK_GATE_UNIT = {"rlu_quad": "Clock gates", "rlu_top": "Clock gates and reset synchronizers"}

# The synthesized netlist names registers, clock gates and macros but not
# the gates between them. A gate is counted with the unit whose registers and
# clock gates it feeds, or with the unit that drives it where it feeds only
# macros, partitions and ports. The rules below come first. They give the
# logic whose every input comes from the listed sources (a decoder reads only
# the link SRAM's read registers, the crossbar only the partitions' requests
# and the arbiter), and the logic that feeds only the listed pins (an encoder
# feeds only the check bits, 31:26, of a link word register).
INPUT_RULES = {
    "rlu_quad": [("SEC-DED decoders (two)", [r"u_link_sram\.[ab]_rdata\[\d+\]\S*/Q(_N)?"])],
    "rlu_top": [("Arbiter and crossbar", [r"u_quad\d/lkq_(valid|id|tag)", r"u_lookup\.u_arbiter\.\S+/Q(_N)?"])],
}
OUTPUT_RULES = {
    "rlu_quad": [("SEC-DED encoders (three)", [r"u_link_sched\.g_write\[\d\]\.word\[(2[6-9]|3[01])\]\S*/D",
                                       r"u_free_list\.free_write_word\[(2[6-9]|3[01])\]\S*/D"])],
}

# Cells that the layout adds, by instance name
LAYOUT_CLASSES = [
    ("Port buffers", r"port_buffer\d+"),
    ("Clock tree", r"clkbuf_\w+|\w*clk_delay\d+"),
    ("Hold delay cells", r"hold\d+"),
    ("Repair buffers and gates", r"(rebuffer|fanout|load_slew|max_length|max_cap|split|wire|remap)\d+(_\d+)?"),
]
EXTRA_ROWS = ["Port buffers", "Clock tree", "Repair buffers and gates", "Hold delay cells", "Tie cells and constant buffers", "Antenna diodes"]
# Spare cells serve no function and are counted apart
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class Failure(Exception):
    pass


def unit_of_name(level, name):
    best, length = None, -1
    for unit, patterns in UNITS[level]:
        for pattern in patterns:
            match = re.match(pattern + r"(?=[.\[$]|$)", name)
            if match and match.end() > length:
                best, length = unit, match.end()
    return best


def kind_of_master(master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if not master.startswith("sg13g2_"):
        return "partition"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_slgcp"):
        return "clock gate"
    return "cell"


def read_def(path):
    print(f"reading {path}")
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not design or not section:
        raise Failure(f"{path}: no DESIGN or COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)}, holds {len(components)}")
    return design.group(1), [(name.replace("\\", ""), master) for name, master in components]


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", expression)
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.lstrip("\\").strip()
        if re.match(r"\d+'[bh]", part) or not part:
            continue
        bus = re.fullmatch(r"([\w$.]+)\[(\d+):(\d+)\]", part)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            step = -1 if high >= low else 1
            nets += [f"{bus.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        elif part in widths:
            nets += [f"{part}[{bit}]" for bit in range(widths[part] - 1, -1, -1)]
        else:
            nets.append(part)
    return nets


def read_netlist(path, level):
    print(f"reading {path}")
    text = open(path).read()
    module = re.search(r"^module " + re.escape(level) + r"\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise Failure(f"{path}: no module {level}")
    body = module.group(1)

    # Declared widths and ports
    widths, inputs = {}, set()
    for direction, high, low, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.MULTILINE):
        name = name.lstrip("\\")
        bits = [name]
        if high:
            widths[name] = abs(int(high) - int(low)) + 1
            bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        if direction == "input":
            inputs.update(bits)

    # Instances and their pins
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\n\s*\);", body, re.MULTILINE | re.DOTALL):
        connections = []
        found = re.findall(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)", pins)
        if len(found) != len(re.findall(r"^\s*\.\w+\(", pins, re.MULTILINE)):
            raise Failure(f"{path}: cannot read the pins of {name}")
        for pin, expression in found:
            connections += [(pin, net) for net in expand(expression, widths)]
        cells[name.lstrip("\\")] = (master, connections)
    starts = len(re.findall(r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\($", body, re.MULTILINE))
    if not cells or len(cells) != starts:
        raise Failure(f"{path}: read {len(cells)} of the {starts} cells of {level}")
    return cells, inputs


def assign_units(level, cells, inputs):
    kinds = {name: kind_of_master(master) for name, (master, connections) in cells.items()}
    drivers, sinks = collections.defaultdict(list), collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        if kinds[name] == "partition":
            continue
        for pin, net in connections:
            (drivers if pin in OUTPUT_PINS else sinks)[net].append((name, pin))
    for net in inputs:
        drivers[net].append(("port", net))

    # A partition pin drives its net where nothing else does
    for name, (master, connections) in cells.items():
        if kinds[name] == "partition":
            for pin, net in connections:
                (sinks if drivers.get(net) else drivers)[net].append((name, pin))

    named = {name: unit_of_name(level, name) for name in cells if not re.fullmatch(r"_\d+_", name)}

    def walk(name, edges, pins_out, memo, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise Failure(f"combinational loop through {name}")
        reached = collections.Counter()
        for pin, net in cells[name][1]:
            if (pin in OUTPUT_PINS) != pins_out:
                continue
            for other, other_pin in edges.get(net, []):
                if other == "port" or other in named:
                    reached[f"{other}/{other_pin}"] += 1
                elif kinds[other] == "tie":
                    reached["tie"] += 1
                else:
                    reached.update(walk(other, edges, pins_out, memo, trail | {name}))
        memo[name] = reached
        return reached

    def owner(key):
        name = key.rsplit("/", 1)[0]
        if name in named and kinds[name] not in ("sram", "partition"):
            return named[name]
        return None

    def matches(keys, patterns):
        return keys and all(any(re.fullmatch(pattern, key) for pattern in patterns) for key in keys)

    sys.setrecursionlimit(100000)
    forward, backward = {}, {}
    order = [unit for unit, patterns in UNITS[level]]
    units = {}
    for name, (master, connections) in cells.items():
        kind = kinds[name]
        if kind in ("sram", "partition", "fill"):
            continue
        if kind == "tie":
            units[name] = "Tie cells and constant buffers"
        elif kind == "clock gate":
            units[name] = CLOCK_GATE_UNIT[level]
        elif name in named:
            if named[name] is None:
                raise Failure(f"{name} ({master}) matches no unit")
            units[name] = named[name]
        if name in units:
            continue

        sources = walk(name, drivers, False, backward, frozenset())
        sinks_reached = walk(name, sinks, True, forward, frozenset())
        if sources and set(sources) == {"tie"}:
            units[name] = "Tie cells and constant buffers"
            continue
        rule = [unit for unit, patterns in INPUT_RULES.get(level, []) if matches(sources, patterns)]
        rule += [unit for unit, patterns in OUTPUT_RULES.get(level, []) if matches(sinks_reached, patterns)]
        if rule:
            units[name] = rule[0]
            continue

        votes = collections.Counter()
        for reached in (sinks_reached, sources):
            for key, count in reached.items():
                if owner(key):
                    votes[owner(key)] += count
            if votes:
                break
        if not votes:
            raise Failure(f"{name} ({master}) matches no unit")
        units[name] = max(votes, key=lambda unit: (votes[unit], -order.index(unit)))
    return units


def layout_class(name):
    for label, pattern in LAYOUT_CLASSES:
        if re.fullmatch(pattern, name):
            return label
    return None


def count_level(level, def_path, netlist_path):
    if level not in UNITS:
        raise Failure(f"no units are listed for {level}")
    design, components = read_def(def_path)
    if design != level:
        raise Failure(f"{def_path} holds {design}, not {level}")
    cells, inputs = read_netlist(netlist_path, level)
    units = assign_units(level, cells, inputs)

    synthesized = collections.Counter(units.values())
    flops = collections.Counter(unit for name, unit in units.items() if re.match(r"sg13g2_s?df", cells[name][0]))
    placed = collections.Counter()
    others = collections.Counter()
    for name, master in components:
        kind = kind_of_master(master)
        if name.startswith(SPARE_PREFIX):
            others["spare"] += 1
        elif kind in ("fill", "sram", "partition"):
            others[kind] += 1
        elif kind == "antenna":
            placed["Antenna diodes"] += 1
        elif kind == "tie":
            placed["Tie cells and constant buffers"] += 1
        elif layout_class(name):
            placed[layout_class(name)] += 1
        elif name in units:
            placed[units[name]] += 1
        else:
            raise Failure(f"{def_path}: {name} ({master}) matches no unit")

    rows = [unit for unit, patterns in UNITS[level]] + EXTRA_ROWS
    rows = list(dict.fromkeys(rows))
    print(f"\n{level}: cells by unit")
    width = max(len(row) for row in rows)
    print(f"  {'Unit':{width}} {'Flops':>6} {'Synthesized':>12} {'Placed':>8}")
    for row in rows:
        print(f"  {row:{width}} {flops[row]:>6,} {synthesized[row]:>12,} {placed[row]:>8,}")
    print(f"  {'Total':{width}} {sum(flops.values()):>6,} {sum(synthesized.values()):>12,} {sum(placed.values()):>8,}")
    sram_synthesized = sum(1 for master, connections in cells.values() if kind_of_master(master) == "sram")
    partitions = sum(1 for master, connections in cells.values() if kind_of_master(master) == "partition")
    print(f"  left out: {others['spare']:,} spare cells, {others['fill']:,} fill cells, {others['sram']} SRAMs "
          f"({sram_synthesized} synthesized), {others['partition']} partitions ({partitions} synthesized)")
    return sum(placed.values())


def main(arguments):
    if not arguments or len(arguments) % 3:
        print("usage: cell_units.py LEVEL DEF NETLIST [LEVEL DEF NETLIST ...]")
        return 2
    try:
        for level, def_path, netlist_path in zip(arguments[0::3], arguments[1::3], arguments[2::3]):
            count_level(level, def_path, netlist_path)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
