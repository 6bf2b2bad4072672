#!/usr/bin/env python3
"""Before-and-after table of two sign-off reports (report.json).

    report_compare.py BEFORE.json AFTER.json LABEL_BEFORE LABEL_AFTER

Prints setup and hold slack per mode and corner in ps, power, the drop of
each rail at 1x, the cell counts and the [frozen] figures of both reports.
A figure that either report lacks is printed as 'missing' and makes the
script exit 1, so a table is never filled with a guess.
"""
import json
import re
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


def rail_drops(report):
    """{rail: percent} from the items of the ir check."""
    drops = {}
    check = report.get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if match:
            value = re.match(r"([0-9.]+) %", item.get("text", ""))
            if value:
                drops[match.group(1)] = float(value.group(1))
    return drops


def rows(before, after):
    fb, fa = before.get("figures", {}), after.get("figures", {})
    out = []

    def figure(label, key, scale=1.0, fmt="{:+.1f}"):
        out.append((label, fb.get(key), fa.get(key), scale, fmt))

    for mode in ("func", "shift", "mbist"):
        for corner in ("SS", "TT", "FF"):
            figure(f"setup {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 1000.0)
            figure(f"hold  {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 1000.0)
    figure("power, workload, TT (mW)", "power_mw", 1.0, "{:.3f}")
    rb, ra = rail_drops(before), rail_drops(after)
    for rail in sorted(set(rb) | set(ra)):
        out.append((f"IR drop {rail}, 1x (%)", rb.get(rail), ra.get(rail), 1.0, "{:.4f}"))
    figure("synthesized cells", "synth_cells", 1.0, "{:.0f}")
    figure("placed cells", "placed_cells", 1.0, "{:.0f}")
    figure("cell area (um2)", "cell_area_um2", 1.0, "{:.1f}")
    figure("wire length (um)", "wire_length_um", 1.0, "{:.0f}")
    figure("vias", "vias", 1.0, "{:.0f}")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        figure(f"frozen {key}", key, 1.0, "{:.0f}")
    return out


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    before, after = load(argv[1]), load(argv[2])
    missing = 0
    width = 30
    print(f"{'figure':<{width}} {argv[3]:>12} {argv[4]:>12}")
    for label, vb, va, scale, fmt in rows(before, after):
        cells = []
        for value in (vb, va):
            if value is None:
                cells.append("missing")
                missing += 1
            else:
                cells.append(fmt.format(value * scale))
        print(f"{label:<{width}} {cells[0]:>12} {cells[1]:>12}")
    if missing:
        print(f"report_compare: {missing} figures missing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
