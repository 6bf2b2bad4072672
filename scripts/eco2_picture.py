#!/usr/bin/env python3
"""Picture of a metal-only ECO: the die with every cell as a grey dot, macros
outlined, spare cells in blue, the spares used in red and the rerouted nets'
wires in colour, beside a close view of the fix."""

import argparse
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import points, sections, segments  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--used", nargs="+", required=True, help="the spare cells used")
    parser.add_argument("--spares", default="eco1_spare_")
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
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units

    components, _, nets = sections(arguments.def_path)
    plain, spare, used, macros = [], [], [], []
    for line in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master in sizes:
            macros.append((x, y) + sizes[master])
        elif name in arguments.used:
            used.append((x, y, name))
        elif name.startswith(arguments.spares):
            spare.append((x, y))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            plain.append((x, y))
    if len(used) != len(arguments.used):
        raise SystemExit("eco2_picture: found %d of the %d used spares" % (len(used), len(arguments.used)))
    wanted = [line.strip() for line in open(arguments.nets) if line.strip()]
    wires = {}
    for name in wanted:
        if name not in nets:
            raise SystemExit("eco2_picture: no net %s in the DEF" % name)
        wires[name] = [[(x / units, y / units) for x, y in points(text)] for _, text in segments(nets[name])]

    figure, panels = plt.subplots(1, 2, figsize=(15, 6.5), gridspec_kw={"width_ratios": [1.4, 1]})
    colours = plt.cm.tab10.colors
    centre = [sum(cell[axis] for cell in used) / len(used) for axis in (0, 1)]
    for index, axes in enumerate(panels):
        axes.scatter(*zip(*plain), s=0.08 if index == 0 else 1.5, c="0.7", linewidths=0)
        for x, y, w, h in macros:
            axes.add_patch(Rectangle((x, y), w, h, fill=False, edgecolor="0.3", linewidth=0.6))
        axes.scatter(*zip(*spare), s=4 if index == 0 else 16, c="tab:blue", linewidths=0, label="free spares")
        for number, (name, shapes) in enumerate(sorted(wires.items())):
            label = "net " + name
            for shape in shapes:
                if len(shape) > 1:
                    axes.plot(*zip(*shape), color=colours[number % 10], linewidth=0.8 if index == 0 else 1.4,
                              label=label)
                    label = None
        axes.scatter([c[0] for c in used], [c[1] for c in used], s=12 if index == 0 else 40, c="tab:red",
                     marker="s", linewidths=0, label="spares used")
        axes.set_aspect("equal")
        if index == 0:
            axes.set_xlim(0, width)
            axes.set_ylim(0, height)
            axes.add_patch(Rectangle((centre[0] - 25, centre[1] - 25), 50, 50, fill=False, edgecolor="k",
                                     linewidth=0.8, linestyle="--"))
            axes.set_title(arguments.title, fontsize=9)
        else:
            axes.set_xlim(centre[0] - 25, centre[0] + 25)
            axes.set_ylim(centre[1] - 25, centre[1] + 25)
            axes.set_title("50 x 50 um around the spares used", fontsize=9)
            axes.legend(loc="upper right", fontsize=6, markerscale=1)
            for x, y, name in used:
                axes.annotate(name.replace(arguments.spares, ""), (x, y), fontsize=6, xytext=(3, 3),
                              textcoords="offset points")
        axes.set_xlabel("um")
    figure.tight_layout()
    figure.savefig(arguments.out, dpi=150)


if __name__ == "__main__":
    main()
