#!/usr/bin/env python3
"""Clock structure of a routed top"""

import argparse
import collections
import re
import sys

# Keep the import from leaving a bytecode folder in the sources
sys.dont_write_bytecode = True
from cell_units import OUTPUT_PINS, Failure, read_def

CLOCKS = ("clk", "axi_clk")
PARTITION = "rlu_quad"
DIODE = re.compile(r"sg13g2_antenna")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d")


# Cells, nets and pins of a routed DEF
def read_layout(path):
    design, components = read_def(path)
    masters = dict(components)
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Failure(f"{path}: no NETS section")
    nets = re.findall(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", section.group(2), re.MULTILINE)
    if len(nets) != int(section.group(1)):
        raise Failure(f"{path}: NETS declares {section.group(1)}, holds {len(nets)}")
    loads, drivers, net_of = collections.defaultdict(list), {}, {}
    for net, pins in nets:
        net = net.replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin)) if pin in CLOCKS else None
                continue
            if inst not in masters:
                raise Failure(f"{path}: net {net} names no cell {inst}")
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            elif not DIODE.match(masters[inst]):
                loads[net].append((inst, pin))
    return design, masters, loads, drivers, net_of


def output_net(net_of, inst):
    for pin in ("X", "Y", "GCLK"):
        if (inst, pin) in net_of:
            return net_of[(inst, pin)]
    raise Failure(f"clock tree cell {inst} drives no net")


# Walk a clock's tree from its port: cells of the tree, and the cells on the
# way to each register, SRAM and partition clock pin
def walk(layout, clock):
    design, masters, loads, drivers, net_of = layout
    port_net = next((net for net, driver in drivers.items() if driver == ("PIN", clock)), None)
    if port_net is None:
        raise Failure(f"no net on the port {clock}")
    tree, depths, partitions = set(), [], {}
    queue = collections.deque([(port_net, 0)])
    while queue:
        net, depth = queue.popleft()
        for inst, pin in loads[net]:
            master = masters[inst]
            through = (TREE_CELL.fullmatch(master) and pin == "A") or (CLOCK_GATE.fullmatch(master) and pin == "CLK")
            if through:
                tree.add(inst)
                queue.append((output_net(net_of, inst), depth + 1))
            elif master == PARTITION:
                partitions[inst] = depth
            elif re.fullmatch(r"(A_|B_)?CLK", pin):
                depths.append(depth)
    if not depths:
        raise Failure(f"the tree of {clock} reaches no register")
    return port_net, tree, depths, partitions


# Delay cells in series right behind a port, and right ahead of a pin
def chain_at_port(layout, clock, port_net):
    design, masters, loads, drivers, net_of = layout
    count, net = 0, port_net
    while len(loads[net]) == 1 and re.match(clock + r"_delay\d", loads[net][0][0]):
        count += 1
        net = output_net(net_of, loads[net][0][0])
    return count


def chain_at_pin(layout, inst):
    design, masters, loads, drivers, net_of = layout
    count, net = 0, net_of.get((inst, "clk"))
    if net is None:
        raise Failure(f"{inst}/clk is on no net")
    while net in drivers and drivers[net][0] != "PIN" and re.match(r"\w+_clk_delay\d", drivers[net][0]):
        count += 1
        net = net_of[(drivers[net][0], "A")]
    return count


