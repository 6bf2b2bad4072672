#!/usr/bin/env python3
"""Spare cells of an ECO by group, with their places and reach, from the ECO stage's cell record."""

import argparse
import json
import re
from collections import defaultdict


def macro_boxes(def_path, lef_paths):
    """Outline of every macro in the DEF, in um."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"-\s+\S+\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        master = match.group(1)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit("spare_report: no macro of the LEFs in " + def_path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("spare_report: no COMPONENTS section in " + def_path)
    names = set(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M))
    return boxes, units, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
    parser.add_argument("--used", help="summary.json of a metal-only ECO that used some of the spares")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros, units, present = macro_boxes(arguments.def_path, arguments.lef)
    groups = defaultdict(list)
    removed = []
    with open(arguments.cells) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "spare":
                if len(fields) != 5:
                    raise SystemExit("spare_report: cannot read the line: " + line.strip())
                name, x, y, master = fields[1], int(fields[2]) / units, int(fields[3]) / units, fields[4]
                # a later ECO may have taken a used spare out again
                if name not in present:
                    removed.append(name)
                    continue
                groups[name.rsplit("_", 1)[0]].append((name, x, y, master))
    if not groups:
        raise SystemExit("spare_report: no spare cell in " + arguments.cells)
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    keepout = plan["keepout"]
    used = {}
    if arguments.used:
        with open(arguments.used) as handle:
            summary = json.load(handle)
        used = {cell["instance"]: cell["output"] for cell in summary["cells"]}
        known = {name for cells in groups.values() for name, _, _, _ in cells}
        if not used or set(used) - known:
            raise SystemExit("spare_report: the used spares %s are not in the record" % sorted(set(used) - known))

    # Reach: the farthest point of the core, off the macros and the
    # keep-out, from the nearest cell of each kind, by Manhattan distance
    kinds = sorted(set(master for cells in groups.values() for _, _, _, master in cells))
    points = []
    step = 2.0
    y = step / 2
    while y < plan["height_um"]:
        x = step / 2
        while x < plan["width_um"]:
            inside = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)
            inside = inside or (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3])
            if not inside:
                points.append((x, y))
            x += step
        y += step
    reach = {}
    for kind in kinds:
        places = [(x, y) for cells in groups.values() for name, x, y, master in cells
                  if master == kind and name not in used]
        reach[kind] = max((min(abs(x - px) + abs(y - py) for px, py in places), (x, y)) for x, y in points)

    lines = ["Spare cells of the ECO, from the ECO stage's record of the cells it placed. Places are",
             "lower-left corners in um."]
    if used:
        lines.append("Cells marked * are used by the metal-only ECO and drive its nets; free counts the others.")
    lines.append("")
    lines.append("%-18s %8s %8s %5s  %s" % ("group", "x", "y", "free", "cells (index:master)"))
    for group in sorted(groups, key=lambda g: [int(n) for n in g.split("_")[-2:]]):
        cells = groups[group]
        free = len([c for c in cells if c[0] not in used and not c[0].endswith("_tie")])
        lines.append("%-18s %8.2f %8.2f %5d  %s" % (group, min(c[1] for c in cells), min(c[2] for c in cells), free,
                                                  " ".join("%s:%s%s" % (c[0].rsplit("_", 1)[1], c[3].split("_")[0],
                                                                        "*" if c[0] in used else "")
                                                           for c in cells)))
    lines.append("")
    lines.append("Farthest point of the core, off the macros and the keep-out, from the nearest %sspare of each kind:"
                 % ("free " if used else ""))
    for kind in kinds:
        distance, point = reach[kind]
        lines.append("  %-22s %6.1f um at (%.0f, %.0f)" % (kind, distance, point[0], point[1]))
    lines.append("")
    if removed:
        lines.append("Removed by a later ECO: %s" % ", ".join(sorted(removed)))
    lines.append("groups %d, cells %d, used %d, removed %d"
                 % (len(groups), sum(len(c) for c in groups.values()), len(used), len(removed)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
