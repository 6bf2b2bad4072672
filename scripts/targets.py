#!/usr/bin/env python3
"""The specification's targets that neither the sign-off command nor the placement check measures.

Exits 0 when every target is met, 1 when one is missed and 2 when a netlist,
report or figure is missing or cannot be read.
"""

import argparse
import json
import re
import sys
from collections import Counter

SLVT_SHARE = 28.0
LANES = (6, 10)
DFA = "fakeram_256x128"
# Steps per cycle over all lanes in the peak workload, as a share of the lane
# count. It takes the stream goal's own margin (239 of 240 Gb/s).
STEP_SHARE = 239.0 / 240.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CannotRun(Exception):
    pass


def count_masters(path):
    try:
        text = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    masters = Counter()
    with text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[match[1]] += 1
    if not masters:
        raise CannotRun(f"{path}: no instances")
    return masters


def read_figures(path):
    try:
        report = json.load(open(path))
        return report["figures"]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is no sign-off report: {error}")


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{path} has no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the flow's final netlist")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the bench")
    args = parser.parse_args()

    rows = []
    try:
        masters = count_masters(args.netlist)
        cells = sum(count for master, count in masters.items()
                    if "_ASAP7_75t_" in master and not PHYSICAL.match(master))
        slvt = sum(count for master, count in masters.items()
                   if master.endswith("_ASAP7_75t_SL") and not PHYSICAL.match(master))
        if not cells:
            raise CannotRun(f"{args.netlist}: no standard cells")
        share = 100.0 * slvt / cells
        rows.append(("SLVT share", f"<= {SLVT_SHARE:g}%", f"{share:.1f}% ({slvt} of {cells})",
                     args.netlist, share <= SLVT_SHARE))

        lanes = masters.get(DFA, 0)
        rows.append(("automaton lanes", f"{LANES[0]} to {LANES[1]}", f"{lanes} ({DFA})",
                     args.netlist, LANES[0] <= lanes <= LANES[1]))

        figures = read_figures(args.report)
        steps = figure(figures, "bench_lane_steps_per_cycle", args.report)
        floor = STEP_SHARE * lanes
        rows.append(("peak workload lane steps", f">= {floor:.3f} a cycle", f"{steps:.3f} a cycle",
                     args.report, lanes > 0 and steps >= floor))
    except CannotRun as error:
        for row in rows:
            print(f"{'PASS' if row[4] else 'FAIL':<5} {row[0]:<26} {row[1]:<20} {row[2]}")
        print(f"targets: cannot run: {error}")
        return 2

    print(f"{'':<5} {'target':<26} {'limit':<20} {'measured':<28} source")
    for name, limit, measured, source, met in rows:
        print(f"{'PASS' if met else 'FAIL':<5} {name:<26} {limit:<20} {measured:<28} {source}")
    failed = sum(not row[4] for row in rows)
    print(f"targets: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