# Figures of the final stage's report and the flat timing's
def read_figures(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and re.fullmatch(r"[\w.]+", fields[0]):
            figures[fields[0]] = fields[1:]
    return figures


def figure(figures, name, index=0, path=""):
    if name not in figures:
        raise Failure(f"no {name} in {path}")
    return float(figures[name][index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--final", required=True, help="final stage report of the top")
    parser.add_argument("--flat-slow", required=True, help="flat timing report, function mode, slow corner")
    parser.add_argument("--flat-fast", required=True, help="flat timing report, function mode, fast corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--table", help="table to write, in reStructuredText")
    parser.add_argument("--max-chain", type=int, help="most delay cells in series at a clock port or partition pin")
    parser.add_argument("--max-level-skew", type=float, help="most skew between the levels' mean arrivals, ns")
    parser.add_argument("--max-latency", type=float, help="clk's mean latency to the top's registers, slow corner, below this, ns")
    options = parser.parse_args()

    try:
        layout = read_layout(options.def_path)
        if layout[0] != "rlu_top":
            raise Failure(f"{options.def_path} holds {layout[0]}, not rlu_top")
        final = read_figures(options.final)
        flat = {"slow": read_figures(options.flat_slow), "fast": read_figures(options.flat_fast)}
        paths = {"slow": options.flat_slow, "fast": options.flat_fast}
        rows, verdicts, chains = [], [], []
        partitions = {}
        for clock in CLOCKS:
            port_net, tree, depths, reached = walk(layout, clock)
            partitions.update(reached)
            chain = chain_at_port(layout, clock, port_net)
            chains.append((f"port {clock}", chain))
            latency = {corner: figure(final, f"clock_{clock}_latency_{corner}", 1, options.final) for corner in ("slow", "fast")}
            rows.append([f"``{clock}`` registers", str(len(tree)), f"{min(depths)} to {max(depths)}", str(chain),
                         f"{latency['slow']:.3f}", f"{latency['fast']:.3f}"])
            print(f"{clock}: {len(tree)} tree cells, {min(depths)} to {max(depths)} cells to the registers, "
                  f"{chain} delay cells at the port, mean latency {latency['slow']:.3f} ns slow, {latency['fast']:.3f} ns fast")
            if clock == "clk":
                clk_latency = latency["slow"]
        if sorted(partitions) != [f"u_quad{index}" for index in range(4)]:
            raise Failure(f"clk reaches the partitions {sorted(partitions)}, not u_quad0 to u_quad3")
        for inst in sorted(partitions):
            chain = chain_at_pin(layout, inst)
            chains.append((f"{inst}/clk", chain))
            arrival = {corner: figure(flat[corner], f"clock_mean_{inst}", 0, paths[corner]) for corner in ("slow", "fast")}
            rows.append([f"``{inst}`` registers, through its pin", "", f"{partitions[inst]} to its pin", str(chain),
                         f"{arrival['slow']:.3f}", f"{arrival['fast']:.3f}"])
            print(f"{inst}: {partitions[inst]} cells to its clock pin, {chain} delay cells ahead of it, "
                  f"registers at {arrival['slow']:.3f} ns slow, {arrival['fast']:.3f} ns fast")
        skew = {corner: figure(flat[corner], "level_skew", 0, paths[corner]) for corner in ("slow", "fast")}
        print(f"skew between the levels' mean arrivals: {skew['slow']:.3f} ns slow, {skew['fast']:.3f} ns fast")
        offset = {corner: figure(final, f"clock_axi_clk_latency_{corner}", 1, options.final)
                  - figure(final, f"clock_clk_latency_{corner}", 1, options.final) for corner in ("slow", "fast")}
        print(f"axi_clk's registers against clk's: {offset['slow']:+.3f} ns slow, {offset['fast']:+.3f} ns fast")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if options.max_chain is not None:
        longest = max(chains, key=lambda item: item[1])
        verdicts.append((longest[1] <= options.max_chain,
                         f"longest delay chain {longest[1]} at {longest[0]}, at most {options.max_chain}"))
    if options.max_level_skew is not None:
        for corner in ("slow", "fast"):
            verdicts.append((skew[corner] <= options.max_level_skew,
                             f"skew between the levels {skew[corner]:.3f} ns at the {corner} corner, at most {options.max_level_skew:.2f}"))
    if options.max_latency is not None:
        verdicts.append((clk_latency < options.max_latency,
                         f"clk's mean latency {clk_latency:.3f} ns at the slow corner, below {options.max_latency:.2f}"))

    if options.table:
        with open(options.table, "w") as out:
            out.write(f"{options.title}\n{'-' * len(options.title)}\n\n")
            out.write(f"Layout ``{options.def_path}``, latencies from ``{options.final}`` and the flat timing's\n")
            out.write(f"``{options.flat_slow}`` and ``{options.flat_fast}``.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            head = ["Clock ends", "Tree cells", "Cells on the way", "Delay cells in series", "Mean latency, slow (ns)", "Mean latency, fast (ns)"]
            for row in [head] + rows:
                out.write("   * - " + "\n     - ".join(row) + "\n")
            out.write(f"\nSkew between the levels' mean arrivals: {skew['slow']:.3f} ns at the slow corner, "
                      f"{skew['fast']:.3f} ns at the fast corner. ``axi_clk``'s registers against ``clk``'s: "
                      f"{offset['slow']:+.3f} ns at the slow corner, {offset['fast']:+.3f} ns at the fast corner.\n\n")
        print(f"wrote {options.table}")

    failed = False
    for ok, text in verdicts:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
