#!/usr/bin/env python3
"""Macro-only netlist of the block at another lane count, for floorplan
trials: the synthesized netlist's ports, its SRAMs, and one DFA SRAM a lane."""

import argparse
import re
import sys

DFA = "fakeram_256x128"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        source = text.read()
    top = re.search(r"^module\s+(\w+)\s*\((.*?)\);", source, re.S | re.M)
    if not top:
        sys.exit(f"no module header in {args.netlist}")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", source[top.end():], re.M)
    macros = re.findall(r"^\s*(fakeram\w+)\s+(\\\S+|\w+)\s*\(", source, re.M)
    lanes = [name for master, name in macros if master == DFA]
    others = [(master, name) for master, name in macros if master != DFA]
    if not lanes:
        sys.exit(f"no {DFA} in {args.netlist}")
    pattern = re.compile(r"\[\d+\]")
    template = lanes[0]
    if not pattern.search(template):
        sys.exit(f"DFA instance {template} has no lane index")

    lines = [f"module {top.group(1)}({top.group(2)});"]
    lines += [f"  {d.strip()}" for d in declarations]
    for master, name in others:
        lines.append(f"  {master} {name} ();")
    for lane in range(args.lanes):
        name = pattern.sub(f"[{lane}]", template, count=1)
        lines.append(f"  {DFA} {name} ();")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
