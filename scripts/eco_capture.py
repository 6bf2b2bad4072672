#!/usr/bin/env python3
"""Scan capture after an ECO: every register, macro input and output of the start netlist must take
the same next value in the ECO's netlist with the test pins held, whatever the new registers hold.

The new registers are off the scan chains. They start from random values and
then take the value of their own data input, as they do after the first shift
clock, before the endpoints are compared. The comparison is by simulation of
the flow's ECO patch script (8,192 patterns), not a proof.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="routed netlist of the ECO")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="+", default=["scan_en=0", "test_mode=1"], help="PORT=VALUE")
    arguments = parser.parse_args()

    eco_patch.HELD_PORTS = {}
    for item in arguments.hold:
        port, value = item.split("=")
        eco_patch.HELD_PORTS[port] = int(value)
    library = eco_patch.read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, expression in cell["outputs"].items():
            if expression and not cell["sequential"] and not cell.get("macro"):
                functions[(master, pin)] = eco_patch.compile_function(expression, cell["inputs"])
    old = eco_patch.Netlist(arguments.old, library)
    new = eco_patch.Netlist(arguments.new, library)
    old_leaves = eco_patch.leaves(old)
    new_leaves = eco_patch.leaves(new)
    old_keys = set(key for key, _ in old_leaves.values())
    keys = old_keys | set(key for key, _ in new_leaves.values())
    values = eco_patch.leaf_values(keys)

    # The new registers load their data input, twice, for chains of them
    new_registers = sorted(key for key in keys - old_keys if key.startswith("reg:"))
    new_points = {key: net for key, name, pin, net in eco_patch.endpoints(new)}
    for _ in range(2):
        new_values = eco_patch.simulate(new, values, functions)
        for key in new_registers:
            data = key[:-len("/Q")] + "/D"
            if data not in new_points:
                raise SystemExit("eco_capture: no data input for the new register " + key)
            values[key] = new_values[new_points[data]]
    new_values = eco_patch.simulate(new, values, functions)
    old_values = eco_patch.simulate(old, values, functions)

    old_points = {key: net for key, name, pin, net in eco_patch.endpoints(old)}
    differ = [key for key, net in sorted(old_points.items())
              if key not in new_points or old_values[net] != new_values[new_points[key]]]
    held = ", ".join("%s=%d" % item for item in sorted(eco_patch.HELD_PORTS.items()))
    print("eco_capture: %d endpoints of the start, %d new registers, held %s" % (len(old_points), len(new_registers), held))
    for key in differ[:10]:
        print("eco_capture: differs at %s" % key)
    if differ:
        print("eco_capture: FAIL, %d endpoints take other values than in the start netlist" % len(differ))
        return 1
    print("eco_capture: PASS, every endpoint of the start takes the same value (%d patterns)" % eco_patch.PATTERNS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
