#!/usr/bin/env python3
"""Placed or floorplanned DEF and flow settings against the floorplan and scan targets.

Exits 0 when every check passes, 1 when one fails and 2 when a check can't run.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

from units import read_lef_sizes

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
KEEPOUT = 25.0
KEEPOUT_MARGIN = 5.0
LANE_CHANNEL = 16.0
SLVT_SHARE = 28.0
CHAINS = 8
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
LOW_CUTS = {f"V{n}" for n in range(1, 8)}
DFA = "fakeram_256x128"
FBUF = "fakeram7_64x256"
TABLE = "fakeram7_128x64"

# Ports by edge
WEST = ("fs_",)
EAST = ("vd_",)
SOUTH = ("ring_", "scan_", "tck", "trst_n", "tms", "tdi", "tdo", "test_mode", "clk", "rst_n")


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF: pin directions and the edge that holds a macro's signal pins


def read_lef_pins(paths):
    """Master to {pin: direction}, and macro to the R0 edge of its signal pins."""
    pins = defaultdict(dict)
    edges = {}
    for path in paths:
        master = pin = None
        direction = use = ""
        xs = []
        size = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, xs = words[1], []
                elif master and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin, direction, use = words[1], "", "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    xs.append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pins[master][pin] = direction
                    pin = None
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    if xs and size:
                        mean = sum(xs) / len(xs)
                        edges[master] = "west" if mean < size[0] / 2 else "east"
                    master = None
    return pins, edges


# DEF


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [],
              "vias": {}, "die": None, "dbu": 1000}
    section = None
    record = ""
    special_net = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                nums = [int(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = [v / design["dbu"] for v in nums[:4]]
            elif stripped.startswith("END "):
                if record:
                    take(design, section, record)
                    record = ""
                section = None
            elif re.match(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) ", stripped):
                section = stripped.split()[0]
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    special_net = stripped.split()[1]
                elif stripped.startswith(("+ ROUTED", "NEW")):
                    design["special"].append((special_net, special_shape(stripped)))
            elif section:
                if stripped.startswith("- ") and record:
                    take(design, section, record)
                    record = ""
                record += " " + stripped
    if design["die"] is None:
        raise CannotRun(f"{path} has no DIEAREA")
    if not design["components"]:
        raise CannotRun(f"{path} has no COMPONENTS")
    return design


def special_shape(line):
    """(layer, width, points, via) of one special wire line; '*' repeats a coordinate."""
    words = line.replace("+ ROUTED", "NEW").split()
    layer, width = words[1], int(words[2])
    points = []
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", line):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    via = re.search(r"\) (\w+)\s*$", line)
    return layer, width, points, via.group(1) if via else None


def via_cut(design, name):
    if name in design["vias"]:
        return design["vias"][name]
    match = re.match(r"(?i)via(\d)", name)
    return f"V{match.group(1)}" if match else name


def take(design, section, record):
    words = record.split()
    if not words or words[0] != "-":
        return
    dbu = design["dbu"]
    if section == "COMPONENTS":
        name, master = plain(words[1]), words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        place = None
        if match:
            place = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4), match.group(1))
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = plain(words[1])
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
        net = re.search(r"\+ NET (\S+)", record)
        design["pins"][name] = {
            "net": plain(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None,
            "special": "+ SPECIAL" in record,
        }
    elif section == "NETS":
        name = plain(words[1])
        pins = re.findall(r"\( (\S+) (\S+) \)", record.split(" + ")[0])
        design["nets"][name] = [(plain(a), b) for a, b in pins if not re.match(r"-?\d+$", a)]
    elif section == "BLOCKAGES":
        rect = [int(v) / dbu for v in re.findall(r"-?\d+", record.split("RECT")[1])[:4]] if "RECT" in record else None
        kind = "PLACEMENT" if "PLACEMENT" in record else re.search(r"LAYER (\w+)", record).group(1)
        design["blockages"].append((kind, rect))
    elif section == "VIAS":
        layers = re.findall(r"\+ LAYERS (\w+) (\w+) (\w+)", record)
        if layers:
            design["vias"][words[1]] = layers[0][1]
        else:
            cuts = re.findall(r"\+ RECT (V\d+|Pad)", record) + re.findall(r"\+ POLYGON (V\d+)", record)
            if cuts:
                design["vias"][words[1]] = cuts[0]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def box_of(place, size):
    x, y, orient, _ = place
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


def pin_edge(master_edge, orient):
    """Edge that holds a macro's pins once it is placed in this orientation."""
    flips = orient in ("FN", "S")
    if not flips:
        return master_edge
    return "east" if master_edge == "west" else "west"


