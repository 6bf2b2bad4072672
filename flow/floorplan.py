#!/usr/bin/env python3
"""Outline, macro places, pin edges and bump array of the block."""

import argparse
import json
import math
import os
import re
import sys

from units import is_macro, read_instances, read_lef_sizes, tally

# Placement grid: a site is 0.054 um wide and a row 0.27 um tall. The outline
# is a multiple of 2.16 um, which is a whole number of sites, rows, M4 tracks
# (0.048) and M8/M9 tracks (0.08), so that macros flush with the north edge
# have their pins on track.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
OUTLINE_STEP = 2.16
PIN_TRACK = 0.048

UTILIZATION = 0.53
ASPECT = 1.4

DFA = "fakeram_256x128"
FBUF = "fakeram7_64x256"
TABLE = "fakeram7_128x64"

KEEPOUT = 25.0
KEEPOUT_MARGIN = 5.0
LANE_CHANNEL = 16.0
FBUF_CHANNEL = 20.0
# Room between the DFA row and the field buffer for the lanes' row buffers
ROW_GAP = 15.0
# Rows narrower than this beside a macro get no tap cell
NARROW_ROWS = 14.0
# Macros side by side stand this far apart: their M4 obstructions reach their
# edges, and closer than the layer's spacing the router can't clear them
MACRO_GAP = 1.08

TAP_WIDTH = 0.108
TAP_DISTANCE = 25.0

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD = 16.0
# Gap between the VDD and VSS M9 straps under one pad, and their margin to
# the pad's edge
M9_GAP = 2.4
M9_EDGE = 0.5
# The deck's widest M9 line, and the spacing between straps of one net under
# a pad: the technology LEF's 1 um between wide M9 lines, with room for the
# grid's snap of each strap to a track. The grid drops a strap that stands
# 1.2 um from one of the other net, so the two nets keep the wider gap above.
M9_MAX_WIDTH = 2.0
M9_WIDE_SPACING = 1.2
# Feed points on a strap under a pad, spread over the pad's length, since the
# pad contacts the strap all along it
PAD_POINTS = 9

# Grid of release 1.3 (246.24 x 177.12 um), the reference for a grid sized for
# power. Its VDD, with a worst span of 52.12 um and 6 um of M9 a bump pitch
# (one 2 um strap under each pad and two midway), dropped 1.91% at the
# workload's 65.13 mW. Its logic drew what the SRAMs left of that power, over
# 10,799 um2 of cells.
REFERENCE_SPAN = 52.12
REFERENCE_M9 = 6.0
REFERENCE_DENSITY = 65.13 / (246.24 * 177.12)
LOGIC_DENSITY = (65.13 - 24.0) / 10799.4
SRAM_MW = {"fakeram_256x128": 3.0, "fakeram7_64x256": 2.0, "fakeram7_128x64": 1.0}


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def tap_area(width, height):
    # endcaps at both ends of every row and taps at twice the distance,
    # staggered from row to row
    rows = height / ROW_HEIGHT
    per_row = 2 + width / (2 * TAP_DISTANCE)
    return rows * per_row * TAP_WIDTH * ROW_HEIGHT


def outline(logic_area, macro_area):
    """Width and height of the 1.4:1 outline nearest the target utilization,
    each a whole number of outline steps."""
    core = (logic_area + macro_area) / UTILIZATION
    width = math.sqrt(core * ASPECT)
    best = None
    for w_steps in range(-4, 5):
        w = snap(width, OUTLINE_STEP) + w_steps * OUTLINE_STEP
        for h_steps in range(-3, 4):
            h = snap(w / ASPECT, OUTLINE_STEP) + h_steps * OUTLINE_STEP
            if abs(w / h - ASPECT) > 0.015:
                continue
            used = (logic_area + macro_area + tap_area(w, h)) / (w * h)
            if best is None or abs(used - UTILIZATION) < best[0]:
                best = (abs(used - UTILIZATION), w, h)
    return best[1], best[2]


