#!/usr/bin/env python3
"""Functional ECO patch: the changed logic of a resynthesized netlist, for a routed netlist.

Both netlists are simulated from the same random values on their registers,
macro outputs and input ports. Every endpoint (register data and reset pins,
clock-gate enables, macro inputs and output ports) whose function differs is
rebuilt: an existing net with the same function is reused where there is one,
the routed driver is kept and only its inputs are rewired where it is of the
same cell and drives nothing else, and otherwise the gate of the new netlist
is copied. Logic that then drives nothing is removed. The result is a Tcl
file of edits for the layout and a JSON summary, and the patched netlist is
simulated again against the new one before either is written.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

import numpy as np

PATTERNS = 8192
# Share of ones in each group of patterns. Wide AND and OR trees only toggle
# under strongly biased inputs. The bits of one bus share the direction of
# the bias in a group, and other buses and registers draw their own, or a
# clear or an enable would mask the rest.
BIASES = [0.5, 0.5, 0.5, 0.5] + [0.9, 0.97, 0.99, 0.995, 0.998, 0.999] * 10
MASK = (1 << PATTERNS) - 1
# Nets that read this many leaves or fewer are compared over every value of
# them before one stands in for another
EXHAUSTIVE_LEAVES = 24

# Pins that carry clocks, and the input that only the inserted scan logic
# reads, held at its functional value. test_mode stays a free input, since the
# RTL reads it and a net that depends on it must keep that dependence.
CLOCK_PINS = {"CLK", "clk"}
HELD_PORTS = {"scan_en": 0}

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


# ----------------------------------------------------------------------------
# Liberty

def read_liberty(paths):
    """Output functions, input pins and kinds of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                cell["macro"] = True
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
                elif direction:
                    cell["inputs"].append(bus.group(1))
            cells[name] = cell
    return cells


def compile_function(expression, inputs):
    """A Python function of the input values, from a Liberty expression."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: "v[%r]" % match.group(1), text)
    text = text.replace("v['0']", "0").replace("v['1']", "-1")
    if text.strip() == "0":
        return lambda v, mask=MASK: 0
    if text.strip() == "1":
        return lambda v, mask=MASK: mask
    code = compile("(%s) & mask" % text, "<function>", "eval")
    return lambda v, mask=MASK: eval(code, {}, {"v": v, "mask": mask})


# ----------------------------------------------------------------------------
# Netlists

class Netlist:
    def __init__(self, path, library):
        self.instances = {}          # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.library = library
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                declared = statement.split(None, 1)[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
                names = []
                if width:
                    high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in rest.split(","):
                        name = name.strip()
                        names += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    names = [name.strip() for name in declared.split(",")]
                if head == "input":
                    self.inputs += names
                elif head == "output":
                    self.outputs += names
                continue
            if head == "assign":
                raise SystemExit("eco_patch: assign statements are not handled: " + statement[:80])
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("eco_patch: cannot read the statement: " + statement[:120])
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s\)]+)?\s*\)", connections):
                net = pin.group(2)
                if not net:
                    continue
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = unescape(bit)
                else:
                    pins[pin.group(1)] = unescape(net)
            self.instances[unescape(name)] = (master, pins)

    def index(self):
        self.driver = {}                        # net -> (instance, pin)
        self.loads = defaultdict(list)          # net -> [(instance, pin)]
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                if pins:
                    raise SystemExit("eco_patch: no Liberty cell for %s (%s)" % (master, name))
                continue
            for pin, net in pins.items():
                if base_pin(pin) in cell["outputs"]:
                    if net in self.driver:
                        raise SystemExit("eco_patch: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("", port))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        if cell is None:
            return "physical"
        if cell.get("macro"):
            return "macro"
        if cell["sequential"]:
            return "sequential"
        if not cell["outputs"]:
            return "physical"
        return "logic"


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ----------------------------------------------------------------------------
# Simulation

def leaf_values(keys):
    """Random values for every leaf, the same for a key in both netlists."""
    ordered = sorted(keys)
    values = {}
    group = PATTERNS // len(BIASES)
    assert group * len(BIASES) == PATTERNS
    for key in ordered:
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = np.random.default_rng(seed)
        bus = int.from_bytes(hashlib.sha256(re.sub(r"\[\d+\]", "", key).encode()).digest()[:8], "little")
        directions = np.random.default_rng(bus).random(len(BIASES)) < 0.5
        bits = np.concatenate([(generator.random(group) < bias) ^ flip for bias, flip in zip(BIASES, directions)])
        values[key] = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
    return values


def leaves(netlist):
    """Each leaf net with its key: registers, clock gates and macros by instance and pin, ports by name."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        cell = netlist.library[master]
        for pin, net in pins.items():
            if base_pin(pin) not in cell["outputs"]:
                continue
            if kind == "sequential":
                key = "reg:%s/%s" % (register_key(name), "Q" if pin in ("Q", "QN") else pin)
                function = (cell["outputs"][pin] or "").strip()
                inverted = function.startswith("!") or function.startswith("IQN")
                result[net] = (key, inverted)
            else:
                result[net] = ("macro:%s/%s" % (name, pin), False)
    for port in netlist.inputs:
        result[port] = ("port:%s" % port, False)
    return result


