#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in, by the layer map of a KLayout technology."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], metavar="CELL",
                        help="a macro with no layout, kept as an empty cell of its name")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # a cell that took its shapes from the LEF alone has no layout in the kit
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and cell.is_empty() and cell.child_instances() == 0]
    missing = [name for name in empty if name not in args.allow_empty]
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)[:10]))
    for name in sorted(set(empty) & set(args.allow_empty)):
        print(f"gds_merge: {name} has no layout and stays an empty cell")

    layout.write(args.out)
    print(f"gds_merge: {layout.cells()} cells, top {args.top}, written to {args.out}")


if __name__ == "__main__":
    main()
