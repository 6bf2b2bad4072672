#!/usr/bin/env python3
"""A routed netlist without its unused spare cells, for flow/eco_patch.py.

Spare flops that drive nothing would read as registers that the change
removes. Cells whose names match the pattern and whose outputs have no load
are left out, again and again until none is left, so that a spare group's tie
cell goes once its last spare has gone. Used spares stay.
"""

import argparse
import fnmatch
import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pattern", required=True, help="instance names of the spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    head = text.index(";") + 1
    tail = text.rindex("endmodule")
    statements = text[head:tail].split(";")

    cells = {}
    loads = defaultdict(int)
    for position, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]*)\s*\)", match.group(3))
        outputs = [net.strip() for pin, net in pins if pin in OUTPUT_PINS and net.strip()]
        inputs = [net.strip() for pin, net in pins if pin not in OUTPUT_PINS and net.strip()]
        cells[name] = (position, outputs, inputs)
        for net in inputs:
            loads[net] += 1
    ports = set(re.findall(r"\b(?:output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]*);", text[:tail]))
    port_nets = set(name.strip() for group in ports for name in group.split(","))

    dropped = set()
    changed = True
    while changed:
        changed = False
        for name, (position, outputs, inputs) in cells.items():
            if name in dropped or not fnmatch.fnmatch(name, arguments.pattern):
                continue
            if any(loads[net] or net in port_nets for net in outputs):
                continue
            dropped.add(name)
            for net in inputs:
                loads[net] -= 1
            changed = True

    gone = set(cells[name][0] for name in dropped)
    kept = [statement for position, statement in enumerate(statements) if position not in gone]
    with open(arguments.out, "w") as handle:
        handle.write(text[:head] + ";".join(kept) + text[tail:])
    print("eco_unused: %d unused cells matching %s left out, %d used ones kept" %
          (len(dropped), arguments.pattern,
           sum(1 for name in cells if fnmatch.fnmatch(name, arguments.pattern)) - len(dropped)))


if __name__ == "__main__":
    main()
