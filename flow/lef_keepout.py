#!/usr/bin/env python3
"""Open the northeast keep-out below M8 in the block's LEF abstract."""

import argparse
import json
import re
import sys

# M8 and M9 straps may cross the keep-out, so only the layers below stay open
KEPT_LAYERS = {"M8", "M9", "V8"}
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def subtract(box, hole):
    """Parts of box outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [box]
    parts = []
    if y0 < hy0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    middle = (max(y0, hy0), min(y1, hy1))
    if x0 < hx0:
        parts.append((x0, middle[0], hx0, middle[1]))
    if hx1 < x1:
        parts.append((hx1, middle[0], x1, middle[1]))
    return parts


def inside(box, hole):
    return box[0] < hole[2] and box[2] > hole[0] and box[1] < hole[3] and box[3] > hole[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's plan.json with the keep-out box")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        hole = tuple(float(v) for v in json.load(open(args.plan))["keepout"])
        lines = open(args.lef).read().splitlines()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"lef_keepout: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    section = None
    layer = None
    opened = 0
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section in ("obs", "pin") and layer not in KEPT_LAYERS:
            box = tuple(float(v) for v in match.group(2, 3, 4, 5))
            if section == "pin":
                if inside(box, hole):
                    print(f"lef_keepout: a pin shape on {layer} lies in the keep-out: {line.strip()}",
                          file=sys.stderr)
                    return 1
            else:
                parts = subtract(box, hole)
                if parts != [box]:
                    opened += 1
                for part in parts:
                    output.append(f"{match.group(1)}RECT  {' '.join(f'{v:g}' for v in part)} ;")
                continue
        output.append(line)

    if opened == 0:
        print("lef_keepout: no obstruction covered the keep-out", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"keep-out {hole} opened on {opened} obstruction layers below M8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
