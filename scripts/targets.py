#!/usr/bin/env python3
"""The specification's targets that neither the sign-off command nor the placement check measures.

Exits 0 when every target is met, 1 when one is missed and 2 when a netlist,
log or figure is missing or cannot be read.
"""

import argparse
import re
import sys
from collections import Counter

SLVT_SHARE = 28.0
LANES = (6, 10)
DFA = "fakeram_256x128"
# Steps per cycle over all lanes in the peak workload, as a share of the lane
# count. It takes the stream goal's own margin (239 of 240 Gb/s). The figure is
# the lanes' own count from the run with a counter bound into each lane, never
# the testbench's offered load, which a lane that falls behind still reaches.
STEP_SHARE = 239.0 / 240.0
STEP_FIGURE = "lane_steps_per_cycle"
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


def run_figure(path, name):
    """A FIGURE line of a testbench log whose run passed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CannotRun(f"{path} is no passing testbench run")
    values = []
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "FIGURE" and words[1] == name:
            try:
                values.append(float(words[2]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: unreadable line '{line}'")
    if len(values) != 1:
        raise CannotRun(f"{path} has {len(values)} FIGURE lines {name}, expected one")
    return values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the flow's final netlist")
    parser.add_argument("--lane-steps", required=True,
                        help="log of the workload run with a step counter in every lane (make lane-steps)")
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

        steps = run_figure(args.lane_steps, STEP_FIGURE)
        floor = STEP_SHARE * lanes
        rows.append(("peak workload lane steps", f">= {floor:.3f} a cycle", f"{steps:.3f} a cycle",
                     args.lane_steps, lanes > 0 and steps >= floor))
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
