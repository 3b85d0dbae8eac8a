#!/usr/bin/env python3
"""Markers of the strict antenna deck"""

import sys
import xml.etree.ElementTree as ElementTree

# Rules of the kit's antenna deck that the report must list, so that a
# report of another deck, or of a run cut short, is never read as clean
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.{kind}_{layer}" for kind in "be"
                                  for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")]


def main(arguments):
    if len(arguments) != 2:
        print("usage: antenna_report.py REPORT.lyrdb TOPCELL")
        return 2
    path, top = arguments
    print(f"reading {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read the report: {error}")
        return 1

    # Check that the deck ran on the expected layout
    cell = root.findtext("top-cell")
    if cell != top:
        print(f"FAIL the report is of cell {cell}, not {top}")
        return 1
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    missing = [rule for rule in EXPECTED if rule not in rules]
    if missing:
        print(f"FAIL the report lacks the rules {', '.join(missing)}")
        return 1

    # Count the markers of each rule
    counts = {rule: 0 for rule in rules}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    total = sum(counts.values())
    for rule, count in counts.items():
        if count:
            print(f"{rule}: {count} markers")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} strict antenna deck on {top}: {total} markers in {len(rules)} rules")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
