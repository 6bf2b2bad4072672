"""Reading the hand-off SDC and the block's port list."""

import re
import sys


class SdcError(Exception):
    pass


def split_words(line):
    """Top-level words of one SDC line; braces and brackets stay whole, and
    inside braces a bracket is a plain character, as in Tcl."""
    words = []
    word = ""
    stack = []
    for char in line.strip():
        if char == "{":
            stack.append(char)
        elif char == "[" and (not stack or stack[-1] == "["):
            stack.append(char)
        elif char in "}]" and stack and stack[-1] == {"}": "{", "]": "["}[char]:
            stack.pop()
        elif char == "}" or (char == "]" and not stack):
            raise SdcError(f"unbalanced line: {line}")
        if char.isspace() and not stack:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if stack:
        raise SdcError(f"unbalanced line: {line}")
    if word:
        words.append(word)
    return words


QUERY = re.compile(r"^\[(get_[a-z_]+|all_[a-z_]+)((?: -[a-z_]+)*)(?: \{(.*)\})?\]$")


def parse_query(word):
    """('get_cells', options, patterns) for an object query, None for any other word."""
    match = QUERY.match(word)
    if not match:
        return None
    options = match.group(2).split()
    patterns = match.group(3).split() if match.group(3) is not None else []
    return match.group(1), options, patterns


def format_query(kind, patterns, options=()):
    words = [kind, *options]
    if patterns:
        words.append("{" + " ".join(patterns) + "}")
    return "[" + " ".join(words) + "]"


def read_sdc(path):
    """Commands of a hand-off SDC as lists of words, skipping comments."""
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line.rstrip().endswith("\\"):
                raise SdcError(f"{path}:{number}: continued line")
            try:
                commands.append(split_words(line))
            except SdcError as error:
                raise SdcError(f"{path}:{number}: {error}") from None
    return commands


def glob_to_regex(pattern):
    """SDC object patterns: '*' and '?' are wildcards, brackets are literal."""
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def match_names(patterns, names):
    found = []
    for pattern in patterns:
        regex = glob_to_regex(pattern)
        hits = [name for name in names if regex.match(name)]
        if not hits:
            raise SdcError(f"pattern {pattern} matches no port")
        found.extend(hit for hit in hits if hit not in found)
    return found


def block_ports(netlist, module):
    """Port bits of the module, as (name, direction) in declaration order."""
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise SdcError(f"no module {module} in {netlist}")
    body = text[start.end():]
    bits = []
    for line in body[body.index(";") + 1:].splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if not match:
            break
        direction, msb, lsb, name = match.groups()
        if direction == "inout":
            raise SdcError(f"inout port {name} is not supported")
        if msb:
            step = -1 if int(msb) >= int(lsb) else 1
            for index in range(int(msb), int(lsb) + step, step):
                bits.append((f"{name}[{index}]", direction, name, int(msb), int(lsb)))
        else:
            bits.append((name, direction, name, None, None))
    if not bits:
        raise SdcError(f"no ports found for {module} in {netlist}")
    return bits


def option_value(words, option):
    if option in words:
        index = words.index(option)
        if index + 1 < len(words):
            return words[index + 1]
    return None


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
