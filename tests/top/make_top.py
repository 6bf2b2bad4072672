#!/usr/bin/env python3
"""Test top for the hand-off timing: one copy of the block with a register of the top on each signal port."""

import argparse
import re

from sdc_lines import SdcError, block_ports, fail, match_names, option_value, parse_query, read_sdc

RISING_REGISTER = "DFFHQNx1_ASAP7_75t_R"
FALLING_REGISTER = "DFFLQNx1_ASAP7_75t_R"
PORT_BUFFER = "BUFx2_ASAP7_75t_R"
TRUNK_BUFFER = "BUFx16f_ASAP7_75t_R"
LEAF_BUFFER = "BUFx4f_ASAP7_75t_R"
LEAF_FANOUT = 16


def flat_name(bit):
    return re.sub(r"\[(\d+)\]", r"_\1", bit)


def clock_ports(commands, names):
    clocks = {}
    for words in commands:
        if words[0] != "create_clock":
            continue
        name = option_value(words, "-name")
        query = parse_query(words[-1])
        if name is None or query is None or query[0] != "get_ports":
            raise SdcError("create_clock needs -name and a source port: " + " ".join(words))
        for port in match_names(query[2], names):
            clocks[port] = name
    return clocks


def port_clocks(commands, names):
    """{port bit: (clock, edge)} from the port delays of one mode."""
    found = {}
    for words in commands:
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = option_value(words, "-clock")
        query = parse_query(words[-1])
        if clock is None or query is None or query[0] != "get_ports":
            raise SdcError("port delay without a clock or a port list: " + " ".join(words))
        edge = "fall" if "-clock_fall" in words else "rise"
        for port in match_names(query[2], names):
            if found.get(port, (clock, edge)) != (clock, edge):
                raise SdcError(f"{port} is given two clocks or edges")
            found[port] = (clock, edge)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="block netlist")
    parser.add_argument("--block", default="pfv")
    parser.add_argument("--top", default="pfv_top")
    parser.add_argument("--instance", default="u_pfv")
    parser.add_argument("--sdc", nargs="+", required=True, help="hand-off SDC of every mode")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True, help="port table for the timing scripts")
    args = parser.parse_args()

    try:
        bits = block_ports(args.netlist, args.block)
        names = [bit[0] for bit in bits]
        clocks = None
        assignment = None
        for sdc in args.sdc:
            commands = read_sdc(sdc)
            mode_clocks = clock_ports(commands, names)
            mode_assignment = port_clocks(commands, names)
            if clocks is None:
                clocks, assignment = mode_clocks, mode_assignment
            elif mode_clocks != clocks or mode_assignment != assignment:
                raise SdcError(f"{sdc} puts a port on another clock than {args.sdc[0]}")
    except (SdcError, OSError) as error:
        fail(error)

    signal_bits = [bit for bit in bits if bit[0] not in clocks]
    missing = [bit[0] for bit in signal_bits if bit[0] not in assignment]
    if missing:
        fail("ports without a budget, so without a clock for their register: " + " ".join(missing))
    stray = [port for port in assignment if port in clocks]
    if stray:
        fail("clock ports with a port delay: " + " ".join(stray))

    lines = [f"// Test top of {args.block}, written by tests/top/make_top.py", ""]
    ports = []
    for bit in bits:
        if bit[2] not in ports:
            ports.append(bit[2])
    lines.append(f"module {args.top} ({', '.join(ports)});")
    declared = set()
    for name, direction, base, msb, lsb in bits:
        if base in declared:
            continue
        declared.add(base)
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("")

    # Register clocks. A small buffer takes each clock off the block's clock
    # pin, so that the pin keeps the load it had alone, and a two-level
    # tree keeps the slew at the registers near the block's own. The
    # timing sets the registers' latency itself.
    leaves = {}
    for port, clock in sorted(clocks.items()):
        name = flat_name(port)
        count = sum(1 for bit in signal_bits if assignment[bit[0]][0] == clock)
        lines.append(f"  wire {name}_trunk, {name}_branch;")
        lines.append(f"  {PORT_BUFFER} {name}_port_buffer (.A({port}), .Y({name}_trunk));")
        lines.append(f"  {TRUNK_BUFFER} {name}_trunk_buffer (.A({name}_trunk), .Y({name}_branch));")
        leaves[clock] = []
        for index in range((count + LEAF_FANOUT - 1) // LEAF_FANOUT):
            net = f"{name}_registers_{index}"
            leaves[clock].append(net)
            lines.append(f"  wire {net};")
            lines.append(f"  {LEAF_BUFFER} {name}_leaf_{index} (.A({name}_branch), .Y({net}));")
    lines.append("")

    # Port registers
    connections = {}
    table = []
    placed = {clock: 0 for clock in leaves}
    for name, direction, base, msb, lsb in signal_bits:
        clock, edge = assignment[name]
        register = f"reg_{flat_name(name)}"
        cell = RISING_REGISTER if edge == "rise" else FALLING_REGISTER
        clock_net = leaves[clock][placed[clock] // LEAF_FANOUT]
        placed[clock] += 1
        if direction == "input":
            net = f"to_block_{flat_name(name)}"
            pins = f".CLK({clock_net}), .D({name}), .QN({net})"
        else:
            net = f"from_block_{flat_name(name)}"
            pins = f".CLK({clock_net}), .D({net}), .QN({name})"
        lines.append(f"  wire {net};")
        lines.append(f"  {cell} {register} ({pins});")
        connections[name] = net
        table.append((name, direction, clock, edge, register))
    lines.append("")

    # The copy
    pins = []
    for base in ports:
        members = [bit for bit in bits if bit[2] == base]
        if members[0][3] is None:
            pins.append(f".{base}({connections.get(base, base)})")
        else:
            nets = ", ".join(connections.get(bit[0], bit[0]) for bit in members)
            pins.append(f".{base}({{{nets}}})")
    lines.append(f"  {args.block} {args.instance} (")
    lines.append("    " + ",\n    ".join(pins))
    lines.append("  );")
    lines.append("endmodule")

    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.ports, "w") as handle:
        handle.write("# port direction clock edge register\n")
        for port, clock in sorted(clocks.items()):
            handle.write(f"{port} clock {clock} rise -\n")
        for row in table:
            handle.write(" ".join(row) + "\n")
    print(f"{args.top}: {len(table)} port registers, clocks {', '.join(sorted(clocks.values()))}")


if __name__ == "__main__":
    main()
