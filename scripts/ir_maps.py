#!/usr/bin/env python3
"""Static IR-drop maps per supply net at 1.25 times the peak workload's power, on the bump grid.

Exits 0 when the scaled drop of every net is within the limit, 1 when one is
over, and 2 when a voltage file, the plan or the bump list cannot be read.
With --current it only tells whether a sign-off run's voltage files belong
to the files that it judged, as they are now (0), or not (1).
"""

import argparse
import csv
import hashlib
import json
import math
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 0.7
SCALE = 1.25
LIMIT_PCT = 3.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}
COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
BIN_UM = 2.0
PAD_RADIUS_UM = 8.0
TILE_UM = 5.0


class CannotRun(Exception):
    pass


def read_voltages(path, nominal):
    """Rows of (instance, x, y, drop in volts, pin) from the solver's voltage file."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
            raise CannotRun(f"{path}: header {reader.fieldnames}, wants the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = (float(row[name]) for name in COLUMNS[2:])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed row")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CannotRun(f"{path}:{number}: a value is not finite")
            rows.append((row["Instance"].replace("\\", ""), x, y, abs(volts - nominal), row["Terminal"]))
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


def read_outline(path):
    """Die size, keep-out and bump centres by net from the floorplan summary."""
    try:
        plan = json.loads(Path(path).read_text())
        pads = {net: [(float(x), float(y)) for x, y, own in plan["bumps"] if own == net] for net in NETS}
        return (float(plan["width_um"]), float(plan["height_um"])), [float(v) for v in plan["keepout"]], pads
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot take the outline, keep-out and bumps from {path}: {error}")


def run_is_current(folder):
    """Whether the sign-off run that wrote the voltage files in folder judged
    the files that stand in the project now, and ran its drop check."""
    report_path = Path(folder).parent / "report.json"
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
        ran = "ir" in report["checks"] and "ir" not in report.get("not_run", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"no readable run record {report_path} ({error})"
    if not ran:
        return f"the run of {report_path} left out the drop check"
    if not any(name.endswith(".def") or name.endswith(".odb") for name in inputs):
        return f"{report_path} names no layout"
    for name, digest in inputs.items():
        try:
            now = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        except OSError:
            return f"{name}, which the run judged, is gone"
        if now != digest:
            return f"{name} has changed since that run"
    for net in NETS:
        if not (Path(folder) / f"{net}.voltage.csv").is_file():
            return f"{folder} has no {net}.voltage.csv"
    return None


def nearest(point, pads):
    return min(pads, key=lambda pad: math.dist(point, pad))


def worst_table(voltages, pads, count):
    """The worst points of each net, one pin for each square of TILE_UM, with
    the nearest bump of that net."""
    lines = [f"Worst {count} points of each net: the pin with the most static drop in each {TILE_UM:g} um square,",
             f"from the sign-off run at 1x and scaled to {SCALE:g}x peak-workload power, and the nearest bump of",
             f"the same net. Coordinates in um from the die's southwest corner; bumps on a {BUMP_PITCH:g} um grid",
             f"offset {BUMP_OFFSET:g} um. Limit {LIMIT_PCT:g}% of {SUPPLY_V:g} V at {SCALE:g}x.",
             ""]
    for net, rows in voltages.items():
        tiles = {}
        for row in rows:
            tile = (int(row[1] // TILE_UM), int(row[2] // TILE_UM))
            if tile not in tiles or row[3] > tiles[tile][3]:
                tiles[tile] = row
        lines.append(f"{net}")
        lines.append(f"{'rank':>4} {'x':>8} {'y':>8} {'1x mV':>7} {f'{SCALE:g}x mV':>8} {f'{SCALE:g}x %':>7}"
                     f" {'bump x':>7} {'bump y':>7} {'dist':>6}  pin")
        for rank, (instance, x, y, drop, pin) in enumerate(sorted(tiles.values(), key=lambda row: -row[3])[:count], 1):
            bump = nearest((x, y), pads[net])
            lines.append(f"{rank:>4} {x:>8.3f} {y:>8.3f} {drop * 1e3:>7.2f} {drop * SCALE * 1e3:>8.2f}"
                         f" {100 * drop * SCALE / SUPPLY_V:>7.2f} {bump[0]:>7g} {bump[1]:>7g}"
                         f" {math.dist((x, y), bump):>6.1f}  {instance}/{pin}")
        lines.append("")
    return "\n".join(lines)


def read_bumps(path):
    """Feed points by net, as [(x, y)], from the floorplan's source list."""
    try:
        sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
        bumps = {net: [(float(x), float(y)) for _, x, y in sources[net]] for net in NETS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot take the bumps from {path}: {error}")
    if not all(bumps.values()):
        raise CannotRun(f"{path}: a net has no bumps")
    return bumps


def draw(net, rows, outline, keepout, bumps, pads, ceiling_mv, path):
    try:
        import matplotlib
        import numpy as np
    except ImportError as error:
        raise CannotRun(f"cannot draw the maps: {error} (python3 -m pip install -r requirements.txt)")
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Circle, Rectangle

    width, height = outline
    columns = max(1, math.ceil(width / BIN_UM))
    lines = max(1, math.ceil(height / BIN_UM))

    # worst scaled drop in each bin; bins without a supply pin stay empty
    grid = np.full((lines, columns), np.nan)
    for _, x, y, drop, _ in rows:
        column = min(columns - 1, max(0, int(x / BIN_UM)))
        line = min(lines - 1, max(0, int(y / BIN_UM)))
        value = drop * SCALE * 1e3
        if not value <= grid[line, column]:
            grid[line, column] = value

    figure, axes = plt.subplots(figsize=(9, 9 * height / width + 1.2), dpi=120)
    colours = matplotlib.colormaps["inferno_r"].copy()
    colours.set_bad("#e8e8e8")
    image = axes.imshow(grid, origin="lower", extent=(0, columns * BIN_UM, 0, lines * BIN_UM),
                        cmap=colours, vmin=0, vmax=ceiling_mv, interpolation="nearest")
    bar = figure.colorbar(image, ax=axes, fraction=0.035, pad=0.02)
    limit_mv = LIMIT_PCT / 100 * SUPPLY_V * 1e3
    bar.set_label(f"static drop at {SCALE:g} x peak power (mV); line: limit {limit_mv:.1f} mV")
    bar.ax.axhline(limit_mv, color="cyan", linewidth=2)

    # die, keep-out and bumps
    axes.add_patch(Rectangle((0, 0), width, height, fill=False, edgecolor="black", linewidth=1.5))
    axes.add_patch(Rectangle((keepout[0], keepout[1]), keepout[2] - keepout[0], keepout[3] - keepout[1],
                             fill=False, hatch="xx", edgecolor="grey", linewidth=1))
    axes.text((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2, "keep-out",
              ha="center", va="center", fontsize=7, color="dimgrey")
    for other, points in bumps.items():
        own = other == net
        axes.scatter([p[0] for p in points], [p[1] for p in points], s=90 if own else 50,
                     marker="o" if other == "VDD" else "s", linewidths=1.5,
                     facecolors="none", edgecolors="tab:blue" if own else "grey",
                     label=f"{other} bump feed" + (" (this net)" if own else ""))

    # bump pads by net
    for other, centres in pads.items():
        for number, (x, y) in enumerate(centres):
            axes.add_patch(Circle((x, y), PAD_RADIUS_UM, fill=False, linewidth=1.2, linestyle="--",
                                  edgecolor="tab:blue" if other == net else "dimgrey",
                                  label=f"{other} bump" if number == 0 else None))
            axes.text(x, y - PAD_RADIUS_UM - 2.5, other, ha="center", va="top", fontsize=7,
                      color="tab:blue" if other == net else "dimgrey")

    # bump grid
    ticks_x = [BUMP_OFFSET + BUMP_PITCH * k for k in range(int((width - BUMP_OFFSET) // BUMP_PITCH) + 1)]
    ticks_y = [BUMP_OFFSET + BUMP_PITCH * k for k in range(int((height - BUMP_OFFSET) // BUMP_PITCH) + 1)]
    axes.set_xticks(ticks_x)
    axes.set_yticks(ticks_y)
    axes.grid(True, color="grey", linestyle=":", linewidth=0.6)
    axes.set_xlim(-2, width + 2)
    axes.set_ylim(-2, height + 2)
    axes.set_xlabel("x (um), bump grid")
    axes.set_ylabel("y (um), bump grid")

    worst = max(rows, key=lambda row: row[3])
    axes.plot(worst[1], worst[2], marker="x", color="cyan", markersize=10, markeredgewidth=2,
              label=f"worst {worst[3] * SCALE * 1e3:.1f} mV")
    axes.legend(loc="upper left", bbox_to_anchor=(0, -0.08), ncol=3, fontsize=8, frameon=False)
    axes.set_title(f"{net}: static IR drop at {SCALE:g} x peak-workload power "
                   f"(worst {100 * worst[3] * SCALE / SUPPLY_V:.2f}% of {SUPPLY_V:g} V)")
    figure.savefig(path, bbox_inches="tight")
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/pfv/ir", help="folder of NET.voltage.csv")
    parser.add_argument("--current", metavar="FOLDER", help="only check that the run in FOLDER is of the files as they are")
    parser.add_argument("--plan", help="floorplan summary with the outline, keep-out and bumps")
    parser.add_argument("--sources", help="bump feed points, as the sign-off configuration takes them")
    parser.add_argument("--out", help="folder for the maps and the summary")
    parser.add_argument("--label", help="name of the voltage files in the summary, in place of their folder")
    parser.add_argument("--worst", type=int, default=20, help="pins of each net in the table of worst points")
    args = parser.parse_args()

    if args.current:
        reason = run_is_current(args.current)
        if reason:
            print(f"ir maps: not taking {args.current}: {reason}")
            return 1
        print(f"ir maps: {args.current} is of the current layout")
        return 0
    if not (args.plan and args.sources and args.out):
        parser.error("--plan, --sources and --out are needed")

    try:
        outline, keepout, pads = read_outline(args.plan)
        bumps = read_bumps(args.sources)
        voltages = {net: read_voltages(Path(args.ir) / f"{net}.voltage.csv", nominal) for net, nominal in NETS.items()}
    except CannotRun as error:
        print(f"ir maps: cannot run: {error}")
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ceiling_mv = max(max(row[3] for row in rows) for rows in voltages.values()) * SCALE * 1e3
    ceiling_mv = max(ceiling_mv, LIMIT_PCT / 100 * SUPPLY_V * 1e3)

    lines = [f"Static IR drop from {args.label or args.ir}, scaled by {SCALE:g}; limit {LIMIT_PCT:g}% of {SUPPLY_V:g} V at {SCALE:g} x",
             "",
             f"{'net':<5} {'pins':>7} {'1x mV':>8} {'1x %':>7} {f'{SCALE:g}x mV':>9} {f'{SCALE:g}x %':>8}  result  worst pin",
             ]
    failed = 0
    for net, rows in voltages.items():
        worst = max(rows, key=lambda row: row[3])
        scaled = worst[3] * SCALE
        share = 100 * scaled / SUPPLY_V
        result = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed += result == "FAIL"
        lines.append(f"{net:<5} {len(rows):>7} {worst[3] * 1e3:>8.2f} {100 * worst[3] / SUPPLY_V:>7.2f} "
                     f"{scaled * 1e3:>9.2f} {share:>8.2f}  {result:<6}  {worst[0]} ({worst[1]:g}, {worst[2]:g})")
        try:
            draw(net, rows, outline, keepout, bumps, pads, ceiling_mv, out / f"{net}.png")
        except CannotRun as error:
            print(f"ir maps: cannot run: {error}")
            return 2
    lines.append("")
    lines.append(f"ir maps: {len(NETS) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    (out / "worst.txt").write_text(worst_table(voltages, pads, args.worst))
    print(text, end="")
    print(f"maps: {', '.join(str(out / f'{net}.png') for net in NETS)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
