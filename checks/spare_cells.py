#!/usr/bin/env python3
"""Spare cells used and left"""

import argparse
import collections
import re
import sys

# Keep the import from leaving a bytecode folder in the sources
sys.dont_write_bytecode = True
from cell_units import OUTPUT_PINS, SPARE_PREFIX, Failure, kind_of_master, read_def

ISLAND = re.compile(SPARE_PREFIX + r"([a-z]+)_\d+")


# Cells of a routed DEF with the nets on their pins
def read_layout(path, level):
    design, components = read_def(path)
    if design != level:
        raise Failure(f"{path} holds {design}, not {level}")
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Failure(f"{path}: no NETS section")
    cells = {name: (master, []) for name, master in components}
    nets = re.findall(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", section.group(2), re.MULTILINE)
    if len(nets) != int(section.group(1)):
        raise Failure(f"{path}: NETS declares {section.group(1)}, holds {len(nets)}")
    for net, pins in nets:
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            if inst not in cells:
                raise Failure(f"{path}: net {net} names no cell {inst}")
            cells[inst][1].append((pin, net.replace("\\", "")))
    return cells


# Spare cells of each island, with their pins
def islands(cells):
    found = collections.defaultdict(dict)
    for name, (master, connections) in cells.items():
        match = ISLAND.fullmatch(name)
        if match:
            found[match.group(1)][name] = (master, connections)
    if not found:
        raise Failure("the layout holds no spare cell")
    return found


# Use of each spare cell. A gate or flop is used when its output drives a
# net, and left when every input sits on a spare tie cell and no output is
# joined. A tie cell is used when its net reaches any cell other than a
# spare's input. Anything between is a fault
def judge(cells):
    ties = {}
    for name, (master, connections) in cells.items():
        if name.startswith(SPARE_PREFIX) and kind_of_master(master) == "tie":
            for pin, net in connections:
                ties[net] = name
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections:
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    use, faults = {}, []
    for island, members in islands(cells).items():
        for name, (master, connections) in members.items():
            if kind_of_master(master) == "tie":
                nets = [net for pin, net in connections]
                foreign = [load for net in nets for load in loads[net] if not (load.startswith(SPARE_PREFIX) and ISLAND.fullmatch(load))]
                use[name] = (island, "tie", bool(foreign))
                continue
            inputs = [(pin, net) for pin, net in connections if pin not in OUTPUT_PINS]
            outputs = [(pin, net) for pin, net in connections if pin in OUTPUT_PINS]
            tied = [pin for pin, net in inputs if net in ties]
            driving = [net for pin, net in outputs if loads[net]]
            kind = "flop" if re.match(r"sg13g2_s?df", master) else "gate"
            if not outputs and len(tied) == len(inputs):
                use[name] = (island, kind, False)
            elif driving and not tied:
                use[name] = (island, kind, True)
            elif driving:
                faults.append(f"{name} ({master}) drives {', '.join(driving)} with {', '.join(tied)} still on a tie cell")
                use[name] = (island, kind, True)
            else:
                faults.append(f"{name} ({master}) has inputs off its tie cells but drives nothing")
                use[name] = (island, kind, True)
    return use, faults


def summary(use):
    table = collections.defaultdict(collections.Counter)
    for name, (island, kind, used) in use.items():
        table[island][(kind, used)] += 1
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--table", help="table of the islands to write, in reStructuredText")
    parser.add_argument("--level", default="rlu_quad", help="design that both layouts hold")
    options = parser.parse_args()

    try:
        before = read_layout(options.before, options.level)
        after = read_layout(options.after, options.level)
        use_before, faults_before = judge(before)
        use_after, faults = judge(after)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    faults = [f"before: {fault}" for fault in faults_before] + faults
    if set(use_before) != set(use_after):
        faults.append("the two layouts hold different spare cells")

    # List the spares that the change took
    taken = sorted(name for name, (island, kind, used) in use_after.items() if used and not use_before.get(name, (0, 0, False))[2])
    for name in taken:
        master, connections = after[name]
        pins = ", ".join(f"{pin} {net}" for pin, net in connections)
        print(f"used by the change: {name} ({master}): {pins}")

    # Used and left in each island
    rows = []
    first, second = summary(use_before), summary(use_after)
    print(f"{'island':10} {'cells':>5} {'gates used':>11} {'flops used':>11} {'ties used':>10} {'left':>10}")
    for island in sorted(second):
        counts = {}
        for label, table in (("before", first[island]), ("after", second[island])):
            counts[label] = [table[(kind, True)] for kind in ("gate", "flop", "tie")]
            counts[label].append(sum(table[(kind, False)] for kind in ("gate", "flop", "tie")))
        total = sum(second[island].values())
        cells = [f"{a} to {b}" if a != b else f"{b}" for a, b in zip(counts["before"], counts["after"])]
        print(f"{island:10} {total:>5} " + " ".join(f"{cell:>10}" for cell in cells))
        rows.append([island, str(total)] + cells)

    if options.table:
        with open(options.table, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [["Island", "Cells", "Gates used", "Flops used", "Tie cells used", "Cells left"]] + rows:
                out.write("   * - " + "\n     - ".join(row) + "\n")
        print(f"wrote {options.table}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {len(taken)} spare cells taken by the change, every used spare off its tie cells and driving a net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
