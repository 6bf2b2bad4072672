#!/usr/bin/env python3
"""Metal-only ECO: maps the change of a resynthesized netlist onto spare cells.

The routed netlist and the new one are simulated from the same random leaf
values, and the endpoints whose function differs are the change. The change
must be one routed net that the new logic gates with leaves it did not read
before, as in "done, but only while the core is out of reset". The script
finds that net and the gate, builds the gate from NAND2, NOR2 and INV spare
cells of the nearest group that holds them, checks the patched netlist
against the new one at every endpoint, and writes the edits for the layout.
"""

import argparse
import itertools
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (EXHAUSTIVE_LEAVES, PATTERNS, Netlist, compile_function, cone_value,  # noqa: E402
                       endpoints, fanout_cone, leaf_values, leaves, read_liberty, register_key,
                       simulate)

SPARE_NAME = re.compile(r"(?P<group>.+_spare_\d+_\d+)_(?P<index>\d+|tie)$")

# Gate templates over literals: (masters, function of the literals, builder).
# A literal is (net, polarity); the builder returns the cells as
# (master, {pin: net or ("cell", k)}) with the output of the last one the result.
TEMPLATES = [
    # a & b & c & d = NOR2(NAND2(a, b), NAND2(c, d))
    (4, lambda x: [("NAND2", {"A": x[0], "B": x[1]}), ("NAND2", {"A": x[2], "B": x[3]}),
                   ("NOR2", {"A": ("cell", 0), "B": ("cell", 1)})]),
    # a & b & c = NOR2(!a, NAND2(b, c))
    (3, lambda x: [("NAND2", {"A": x[1], "B": x[2]}), ("NOR2", {"A": ("cell", 0), "B": ("not", x[0])})]),
    # a & b = NOR2(!a, !b)
    (2, lambda x: [("NOR2", {"A": ("not", x[0]), "B": ("not", x[1])})]),
    # a & b = INV(NAND2(a, b))
    (2, lambda x: [("NAND2", {"A": x[0], "B": x[1]}), ("INV", {"A": ("cell", 0)})]),
]


def read_def_places(path):
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                               int(match.group(4)) / 1000.0)
    return places


