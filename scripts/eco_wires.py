#!/usr/bin/env python3
"""Wiring of an ECO against its start DEF.

Compares the two DEFs net by net and fails if a supply shape differs, if a
wire or via changes on a held layer, or if a changed wire reaches into the
keep-out (a segment whose span overlaps it, or a via inside it). For a
metal-only ECO it also fails if a cell or fill differs. With --cells-may-change
(an ECO that adds and removes cells) it instead fails if the origin of any
cell of the final DEF lies inside the keep-out. Prints the nets whose wiring
changed.
"""

import argparse
import re
import sys


def sections(path):
    """COMPONENTS lines, SPECIALNETS text, and each net's routing segments."""
    components = []
    special = []
    nets = {}
    part = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0] if stripped else ""
            if head in ("COMPONENTS", "SPECIALNETS", "NETS"):
                part = head
                continue
            if head == "END" and stripped.split()[1:2] == [part]:
                part = None
                continue
            if part == "COMPONENTS":
                components.append(stripped)
            elif part == "SPECIALNETS":
                special.append(stripped)
            elif part == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                    rest = stripped
                else:
                    rest = stripped
                nets[current].append(rest)
    return components, special, nets


def segments(lines):
    """Routing segments of a net as tuples (layer, text), pins left out."""
    text = " ".join(lines)
    start = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not start:
        return []
    body = text[start.end():]
    body = re.split(r"\s\+\s(?!ROUTED|FIXED|COVER|NOSHIELD)|\s;\s*$", body)[0]
    result = []
    for piece in re.split(r"\s+NEW\s+|\s\+\s(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", body):
        piece = piece.strip().rstrip(";").strip()
        if piece:
            result.append((piece.split()[0], piece))
    return result


def points(text):
    """Every coordinate of a segment, with '*' taken from the point before."""
    found = []
    last = [0, 0]
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        found.append(tuple(last))
    return found


def reaches(box, found):
    """True if a via point lies inside the box, or a segment's span overlaps it."""
    spans = list(zip(found, found[1:])) or [(point, point) for point in found]
    for (x0, y0), (x1, y1) in spans:
        if min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1]:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--held", nargs="+", default=["M8", "M9"], help="layers that must not change")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--cells-may-change", action="store_true",
                        help="cells may differ; none may have its origin inside the keep-out")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True, help="list of the nets whose wiring changed")
    arguments = parser.parse_args()

    start_components, start_special, start_nets = sections(arguments.start)
    final_components, final_special, final_nets = sections(arguments.final)
    failures = []
    box = [round(value * arguments.dbu) for value in arguments.keepout] if arguments.keepout else None
    if arguments.cells_may_change:
        if not box:
            parser.error("--cells-may-change needs --keepout")
        inside = [line for line in final_components for x, y in points(line)[:1]
                  if box[0] <= x < box[2] and box[1] <= y < box[3]]
        if inside:
            failures.append("%d cells lie in the keep-out, e.g. %s" % (len(inside), inside[:2]))
    elif start_components != final_components:
        changed = set(start_components) ^ set(final_components)
        failures.append("%d component lines differ, e.g. %s" % (len(changed), sorted(changed)[:2]))
    if start_special != final_special:
        failures.append("the special nets (supplies) differ")

    held = set(arguments.held)
    changed_nets = []
    held_changes = []
    keepout_changes = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = segments(start_nets.get(name, []))
        after = segments(final_nets.get(name, []))
        if before == after:
            continue
        changed_nets.append(name)
        removed = set(before) - set(after)
        added = set(after) - set(before)
        for layer, text in removed | added:
            # a via joins the held layers if its name says 7-8 or 8-9
            if layer in held or re.search(r"(?i)\bvia_?(7_?8|8_?9)", text):
                held_changes.append("%s: %s" % (name, text[:100]))
            if box and reaches(box, points(text)):
                keepout_changes.append("%s: %s" % (name, text[:100]))
    if held_changes:
        failures.append("%d wires or vias changed on %s, e.g. %s" % (len(held_changes), "/".join(sorted(held)),
                                                                     held_changes[:2]))
    if keepout_changes:
        failures.append("%d changed wires lie in the keep-out, e.g. %s" % (len(keepout_changes), keepout_changes[:2]))

    with open(arguments.out, "w") as handle:
        for name in changed_nets:
            handle.write(name + "\n")
    print("eco_wires: %d of %d nets have new wiring; %d wires or vias changed on %s, %d in the keep-out"
          % (len(changed_nets), len(final_nets), len(held_changes), "/".join(sorted(held)), len(keepout_changes)))
    for failure in failures:
        print("eco_wires: FAIL " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
