#!/usr/bin/env python3
"""Placed cells of each level against the plan"""

import sys

# Keep the import from leaving a bytecode folder in the sources
sys.dont_write_bytecode = True
from cell_units import SPARE_PREFIX, Failure, kind_of_master, read_def, read_netlist

# Planned placed cells of each level, fill, SRAMs and partitions left out
PLAN = {"rlu_quad": 13200, "rlu_top": 9700}

# Synthesized cells of each level. Synthesis repeats exactly for the same
# RTL, so a narrow band holds the logic itself, which the placed band is too
# wide to see: cutting one unit's flops alone can stay inside it
PLAN_SYNTHESIZED = {"rlu_quad": 9868, "rlu_top": 3018}
BAND_SYNTHESIZED = 0.02

# Clock tree, repair, hold and port buffers are over a quarter of the
# partition's placed cells and over half of the top's, and they move with
# placement and parasitics. Three builds of one partition netlist with its
# lookup pins at different pitches placed 13,152 to 13,536 cells. A band of
# 10% takes such moves
BAND = 0.10


# Placed cells of a level, and apart from them its spare cells
def placed_cells(def_path, level):
    design, components = read_def(def_path)
    if design != level:
        raise Failure(f"{def_path} holds {design}, not {level}")
    cells = [name for name, master in components if kind_of_master(master) not in ("fill", "sram", "partition")]
    spares = sum(1 for name in cells if name.startswith(SPARE_PREFIX))
    return len(cells) - spares, spares


def synthesized_cells(netlist_path, level):
    cells, _ = read_netlist(netlist_path, level)
    return sum(1 for master, _ in cells.values() if kind_of_master(master) not in ("sram", "partition"))


def judge(level, what, cells, plan, band):
    low, high = round(plan * (1 - band)), round(plan * (1 + band))
    verdict = "PASS" if low <= cells <= high else "FAIL"
    print(f"{verdict} {level}: {cells:,} {what} cells against the planned {plan:,} ({low:,} to {high:,})")
    return verdict == "FAIL"


def main(arguments):
    if not arguments or len(arguments) % 3:
        print("usage: cell_counts.py LEVEL DEF NETLIST [LEVEL DEF NETLIST ...]")
        return 2
    failures = 0
    for level, def_path, netlist_path in zip(arguments[0::3], arguments[1::3], arguments[2::3]):
        try:
            if level not in PLAN:
                raise Failure(f"the plan has no figure for {level}")
            placed, spares = placed_cells(def_path, level)
            synthesized = synthesized_cells(netlist_path, level)
        except (Failure, OSError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue
        failures += judge(level, "placed", placed, PLAN[level], BAND)
        print(f"NOTE {level}: {spares:,} spare cells besides, counted apart from the plan")
        failures += judge(level, "synthesized", synthesized, PLAN_SYNTHESIZED[level], BAND_SYNTHESIZED)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