def incremental(netlist, values, functions, overrides):
    """Values of every net after overriding some nets, by evaluating only
    their fanout in topological order."""
    result = dict(values)
    result.update(overrides)
    cone = fanout_cone(netlist, list(overrides))
    gates = set()
    for net in cone:
        if net in overrides:
            continue
        name, _ = netlist.driver.get(net, ("", ""))
        if name and netlist.kind(name) == "logic":
            gates.add(name)
    order = []
    done = set()
    # depth-first topological sort of the affected gates
    for start in sorted(gates):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in done:
                continue
            if expanded:
                done.add(name)
                order.append(name)
                continue
            stack.append((name, True))
            master, pins = netlist.instances[name]
            for pin in netlist.library[master]["inputs"]:
                source = netlist.driver.get(pins[pin], ("", ""))[0]
                if source in gates and source not in done:
                    stack.append((source, False))
    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.library[master]
        inputs = {pin: result[pins[pin]] for pin in cell["inputs"]}
        for pin, net in pins.items():
            if pin in cell["outputs"] and net not in overrides:
                result[net] = functions[(master, pin)](inputs)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the spare cells' places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", default="eco1_spare_", help="name prefix of the spare cells")
    parser.add_argument("--prefix", default="eco2")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, expression in cell["outputs"].items():
            if expression and not cell["sequential"] and not cell.get("macro"):
                functions[(master, pin)] = compile_function(expression, cell["inputs"])
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    print("old netlist: %d instances, new netlist: %d instances" % (len(old.instances), len(new.instances)))

    old_leaves, new_leaves = leaves(old), leaves(new)
    keys = set(key for key, _ in old_leaves.values()) | set(key for key, _ in new_leaves.values())
    values = leaf_values(keys)
    index = {key: position for position, key in enumerate(sorted(keys))}
    old_values, old_support = simulate(old, values, functions, index)
    new_values, new_support = simulate(new, values, functions, index)
    old.leaf_lookup, new.leaf_lookup = old_leaves, new_leaves

    old_registers = {register_key(name) for name in old.instances if old.kind(name) == "sequential"}
    new_registers = {register_key(name) for name in new.instances if new.kind(name) == "sequential"}
    if new_registers - old_registers:
        raise SystemExit("eco_spares: the change adds registers %s; a spare flop is not mapped by this script"
                         % sorted(new_registers - old_registers)[:5])

    def inserted(key):
        if key.startswith("reg:" + arguments.spares):
            return True
        return key.startswith("port:") and any(re.fullmatch(pattern.replace("*", ".*"), key[5:])
                                               for pattern in arguments.inserted)

    def exact(old_net, new_net, netlist=None):
        netlist = netlist or old
        bits = old_support.get(old_net, 0) | new_support[new_net]
        positions = [p for p in range(bits.bit_length()) if bits >> p & 1]
        if len(positions) > EXHAUSTIVE_LEAVES:
            return None
        size = 1 << len(positions)
        mask = (1 << size) - 1
        columns = {}
        for column, position in enumerate(positions):
            half = 1 << column
            pattern = ((1 << half) - 1) << half
            width = 2 * half
            while width < size:
                pattern |= pattern << width
                width *= 2
            columns[position] = pattern & mask
        return (cone_value(netlist, old_net, columns, index, functions, mask, {})
                == cone_value(new, new_net, columns, index, functions, mask, {}))

    old_points = {key: net for key, name, pin, net in endpoints(old) if not inserted(key)}
    new_points = {key: net for key, name, pin, net in endpoints(new) if not inserted(key)}
    if set(old_points) != set(new_points):
        raise SystemExit("eco_spares: the endpoints differ: %s" % sorted(set(old_points) ^ set(new_points))[:5])
    changed = sorted(key for key in old_points
                     if old_values[old_points[key]] != new_values[new_points[key]]
                     or exact(old_points[key], new_points[key]) is False)
    print("endpoints: %d, changed: %d" % (len(old_points), len(changed)))
    for key in changed:
        print("  changed %s" % key)
    if not changed:
        raise SystemExit("eco_spares: no endpoint changes")

    # Leaves that the changed logic reads only in the new netlist
    added_leaves = 0
    for key in changed:
        added_leaves |= new_support[new_points[key]] & ~old_support[old_points[key]]
    by_index = {position: key for key, position in index.items()}
    new_keys = [by_index[p] for p in range(added_leaves.bit_length()) if added_leaves >> p & 1]
    print("leaves read only by the new logic: %s" % ", ".join(new_keys))
    if not 1 <= len(new_keys) <= 3:
        raise SystemExit("eco_spares: the change reads %d new leaves; this script gates one net with one to three"
                         % len(new_keys))

    # Nets of the routed netlist that carry each polarity of a leaf, through inverters and buffers
    def carriers(key):
        found = {True: [], False: []}
        for net, (leaf_key, inverted) in old_leaves.items():
            if leaf_key == key:
                found[not inverted].append(net)
        frontier = [(net, polarity) for polarity in (True, False) for net in found[polarity]]
        while frontier:
            net, polarity = frontier.pop()
            for name, pin in old.loads.get(net, []):
                if not name or old.kind(name) != "logic":
                    continue
                master, pins = old.instances[name]
                if not re.match(r"(INV|BUF)", master):
                    continue
                output = pins[library[master]["outputs"][0] if isinstance(library[master]["outputs"], list)
                              else next(iter(library[master]["outputs"]))]
                flipped = polarity if master.startswith("BUF") else not polarity
                if output not in found[flipped]:
                    found[flipped].append(output)
                    frontier.append((output, flipped))
        return found

    leaf_nets = {key: carriers(key) for key in new_keys}
    for key, found in leaf_nets.items():
        print("  %s: true on %s, inverted on %s" % (key, found[True][:3], found[False][:3]))

    # Candidate nets: in the routed fan-in of every changed endpoint, nearest first
    def fanin(net):
        seen, order, frontier = {net}, [], [net]
        while frontier:
            following = []
            for current in frontier:
                order.append(current)
                if current in old_leaves:
                    continue
                name, _ = old.driver[current]
                master, pins = old.instances[name]
                for pin in library[master]["inputs"]:
                    if pins[pin] not in seen:
                        seen.add(pins[pin])
                        following.append(pins[pin])
            frontier = following
        return order

    cones = [fanin(old_points[key]) for key in changed]
    common = set(cones[0]).intersection(*map(set, cones[1:]))
    candidates = [net for net in cones[0] if net in common]
    endpoint_nets = defaultdict(list)
    for key, net in old_points.items():
        endpoint_nets[net].append(key)

    def reached_endpoints(nets):
        cone = fanout_cone(old, list(nets))
        return {key for cone_net in cone for key in endpoint_nets.get(cone_net, [])}

    def load_outputs(load):
        name, _ = load
        master, pins = old.instances[name]
        if old.kind(name) != "logic":
            return []
        return [pins[pin] for pin in library[master]["outputs"] if pin in pins]

    def overlay(net, moved):
        """The routed netlist with some loads of a net moved onto the virtual net @gate."""
        view = Netlist.__new__(Netlist)
        view.library, view.inputs, view.outputs = library, old.inputs, old.outputs
        view.instances = dict(old.instances)
        view.driver = old.driver
        view.loads = dict(old.loads)
        view.loads[net] = [load for load in old.loads[net] if load not in moved]
        view.loads["@gate"] = list(moved)
        for name, pin in moved:
            master, pins = old.instances[name]
            pins = dict(pins)
            pins[pin] = "@gate"
            view.instances[name] = (master, pins)
        view.leaf_lookup = old_leaves
        return view

    def columns_for(key):
        bits = old_support[old_points[key]] | new_support[new_points[key]]
        positions = [p for p in range(bits.bit_length()) if bits >> p & 1]
        if len(positions) > EXHAUSTIVE_LEAVES:
            return None, None
        size = 1 << len(positions)
        mask = (1 << size) - 1
        columns = {}
        for column, position in enumerate(positions):
            half = 1 << column
            pattern = ((1 << half) - 1) << half
            width = 2 * half
            while width < size:
                pattern |= pattern << width
                width *= 2
            columns[position] = pattern & mask
        return columns, mask

    def gated_exact(view, net, polarities, key):
        """The changed endpoint with the moved loads gated, over every value of its leaves where they are few."""
        columns, mask = columns_for(key)
        if columns is None:
            return None
        gate = cone_value(old, net, columns, index, functions, mask, {})
        for leaf_key, polarity in zip(new_keys, polarities):
            value = columns[index[leaf_key]]
            gate &= value if polarity else ~value & mask
        return (cone_value(view, old_points[key], columns, index, functions, mask, {"@gate": gate})
                == cone_value(new, new_points[key], columns, index, functions, mask, {}))

    # A candidate moves the loads of a net that lead to changed endpoints
    # alone; loads that also reach unchanged ones stay
    changed_set = set(changed)
    full = (1 << PATTERNS) - 1
    solution = None
    for net in candidates:
        if net in old_leaves and old_leaves[net][0].startswith("port:"):
            continue
        moved = []
        for load in old.loads.get(net, []):
            if not load[0]:
                continue
            reached = reached_endpoints(load_outputs(load)) if load_outputs(load) else \
                set(endpoint_nets.get(net, []))
            if reached and reached <= changed_set:
                moved.append(load)
        if not moved:
            continue
        view = overlay(net, moved)
        for polarities in itertools.product((True, False), repeat=len(new_keys)):
            gate = old_values[net]
            for key, polarity in zip(new_keys, polarities):
                gate &= values[key] if polarity else ~values[key] & full
            overridden = incremental(view, old_values, functions, {"@gate": gate})
            if all(overridden[old_points[key]] == new_values[new_points[key]] for key in changed) \
                    and all(gated_exact(view, net, polarities, key) is not False for key in changed):
                solution = (net, moved, polarities)
                break
        if solution:
            break
    if solution is None:
        raise SystemExit("eco_spares: no routed net gated by the new leaves gives the new function")
    net, moved_loads, polarities = solution
    print("fix: the loads %s of %s take it AND %s" % (", ".join("%s/%s" % load for load in moved_loads), net,
                                                     " AND ".join(("" if p else "!") + k
                                                                  for k, p in zip(new_keys, polarities))))

    # Nets that carry each literal: the net itself or its complement, and the
    # leaves through their inverters and buffers
    places = read_def_places(arguments.def_path)

    def driver_place(target):
        name = old.driver.get(target, ("", ""))[0]
        return places.get(name)

    def complements(target):
        found = []
        name, _ = old.driver[target]
        master, pins = old.instances[name]
        if master.startswith("INV"):
            found.append(pins["A"])
        for load, pin in old.loads.get(target, []):
            if load and old.instances[load][0].startswith("INV"):
                found.append(old.instances[load][1]["Y"])
        return found

    literals = [("net", net, True)] + [("leaf", key, polarity) for key, polarity in zip(new_keys, polarities)]

    def carriers_of(literal, positive):
        kind, target, polarity = literal
        want = polarity if positive else not polarity
        if kind == "net":
            return [target] if want else complements(target)
        return leaf_nets[target][want]

    # Spare groups and their free cells
    groups = defaultdict(dict)
    for name, (master, pins) in old.instances.items():
        match = SPARE_NAME.match(name)
        if not match or not name.startswith(arguments.spares):
            continue
        if match.group("index") == "tie":
            groups[match.group("group")]["tie"] = (name, pins.get("L") or next(iter(pins.values()), None))
            continue
        cell = library[master]
        outputs = [pins.get(pin) for pin in cell["outputs"]]
        if any(output and old.loads.get(output) for output in outputs):
            continue
        groups[match.group("group")].setdefault("free", []).append((int(match.group("index")), name, master))
    print("spare groups: %d" % len(groups))
    load_places = [places[name] for name, _ in moved_loads if name in places]

    def distance(point, centre):
        return abs(point[0] - centre[0]) + abs(point[1] - centre[1])

    best = None
    for group, content in sorted(groups.items()):
        if "tie" not in content:
            continue
        free = defaultdict(list)
        for _, name, master in sorted(content.get("free", [])):
            free[re.match(r"[A-Z]+\d*", master).group(0)].append(name)
        for positions in itertools.permutations(range(len(literals))):
            ordered = [literals[i] for i in positions]
            for width, build in TEMPLATES:
                if width != len(ordered):
                    continue
                cells = build(ordered)
                stock = {kind: list(names) for kind, names in free.items()}
                taken = []
                for master, _ in cells:
                    if not stock.get(master):
                        break
                    taken.append(stock[master].pop(0))
                if len(taken) != len(cells):
                    continue
                centre = [sum(places[name][axis] for name in taken) / len(taken) for axis in (0, 1)]
                resolved = []
                length = sum(distance(point, centre) for point in load_places)
                feasible = True
                for master, connections in cells:
                    pins = {}
                    for pin, source in connections.items():
                        if isinstance(source, tuple) and source[0] == "cell":
                            pins[pin] = source
                            continue
                        literal, positive = (source[1], False) if source[0] == "not" else (source, True)
                        options = [option for option in carriers_of(literal, positive) if driver_place(option)]
                        if not options:
                            feasible = False
                            break
                        choice = min(options, key=lambda option: (distance(driver_place(option), centre), option))
                        pins[pin] = choice
                        length += distance(driver_place(choice), centre)
                    if not feasible:
                        break
                    resolved.append((master, pins))
                if not feasible:
                    continue
                cost = (len(cells), round(length, 3), group)
                if best is None or cost < best[0]:
                    best = (cost, group, taken, resolved)
    if best is None:
        raise SystemExit("eco_spares: no spare group holds the cells for the fix")
    (count, length, _), group, taken, resolved = best
    print("spares: group %s, cells %s (%.1f um of Manhattan distance from the cells to the drivers and loads)"
          % (group, ", ".join(taken), length))

    # Edits: new nets for the spare outputs, spare inputs from the tie onto the fix's nets, loads onto the result
    tie_name, tie_net = groups[group]["tie"]
    new_nets = []
    edits = []                       # (instance, pin, net)
    outputs = []
    for number, ((master, pins), name) in enumerate(zip(resolved, taken)):
        output_net = "%s_net_%d" % (arguments.prefix, number)
        new_nets.append(output_net)
        outputs.append(output_net)
        spare_master, spare_pins = old.instances[name]
        output_pin = next(iter(library[spare_master]["outputs"]))
        edits.append((name, output_pin, output_net))
        for pin, source in pins.items():
            if isinstance(source, tuple):
                source = outputs[source[1]]
            if spare_pins.get(pin) != tie_net:
                raise SystemExit("eco_spares: %s/%s is not on the tie net %s" % (name, pin, tie_net))
            edits.append((name, pin, source))
    result = outputs[-1]
    for name, pin in moved_loads:
        edits.append((name, pin, result))

    # Check: the patched netlist against the new one at every endpoint
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.inputs, patched.outputs = old.inputs, old.outputs
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for name, pin, target in edits:
        patched.instances[name][1][pin] = target
    patched.index()
    patched.leaf_lookup = leaves(patched)
    patched_values, patched_support = simulate(patched, values, functions, index)
    patched_points = {key: net for key, name, pin, net in endpoints(patched) if not inserted(key)}
    mismatches = [key for key, new_net in new_points.items()
                  if patched_values[patched_points[key]] != new_values[new_net]]
    lost = [key for key in changed if new_support[new_points[key]] & ~patched_support[patched_points[key]]]
    exhaustive = 0
    for key in changed:
        old_support[patched_points[key]] = patched_support[patched_points[key]]
        verdict = exact(patched_points[key], new_points[key], patched)
        if verdict is False:
            mismatches.append(key + " (over every value of its leaves)")
        elif verdict:
            exhaustive += 1
    print("check: %d of %d endpoints differ from the new netlist (%d patterns); %d of %d changed endpoints "
          "compared over every value of their leaves; %d read a leaf that the patch lost"
          % (len(mismatches), len(new_points), PATTERNS, exhaustive, len(changed), len(lost)))
    if mismatches or lost:
        print("eco_spares: the patched netlist differs at %s" % (mismatches + lost)[:10])
        sys.exit(1)

    touched = sorted(set(target for _, _, target in edits) | {net, tie_net})
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_spares.py from %s and %s\n" % (arguments.old, arguments.new))
        for name in new_nets:
            handle.write("eco_net {%s}\n" % name)
        for name, pin, target in edits:
            handle.write("eco_connect {%s} %s {%s}\n" % (name, pin, target))
    summary = {
        "old": arguments.old, "new": arguments.new, "patterns": PATTERNS,
        "changed_endpoints": changed, "new_leaves": new_keys,
        "fix": {"net": net, "gated_with": [("" if p else "!") + k for k, p in zip(new_keys, polarities)]},
        "group": group, "tie": tie_name, "tie_net": tie_net, "spares_used": taken,
        "cells": [{"instance": name, "master": old.instances[name][0],
                   "inputs": {pin: (outputs[src[1]] if isinstance(src, tuple) else src) for pin, src in pins.items()},
                   "output": outputs[number]}
                  for number, ((master, pins), name) in enumerate(zip(resolved, taken))],
        "loads_moved": ["%s/%s" % load for load in moved_loads],
        "nets_touched": touched,
        "cells_added": 0, "cells_removed": 0,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
