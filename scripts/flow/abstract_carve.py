#!/usr/bin/env python3
"""Reopen the gaps of a released abstract around the parent's routes, where a changed block draws no metal near them."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_keepout import SPACING, SQUARE, layer_map, read_layout, read_pins  # noqa: E402


def read_obstructions(text, macro):
    """The OBS section of a LEF macro: its span in the text and its shapes by layer, in nm."""
    start = text.find(f"MACRO {macro}")
    begin = text.find("\n  OBS", start)
    end = text.find("\n  END", begin + 1)
    if start < 0 or begin < 0 or end < 0:
        sys.exit(f"abstract_carve: no OBS section in MACRO {macro}")
    shapes = {}
    order = []
    layer = None
    for line in text[begin:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            shapes.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            left, bottom, right, top = (round(float(value) * 1000) for value in words[1:5])
            shapes[layer].append((db.Box(left, bottom, right, top), line))
    return begin, end, order, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract written from the changed block")
    parser.add_argument("--gds", required=True, help="the changed block")
    parser.add_argument("--top-gds", required=True, help="the parent's layout, with the block placed in it")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", required=True, help="routing layers, as M2-M6")
    parser.add_argument("--channel", type=float, default=3.0, help="clearance opened around the parent's shapes, in minimum spacings")
    parser.add_argument("--released", required=True, help="the released abstract, which the parent was routed against")
    parser.add_argument("--plant", metavar="LAYER", help="draw a box of metal under the parent's first shape on LAYER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    begin, end, order, obstructions = read_obstructions(text, args.macro)
    released = read_obstructions(open(args.released).read(), args.macro)[3]
    pins = read_pins(args.lef, args.macro)
    mapping = layer_map(args.tech)
    block, block_cell = read_layout(args.gds, args.macro)
    top, top_cell = read_layout(args.top_gds, args.top_cell)
    block_index = top.cell(args.macro).cell_index() if top.cell(args.macro) else None
    placements = [instance.dcplx_trans for instance in top_cell.each_inst() if instance.cell_index == block_index]
    if not placements:
        sys.exit(f"abstract_carve: no copy of {args.macro} in {args.top_cell}")
    to_nm = db.ICplxTrans(block.dbu * 1000)
    outline = db.Region(block_cell.bbox().transformed(to_nm))

    low, high = (int(name[1:]) for name in args.layers.split("-"))
    carved = {}
    failed = 0
    for number in range(low, high + 1):
        layer = f"M{number}"
        spacing = SPACING[layer]
        index = top.find_layer(*mapping[layer])
        parent = db.Region()
        if index is not None:
            shapes = top_cell.begin_shapes_rec(index)
            shapes.unselect_cells(args.macro)
            own = db.Region(shapes).merged()
            for placement in placements:
                parent += own.transformed(placement.to_itrans(top.dbu).inverted()).transformed(db.ICplxTrans(top.dbu * 1000))
        parent = parent.merged() & outline
        index = block.find_layer(*mapping[layer])
        drawn = db.Region(block_cell.begin_shapes_rec(index)).merged().transformed(to_nm) if index is not None else db.Region()
        if args.plant == layer:
            corner = next(iter(parent.each())).bbox().center()
            drawn += db.Region(db.Box(corner - db.Vector(20, 20), corner + db.Vector(20, 20)))

        # the channel of each parent shape inside the released abstract's gaps, less the block's own
        # metal; metal that touches a pin is the pin's net, which the parent's wire joins
        layer_pins = pins.get(layer, db.Region())
        pin_metal = drawn.interacting(layer_pins)
        width = round(args.channel * spacing)
        channel = parent.sized(width, width, SQUARE) - (drawn - pin_metal)
        released_obstructions = db.Region([box for box, line in released.get(layer, [])])
        channel &= outline - released_obstructions
        carved[layer] = channel
        kept = db.Region([box for box, line in obstructions.get(layer, [])]) - channel
        uncovered = drawn - kept - layer_pins - pin_metal
        print(f"abstract_carve: {layer}: {channel.area() / 1e6:.2f} um2 opened, "
              f"{uncovered.area() / 1e6:.4f} um2 of drawn metal outside the obstructions")
        failed += uncovered.count()

    if failed:
        print(f"ABSTRACT CARVE FAIL: {failed} shapes of drawn metal are not covered")
        return 1

    # rectangles clear of every channel are written as they were, the others less the channel
    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        channel = carved.get(layer, db.Region())
        for box, line in obstructions[layer]:
            if channel.is_empty() or (channel & db.Region(box)).is_empty():
                lines.append(line)
                continue
            rest = (db.Region(box) - channel).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
            for polygon in rest.each():
                part = polygon.bbox()
                lines.append(f"     RECT  {part.left / 1000:.3f} {part.bottom / 1000:.3f} {part.right / 1000:.3f} {part.top / 1000:.3f} ;")
    with open(args.out, "w") as out:
        out.write(text[:begin + 1] + "\n".join(lines) + text[end:])
    print("ABSTRACT CARVE PASS: every drawn shape lies inside the obstructions or a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
