#!/usr/bin/env python3
"""Manifest of the hand-off folder. Exits 1 when a listed file is missing or empty."""

import argparse
import sys
from pathlib import Path

CORNERS = {"SS": "SS, 0.63 V, 100 C", "FF": "FF, 0.77 V, 0 C"}
UPF_CITATION = ('"Hard Macro and Top-Level Port Supply Intent in UPF 2.1", '
                "sections 2.3 and 3.4, with the supply ports as in 3.1")


def entries(top, modes, corners):
    """(file, what it is, corner or mode) for every file of the hand-off."""
    rows = [
        (f"{top}.gds", "merged GDS: routed layout with the kit's cell layouts; the SRAMs are black boxes", "all"),
        (f"{top}.v", "routed netlist with every cell, taps, fill and decap included", "all"),
        (f"{top}_logic.v", "routed netlist without taps, fill and decap", "all"),
        (f"{top}.lef", "LEF abstract of the block", "all"),
    ]
    for mode in modes:
        for corner in corners:
            rows.append((f"{top}_{mode}_{corner}.lib", f"Liberty model of mode {mode}, written alone at its "
                         f"corner from model_sdc/{top}_{mode}_{corner}.sdc", f"{mode}, {CORNERS.get(corner, corner)}"))
    for corner in corners:
        rows.append((f"{top}_{corner}.spef", "parasitics extracted from the routed layout; the kit has one "
                     "rule set, so both corners' files agree to rounding", CORNERS.get(corner, corner)))
    for mode in modes:
        for corner in corners:
            rows.append((f"sdc/{top}_{mode}_{corner}.sdc", "self-contained constraints of the mode; port delays "
                         "hold the mean clock arrival at this corner", f"{mode}, {CORNERS.get(corner, corner)}"))
    for mode in modes:
        for corner in corners:
            rows.append((f"model_sdc/{top}_{mode}_{corner}.sdc", "the same without set_driving_cell, "
                         "for the Liberty model", f"{mode}, {CORNERS.get(corner, corner)}"))
    rows.append((f"{top}.upf", f"power intent (UPF 2.1), one always-on domain; follows {UPF_CITATION}; "
                 f"loads {top}_srams.upf from its own folder", "all"))
    rows.append((f"{top}_srams.upf", "VDD and VSS of every SRAM, connected by instance name", "all"))
    rows.append(("ir/VDD.png", "static IR drop of VDD at 1.25 x peak-workload power, on the bump grid", "TT, func"))
    rows.append(("ir/VSS.png", "static IR drop of VSS at 1.25 x peak-workload power, on the bump grid", "TT, func"))
    rows.append(("ir/worst.txt", "worst 20 points of each net (one pin a 5 um square), drop at 1x and "
                 "1.25x, nearest bump of the net", "TT, func"))
    rows.append(("ir/summary.txt", "worst drop of each net against the 3% limit", "TT, func"))
    rows.append(("spares.txt", "spare cells for a metal-only fix: groups, places, masters and the farthest "
                 "distance from a spare of each kind", "all"))
    rows.append(("timing/session.tcl", "timing of one mode at one corner from this folder and the kit alone "
                 "(KIT, MODE, CORNER and SCRATCH set; OpenSTA commands)", "all"))
    rows.append(("top/summary.txt", "test top with one copy between registers of the top: worst port slack of "
                 "the Liberty model against flat timing, their largest difference, the reset pins' latest "
                 "arrival and the block-internal slack read flat (not sign-off)", "all"))
    rows.append(("top/abstract.txt", "two copies of the abstract side by side in a test top: die, overlap, "
                 "grid, keep-out free below M8 and signal pins on their tracks", "all"))
    rows.append(("timing/summary.txt", "setup and hold of every mode and corner: worst slack, TNS, "
                 "failing endpoints (not sign-off)", "all"))
    for mode in modes:
        for corner in corners:
            rows.append((f"timing/{mode}_{corner}.rpt", "summary and the 5 worst setup and hold paths",
                         f"{mode}, {CORNERS.get(corner, corner)}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="the database that the views come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = entries(args.top, args.modes, args.corners)
    missing = [name for name, _, _ in rows
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    for name in missing:
        print(f"manifest: {folder / name} is missing or empty")
    listed = {name for name, _, _ in rows} | {Path(args.out).name}
    stray = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and str(path.relative_to(folder)) not in listed)
    for name in stray:
        print(f"manifest: {folder / name} is not part of the hand-off")
    if missing or stray:
        return 1

    width = max(len(name) for name, _, _ in rows)
    scope_width = max(len(scope) for _, _, scope in rows)
    lines = [f"Hand-off of the block {args.top}, as the integrator receives it. Generated by scripts/manifest.py.",
             f"Every view comes from {args.source}.", "", f"{'file':<{width}}  {'bytes':>11}  {'corner or mode':<{scope_width}}  content"]
    for name, what, scope in rows:
        size = (folder / name).stat().st_size
        lines.append(f"{name:<{width}}  {size:>11}  {scope:<{scope_width}}  {what}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
