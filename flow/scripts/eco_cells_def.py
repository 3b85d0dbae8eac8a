#!/usr/bin/env python3
"""DEF of the macros and the ECO's added cells alone, for a picture"""

import re
import sys


def main(arguments):
    if len(arguments) != 3:
        print("usage: eco_cells_def.py FINAL.def CHANGED_CELLS.txt OUT.def")
        return 2
    def_path, changed_path, out_path = arguments
    added = set()
    for line in open(changed_path):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1].replace("\\", ""))
    if not added:
        print(f"FAIL {changed_path} names no added cell")
        return 1

    # Keep the macros and the added cells, and no nets or groups
    text = open(def_path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS") + len("END COMPONENTS")
    kept = []
    for entry in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.MULTILINE | re.DOTALL):
        name, master = entry.split()[1:3]
        if master.startswith("RM_IHPSG13") or name.replace("\\", "") in added:
            kept.append(entry.strip("\n"))
    found = sum(1 for entry in kept if not entry.split()[2].startswith("RM_IHPSG13"))
    if found != len(added):
        print(f"FAIL found {found} of the {len(added)} added cells in {def_path}")
        return 1
    body = f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS"
    text = text[:start] + body + text[end:]
    for section in ("SPECIALNETS", "NETS", "GROUPS"):
        text = re.sub(rf"\n{section} \d+ ;.*?\nEND {section}", "", text, flags=re.DOTALL)
    open(out_path, "w").write(text)
    print(f"kept {len(kept) - found} macros and {found} added cells in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