# Checks


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, ok, detail):
        self.rows.append((name, ok, detail))

    def failed(self):
        return [r for r in self.rows if not r[1]]

    def print(self):
        for name, ok, detail in self.rows:
            print(f"{'PASS' if ok else 'FAIL'}  {name:22} {detail}")


def check_outline(report, design, plan):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    ok = abs(width - plan["width_um"]) < 1e-3 and abs(height - plan["height_um"]) < 1e-3
    ok = ok and abs(ratio - ASPECT) <= ASPECT_TOLERANCE and width > height
    report.add("outline", ok, f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1, plan "
               f"{plan['width_um']:.2f} x {plan['height_um']:.2f}")


def check_utilization(report, design, plan, sizes):
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0) * (y1 - y0)
    cells = taps = macros = 0.0
    for master, _ in design["components"].values():
        if master not in sizes:
            raise CannotRun(f"master {master} is in no LEF given")
        w, h, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macros += w * h
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            taps += w * h
        else:
            cells += w * h
    at_outline = plan["utilization_pct"]
    ok = abs(at_outline - UTILIZATION) <= UTILIZATION_TOLERANCE
    placed = 100 * (cells + taps + macros) / core
    report.add("utilization", ok,
               f"{at_outline:.2f}% at the outline from the synthesized netlist (target {UTILIZATION}% "
               f"+-{UTILIZATION_TOLERANCE}); here {placed:.2f}% (cells {cells:.0f}, taps {taps:.0f}, "
               f"macros {macros:.0f} um2 over {core:.0f})")


def keepout_box(design):
    x0, y0, x1, y1 = design["die"]
    return (x1 - KEEPOUT, y1 - KEEPOUT, x1, y1)


def check_keepout(report, design, sizes):
    keep = keepout_box(design)
    inside = []
    for name, (master, place) in design["components"].items():
        if place and overlaps(box_of(place, sizes[master][:2]), keep):
            inside.append(name)
    vias = 0
    wires = 0
    dbu = design["dbu"]
    for _, (layer, width, points, via) in design["special"]:
        if via:
            x, y = points[-1]
            if via_cut(design, via) in LOW_CUTS and keep[0] < x / dbu < keep[2] and keep[1] < y / dbu < keep[3]:
                vias += 1
        elif layer in SIGNAL_LAYERS and len(points) >= 2:
            # special wires end at their points and spread only across
            half = width / dbu / 2
            (ax, ay), (bx, by) = points[0], points[1]
            across_x = half if ax == bx else 0.0
            across_y = half if ay == by else 0.0
            box = (min(ax, bx) / dbu - across_x, min(ay, by) / dbu - across_y,
                   max(ax, bx) / dbu + across_x, max(ay, by) / dbu + across_y)
            if overlaps(box, keep):
                wires += 1
    placement = any(k == "PLACEMENT" and r and overlaps(r, keep) for k, r in design["blockages"])
    routing = {k for k, r in design["blockages"] if k in SIGNAL_LAYERS and r and
               r[0] <= keep[0] + 1e-3 and r[1] <= keep[1] + 1e-3 and r[2] >= keep[2] - 1e-3 and r[3] >= keep[3] - 1e-3}
    missing = sorted(SIGNAL_LAYERS - routing)
    ok = not inside and not vias and not wires
    detail = (f"{len(inside)} instances, {vias} grid vias below M8 and {wires} grid wires on M1-M7 in "
              f"({keep[0]:.2f}, {keep[1]:.2f})-({keep[2]:.2f}, {keep[3]:.2f})")
    if inside:
        detail += f"; first {inside[0]}"
    report.add("keep-out", ok, detail)
    return placement, missing


def check_blockages(report, placement, missing, placed):
    if not placed:
        return
    ok = placement and not missing
    report.add("keep-out blockages", ok,
               "placement blockage " + ("present" if placement else "missing") +
               (f"; routing blockage missing on {', '.join(missing)}" if missing else "; routing blockage on M1-M7"))


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        edge = ("west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else
                "south" if abs(y - y0) < 0.5 else "north" if abs(y - y1) < 0.5 else "inside")
        counted[edge] += 1
        want = ("west" if name.startswith(WEST) else "east" if name.startswith(EAST) else
                "south" if name.startswith(SOUTH) else None)
        if want is None:
            wrong.append(f"{name} has no edge in the plan")
        elif edge != want:
            wrong.append(f"{name} on {edge}, wants {want}")
        elif edge == "east" and y > y1 - KEEPOUT:
            wrong.append(f"{name} beside the keep-out")
    ok = not wrong and counted["north"] == 0
    detail = ", ".join(f"{k} {v}" for k, v in sorted(counted.items()))
    if wrong:
        detail += f"; {len(wrong)} wrong, first: {wrong[0]}"
    report.add("pin sides", ok, detail)


