#!/usr/bin/env python3
# Cells that an ECO changed

import argparse
import fnmatch
import re


# Instances of a DEF: name to master, status and place
def read_components(path):
    text = open(path).read()
    section = re.search(r'^COMPONENTS (\d+) ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if section is None:
        raise SystemExit(f'eco_cells: no COMPONENTS in {path}')
    components = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', section.group(2), re.S | re.M):
        place = re.search(r'\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', match.group(3))
        components[match.group(1)] = (match.group(2), place.groups() if place else None)
    if len(components) != int(section.group(1)):
        raise SystemExit(f'eco_cells: {path} declares {section.group(1)} components, read {len(components)}')
    return components


def main():
    parser = argparse.ArgumentParser(description='Cells added, removed, resized and moved against a start DEF')
    parser.add_argument('--start', required=True, help='DEF before the ECO')
    parser.add_argument('--end', required=True, help='DEF after the ECO')
    parser.add_argument('--fill', nargs='*', default=['sg13g2_fill_*', 'sg13g2_decap_*'])
    parser.add_argument('--list', required=True, help='file for the changed cells by name')
    args = parser.parse_args()

    start = read_components(args.start)
    end = read_components(args.end)

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.fill)

    counts = {'added': [], 'removed': [], 'resized': [], 'moved': []}
    fill = {'added': 0, 'removed': 0}
    for name, (master, place) in sorted(end.items()):
        if name not in start:
            if is_fill(master):
                fill['added'] += 1
            else:
                counts['added'].append(name)
            continue
        old_master, old_place = start[name]
        if is_fill(master) and is_fill(old_master):
            if (master, place) != (old_master, old_place):
                fill['removed'] += 1
                fill['added'] += 1
            continue
        if master != old_master:
            counts['resized'].append(name)
        if place != old_place:
            counts['moved'].append(name)
    for name, (master, _) in sorted(start.items()):
        if name not in end:
            if is_fill(master):
                fill['removed'] += 1
            else:
                counts['removed'].append(name)

    for kind in ('added', 'removed', 'resized', 'moved'):
        print(f'cells_{kind} {len(counts[kind])}')
    print(f'fill_added {fill["added"]}')
    print(f'fill_removed {fill["removed"]}')
    with open(args.list, 'w') as out:
        for kind, names in counts.items():
            for name in names:
                out.write(f'{kind} {name} {end.get(name, start.get(name))[0]}\n')
    print(f'wrote {args.list}')


if __name__ == '__main__':
    main()
