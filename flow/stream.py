"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The layer map is the platform's. Its LEF paths count from the DEF's
    # folder, so they are replaced by full paths, and no LEF is picked up
    # beside the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions are no mask data
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_path}")

    # Cells as the DEF reader made them from LEF are emptied, vias aside,
    # and take the kit's layout from the GDS files
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the design's own tree goes out, with every cell kept as an instance
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    faults = 0
    for cell in result.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if cell.name in args.black_box:
            print(f"stream: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            faults += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"stream: {cell.name} is not under {args.top}")
            faults += 1
    if faults:
        sys.exit(f"stream: {faults} faults, no GDS written")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(args.out, save)
    print(f"stream: {result.cells()} cells, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
