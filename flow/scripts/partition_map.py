#!/usr/bin/env python3
"""Map of a placed partition: cells by kind, regions and macros, as a PNG"""

import argparse
import re
import struct
import sys
import zlib

import numpy

# Colours of each kind of cell, in drawing order
COLOURS = {
    "background": (16, 16, 24),
    "core": (40, 40, 52),
    "cell": (92, 92, 110),
    "group": (70, 130, 230),
    "region": (150, 190, 255),
    "spare": (255, 150, 40),
    "eco": (60, 220, 90),
    "macro": (190, 190, 150),
    "outline": (230, 230, 230),
}
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if block:
        for name, boxes in re.findall(r"- (\S+)((?: \( \S+ \S+ \) \( \S+ \S+ \))+)", block.group(1)):
            values = [float(value) / units for value in re.findall(r"-?\d+", boxes)]
            regions[name] = [values[k:k + 4] for k in range(0, len(values), 4)]
    groups = {}
    block = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if block:
        for entry in block.group(1).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                groups[words[1]] = {word.replace("\\", "") for word in words[2:] if not word.startswith("+")}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1)):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, regions, groups, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", default="scanner", help="group and region to mark")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--added", help="the ECO's list of changed cells, whose 'added' lines are marked")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, regions, groups, components = read_def(args.def_path)
    if args.group not in regions or args.group not in groups:
        print(f"FAIL {args.def_path} has no region and group named {args.group}")
        return 1
    added = set()
    if args.added:
        added = {line.split()[1].replace("\\", "") for line in open(args.added) if line.split()[:1] == ["added"]}
        if not added:
            print(f"FAIL {args.added} lists no cell")
            return 1

    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour, border=False):
        left, bottom, right, top = (int(round(value * args.scale)) for value in box)
        rows = slice(max(height - top, 0), max(height - bottom, 0))
        columns = slice(max(left, 0), max(right, 0))
        if border:
            image[rows, columns.start:columns.start + 2] = colour
            image[rows, columns.stop - 2:columns.stop] = colour
            image[rows.start:rows.start + 2, columns] = colour
            image[rows.stop - 2:rows.stop, columns] = colour
        else:
            image[rows, columns] = colour

    # Sort the cells into layers, so that the marked kinds lie on top
    layers = {"cell": [], "group": [], "spare": [], "eco": [], "macro": []}
    counts = dict.fromkeys(layers, 0)
    missing = set()
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if name in added:
            kind = "eco"
        elif name.startswith(args.spare_prefix):
            kind = "spare"
        elif name in groups[args.group]:
            kind = "group"
        elif master.startswith("RM_IHPSG13") or w > 50:
            kind = "macro"
        else:
            kind = "cell"
        layers[kind].append(box)
        counts[kind] += 1
    if missing:
        print(f"FAIL no size in the LEF files for {sorted(missing)[:5]}")
        return 1
    if args.added and not counts["eco"]:
        print("FAIL none of the added cells is in the DEF")
        return 1

    fill(die, COLOURS["core"])
    for kind in ("cell", "macro"):
        for box in layers[kind]:
            fill(box, COLOURS[kind])
    for box in regions[args.group]:
        fill(box, COLOURS["region"], border=True)
    for kind in ("group", "spare", "eco"):
        for box in layers[kind]:
            # Widen small cells to two pixels so that each stays visible
            left, bottom, right, top = box
            grow = max(0.0, 2.0 / args.scale - (right - left)) / 2
            fill((left - grow, bottom, right + grow, max(top, bottom + 2.0 / args.scale)), COLOURS[kind])
    fill(die, COLOURS["outline"], border=True)
    write_png(args.out, image)
    print(f"map of {args.def_path}: {counts['cell']} cells, {counts['group']} in the {args.group} group, "
          f"{counts['spare']} spare, {counts['eco']} added by the ECO, {counts['macro']} macros; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
