#!/usr/bin/env python3
"""Map of a metal-only change: cells, spare cells and the rerouted wires"""

import argparse
import re
import sys

import numpy

# Keep the import from leaving a bytecode folder in the sources
sys.dont_write_bytecode = True
from partition_map import SKIPPED, read_def, read_sizes, write_png

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}

COLOURS = {
    "background": (16, 16, 24),
    "cell": (70, 70, 86),
    "spare": (200, 110, 30),
    "used": (255, 60, 60),
    "edited": (60, 220, 90),
    "removed": (120, 60, 60),
    "Metal1": (150, 150, 255),
    "Metal2": (80, 200, 255),
    "Metal3": (255, 230, 60),
    "Metal4": (255, 100, 255),
    "Metal5": (255, 255, 255),
}
SEGMENT = re.compile(r"(Metal\d) \( (\S+) (\S+) (?:\S+ )?\)(?: \( (\S+) (\S+) (?:\S+ )?\))?")


# Routing of each signal net, by name, as the DEF writes it
def read_routes(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL {path}: no NETS section")
    routes = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            routes[match.group(1).replace("\\", "")] = entry.strip()
    return routes


# Wire segments of a net in microns, with their layer
def segments(route, units):
    found = []
    for layer, x0, y0, x1, y1 in SEGMENT.findall(route):
        start = (float(x0) / units, float(y0) / units)
        if x1:
            end = (start[0] if x1 == "*" else float(x1) / units, start[1] if y1 == "*" else float(y1) / units)
        else:
            end = start
        found.append((layer, start, end))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="the change's list of pin moves")
    parser.add_argument("--margin", type=float, default=25.0, help="microns round the rerouted wires")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, regions, groups, components = read_def(args.after)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.after).read()).group(1))
    before, after = read_routes(args.before), read_routes(args.after)
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    if not changed:
        print("FAIL the two layouts route every net alike")
        return 1
    edited = set()
    for line in open(args.edits):
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#"):
            edited.add(words[0].replace("\\", ""))
    if not edited:
        print(f"FAIL {args.edits} lists no pin move")
        return 1
    for name in edited:
        if name not in {component[0] for component in components}:
            print(f"FAIL {args.after} has no cell {name}")
            return 1

    # Window round the wires that changed
    wires = {"removed": [], "new": []}
    for name in changed:
        wires["removed"] += segments(before.get(name, ""), units)
        wires["new"] += segments(after.get(name, ""), units)
    points = [point for kind in wires.values() for layer, start, end in kind for point in (start, end)]
    left = min(x for x, y in points) - args.margin
    right = max(x for x, y in points) + args.margin
    bottom = min(y for x, y in points) - args.margin
    top = max(y for x, y in points) + args.margin
    width, height = int((right - left) * args.scale), int((top - bottom) * args.scale)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def pixel(x, y):
        return int(round((x - left) * args.scale)), int(round((top - y) * args.scale))

    def fill(box, colour):
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour

    def line(start, end, colour, thickness):
        (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
        rows = slice(max(min(y0, y1) - thickness, 0), max(max(y0, y1) + thickness, 0))
        columns = slice(max(min(x0, x1) - thickness, 0), max(max(x0, x1) + thickness, 0))
        image[rows, columns] = colour

    # Cells, then spares, then the edited and the used cells on top
    used = {cell for name in changed for cell, pin in re.findall(r"\( (\S+) (\S+) \)", after.get(name, ""))
            if pin in OUTPUT_PINS}
    counts = {"cell": 0, "spare": 0, "used": 0, "edited": 0}
    for order in ("cell", "spare", "used", "edited"):
        for name, master, x, y, orient in components:
            if SKIPPED.match(master) or master not in sizes:
                continue
            w, h = sizes[master]
            if x + w < left or x > right or y + h < bottom or y > top:
                continue
            if name in edited:
                kind = "edited"
            elif name.startswith("spare_") and name in used:
                kind = "used"
            elif name.startswith("spare_"):
                kind = "spare"
            else:
                kind = "cell"
            if kind == order:
                fill((x + 0.1, y + 0.1, x + w - 0.1, y + h - 0.1), COLOURS[kind])
                counts[kind] += 1

    # The wires that the change removed, then the new ones by layer
    for layer, start, end in wires["removed"]:
        line(start, end, COLOURS["removed"], 2)
    for layer, start, end in wires["new"]:
        line(start, end, COLOURS.get(layer, COLOURS["Metal5"]), 1)
    write_png(args.out, image)
    print(f"map of {len(changed)} rerouted nets ({', '.join(changed)}) in {right - left:.0f} by {top - bottom:.0f} um: "
          f"{counts['spare']} spare cells, {counts['used']} of them used, {counts['edited']} edited cells; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
