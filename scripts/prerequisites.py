#!/usr/bin/env python3
"""Checks what a make target needs before its first stage, and says how to get what is missing."""

import argparse
import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

HINTS = {
    "pictures": "OpenROAD, which draws the layout pictures; put openroad on PATH",
    "sign-off": "the sign-off command; put it on PATH",
}


def missing_commands(entries):
    """Each entry is ROLE:COMMAND."""
    missing = []
    for entry in entries:
        role, _, name = entry.rpartition(":")
        if shutil.which(name) is None:
            hint = HINTS.get(role, f"the {role} tool, whose version tools/README.rst gives; put it on PATH")
            missing.append(f"command {name}: {hint}")
    return missing


def missing_modules(names, python):
    """The packages of requirements.txt, by their distribution names, as PYTHON sees them."""
    if not names:
        return []
    if shutil.which(python) is None and not Path(python).is_file():
        return [f"Python {python} for the pictures and IR maps, which needs {' '.join(names)}: "
                "unset PLOT_PYTHON to let the build make its own environment, or name a Python that has them"]
    probe = ("import importlib.metadata, sys\n"
             "for name in sys.argv[1:]:\n"
             "    try:\n"
             "        importlib.metadata.distribution(name)\n"
             "    except importlib.metadata.PackageNotFoundError:\n"
             "        print(name)\n")
    result = subprocess.run([python, "-c", probe, *names], capture_output=True, text=True)
    if result.returncode:
        return [f"Python {python} did not answer which packages it has: {result.stderr.strip()[-200:]}"]
    return [f"Python package {name} for {python}: {python} -m pip install -r requirements.txt"
            for name in result.stdout.split()]


def missing_klayout(python):
    if shutil.which(python) is None and not Path(python).is_file():
        return [f"Python {python} for the GDS merge: set PYTHON_EXE to a Python that has the klayout module"]
    result = subprocess.run([python, "-c", "import klayout.db"], capture_output=True, text=True)
    if result.returncode:
        return [f"Python module klayout for {python} (GDS merge): {python} -m pip install klayout, "
                "or set PYTHON_EXE to a Python that has it"]
    return []


def missing_files(paths, hint):
    return [f"file {path}: {hint}" for path in paths if not Path(path).is_file()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True)
    parser.add_argument("--commands", nargs="*", default=[], help="ROLE:COMMAND for each command")
    parser.add_argument("--python-modules", nargs="*", default=[], help="distribution names, as requirements.txt gives them")
    parser.add_argument("--modules-python", default=sys.executable, help="the Python that must have them")
    parser.add_argument("--klayout-python")
    parser.add_argument("--kit-files", nargs="*", default=[])
    parser.add_argument("--kit-hint", default="the ASAP7 platform of OpenROAD-flow-scripts")
    parser.add_argument("--signoff-files", nargs="*", default=[])
    args = parser.parse_args()

    missing = missing_commands(args.commands) + missing_modules(args.python_modules, args.modules_python)
    if args.klayout_python:
        missing += missing_klayout(args.klayout_python)
    missing += missing_files(args.kit_files, args.kit_hint)
    missing += missing_files(args.signoff_files, "installed with the sign-off command")

    checked = (len(args.commands) + len(args.python_modules) + bool(args.klayout_python)
               + len(args.kit_files) + len(args.signoff_files))
    for line in missing:
        print(f"{args.target}: missing {line}")
    if missing:
        print(f"{args.target}: {len(missing)} of {checked} prerequisites missing; nothing was built")
        return 1
    print(f"{args.target}: {checked} prerequisites found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
