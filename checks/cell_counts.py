#!/usr/bin/env python3
"""Placed cells of each level against the plan's estimate."""

import re
import sys

# The plan estimates about 14,000 cells for the partition and as many of the
# top's own; "about" is taken as within 25%
ESTIMATE = 14000
TOLERANCE = 0.25

def placed_cells(def_path):
    text = open(def_path).read()
    section = text.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
    cells = 0
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.MULTILINE):
        # Leave out fill, the SRAMs and the hardened partitions
        if master.startswith("sg13g2_fill") or master.startswith("RM_IHPSG13") or master == "rlu_quad":
            continue
        cells += 1
    return cells

failures = 0
for level, def_path in zip(sys.argv[1::2], sys.argv[2::2]):
    print(f"reading {def_path}")
    cells = placed_cells(def_path)
    low, high = ESTIMATE * (1 - TOLERANCE), ESTIMATE * (1 + TOLERANCE)
    verdict = "PASS" if low <= cells <= high else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} {level}: {cells} placed cells against about {ESTIMATE} ({low:.0f} to {high:.0f})")
sys.exit(1 if failures else 0)
