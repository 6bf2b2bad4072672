#!/usr/bin/env python3
"""Cell count and area of a flat netlist, by unit."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read_lef_sizes(paths):
    """Master name to (width, height, class) in um, from LEF MACRO blocks."""
    sizes = {}
    for path in paths:
        name = None
        kind = ""
        size = (0.0, 0.0)
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kind = ""
                    size = (0.0, 0.0)
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                    sizes[name] = (*size, kind)
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    sizes[name] = (*size, kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_instances(netlist, sizes):
    """List of (instance, master) for every instance of a known master."""
    found = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                found.append((match.group(2).lstrip("\\"), match.group(1)))
    if not found:
        sys.exit(f"no cell of the given LEF found in {netlist}")
    return found


def unit_of(instance):
    """Top-level unit of a flat instance name; generate blocks keep their index."""
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def is_macro(size):
    return size[2].startswith("BLOCK")


def tally(instances, sizes):
    """Per unit: [cells, cell area, macros, macro area]."""
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master in instances:
        width, height, _ = sizes[master]
        entry = units[unit_of(name)]
        if is_macro(sizes[master]):
            entry[2] += 1
            entry[3] += width * height
        else:
            entry[0] += 1
            entry[1] += width * height
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units = tally(read_instances(args.netlist, sizes), sizes)

    print(f"{'unit':28} {'cells':>8} {'cell um2':>10} {'macros':>6}")
    total = [0, 0.0, 0, 0.0]
    for unit in sorted(units):
        cells, area, macros, _ = units[unit]
        print(f"{unit:28} {cells:8d} {area:10.1f} {macros:6d}")
        total = [a + b for a, b in zip(total, units[unit])]
    lanes = [u for u in units if u.startswith("g_lane[")]
    if lanes:
        mean = sum(units[u][0] for u in lanes) / len(lanes)
        print(f"{'lanes, mean of ' + str(len(lanes)):28} {mean:8.0f}")
    print(f"{'total':28} {total[0]:8d} {total[1]:10.1f} {total[2]:6d}")
    print(f"macro area um2 {total[3]:.1f}")


if __name__ == "__main__":
    main()