def fail(message):
    sys.exit(f"floorplan: {message}")


def place_dfa(lanes, width, height, dfa_size):
    """DFA macros as (x, y, orientation) and the lane channels as boxes."""
    macro_w, macro_h = dfa_size
    pair_w = 2 * macro_w + LANE_CHANNEL
    slots = []
    for first in range(0, lanes, 2):
        slots.append(2 if first + 1 < lanes else 1)
    stepped = slots.pop() if lanes >= 9 else None

    row_end = width - KEEPOUT - KEEPOUT_MARGIN
    stepped_x = None
    if stepped:
        stepped_w = macro_w + LANE_CHANNEL + (macro_w if stepped == 2 else 0)
        stepped_x = snap_down(width - stepped_w, SITE_WIDTH)
        row_end = min(row_end, stepped_x)
    # a site of rounding at each macro
    widths = [pair_w + 2 * SITE_WIDTH if n == 2 else macro_w + LANE_CHANNEL + SITE_WIDTH for n in slots]
    slack = row_end - sum(widths)
    if slack < 0:
        fail(f"{lanes} DFA macros need {sum(widths) - row_end:.1f} um more width than the row has")

    # Equal spaces where they are wide enough for tapped rows; else the
    # slots stand back to back a macro gap apart, and the spare width goes to
    # the west end.
    space = slack / (len(slots) + 1)
    if space >= NARROW_ROWS:
        x = space
        between = space
    else:
        between = MACRO_GAP
        x = slack - (len(slots) - 1) * MACRO_GAP
        if x < 0:
            fail(f"{lanes} DFA macros need {-x:.1f} um more width than the row has")

    y = height - macro_h
    macros = []
    channels = []
    for count in slots:
        left = snap_up(x, SITE_WIDTH)
        right = snap_up(left + macro_w + LANE_CHANNEL, SITE_WIDTH)
        macros.append((left, y, "MY"))
        channels.append((left + macro_w, y, right, height))
        end = right
        if count == 2:
            macros.append((right, y, "R0"))
            end = right + macro_w
        x = end + between
    row_span = (macros[0][0], max(m[0] for m in macros) + macro_w)
    if end > row_end + 1e-6:
        fail(f"the DFA row ends at {end:.2f} um, past {row_end:.2f} um")

    if stepped:
        top = height - KEEPOUT
        y_step = snap_down(top - macro_h, PIN_TRACK)
        left = stepped_x
        right = snap_up(left + macro_w + LANE_CHANNEL, SITE_WIDTH)
        macros.append((left, y_step, "MY"))
        channels.append((left + macro_w, y_step, right, y_step + macro_h))
        if stepped == 2:
            macros.append((right, y_step, "R0"))
    return macros, channels, row_span


def place_buffers(height, row_span, dfa_h, fbuf_size, table_size):
    """Field-buffer banks facing each other below the middle of the DFA row,
    and the two table banks west of them with their pins toward the walker."""
    fbuf_w, fbuf_h = fbuf_size
    table_w, table_h = table_size
    middle = (row_span[0] + row_span[1]) / 2
    top = height - dfa_h - ROW_GAP
    y = snap_down(top - fbuf_h, PIN_TRACK)
    west = snap_down(middle - FBUF_CHANNEL / 2 - fbuf_w, SITE_WIDTH)
    east = snap_up(west + fbuf_w + FBUF_CHANNEL, SITE_WIDTH)
    fbufs = [(west, y, "MY"), (east, y, "R0")]
    fbuf_channel = (west + fbuf_w, y, east, y + fbuf_h)

    # the table banks stand just west of the west bank, one above the other
    x = snap_down(west - MACRO_GAP - table_w, SITE_WIDTH)
    upper = snap_down(y + fbuf_h - table_h, PIN_TRACK)
    lower = snap_down(upper - MACRO_GAP - table_h, PIN_TRACK)
    tables = [(x, upper, "R0"), (x, lower, "R0")]
    if x < 0 or lower < 0:
        fail("the table banks do not fit west of the field buffer")
    return fbufs, fbuf_channel, tables