def check_macros(report, design, sizes, edges):
    x0, y0, x1, y1 = design["die"]
    keep = keepout_box(design)
    macros = {n: (m, p) for n, (m, p) in design["components"].items() if sizes[m][2].startswith("BLOCK")}
    faults = []
    boxes = {}
    for name, (master, place) in macros.items():
        if place is None or place[3] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} unplaced")
            continue
        box = box_of(place, sizes[master][:2])
        boxes[name] = box
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            faults.append(f"{name} outside the die")
        if abs(place[0] * 1000 - round(place[0] * 1000)) > 1e-6:
            faults.append(f"{name} off the manufacturing grid")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                faults.append(f"{a} overlaps {b}")

    def facing(group):
        """Sorted west to east, every macro whose pins face east must have
        one facing west across a lane channel."""
        found = 0
        for west, east in zip(group, group[1:]):
            wb, eb = boxes[west], boxes[east]
            we = pin_edge(edges[macros[west][0]], macros[west][1][2])
            ee = pin_edge(edges[macros[east][0]], macros[east][1][2])
            if we == "east" and ee == "west" and abs(wb[1] - eb[1]) < 1e-3:
                found += 1
                gap = eb[0] - wb[2]
                if abs(gap - LANE_CHANNEL) > 0.1 and group is dfa:
                    faults.append(f"channel of {gap:.2f} um between {west} and {east}")
        return found

    dfa = sorted((n for n in boxes if macros[n][0] == DFA), key=lambda n: (boxes[n][1] < y1 - KEEPOUT, boxes[n][0]))
    lanes = len(dfa)
    row = [n for n in dfa if abs(boxes[n][3] - y1) < 1e-3]
    stepped = [n for n in dfa if n not in row]
    pairs = facing(sorted(row, key=lambda n: boxes[n][0])) + facing(sorted(stepped, key=lambda n: boxes[n][0]))
    if pairs != lanes // 2:
        faults.append(f"{pairs} facing DFA pairs for {lanes} lanes")
    for name in dfa:
        if macros[name][1][2] not in ("N", "FN"):
            faults.append(f"{name} in {macros[name][1][2]}, wants R0 or MY")
    if row and max(boxes[n][2] for n in row) > keep[0] - KEEPOUT_MARGIN + 1e-3:
        faults.append(f"DFA row ends {keep[0] - max(boxes[n][2] for n in row):.2f} um west of the keep-out")
    if lanes >= 9:
        if not stepped:
            faults.append(f"no DFA pair below the keep-out at {lanes} lanes")
        for name in stepped:
            box = boxes[name]
            if box[3] > keep[1] + 1e-3 or box[2] < keep[0] - 1e-3 - 2 * sizes[DFA][0] - LANE_CHANNEL:
                faults.append(f"{name} is not below the keep-out")
    elif stepped:
        faults.append(f"{stepped[0]} is not flush with the north edge")

    fbuf = sorted((n for n in boxes if macros[n][0] == FBUF), key=lambda n: boxes[n][0])
    if len(fbuf) != 2 or facing(fbuf) != 1:
        faults.append("field-buffer banks do not face each other")
    elif row:
        middle = (min(boxes[n][0] for n in row) + max(boxes[n][2] for n in row)) / 2
        centre = (boxes[fbuf[0]][0] + boxes[fbuf[1]][2]) / 2
        below = max(boxes[n][3] for n in fbuf) <= min(boxes[n][1] for n in row) + 1e-3
        if abs(middle - centre) > 1.0 or not below:
            faults.append("field buffer not below the middle of the DFA row")
    tables = [n for n in boxes if macros[n][0] == TABLE]
    for name in tables:
        if pin_edge(edges[TABLE], macros[name][1][2]) != "west":
            faults.append(f"{name} pins face east, away from the walker")
        if fbuf and boxes[name][2] > boxes[fbuf[0]][0] + 1e-3:
            faults.append(f"{name} not west of the field buffer")
    detail = f"{lanes} DFA ({pairs} facing pairs, {len(stepped)} below the keep-out), {len(fbuf)} field buffer, {len(tables)} table"
    if faults:
        detail += f"; {len(faults)} faults, first: {faults[0]}"
    report.add("macros", not faults, detail)


