#!/usr/bin/env python3
"""Model against flat timing of the test top, paired port by port, edge and check."""

import argparse
import sys
from pathlib import Path

RESETS = ("rst_n", "ring_rst_n", "trst_n")


class ReadError(Exception):
    pass


def read_paths(path):
    """{(port, edge, check): slack or None} from a timing run's port table."""
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or words[2] not in ("rise", "fall") or words[3] not in ("max", "min"):
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = None if words[4] == "none" else float(words[4])
        except ValueError:
            raise ReadError(f"{path}:{number}: cannot read '{line}'") from None
        rows[(words[0], words[2], words[3])] = slack
    if not rows:
        raise ReadError(f"{path} holds no port")
    return rows


def read_internal(path):
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in ("setup", "hold"):
            found[words[0]] = (float(words[1]), words[2], words[3])
    if set(found) != {"setup", "hold"}:
        raise ReadError(f"{path} lacks the setup or the hold line")
    return found


def read_resets(path):
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[0] not in RESETS:
            raise ReadError(f"{path}: cannot read '{line}'")
        rows.append((words[0], float(words[1]), float(words[2])))
    if {row[0] for row in rows} != set(RESETS):
        raise ReadError(f"{path} lacks a reset pin")
    return rows


def worst(rows, check, skip=()):
    slacks = [(slack, key) for key, slack in rows.items()
              if key[2] == check and slack is not None and key[0] not in skip]
    return min(slacks) if slacks else (None, None)


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    table = []
    details = []
    try:
        for mode in args.modes:
            for corner in args.corners:
                run = f"{mode}_{corner}"
                flat = read_paths(args.dir / f"flat_{run}.paths")
                model = read_paths(args.dir / f"model_{run}.paths")
                internal = read_internal(args.dir / f"flat_{run}.internal")
                if set(flat) != set(model):
                    raise ReadError(f"{run}: the two runs list different ports")

                differences = []
                one_sided = []
                for key in sorted(flat):
                    if flat[key] is None and model[key] is None:
                        continue
                    if flat[key] is None or model[key] is None:
                        one_sided.append(key)
                        continue
                    differences.append((model[key] - flat[key], key))
                signals = [item for item in differences if item[1][0] not in RESETS]
                resets = [item for item in differences if item[1][0] in RESETS]
                largest = max(signals, key=lambda item: abs(item[0])) if signals else (None, None)
                optimistic = max(signals, key=lambda item: item[0]) if signals else (None, None)
                reset_largest = max(resets, key=lambda item: abs(item[0])) if resets else (None, None)

                row = [mode, corner]
                for check in ("max", "min"):
                    for rows in (model, flat):
                        row.append(text(worst(rows, check, RESETS)[0]))
                row.append(text(largest[0]))
                row.append(f"{largest[1][0]} {largest[1][1]} {'setup' if largest[1][2] == 'max' else 'hold'}"
                           if largest[1] else "-")
                row.append(text(max(optimistic[0], 0.0)) if optimistic[1] else "-")
                row.append(text(reset_largest[0]))
                row.append(text(internal["setup"][0]))
                row.append(text(internal["hold"][0]))
                row.append(str(len(differences)))
                row.append(str(len(one_sided)))
                table.append(row)

                details.append(f"{mode} at {corner}")
                for check, name in (("max", "setup"), ("min", "hold")):
                    for label, rows in (("model", model), ("flat", flat)):
                        slack, key = worst(rows, check, RESETS)
                        where = f"{key[0]} ({key[1]})" if key else "no path"
                        details.append(f"  worst port {name:5} {label:5} {text(slack, 2):>9}  {where}")
                for reset in RESETS:
                    readings = []
                    for label, rows in (("model", model), ("flat", flat)):
                        setup = min((rows.get((reset, edge, "max")) for edge in ("rise", "fall")
                                     if rows.get((reset, edge, "max")) is not None), default=None)
                        hold = [rows.get((reset, edge, "min")) for edge in ("rise", "fall")]
                        hold_text = "none" if all(value is None for value in hold) else text(
                            min(value for value in hold if value is not None), 2)
                        readings.append(f"{label} bound {text(setup, 2)}, hold {hold_text}")
                    details.append(f"  {reset:10} " + "; ".join(readings))
                for port, latest, arrival in read_resets(args.dir / f"flat_{run}.resets"):
                    details.append(f"  {port:10} flat: latest arrival at the pin {latest:.2f} after the clock "
                                   f"at the top's register (which reaches it at {arrival:.2f})")
                for check, name in (("max", "setup"), ("min", "hold")):
                    slack, start, end = internal[name]
                    details.append(f"  block-internal {name:5} flat {slack:9.2f}  {start} to {end}")
                spread = sorted(signals, key=lambda item: abs(item[0]), reverse=True)[:5]
                for difference, key in spread:
                    details.append(f"  model - flat {difference:+8.2f}  {key[0]} {key[1]} "
                                   f"{'setup' if key[2] == 'max' else 'hold'}")
                for key in one_sided[:10]:
                    side = "model" if flat[key] is None else "flat"
                    details.append(f"  timed by {side} alone: {key[0]} {key[1]} {'setup' if key[2] == 'max' else 'hold'}")
                if len(one_sided) > 10:
                    details.append(f"  ... {len(one_sided) - 10} more timed by one method alone")
                details.append("")
    except (ReadError, ValueError, OSError) as error:
        print(f"compare: {error}", file=sys.stderr)
        return 1

    header = ["mode", "corner", "setup model", "setup flat", "hold model", "hold flat",
              "max diff", "at", "optimism", "reset diff", "int setup", "int hold", "paired", "one-sided"]
    widths = [max(len(str(row[index])) for row in table + [header]) for index in range(len(header))]
    lines = [
        "Test top: one copy of the block between registers of the top, timed with the",
        "Liberty model and flat (routed netlist and SPEF). Slack in ps. The setup and hold",
        "columns are the worst paths through the block's signal ports, reset pins aside;",
        "max diff is the largest model - flat difference on one signal port, edge and check,",
        "optimism the largest by which the model reads more slack than flat (0 when it never",
        "does), and reset diff the largest on the reset pins' asynchronous bound; int setup",
        "and int hold are the worst flat paths that do not cross a port.",
        "",
        "  ".join(f"{name:>{width}}" for name, width in zip(header, widths)),
    ]
    for row in table:
        lines.append("  ".join(f"{value:>{width}}" for value, width in zip(row, widths)))
    print("\n".join(lines[-len(table) - 1:]))
    lines.append("")
    lines.extend(details)
    args.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