def bumps(width, height):
    """Bumps whose whole pad lies inside the outline, as (x, y, net)."""
    found = []
    row = 0
    y = BUMP_OFFSET
    while y + PAD / 2 <= height + 1e-9:
        net = "VDD" if row % 2 == 0 else "VSS"
        x = BUMP_OFFSET
        while x + PAD / 2 <= width + 1e-9:
            if x - PAD / 2 >= 0 and y - PAD / 2 >= 0:
                found.append((x, y, net))
            x += BUMP_PITCH
        y += BUMP_PITCH
        row += 1
    return found


def worst_span(bump_rows, height):
    """Longest distance on the die from a point to the nearest bump row."""
    rows = sorted(bump_rows)
    spans = [rows[0], height - rows[-1]]
    spans += [(b - a) / 2 for a, b in zip(rows, rows[1:])]
    return max(spans)


def strap_widths(bump_list, height, density_ratio=None):
    """Per-net widths of the north-south straps. A strap fed at one end and
    loaded along its length drops in proportion to its length squared over
    its width, so M9 width scales with the square of each net's worst span,
    from one strap of the widest M9 line (2 um) for the shorter span. A net
    that needs more gets several straps, and every strap of both nets lies
    under each pad, VDD to the west and VSS to the east of the bump's centre;
    where they don't fit, the net with several gives up width. M7 is held to
    0.544 um, so the net with the longer span gets two M7 straps a pitch in
    place of a wider one.

    With a density ratio (this block's power density over the reference
    grid's), each net scales from the reference span instead, and its straps
    midway between the columns make up the M9 width that the reference had
    at its span and density."""
    spans = {}
    for net in ("VDD", "VSS"):
        rows = {y for _, y, n in bump_list if n == net}
        if not rows:
            fail(f"no {net} bump lies wholly inside the outline")
        spans[net] = worst_span(rows, height)
    shortest = min(spans.values())
    widths = {}
    scales = {}
    for net, span in spans.items():
        scale = (span / shortest) ** 2
        if density_ratio is not None:
            scales[net] = (span / REFERENCE_SPAN) ** 2 * density_ratio
            widths[("M7", net)] = 0.544
            widths[("M7 straps", net)] = 1 if scale < 1.5 else 2
            scale = max(1.0, scales[net])
        wanted = snap(M9_MAX_WIDTH * scale, 0.08)
        count = math.ceil(wanted / M9_MAX_WIDTH - 1e-9)
        widths[("M9", net)] = min(M9_MAX_WIDTH, snap(wanted / count, 0.08))
        widths[("M9 straps", net)] = count
        if density_ratio is None:
            widths[("M7", net)] = 0.544
            widths[("M7 straps", net)] = 1 if scale < 1.5 else 2

    room = PAD - 2 * M9_EDGE - M9_GAP
    counts = {net: widths[("M9 straps", net)] for net in spans}
    spacings = sum(count - 1 for count in counts.values()) * M9_WIDE_SPACING
    metal = sum(widths[("M9", net)] * count for net, count in counts.items())
    several = max(counts, key=counts.get)
    if metal + spacings > room + 1e-9:
        others = sum(widths[("M9", net)] * count for net, count in counts.items() if net != several)
        widths[("M9", several)] = snap_down((room - spacings - others) / counts[several], 0.08)
        if widths[("M9", several)] <= 0:
            fail("the M9 straps do not fit under a pad")

    # Midway between the bump columns, where no pad lands, both nets take
    # straps of the widest line as well: as many as each has under a pad, and
    # at least two, so that they lie symmetric about the middle
    for net in spans:
        widths[("M9 between", net)] = max(2, counts[net])
    if density_ratio is not None:
        for net in spans:
            under = widths[("M9", net)] * counts[net]
            wanted = REFERENCE_M9 * max(1.0, scales[net]) - under
            widths[("M9 between", net)] = max(2, math.ceil(wanted / M9_MAX_WIDTH - 1e-9))
        # the net with fewer straps midway flanks the other in two halves
        outer = min(spans, key=lambda net: (widths[("M9 between", net)], net == "VDD"))
        widths[("M9 between", outer)] += widths[("M9 between", outer)] % 2
        groups = m9_between(widths)
        last = groups[-1]
        footprint = 2 * (last[1] + M9_MAX_WIDTH / 2 + (last[2] - 1) * (M9_MAX_WIDTH + M9_WIDE_SPACING))
        free = BUMP_PITCH - PAD + 2 * M9_EDGE - 2 * M9_GAP
        if footprint > free + 1e-9:
            fail(f"the M9 straps midway between the columns need {footprint:.1f} um of {free:.1f}")
    return spans, widths, scales


