#!/usr/bin/env python3
"""Table of the SRAM faults that the testbench runs plant, and the rules they must meet."""
import json
import re
import sys

KINDS = ("stuck1", "stuck0", "bridge_and", "bridge_or")
LANES = 6


def place(instance):
    lane = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane\.u_dfa\.u_ram", instance)
    if lane:
        return "lane %s" % lane.group(1)
    bank = re.fullmatch(r"u_(fbuf|rgt)\.g_bank\[(\d)\]\.u_bank\.u_ram", instance)
    if bank:
        return "%s %s" % ({"fbuf": "field buffer", "rgt": "table"}[bank.group(1)], bank.group(2))
    raise ValueError("unknown instance " + instance)


def main(path):
    runs = {}
    for entry in json.load(open(path))["bench"]["plusargs"]:
        words = entry.split()
        name = words[0].removeprefix("+test=")
        faults = {}
        for word in words[1:]:
            match = re.fullmatch(r"\+ram_(\w+)=(.*)", word)
            if not match or match.group(1) not in KINDS:
                continue
            for item in match.group(2).split(","):
                row, bit, instance = item.split(":", 2)
                where = place(instance)
                if where in faults:
                    print("FAIL %s: %s has two faults" % (name, where))
                    return 1
                faults[where] = (match.group(1), int(row), int(bit))
        if faults:
            runs[name] = faults

    places = ["lane %d" % lane for lane in range(LANES)]
    places += ["field buffer 0", "field buffer 1", "table 0", "table 1"]
    print("%-14s" % "place" + "".join("%-20s" % name for name in runs))
    for where in places:
        cells = []
        for faults in runs.values():
            kind, row, bit = faults.get(where, ("-", 0, 0))
            cells.append("-" if kind == "-" else "%s %d:%d" % (kind, row, bit))
        print("%-14s" % where + "".join("%-20s" % cell for cell in cells))

    problems = []
    dfa_runs = [name for name, faults in runs.items() if any(w.startswith("lane") for w in faults)]
    sets = {}
    for lane in range(LANES):
        where = "lane %d" % lane
        sets[lane] = frozenset(name for name in dfa_runs if where in runs[name])
        kinds = [runs[name][where][0] for name in sets[lane]]
        for kind in KINDS:
            if kind not in kinds:
                problems.append("%s never has %s alone" % (where, kind))
        if len(sets[lane]) == len(dfa_runs):
            problems.append("%s has a fault in every run" % where)
    for a in range(LANES):
        for b in range(LANES):
            if a != b and sets[a] <= sets[b]:
                problems.append("lane %d's faulty runs %s lie within lane %d's" % (a, sorted(sets[a]), b))
    for name in dfa_runs:
        if all("lane %d" % lane in runs[name] for lane in range(LANES)):
            problems.append("%s leaves no lane without a fault" % name)
    # Each bank has both bridges, and each of the two groups both stuck kinds
    for group in ("field buffer", "table"):
        for kind in KINDS:
            banks = [where for where in places[LANES:] if where.startswith(group)]
            if kind.startswith("bridge"):
                banks = [[where] for where in banks]
            else:
                banks = [banks]
            for members in banks:
                if not any(faults.get(where, ("",))[0] == kind for faults in runs.values() for where in members):
                    problems.append("%s never has %s" % (" or ".join(members), kind))
    for problem in problems:
        print("FAIL " + problem)
    print("plants: %s (%d runs with DFA faults)" % ("FAIL" if problems else "PASS", len(dfa_runs)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "design.json"))
