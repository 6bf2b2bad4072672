#!/usr/bin/env python3
"""Picture of an ECO's placement: every cell as a grey dot, macros outlined, the patch's cells and
new registers in red, spare cells in blue, from the routed DEF."""

import argparse
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    added = set()
    spares = set()
    for line in open(arguments.cells):
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(fields[1])
        elif fields and fields[0] == "spare":
            spares.add(fields[1])
    if not added and not spares:
        raise SystemExit("eco_picture: no added or spare cells in " + arguments.cells)

    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    plain, red, blue, macros = [], [], [], []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text[start:end]):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master in sizes:
            w, h = sizes[master]
            macros.append((x, y, w, h, name))
        elif name in added:
            red.append((x, y))
        elif name in spares:
            blue.append((x, y))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")) and "FILLER" not in name:
            plain.append((x, y))
    figure, axes = plt.subplots(figsize=(12, 12 * height / width))
    axes.scatter([p[0] for p in plain], [p[1] for p in plain], s=0.05, c="0.75", linewidths=0)
    for x, y, w, h, name in macros:
        axes.add_patch(Rectangle((x, y), w, h, fill=False, edgecolor="0.3", linewidth=0.8))
    axes.scatter([p[0] for p in red], [p[1] for p in red], s=3, c="tab:red", linewidths=0,
                 label="patch cells and new registers (%d)" % len(red))
    axes.scatter([p[0] for p in blue], [p[1] for p in blue], s=6, c="tab:blue", linewidths=0,
                 label="spare cells (%d)" % len(blue))
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(arguments.title)
    axes.legend(loc="upper left", fontsize=8)
    figure.savefig(arguments.out, dpi=100, bbox_inches="tight")


if __name__ == "__main__":
    main()