def m9_total(widths, net):
    """M9 width of one net in a bump pitch, under the pad and midway."""
    return (widths[("M9", net)] * widths[("M9 straps", net)]
            + M9_MAX_WIDTH * widths[("M9 between", net)])


def m9_between(widths):
    """Groups of M9 straps midway between bump columns, as (net, centre line
    of the first from the midpoint, count): the net with more straps in the
    middle, flanked by the other's halves."""
    inner = max(("VDD", "VSS"), key=lambda net: widths[("M9 between", net)])
    outer = "VSS" if inner == "VDD" else "VDD"
    half = widths[("M9 between", outer)] // 2
    straps = [outer] * half + [inner] * widths[("M9 between", inner)] + [outer] * half
    gaps = [M9_WIDE_SPACING if a == b else M9_GAP for a, b in zip(straps, straps[1:])]
    footprint = M9_MAX_WIDTH * len(straps) + sum(gaps)
    groups = []
    edge = -footprint / 2
    for index, (net, gap) in enumerate(zip(straps, gaps + [0.0])):
        if index == 0 or straps[index - 1] != net:
            groups.append([net, round(edge + M9_MAX_WIDTH / 2, 3), 0])
        groups[-1][2] += 1
        edge += M9_MAX_WIDTH + gap
    return groups


