#!/usr/bin/env python3
# Pin tables of a routed level

import argparse
import re
import statistics
import sys

EDGES = ("west", "east", "north", "south")


def read_pins(path):
    """Signal pins of a DEF with their layer, position and direction, its supply pins' shapes, and the
    die size."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and die):
        sys.exit(f"{path}: no UNITS or rectangular DIEAREA")
    units = int(units.group(1))
    width, height = (int(die.group(3)) / units, int(die.group(4)) / units)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    supplies = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if "+ SPECIAL" in entry:
            origin = [int(value) for value in place.groups()]
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                x0, y0, x1, y1 = [(int(value) + origin[index % 2]) / units for index, value in enumerate(box)]
                supplies.setdefault(name.group(1), []).append((layer, x0, y0, x1, y1))
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not (layer and place and direction):
            sys.exit(f"{path}: pin {name.group(1)} has no layer, position or direction")
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "layer": layer.group(1),
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
            "direction": direction.group(1).lower(),
        })
    return pins, supplies, width, height


def supply_table(level, supplies):
    """Straps of each supply pin: layer, direction, count, width, pitch and span. Shapes shorter
    than 10 um are the feed stubs at the die edge and are counted apart."""
    print(f".. list-table:: ``{level}``, supply pins")
    print("   :header-rows: 1")
    print()
    header = ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Span (um)", "Edge stubs")
    rows = []
    for net, shapes in sorted(supplies.items()):
        for layer in sorted({shape[0] for shape in shapes}):
            boxes = [shape[1:] for shape in shapes if shape[0] == layer]
            long = [box for box in boxes if max(box[2] - box[0], box[3] - box[1]) >= 10]
            across = "y" if long[0][2] - long[0][0] > long[0][3] - long[0][1] else "x"
            width = statistics.mode(round(min(box[2] - box[0], box[3] - box[1]), 2) for box in long)
            centers = sorted({round((box[1] + box[3]) / 2 if across == "y" else (box[0] + box[2]) / 2, 2) for box in long})
            steps = [round(b - a, 2) for a, b in zip(centers, centers[1:])]
            spans = [round(box[2] - box[0] if across == "y" else box[3] - box[1], 2) for box in long]
            rows.append((net, f"{layer}, {'horizontal' if across == 'y' else 'vertical'}", str(len(centers)), str(width),
                         str(statistics.mode(steps)) if steps else "", f"{min(spans)} to {max(spans)}",
                         str(len(boxes) - len(long))))
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'* -' if index == 0 else '  -'} {cell}")
    print()


def edge_of(pin, width, height):
    """Edge that a pin sits on, and its position along that edge from the south-west corner."""
    gaps = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        sys.exit(f"pin {pin['name']} is {gaps[edge]:.2f} um inside the {edge} edge")
    return edge, pin["y"] if edge in ("west", "east") else pin["x"]


def family(name):
    """Interface family of a pin, its name up to the first underscore, and its name without a bus index."""
    stem = re.sub(r"\[\d+\]$", "", name)
    if stem.startswith("s_axi_"):
        return "s_axi", stem
    return stem.split("_")[0], stem


def label(pins, most=40):
    """Names of a group of pins in the order of the edge: each name with its bus range while there are
    few pins, else each family."""
    stems = {}
    for pin in pins:
        prefix, stem = family(pin["name"])
        bit = re.search(r"\[(\d+)\]$", pin["name"])
        stems.setdefault(stem, {"prefix": prefix, "bits": []})
        if bit:
            stems[stem]["bits"].append(int(bit.group(1)))

    def named(stem):
        bits = stems[stem]["bits"]
        return f"``{stem}[{max(bits)}:{min(bits)}]``" if bits else f"``{stem}``"

    if len(pins) <= most:
        return ", ".join(named(stem) for stem in stems)
    families = {}
    for stem, entry in stems.items():
        families.setdefault(entry["prefix"], []).append(stem)
    return ", ".join(named(members[0]) if len(members) == 1 else f"``{prefix}_*``"
                     for prefix, members in sorted(families.items()))


def groups(pins, gap):
    """Runs of pins along an edge, split where two neighbours stand more than gap apart."""
    runs = []
    for pin in sorted(pins, key=lambda pin: pin["at"]):
        if runs and pin["at"] - runs[-1][-1]["at"] <= gap:
            runs[-1].append(pin)
        else:
            runs.append([pin])
    return runs


def pitch(run):
    """Most common spacing of neighbours in a run, on any layer and on one layer."""
    steps = [round(b["at"] - a["at"], 2) for a, b in zip(run, run[1:])]
    if not steps:
        return "", ""
    layers = {}
    for pin in run:
        layers.setdefault(pin["layer"], []).append(pin["at"])
    same = [round(b - a, 2) for spots in layers.values() for a, b in zip(spots, spots[1:])]
    return statistics.mode(steps), statistics.mode(same) if same else ""


def table(level, edge, runs):
    print(f".. list-table:: {level}, {edge} edge")
    print("   :header-rows: 1")
    print()
    for cell in ("Pins", "Count", "In, out", "Layers", "Pitch (um)", "From (um)", "To (um)"):
        print(f"   {'* -' if cell == 'Pins' else '  -'} {cell}")
    for run in runs:
        layers = sorted({pin["layer"] for pin in run})
        inputs = sum(pin["direction"] == "input" for pin in run)
        step, same = pitch(run)
        if len(layers) > 1 and same:
            step = f"{step} ({same} per layer)"
        cells = (label(run), str(len(run)), f"{inputs}, {len(run) - inputs}", ", ".join(layers), str(step),
                 f"{run[0]['at']:.2f}", f"{run[-1]['at']:.2f}")
        for index, cell in enumerate(cells):
            print(f"   {'* -' if index == 0 else '  -'} {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Print the signal pins of routed levels as tables, by edge and group")
    parser.add_argument("levels", nargs="+", help="LEVEL=DEF pairs")
    parser.add_argument("--gap", type=float, default=4.0, help="spacing in um that starts a new group")
    parser.add_argument("--only", choices=("signals", "supplies"), help="print only the signal or the supply tables")
    args = parser.parse_args()

    print(".. Generated by flow/scripts/handoff_pins.py from the final DEFs; do not edit.")
    print()
    for pair in args.levels:
        level, path = pair.split("=", 1)
        pins, supplies, width, height = read_pins(path)
        for pin in pins:
            pin["edge"], pin["at"] = edge_of(pin, width, height)
        print(f"{level}: {len(pins)} signal pins, die {width:.2f} x {height:.2f} um", file=sys.stderr)
        for edge in EDGES if args.only != "supplies" else ():
            on_edge = [pin for pin in pins if pin["edge"] == edge]
            if on_edge:
                table(f"``{level}``", edge, groups(on_edge, args.gap))
        if args.only != "signals":
            supply_table(level, supplies)


if __name__ == "__main__":
    main()