def check_supplies(report, design, sizes):
    """Every SRAM's VDD and VSS on their nets; M9 straps under each bump."""
    faults = []
    connected = defaultdict(set)
    for net in ("VDD", "VSS"):
        for inst, pin in design["nets"].get(net, []):
            connected[inst].add((pin, net))
    for name, (master, _) in design["components"].items():
        if sizes[master][2].startswith("BLOCK"):
            if ("VDD", "VDD") not in connected[name] or ("VSS", "VSS") not in connected[name]:
                faults.append(f"{name} supply pins not on VDD and VSS")
    report.add("sram supplies", not faults, f"{len(faults)} SRAMs not connected" + (f", first {faults[0]}" if faults else ""))


def check_bumps(report, design, plan):
    dbu = design["dbu"]
    straps = defaultdict(list)
    for net, (layer, width, points, via) in design["special"]:
        if layer == "M9" and not via and len(points) >= 2 and points[0][0] == points[1][0]:
            x = points[0][0] / dbu
            half = width / dbu / 2
            ys = sorted(p[1] / dbu for p in points[:2])
            straps[net].append((x - half, x + half, ys[0], ys[1]))
    expected = {net: len(plan.get("m9_offsets_um", {}).get(net, [0.0])) for net in ("VDD", "VSS")}
    faults = []
    for x, y, net in plan["bumps"]:
        pad = (x - 8, x + 8)
        for strap_net in ("VDD", "VSS"):
            under = [s for s in straps[strap_net] if s[0] >= pad[0] - 1e-3 and s[1] <= pad[1] + 1e-3 and s[2] <= y <= s[3]]
            if len(under) != expected[strap_net]:
                faults.append(f"bump ({x}, {y}) covers {len(under)} {strap_net} M9 straps, not {expected[strap_net]}")
    report.add("bumps on M9", not faults,
               f"{len(plan['bumps'])} bumps, VDD {sum(1 for b in plan['bumps'] if b[2] == 'VDD')}, "
               f"VSS {sum(1 for b in plan['bumps'] if b[2] == 'VSS')}"
               + (f"; {len(faults)} faults, first: {faults[0]}" if faults
                  else f"; each pad covers {expected['VDD']} VDD and {expected['VSS']} VSS straps"))


def check_layers(report, design, flow_script):
    faults = []
    with open(flow_script) as text:
        setting = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", text.read())
    if not setting:
        raise CannotRun(f"no set_routing_layers -signal in {flow_script}")
    low, high = setting.groups()
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"signal layers {low}-{high} in {flow_script}")
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] and pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} on {pin['layer']}")
    report.add("routing layers", not faults,
               f"signals {low}-{high}, supply up to M9" + (f"; first fault: {faults[0]}" if faults else ""))


def check_vt(report, design, sizes):
    cells = slvt = 0
    for master, _ in design["components"].values():
        kind = sizes[master][2]
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind:
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if not cells:
        report.add("SLVT share", True, "no standard cells (macro-only trial)")
        return
    share = 100 * slvt / cells
    report.add("SLVT share", share <= SLVT_SHARE, f"{share:.1f}% of {cells} cells (at most {SLVT_SHARE}%)")


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "inversions": int(words[4]), "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    return chains