def m9_offsets(widths):
    """Centre lines of each net's M9 straps, from the bump's centre."""
    straps = [(net, widths[("M9", net)]) for net in ("VDD", "VSS") for _ in range(widths[("M9 straps", net)])]
    gaps = [M9_WIDE_SPACING if a == b else M9_GAP for (a, _), (b, _) in zip(straps, straps[1:])]
    footprint = sum(w for _, w in straps) + sum(gaps)
    offsets = {"VDD": [], "VSS": []}
    edge = -footprint / 2
    for (net, w), gap in zip(straps, gaps + [0.0]):
        offsets[net].append(round(edge + w / 2, 3))
        edge += w + gap
    return offsets


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_plan(path, args, width, height, placed, channels, fbuf_channel, pins,
               spans, widths, m9_columns, offsets):
    """The plan's sizes (sizes.tcl), then its commands (the file named)."""
    keepout = (width - KEEPOUT, height - KEEPOUT, width, height)
    sizes = [
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit",
        f"# outline {width:.3f} x {height:.3f} um, utilization {args.util_text}",
        f"set die_width {width:.3f}",
        f"set die_height {height:.3f}",
        f"set keepout {tcl_list(f'{v:.3f}' for v in keepout)}",
        "set lane_channels " + tcl_list(tcl_list(f"{v:.3f}" for v in box) for box in channels),
        "set fbuf_channel " + tcl_list(f"{v:.3f}" for v in fbuf_channel),
        "set sram_instances " + tcl_list(tcl_list([name]) for name, *_ in placed),
        f"set bump_pitch {BUMP_PITCH}",
        "set m9_columns " + tcl_list(f"{x:.3f}" for x in m9_columns),
        f"set m9_spacing {M9_WIDE_SPACING}",
    ]
    for net, values in offsets.items():
        sizes.append(f"set m9_offsets({net}) " + tcl_list(f"{v:.3f}" for v in values))
    sizes.append("set m9_between " + tcl_list(tcl_list([net, f"{offset:.3f}", str(count)])
                                              for net, offset, count in m9_between(widths)))
    sizes.append(f"set m9_between_width {M9_MAX_WIDTH}")
    for (layer, net), value in sorted(widths.items()):
        if layer.endswith("straps"):
            sizes.append(f"set strap_count({layer.split()[0]},{net}) {value}")
        elif layer.endswith("between"):
            continue
        else:
            sizes.append(f"set strap_width({layer},{net}) {value:.3f}")
    sizes.append(f"# worst span to a bump row: VDD {spans['VDD']:.1f} um, VSS {spans['VSS']:.1f} um")
    sizes_path = os.path.join(os.path.dirname(path), "sizes.tcl")
    with open(sizes_path, "w") as out:
        out.write("\n".join(sizes) + "\n")

    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist; do not edit",
        "source [file join [file dirname [info script]] sizes.tcl]",
        "",
        "# die and rows",
        f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{0 0 {width:.3f} {height:.3f}}} -site asap7sc7p5t",
        "",
        "# macros",
    ]
    for name, x, y, orient in placed:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient} -exact")
    lines += ["", "# pin edges"]
    for edge, low, high, patterns in pins:
        lines.append(f"set_io_pin_constraint -pin_names [get_ports {tcl_list(patterns)}] "
                     f"-region {edge}:{low:.3f}-{high:.3f}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_sources(path, bump_list, offsets):
    """signoff power.sources: points along each of its own net's M9 straps
    under each pad, over the pad's length."""
    points = {"VDD": [], "VSS": []}
    step = PAD / (PAD_POINTS - 1)
    for x, y, net in bump_list:
        for offset in offsets[net]:
            for index in range(PAD_POINTS):
                points[net].append(["M9", round(x + offset, 3), round(y - PAD / 2 + index * step, 3)])
    with open(path, "w") as out:
        out.write("# Generated by flow/floorplan.py: feed points along its own net's M9 straps under each pad\n")
        out.write("[power]\n")
        for net, items in points.items():
            out.write(f"sources.{net} = {json.dumps(items)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area-from",
                        help="synthesized netlist that gives the logic area, if not the netlist itself")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--size-grid-for-power", action="store_true",
                        help="size each net's straps for its span and the block's estimated power, "
                             "from the drop of the release 1.3 grid")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    macros = {m: sorted((n for n, mm in instances if mm == m), key=lane_key) for m in (DFA, FBUF, TABLE)}
    lanes = len(macros[DFA])
    if len(macros[FBUF]) != 2 or len(macros[TABLE]) != 2 or not 6 <= lanes <= 10:
        fail(f"expected 6 to 10 {DFA}, 2 {FBUF} and 2 {TABLE}, found "
             f"{lanes}, {len(macros[FBUF])} and {len(macros[TABLE])}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m in instances if is_macro(sizes[m]))

    # Logic area from the synthesized netlist; at another lane count each
    # lane adds or removes its unit's mean area
    units = tally(read_instances(args.area_from or args.netlist, sizes), sizes)
    logic = sum(u[1] for u in units.values())
    lane_units = [u for u in units if u.startswith("g_lane[")]
    if len(lane_units) != lanes:
        if not lane_units:
            fail("no lane unit found by the name g_lane[N]")
        logic += (lanes - len(lane_units)) * sum(units[u][1] for u in lane_units) / len(lane_units)

    width, height = outline(logic, macro_area)
    taps = tap_area(width, height)
    utilization = (logic + macro_area + taps) / (width * height)
    args.util_text = f"{100 * utilization:.1f}% (cells {logic:.0f}, taps {taps:.0f}, macros {macro_area:.0f} um2)"

    dfa_size = sizes[DFA][:2]
    dfa_places, channels, row_span = place_dfa(lanes, width, height, dfa_size)
    fbuf_places, fbuf_channel, table_places = place_buffers(
        height, row_span, dfa_size[1], sizes[FBUF][:2], sizes[TABLE][:2])

    placed = []
    for master, places in ((DFA, dfa_places), (FBUF, fbuf_places), (TABLE, table_places)):
        for name, (x, y, orient) in zip(macros[master], places):
            placed.append((name, x, y, orient))

    # pins: field stream west below the DFA row, verdict east below the
    # keep-out and any DFA pair under it, ring and test south, clock and
    # reset at the middle of the south edge
    dfa_bottom = min(y for _, y, _ in dfa_places)
    east_top = height - KEEPOUT - 5
    if lanes >= 9:
        east_top = min(y for x, y, _ in dfa_places if x > row_span[1]) - 5
    middle = width / 2
    pins = [
        ("left", 5, dfa_bottom - 5, ["fs_*"]),
        ("right", 5, east_top, ["vd_*"]),
        ("bottom", middle - 10, middle + 10, ["clk", "rst_n"]),
        ("bottom", 5, middle - 15, ["tck", "trst_n", "tms", "tdi", "tdo*", "scan_*", "test_mode"]),
        ("bottom", middle + 15, width - 5, ["ring_*"]),
    ]

    # Power at the workload for the grid: each SRAM's figure, and the logic
    # at release 1.3's power per um2 of cells
    power = sum(SRAM_MW.get(m, 0.0) for _, m in instances) + LOGIC_DENSITY * logic
    density_ratio = power / (width * height) / REFERENCE_DENSITY if args.size_grid_for_power else None

    bump_list = bumps(width, height)
    spans, widths, scales = strap_widths(bump_list, height, density_ratio)
    offsets = m9_offsets(widths)
    m9_columns = sorted({x for x, _, _ in bump_list})

    write_plan(args.tcl, args, width, height, placed, channels, fbuf_channel, pins,
               spans, widths, m9_columns, offsets)
    write_sources(args.sources, bump_list, offsets)
    summary = {
        "lanes": lanes,
        "width_um": width,
        "height_um": height,
        "cell_area_um2": round(logic, 1),
        "tap_area_um2": round(taps, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization_pct": round(100 * utilization, 2),
        "keepout": [width - KEEPOUT, height - KEEPOUT, width, height],
        "row_end_um": row_span[1],
        "lane_channels": channels,
        "fbuf_channel": fbuf_channel,
        "macros": {name: [x, y, orient] for name, x, y, orient in placed},
        "pins": {edge + ":" + ",".join(p): [low, high] for edge, low, high, p in pins},
        "bumps": bump_list,
        "span_um": spans,
        "strap_width_um": {f"{layer},{net}": w for (layer, net), w in widths.items()},
        "m9_offsets_um": offsets,
        "m9_between_um": m9_between(widths),
    }
    if density_ratio is not None:
        summary["power_estimate_mw"] = round(power, 1)
        summary["density_ratio"] = round(density_ratio, 3)
        summary["grid_scale"] = {net: round(value, 3) for net, value in scales.items()}
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"outline {width:.2f} x {height:.2f} um at {lanes} lanes, utilization {args.util_text}")
    print(f"bumps VDD {sum(1 for b in bump_list if b[2] == 'VDD')}, VSS {sum(1 for b in bump_list if b[2] == 'VSS')}; "
          f"worst span VDD {spans['VDD']:.0f} um, VSS {spans['VSS']:.0f} um")
    if density_ratio is not None:
        print(f"grid for {power:.1f} mW (estimate), {density_ratio:.3f} times the reference density; "
              f"M9 a bump pitch VDD {m9_total(widths, 'VDD'):.2f} um, VSS {m9_total(widths, 'VSS'):.2f} um")


def lane_key(name):
    """Sort instance names with their numbers in numeric order."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
