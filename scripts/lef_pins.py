#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one block: names, directions, layers and shapes."""

import argparse
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = " ".join(match.group(2).split())
        found[match.group(1)] = body
    if not found:
        raise SystemExit("lef_pins: no PIN in " + path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    old, new = pins(arguments.reference), pins(arguments.candidate)
    differ = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    for name in differ[:20]:
        state = "missing" if name not in new else "added" if name not in old else "changed"
        print("lef_pins: pin %s %s" % (name, state))
    if differ:
        print("lef_pins: FAIL, %d of %d pins differ between %s and %s" % (len(differ), len(old), arguments.reference, arguments.candidate))
        return 1
    print("lef_pins: PASS, %d pins equal in %s and %s" % (len(old), arguments.reference, arguments.candidate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