def check_scan(report, design, pins, chains_path, skip_path, scan_out_enable):
    chains = read_chains(chains_path)
    with open(skip_path) as text:
        skipped = [line.split()[0] for line in text if line.strip()]
    comps = design["components"]
    net_of = {}
    drivers = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") and pin.startswith(("scan_in", "clk", "ring_clk", "tck", "scan_en", scan_out_enable)):
                    drivers[net] = ("PIN", pin)
            elif pins.get(comps.get(inst, ("", None))[0], {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def trace(inst, pin):
        """Source of an input pin through buffers, inverters and clock gates:
        (instance or PIN, pin, inversions)."""
        inversions = 0
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in drivers:
                return None, None, inversions
            inst, pin = drivers[net]
            if inst == "PIN":
                return inst, pin, inversions
            master = comps[inst][0]
            if master.startswith(("BUF", "HB")):
                pin = "A"
            elif master.startswith(("INV", "CKINV")):
                pin = "A"
                inversions += 1
            elif master.startswith("ICG"):
                pin = "CLK"
            else:
                return inst, pin, inversions
        return None, None, inversions

    faults = []
    seen = set()
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, wants {CHAINS}")
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            faults.append(f"chain {index} record lists {len(flops)} of {chain['length']}")
        want_clock = "ring_clk" if index == 7 else "clk"
        if chain["clock"] != want_clock:
            faults.append(f"chain {index} on {chain['clock']}")
        previous = ("PIN", f"scan_in[{index}]")
        inversions = 0
        for flop in flops:
            if flop in seen:
                faults.append(f"{flop} in two chains")
            seen.add(flop)
            if flop not in comps or not comps[flop][0].startswith("SDF"):
                faults.append(f"{flop} is no scan flop")
                continue
            if any(flop.startswith(prefix + ".") for prefix in skipped):
                faults.append(f"{flop} belongs to a unit that is never scanned")
            clock = trace(flop, "CLK")
            if clock[0] != "PIN" or clock[1] != want_clock:
                faults.append(f"{flop} in chain {index} is clocked from {clock[1]}")
            got = trace(flop, "SI")
            if got[:2] != previous:
                faults.append(f"{flop} SI from {got[0]}/{got[1]}, wants {previous[0]}/{previous[1]}")
            se = trace(flop, "SE")
            if se[:2] != ("PIN", "scan_en"):
                faults.append(f"{flop} SE from {se[0]}/{se[1]}")
            inversions += 1 + got[2]
            previous = (flop, "QN")
        out_net = design["pins"].get(f"scan_out[{index}]", {}).get("net")
        if out_net:
            driver = drivers.get(out_net)
            hops = 0
            inverted = 0
            gated = False
            while driver and driver[0] != "PIN" and hops < 64:
                master = comps[driver[0]][0]
                chain_pin = "A"
                if master.startswith("AND2") and driver[0].startswith("scan_out_gate_"):
                    # the enable on B and the chain on A, or the two swapped by repair
                    if trace(driver[0], "B")[:2] == ("PIN", scan_out_enable):
                        chain_pin = "A"
                    elif trace(driver[0], "A")[:2] == ("PIN", scan_out_enable):
                        chain_pin = "B"
                    else:
                        faults.append(f"scan_out[{index}] gate {driver[0]} not enabled by {scan_out_enable}")
                    gated = True
                elif not master.startswith(("BUF", "INV", "CKINV", "HB")):
                    break
                inverted += master.startswith(("INV", "CKINV"))
                driver = drivers.get(net_of.get((driver[0], chain_pin)))
                hops += 1
            if not gated:
                faults.append(f"scan_out[{index}] is not gated by {scan_out_enable}")
            if driver != previous:
                faults.append(f"scan_out[{index}] driven by {driver}, wants {previous}")
            inversions += inverted
        else:
            faults.append(f"scan_out[{index}] not connected")
        if inversions != chain["inversions"]:
            faults.append(f"chain {index} has {inversions} inversions, record says {chain['inversions']}")
    scan_flops = {n for n, (m, _) in comps.items() if m.startswith("SDF")}
    unstitched = scan_flops - seen
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops in no chain, first {sorted(unstitched)[0]}")
    core = [c["length"] for c in chains if c["index"] < 7]
    if core and max(core) - min(core) > 1:
        faults.append(f"core chains not balanced: {min(core)} to {max(core)}")
    lengths = ", ".join(str(c["length"]) for c in chains)
    report.add("scan chains", not faults,
               f"{len(chains)} chains of {lengths} flops" + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan step")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True, help="placement script, for its routing layers")
    parser.add_argument("--chains", help="chain record of the scan step; placed designs only")
    parser.add_argument("--unscanned", help="instances that scan leaves out")
    parser.add_argument("--scan-out-enable", default="scan_en", help="port that enables the scan-out gates")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.plan) as text:
            plan = json.load(text)
        sizes = read_lef_sizes(args.lef)
        pins, edges = read_lef_pins(args.lef)
        design = read_def(args.def_file)
        placed = bool(args.chains)
        check_outline(report, design, plan)
        check_utilization(report, design, plan, sizes)
        placement, missing = check_keepout(report, design, sizes)
        check_blockages(report, placement, missing, placed)
        check_pins(report, design)
        check_macros(report, design, sizes, edges)
        check_supplies(report, design, sizes)
        check_bumps(report, design, plan)
        check_layers(report, design, args.flow)
        check_vt(report, design, sizes)
        if placed:
            if not args.unscanned:
                raise CannotRun("--chains needs --unscanned")
            check_scan(report, design, pins, args.chains, args.unscanned, args.scan_out_enable)
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        report.print()
        print(f"CANNOT RUN  {type(error).__name__}: {error}")
        sys.exit(2)
    report.print()
    failed = report.failed()
    print(f"{'FAILED' if failed else 'PASSED'}: {len(report.rows) - len(failed)} of {len(report.rows)} checks pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
