#!/usr/bin/env python3
"""Clock-edge edits of a functional ECO: registers whose clock changes polarity.

flow/eco_patch.py compares data, reset and enable pins and leaves clock pins
alone. A register that the changed RTL moves to the other edge of its clock
keeps its master and name, so only its clock pin moves: onto the routed leaf
net of a register that already sits on that source and edge. The edits are
appended to the patch's Tcl file, and the moves go into a JSON summary.
"""

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import CLOCK_PINS, Netlist, is_buffer, read_liberty, register_key  # noqa: E402


def clock_edge(netlist, net):
    """The port or clock-gate output that a clock comes from, and whether an odd number of inverters lies between."""
    inverted = False
    for _ in range(100):
        if net not in netlist.driver:
            break
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if not is_buffer(master) and not master.startswith(("INV", "CKINV")):
            return ("%s/%s" % (name, pin), inverted)
        if not is_buffer(master):
            inverted = not inverted
        net = pins[netlist.library[master]["inputs"][0]]
    return (net, inverted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits file of flow/eco_patch.py, appended to")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    old_registers = {register_key(name): name for name in old.instances if old.kind(name) == "sequential"}
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == "sequential"}

    # Leaf nets of the routed netlist by clock source and polarity
    leaves = defaultdict(list)
    for name in sorted(old_registers.values()):
        for pin, net in sorted(old.instances[name][1].items()):
            if pin in CLOCK_PINS:
                leaves[clock_edge(old, net)].append(net)

    moves = []
    for key in sorted(set(old_registers) & set(new_registers)):
        name = old_registers[key]
        new_pins = new.instances[new_registers[key]][1]
        for pin, net in sorted(old.instances[name][1].items()):
            if pin not in CLOCK_PINS or pin not in new_pins:
                continue
            edge = clock_edge(new, new_pins[pin])
            if clock_edge(old, net) == edge:
                continue
            if not leaves[edge]:
                raise SystemExit("eco_clocks: no routed register is clocked from %s on the %s edge, for %s"
                                 % (edge[0], "falling" if edge[1] else "rising", name))
            moves.append({"instance": name, "pin": pin, "from": net, "to": leaves[edge][0],
                          "source": edge[0], "inverted": edge[1]})

    with open(arguments.tcl, "a") as handle:
        handle.write("# Clock-edge moves, by flow/eco_clocks.py\n")
        for move in moves:
            handle.write("eco_connect {%s} %s {%s}\n" % (move["instance"], move["pin"], move["to"]))
    with open(arguments.summary, "w") as handle:
        json.dump({"old": arguments.old, "new": arguments.new, "clock_moves": moves}, handle, indent=1)
    print("clock edges: %d register clock pins moved" % len(moves))
    for move in moves:
        print("  %s/%s: %s -> %s (%s, %s)" % (move["instance"], move["pin"], move["from"], move["to"],
                                            move["source"], "inverted" if move["inverted"] else "true"))


if __name__ == "__main__":
    main()
