#!/usr/bin/env python3
"""Planted SRAM faults of the pfv8 bench runs, held to the rules of eco/probes/plants.py at eight lanes."""
import importlib.util
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 8


def main(path):
    spec = importlib.util.spec_from_file_location("plants", os.path.join(ROOT, "eco", "probes", "plants.py"))
    plants = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plants)

    # The released check counts six lanes, so every rule over the lanes is taken again at eight
    plants.LANES = LANES
    return plants.main(path)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "design_pfv8.json")))
