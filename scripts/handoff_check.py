#!/usr/bin/env python3
"""Checks that the hand-off folder stands on its own.

paths: no file names an absolute path or a path into the build folder.
compare: the worst slack of each fresh session equals the hand-off's timing summary.
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# An absolute path is a word that starts with '/' and holds another '/', as
# in /opt/x or "/work/y". SDC patterns such as */QN and get_pins {a/b} start
# with a name, so they do not match.
ABSOLUTE = re.compile(r"(?:^|[\s\"'{(=,:;\[])(/[A-Za-z0-9_.+-]+/\S*)")
BUILD = re.compile(r"(?:^|[^A-Za-z0-9_.-])(build/\S*)")

# GDS record types that hold text
GDS_TEXT_RECORDS = {0x02: "LIBNAME", 0x06: "STRNAME", 0x12: "SNAME", 0x19: "STRING", 0x2C: "PROPVALUE",
                    0x1F: "REFLIBS", 0x20: "FONTS", 0x23: "ATTRTABLE"}


class CannotRead(Exception):
    pass


def gds_strings(path):
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise CannotRead(f"{path}: broken GDS record at byte {offset}")
        if kind in GDS_TEXT_RECORDS:
            yield GDS_TEXT_RECORDS[kind], data[offset + 4:offset + length].rstrip(b"\0").decode("latin-1")
        if kind == 0x04:  # ENDLIB
            return
        offset += length
    raise CannotRead(f"{path}: GDS ends without ENDLIB")


def png_strings(path):
    data = path.read_bytes()
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        raise CannotRead(f"{path}: not a PNG file")
    offset = 8
    while offset + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if kind in (b"tEXt", b"iTXt"):
            yield kind.decode(), body.replace(b"\0", b" ").decode("latin-1")
        elif kind == b"zTXt":
            keyword, _, rest = body.partition(b"\0")
            yield "zTXt", keyword.decode("latin-1") + " " + zlib.decompress(rest[1:]).decode("latin-1")
        elif kind == b"IEND":
            return
        offset += 12 + length
    raise CannotRead(f"{path}: PNG ends without IEND")


def text_lines(path):
    with path.open("rb") as handle:
        head = handle.read(4096)
    if b"\0" in head:
        raise CannotRead(f"{path}: binary file of a kind this check does not read")
    with path.open(encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            yield f"line {number}", line


def check_paths(folder):
    folder = Path(folder)
    files = sorted(path for path in folder.rglob("*") if path.is_file() or path.is_symlink())
    if not files:
        print(f"paths: FAIL, no files in {folder}")
        return 1
    failed = 0
    for path in files:
        name = path.relative_to(folder)
        if path.is_symlink():
            print(f"paths: {name} is a link to {path.readlink()}")
            failed += 1
            continue
        if path.suffix == ".gds":
            reader = gds_strings
        elif path.suffix == ".png":
            reader = png_strings
        else:
            reader = text_lines
        try:
            hits = []
            for place, text in reader(path):
                match = ABSOLUTE.search(text) or BUILD.search(text)
                if match:
                    hits.append(f"{place}: {match.group(1)[:80]}")
            if hits:
                print(f"paths: {name} {hits[0]}" + (f" and {len(hits) - 1} more" if len(hits) > 1 else ""))
                failed += 1
        except CannotRead as error:
            print(f"paths: cannot read {error}")
            failed += 1
    print(f"paths: {len(files)} files read, {failed} with a path outside the folder or a fault")
    return 1 if failed else 0


def read_summary(path):
    worst = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[2] in ("setup", "hold"):
            worst[(fields[0], fields[1], fields[2])] = float(fields[3])
    return worst


def compare(summary, sessions):
    expected = read_summary(summary)
    if not expected:
        print(f"compare: FAIL, no rows in {summary}")
        return 1
    found = {}
    for log in sessions:
        text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
        rows = re.findall(r"^session (\S+) (\S+) setup (\S+) hold (\S+)$", text, re.M)
        if len(rows) != 1:
            print(f"compare: {log} holds {len(rows)} session lines, not one")
            return 1
        mode, corner, setup, hold = rows[0]
        found[(mode, corner, "setup")] = float(setup)
        found[(mode, corner, "hold")] = float(hold)
    failed = 0
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'summary':>9} {'session':>9}  result")
    for key in sorted(expected):
        value = found.get(key)
        same = value is not None and abs(value - expected[key]) < 0.05
        failed += not same
        shown = "missing" if value is None else f"{value:.1f}"
        print(f"{key[0]:<6} {key[1]:<6} {key[2]:<6} {expected[key]:>9.1f} {shown:>9}  {'same' if same else 'DIFFERENT'}")
    for key in sorted(set(found) - set(expected)):
        print(f"compare: session {' '.join(key)} has no row in the summary")
        failed += 1
    print(f"compare: {len(expected) - failed if failed <= len(expected) else 0} of {len(expected)} equal")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("folder")
    table = commands.add_parser("compare")
    table.add_argument("--summary", required=True)
    table.add_argument("sessions", nargs="+")
    args = parser.parse_args()
    if args.command == "paths":
        return check_paths(args.folder)
    return compare(args.summary, args.sessions)


if __name__ == "__main__":
    sys.exit(main())
