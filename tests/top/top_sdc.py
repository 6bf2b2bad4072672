#!/usr/bin/env python3
"""Constraints of the test top, made from a hand-off SDC of the block.

Clocks, uncertainty, clock groups and the global derates carry over. The port
environment (port delays, driving cells, loads) is dropped, since real
registers of the top now drive and load every signal port. The driving cell
stays on the clock ports, so the block's clock pins see what they saw alone.
For flat timing the block's own lines (case analysis on internal pins,
crossing bounds, SRAM derates) move under the instance; with the Liberty model
they are dropped, because the model was characterized with them.
"""

import argparse

from sdc_lines import SdcError, fail, format_query, parse_query, read_sdc

KEPT = {"create_clock", "set_clock_uncertainty", "set_clock_groups", "set_clock_transition",
        "set_propagated_clock", "set_units"}
PORT_ENVIRONMENT = {"set_input_delay", "set_output_delay", "set_load", "set_input_transition",
                    "set_max_transition", "set_max_capacitance", "set_max_fanout"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
BLOCK_OBJECTS = {"get_cells", "get_pins", "get_nets"}
ENDS = {"-from": "-through", "-to": "-through", "-through": "-through",
        "-rise_from": "-rise_through", "-fall_from": "-fall_through",
        "-rise_to": "-rise_through", "-fall_to": "-fall_through",
        "-rise_through": "-rise_through", "-fall_through": "-fall_through"}


def read_ports(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        port, direction, clock, edge, register = line.split()
        rows[port] = {"direction": direction, "clock": clock, "edge": edge, "register": register}
    return rows


def expand_ports(patterns, ports):
    from sdc_lines import match_names
    return match_names(patterns, list(ports))


class Transformer:
    def __init__(self, ports, method, instance):
        self.ports = ports
        self.method = method
        self.instance = instance
        self.clock_ports = [port for port, row in ports.items() if row["direction"] == "clock"]

    def under_instance(self, query):
        kind, options, patterns = query
        return format_query(kind, [f"{self.instance}/{pattern}" for pattern in patterns], options)

    def port_objects(self, query):
        kind, options, patterns = query
        if kind == "all_inputs":
            return [p for p, row in self.ports.items() if row["direction"] in ("input", "clock")]
        if kind == "all_outputs":
            return [p for p, row in self.ports.items() if row["direction"] == "output"]
        return expand_ports(patterns, self.ports)

    def command(self, words):
        """Lines for the top; an empty list drops the command."""
        name = words[0]
        queries = [parse_query(word) for word in words]
        kinds = {query[0] for query in queries if query}

        if name in KEPT:
            if kinds & BLOCK_OBJECTS:
                raise SdcError("clock command on block objects: " + " ".join(words))
            return [" ".join(words)]

        if name == "set_timing_derate":
            if not kinds:
                return [" ".join(words)]
            if kinds == {"get_lib_cells"}:
                return [" ".join(words)] if self.method == "flat" else []
            raise SdcError("derate on objects other than library cells: " + " ".join(words))

        if name in PORT_ENVIRONMENT:
            return []

        if name == "set_driving_cell":
            query = queries[-1]
            clocks = [p for p in self.port_objects(query) if p in self.clock_ports]
            if not clocks:
                return []
            return [" ".join(words[:-1] + [format_query("get_ports", clocks)])]

        if name == "set_case_analysis":
            query = queries[-1]
            if query[0] in ("get_ports", "all_inputs"):
                lines = []
                for port in self.port_objects(query):
                    if port in self.clock_ports:
                        target = format_query("get_ports", [port])
                    else:
                        target = format_query("get_pins", [self.ports[port]["register"] + "/QN"])
                    lines.append(" ".join(words[:-1] + [target]))
                return lines
            if query[0] in BLOCK_OBJECTS:
                return [" ".join(words[:-1] + [self.under_instance(query)])] if self.method == "flat" else []
            raise SdcError("case analysis on " + words[-1])

        if name in EXCEPTIONS:
            if kinds & BLOCK_OBJECTS and self.method == "model":
                return []
            out = []
            index = 0
            while index < len(words):
                word = words[index]
                query = queries[index]
                if query and query[0] in BLOCK_OBJECTS:
                    out.append(self.under_instance(query))
                elif query and query[0] == "get_ports":
                    option = out.pop() if out and out[-1] in ENDS else None
                    signals = [p for p in self.port_objects(query) if p not in self.clock_ports]
                    if signals and len(signals) != len(self.port_objects(query)):
                        raise SdcError("exception mixes clock and signal ports: " + " ".join(words))
                    if signals:
                        # The path now starts or ends at a register of the
                        # top, so the bound runs through the block's pin.
                        out.append(ENDS[option] if option else "-through")
                        out.append(format_query("get_pins", [f"{self.instance}/{p}" for p in signals]))
                    else:
                        out.extend([option, word] if option else [word])
                elif query and query[0] in ("all_inputs", "all_outputs"):
                    raise SdcError("exception on all ports: " + " ".join(words))
                else:
                    out.append(word)
                index += 1
            return [" ".join(out)]

        raise SdcError("command not handled for the top: " + " ".join(words))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the block")
    parser.add_argument("--ports", required=True, help="port table from make_top.py")
    parser.add_argument("--method", choices=("flat", "model"), required=True)
    parser.add_argument("--instance", default="u_pfv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = read_ports(args.ports)
        transformer = Transformer(ports, args.method, args.instance)
        lines = []
        for words in read_sdc(args.sdc):
            lines.extend(transformer.command(words))
    except (SdcError, OSError, ValueError) as error:
        fail(error)

    with open(args.out, "w") as handle:
        handle.write(f"# Test top, {args.method} timing, from {args.sdc.split('/')[-1]} by tests/top/top_sdc.py\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