def simulate(netlist, values, functions, index=None):
    """Values of every net, with leaves from values, and with an index of the
    leaves, each net's structural support as a bit set of them."""
    net_value = {}
    support = {}
    for net, (key, inverted) in leaves(netlist).items():
        port = key[5:] if key.startswith("port:") else None
        if port in HELD_PORTS:
            net_value[net] = MASK if HELD_PORTS[port] else 0
            support[net] = 0
            continue
        value = values[key]
        net_value[net] = (~value & MASK) if inverted else value
        if index is not None:
            support[net] = 1 << index[key]
    pending = {}
    ready = []
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) != "logic":
            continue
        cell = netlist.library[master]
        inputs = [net for pin, net in pins.items() if pin in cell["inputs"]]
        missing = [net for net in set(inputs) if net not in net_value]
        pending[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            ready.append(name)
    evaluated = 0
    while ready:
        name = ready.pop()
        evaluated += 1
        master, pins = netlist.instances[name]
        cell = netlist.library[master]
        inputs = {pin: net_value[net] for pin, net in pins.items() if pin in cell["inputs"]}
        for pin in cell["inputs"]:
            if pin not in inputs:
                raise SystemExit("eco_patch: input %s of %s is open" % (pin, name))
        if index is not None:
            reach = 0
            for pin, net in pins.items():
                if pin in cell["inputs"]:
                    reach |= support[net]
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                net_value[net] = functions[(master, pin)](inputs)
                if index is not None:
                    support[net] = reach
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit("eco_patch: %d gates never evaluated (a loop or an undriven net), e.g. %s" % (len(stuck), stuck[:3]))
    if index is not None:
        return net_value, support
    return net_value


def cone_value(netlist, net, columns, index, functions, mask, memo):
    """Value of a net over the given leaf columns (by leaf index), from its cone alone."""
    if net in memo:
        return memo[net]
    stack = [net]
    lookup = netlist.leaf_lookup
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in lookup:
            key, inverted = lookup[current]
            port = key[5:] if key.startswith("port:") else None
            if port in HELD_PORTS:
                value = mask if HELD_PORTS[port] else 0
            else:
                value = columns[index[key]]
                if inverted:
                    value = ~value & mask
            memo[current] = value
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        cell = netlist.library[master]
        pending = [pins[p] for p in cell["inputs"] if pins[p] not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = functions[(master, pin)]({p: memo[pins[p]] for p in cell["inputs"]}, mask)
        stack.pop()
    return memo[net]


def endpoints(netlist):
    """Each endpoint as (key, instance, pin, net): register and clock-gate inputs, macro inputs, output ports."""
    result = []
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind not in ("sequential", "macro"):
            continue
        cell = netlist.library[master]
        for pin, net in pins.items():
            if base_pin(pin) in cell["outputs"] or pin in CLOCK_PINS or pin in ("SE", "SI") and master.startswith("SDF"):
                continue
            prefix = "reg:%s" % register_key(name) if kind == "sequential" else "macro:%s" % name
            result.append(("%s/%s" % (prefix, pin), name, pin, net))
    for port in netlist.outputs:
        result.append(("port:%s" % port, "", port, port))
    return result


def scan_dependent(netlist):
    """Nets whose logic reads a held port, which must never stand in for a functional net."""
    return fanout_cone(netlist, [port for port in netlist.inputs if port in HELD_PORTS])


def fanout_cone(netlist, sources):
    """Nets that the combinational logic from these nets reaches, the nets included."""
    marked = set(sources)
    frontier = list(marked)
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads.get(net, []):
            if not name or netlist.kind(name) != "logic":
                continue
            master, pins = netlist.instances[name]
            for out_pin, out_net in pins.items():
                if out_pin in netlist.library[master]["outputs"] and out_net not in marked:
                    marked.add(out_net)
                    frontier.append(out_net)
    return marked


# ----------------------------------------------------------------------------
# Patch

class Patch:
    def __init__(self, old, new, old_values, new_values, old_support, new_support, prefix):
        self.old, self.new = old, new
        self.old_values, self.new_values = old_values, new_values
        self.old_support, self.new_support = old_support, new_support
        self.old_inputs = set(old.inputs)
        self.prefix = prefix
        self.created = {}          # instance -> (master, {pin: net})
        self.new_nets = []
        self.connect = []          # (instance, pin, net) on existing instances
        self.memo = {}             # new net -> old or created net
        self.counter = 0
        self.touched = set()
        self.in_place = []
        self.modified = set()
        self.tainted = set()
        self.exact_memo = {}
        held = scan_dependent(old)
        self.by_value = {}
        for net, value in old_values.items():
            if net in held or self.is_clock(old, net):
                continue
            self.by_value.setdefault(value, []).append((self.depth(net), net))
        for candidates in self.by_value.values():
            candidates.sort()

    def depth(self, net):
        """Buffers between a net and its logic source, so that the source is preferred."""
        count = 0
        while net in self.old.driver and count < 50:
            name, _ = self.old.driver[net]
            if not name:
                break
            master, pins = self.old.instances[name]
            if not is_buffer(master):
                break
            net = pins[self.old.library[master]["inputs"][0]]
            count += 1
        return count

    @staticmethod
    def is_clock(netlist, net):
        return any(pin in CLOCK_PINS for _, pin in netlist.loads.get(net, []))

    def name(self, kind):
        self.counter += 1
        return "%s_%s_%d" % (self.prefix, kind, self.counter)

    def resolve(self, net):
        """An existing or created net with the function of this new net."""
        if net in self.memo:
            return self.memo[net]
        found = self.match(net)
        if found is not None:
            self.memo[net] = found
            return found
        name, pin = self.new.driver[net]
        master, pins = self.new.instances[name]
        cell = self.new.library[master]
        if is_buffer(master):
            found = self.resolve(pins[cell["inputs"][0]])
            self.memo[net] = found
            return found
        if self.new.kind(name) != "logic":
            raise SystemExit("eco_patch: no existing net for the %s output of %s" % (pin, name))
        instance = self.name("cell")
        connections = {}
        for out_pin, out_net in pins.items():
            if out_pin in cell["outputs"]:
                created = self.name("net")
                self.new_nets.append(created)
                connections[out_pin] = created
                self.memo[out_net] = created
        self.created[instance] = (master, connections)
        for in_pin in cell["inputs"]:
            connections[in_pin] = self.resolve(pins[in_pin])
        return self.memo[net]

    def rewire_in_place(self, old_net, new_net):
        """Rewire the inputs of the routed driver where it matches the new one; True if done."""
        chain = [old_net]
        net = old_net
        while True:
            if len(self.old.loads.get(net, [])) != 1 or net not in self.old.driver:
                return False
            name, _ = self.old.driver[net]
            master, pins = self.old.instances[name]
            if not is_buffer(master):
                break
            net = pins[self.old.library[master]["inputs"][0]]
            chain.append(net)
        while new_net in self.new.driver:
            name_new, _ = self.new.driver[new_net]
            master_new, pins_new = self.new.instances[name_new]
            if not is_buffer(master_new):
                break
            new_net = pins_new[self.new.library[master_new]["inputs"][0]]
        old_name, old_pin = self.old.driver[net]
        new_name, new_pin = self.new.driver.get(new_net, (None, None))
        if new_name is None or self.old.kind(old_name) != "logic" or self.new.kind(new_name) != "logic":
            return False
        old_master, old_pins = self.old.instances[old_name]
        new_master, new_pins = self.new.instances[new_name]
        if function_of(self.old.library, old_master, old_pin) != function_of(self.new.library, new_master, new_pin) \
                or len(self.old.library[old_master]["outputs"]) != 1:
            return False
        for in_pin in self.old.library[old_master]["inputs"]:
            if self.same(old_pins[in_pin], new_pins[in_pin]):
                continue
            source = self.resolve(new_pins[in_pin])
            self.connect.append((old_name, in_pin, source))
            self.touched.update([old_pins[in_pin], source])
        self.in_place.append(old_name)
        for changed in chain:
            self.modified.add(changed)
        return True

    def same(self, old_net, new_net):
        """True where a routed net already has the function of a net of the new
        netlist: equal on every pattern, and reading no leaf that the routed
        net does not read. A function that depends on a new leaf in patterns
        too rare to be drawn is thus never taken for an old one."""
        return (old_net not in self.modified
                and self.old_values.get(old_net) == self.new_values[new_net]
                and self.new_support[new_net] & ~self.old_support.get(old_net, 0) == 0
                and new_net not in self.tainted
                and self.exact(old_net, new_net))

    def exact(self, old_net, new_net):
        """Both nets over every value of their leaves, where they read few
        enough: a register's unused states, such as a March element past the
        last, are rare in any draw, and synthesis may treat them otherwise."""
        pair = (old_net, new_net)
        if pair in self.exact_memo:
            return self.exact_memo[pair]
        bits = self.old_support.get(old_net, 0) | self.new_support[new_net]
        positions = [position for position in range(bits.bit_length()) if bits >> position & 1]
        if len(positions) > EXHAUSTIVE_LEAVES:
            self.exact_memo[pair] = True
            return True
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
        equal = (cone_value(self.old, old_net, columns, self.index, self.functions, mask, {})
                 == cone_value(self.new, new_net, columns, self.index, self.functions, mask, {}))
        self.exact_memo[pair] = equal
        return equal

    def match(self, new_net):
        """The routed net nearest its source that has the function of a new net, or None."""
        if new_net in self.tainted:
            return None
        best = None
        port = None
        for _, old_net in self.by_value.get(self.new_values[new_net], []):
            if not self.same(old_net, new_net):
                continue
            # An input port's own net feeds only its port buffer, so a new
            # load takes the buffer's output or another copy of the net
            if old_net in self.old_inputs:
                port = port or old_net
                continue
            if self.old_support[old_net] == self.new_support[new_net]:
                return old_net
            if best is None:
                best = old_net
        return best if best is not None else port


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def function_of(library, master, pin):
    return (library[master]["outputs"].get(pin), tuple(library[master]["inputs"]))


# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that layout inserted, which the new netlist ties off")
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

    old_leaves = leaves(old)
    new_leaves = leaves(new)
    keys = set(key for key, _ in old_leaves.values()) | set(key for key, _ in new_leaves.values())
    values = leaf_values(keys)
    index = {key: position for position, key in enumerate(sorted(keys))}
    old_values, old_support = simulate(old, values, functions, index)
    new_values, new_support = simulate(new, values, functions, index)

    old_registers = {register_key(name): name for name in old.instances if old.kind(name) == "sequential"}
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == "sequential"}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit("eco_patch: registers removed by the change are not handled: %s" % removed_registers[:5])

    def inserted(key):
        return key.startswith("port:") and any(fnmatch.fnmatch(key[5:], pattern) for pattern in arguments.inserted)

    old_points = {key: (name, pin, net) for key, name, pin, net in endpoints(old) if not inserted(key)}
    new_points = {key: (name, pin, net) for key, name, pin, net in endpoints(new) if not inserted(key)}
    missing = sorted(key for key in old_points if key not in new_points)
    if missing:
        raise SystemExit("eco_patch: endpoints of the routed netlist missing from the new one: %s" % missing[:5])

    patch = Patch(old, new, old_values, new_values, old_support, new_support, arguments.prefix)
    patch.index, patch.functions = index, functions
    old.leaf_lookup, new.leaf_lookup = old_leaves, new_leaves
    patch.removed_loads = set()
    # A net that reads a new register can equal no routed net, whatever the
    # patterns show, so its logic is always rebuilt
    patch.tainted = fanout_cone(new, [net for key in added_registers
                                      for pin, net in new.instances[new_registers[key]][1].items()
                                      if pin in library[new.instances[new_registers[key]][0]]["outputs"]])
    # New registers keep their names and take their clock from the layout
    added = []
    for key in added_registers:
        name = new_registers[key]
        master, pins = new.instances[name]
        cell = library[master]
        connections = {}
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                created = patch.memo.get(net)
                if created is None:
                    created = patch.name("net")
                    patch.new_nets.append(created)
                    patch.memo[net] = created
                connections[pin] = created
        patch.created[name] = (master, connections)
        added.append(name)
    changed = []
    for key in sorted(old_points):
        name, pin, net = old_points[key]
        new_name, new_pin, new_net = new_points[key]
        # An endpoint counts as changed by its value, over every value of its
        # leaves where they are few. Synthesis of the copy may read a
        # redundant leaf that the routed logic does not, and that alone must
        # not pull unchanged logic into the patch.
        if old_values[net] == new_values[new_net] and new_net not in patch.tainted \
                and patch.exact(net, new_net):
            continue
        changed.append(key)
        if not name:
            # An output port changes at the input of its port buffer
            driver = old.driver.get(net)
            if not driver or not driver[0] or not is_buffer(old.instances[driver[0]][0]) or any(load for load, _ in old.loads.get(net, [])):
                raise SystemExit("eco_patch: output port %s changes and has no port buffer of its own" % pin)
            name = driver[0]
            master, pins = old.instances[name]
            pin = old.library[master]["inputs"][0]
            net = pins[pin]
        elif patch.rewire_in_place(net, new_net):
            continue
        source = patch.resolve(new_net)
        patch.connect.append((name, pin, source))
        patch.removed_loads.add((name, pin))
        patch.touched.update([net, source])

    for name in added:
        master, connections = patch.created[name]
        _, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in library[master]["outputs"]:
                continue
            if pin in CLOCK_PINS:
                connections[pin] = "@clock:" + clock_source(new, net)
                continue
            connections[pin] = patch.resolve(net)

    # Pins moved off a net and gates that drive nothing any more
    edits = {}
    for name, pin, net in patch.connect:
        edits[(name, pin)] = net
    load_count = defaultdict(int)
    for net, loads in old.loads.items():
        load_count[net] = len([load for load in loads if load not in edits])
    for (name, pin), net in edits.items():
        load_count[net] += 1
    for _, (master, connections) in patch.created.items():
        for pin, net in connections.items():
            if pin not in library[master]["outputs"]:
                load_count[net] += 1
    removed = []
    queue = [net for net, count in load_count.items() if count == 0 and net in old.driver]
    removed_set = set()
    while queue:
        net = queue.pop()
        name, _ = old.driver[net]
        if not name or name in removed_set or old.kind(name) != "logic":
            continue
        master, pins = old.instances[name]
        outputs = [pins[pin] for pin in library[master]["outputs"] if pin in pins]
        if any(load_count[output] > 0 for output in outputs):
            continue
        if master.startswith(("TIE",)):
            continue
        removed_set.add(name)
        removed.append(name)
        for pin, in_net in pins.items():
            if pin in library[master]["inputs"]:
                key = (name, pin)
                target = edits.get(key, in_net)
                load_count[target] -= 1
                patch.touched.add(target)
                if load_count[target] == 0 and target in old.driver:
                    queue.append(target)
    removed_nets = sorted(set(net for name in removed for pin, net in old.instances[name][1].items()
                              if pin in library[old.instances[name][0]]["outputs"]))

    # Check: simulate the patched netlist and compare every endpoint of the new one
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.inputs, patched.outputs = old.inputs, old.outputs
    patched.instances = {}
    for name, (master, pins) in old.instances.items():
        if name in removed_set:
            continue
        pins = dict(pins)
        for pin in list(pins):
            if (name, pin) in edits:
                pins[pin] = edits[(name, pin)]
        patched.instances[name] = (master, pins)
    for name, (master, connections) in patch.created.items():
        pins = {}
        for pin, net in connections.items():
            if net.startswith("@clock:"):
                net = "clk"
            pins[pin] = net
        patched.instances[name] = (master, pins)
    patched.index()
    patched_values, patched_support = simulate(patched, values, functions, index)
    mismatches = []
    rebuilt = set(changed)
    new_register_keys = tuple("reg:%s/" % key[4:] for key in added_registers)
    patched_points = {key: net for key, name, pin, net in endpoints(patched) if not inserted(key)}
    for key, (name, pin, net) in new_points.items():
        if key not in patched_points:
            mismatches.append(key + " (missing)")
        elif patched_values[patched_points[key]] != new_values[net]:
            mismatches.append(key)
        elif (key in rebuilt or key.startswith(new_register_keys)) \
                and new_support[net] & ~patched_support[patched_points[key]]:
            mismatches.append(key + " (reads a leaf that the patch lost)")
    print("endpoints: %d in the routed netlist, %d changed; %d registers added" % (len(old_points), len(changed), len(added)))
    print("patch: %d cells added (%d registers), %d cells removed, %d gates rewired in place, %d pins moved" %
          (len(patch.created), len(added), len(removed), len(patch.in_place), len(edits)))
    print("check: %d of %d endpoints of the new netlist differ in the patched one (%d patterns, and the leaves of rebuilt logic)" %
          (len(mismatches), len(new_points), PATTERNS))
    if mismatches:
        print("eco_patch: the patched netlist differs at %s" % mismatches[:10])
        sys.exit(1)

    # Edits for the layout
    touched = sorted(net for net in patch.touched | set(patch.new_nets) if net not in removed_nets)
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from %s and %s\n" % (arguments.old, arguments.new))
        for net in patch.new_nets:
            handle.write("eco_net {%s}\n" % net)
        for name, (master, connections) in patch.created.items():
            handle.write("eco_cell {%s} %s\n" % (name, master))
        for name, (master, connections) in patch.created.items():
            for pin, net in sorted(connections.items()):
                if net.startswith("@clock:"):
                    handle.write("eco_clock {%s} %s {%s}\n" % (name, pin, net[7:]))
                else:
                    handle.write("eco_connect {%s} %s {%s}\n" % (name, pin, net))
        for (name, pin), net in sorted(edits.items()):
            handle.write("eco_connect {%s} %s {%s}\n" % (name, pin, net))
        for name in removed:
            handle.write("eco_remove {%s}\n" % name)
        for net in removed_nets:
            handle.write("eco_remove_net {%s}\n" % net)
    summary = {
        "old": arguments.old, "new": arguments.new, "patterns": PATTERNS,
        "endpoints": len(old_points), "changed_endpoints": changed,
        "registers_added": added, "cells_added": sorted(patch.created), "cells_removed": removed,
        "rewired_in_place": patch.in_place, "pins_moved": len(edits),
        "nets_touched": touched, "nets_removed": removed_nets,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)


def clock_source(netlist, net):
    """The port or clock-gate output that a register's clock comes from."""
    seen = 0
    while net in netlist.driver and seen < 100:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if not is_buffer(master) and not master.startswith("INV"):
            return "%s/%s" % (name, pin)
        net = pins[netlist.library[master]["inputs"][0]]
        seen += 1
    return net


if __name__ == "__main__":
    main()
