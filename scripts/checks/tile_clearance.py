#!/usr/bin/env python3
"""Shapes that a changed tile adds against the top's own shapes over every placed copy of the tile."""

import argparse
import re
import sys

import klayout.db as db

# minimum width and spacing of the routing layers, in nm
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40,
           "V1": 18, "V2": 18, "V3": 18, "V4": 24, "V5": 24, "V6": 32, "V7": 32, "V8": 40}


def layer_map(technology):
    text = open(technology).read()
    found = dict(re.findall(r"'(M\d|V\d) : (\d+/\d+)'", text))
    missing = sorted(set(SPACING) - set(found))
    if missing:
        sys.exit(f"tile_clearance: {technology} maps no layer {', '.join(missing)}")
    pins = dict(re.findall(r"'(M\d)\.PIN : (\d+/\d+)'", text))
    return found, pins


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def flat_region(layout, cell, spec):
    layer, datatype = (int(v) for v in spec.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)).merged()


def own_region(layout, cell, spec, without):
    layer, datatype = (int(v) for v in spec.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_cells(without)
    return db.Region(shapes).merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS of the tile that the top was routed with")
    parser.add_argument("--new", required=True, help="GDS of the changed tile")
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--plant", metavar="LAYER", help="copy one of the top's shapes on LAYER into the changed tile")
    args = parser.parse_args()

    layers, pin_layers = layer_map(args.tech)
    old = read(args.old)
    new = read(args.new)
    top = read(args.top)
    for layout, path, name in ((old, args.old, args.tile), (new, args.new, args.tile), (top, args.top, args.top_cell)):
        if layout.cell(name) is None:
            sys.exit(f"tile_clearance: no cell {name} in {path}")
    old_cell = old.cell(args.tile)
    new_cell = new.cell(args.tile)
    top_cell = top.cell(args.top_cell)
    if old_cell.dbbox() != new_cell.dbbox():
        print(f"FAIL outline {new_cell.dbbox()} differs from {old_cell.dbbox()}")
        return 1

    tile_index = top.cell(args.tile).cell_index() if top.cell(args.tile) else None
    placements = [instance.dcplx_trans for instance in top_cell.each_inst() if instance.cell_index == tile_index]
    if not placements:
        print(f"FAIL no copy of {args.tile} in {args.top_cell}")
        return 1

    # planted fault: a shape of the top over the first copy, drawn into the changed tile
    planted = None
    if args.plant:
        shapes = own_region(top, top_cell, layers[args.plant], args.tile)
        frame = db.Region(db.DBox(new_cell.dbbox()).to_itype(top.dbu)).transformed(placements[0].to_itrans(top.dbu))
        inside = (shapes & frame).each()
        first = next(iter(inside), None)
        if first is None:
            sys.exit(f"tile_clearance: the top has no {args.plant} shape over {args.tile}")
        planted = db.Region(first.bbox()).transformed(placements[0].inverted().to_itrans(top.dbu))

    failed = 0
    print(f"{len(placements)} copies of {args.tile} in {args.top_cell}")
    print(f"{'layer':6} {'added um2':>10} {'conflicts':>9} {'at pins':>8}")
    for name in sorted(SPACING, key=lambda item: (int(item[1]), item[0])):
        drawn = flat_region(new, new_cell, layers[name])
        added = drawn - flat_region(old, old_cell, layers[name])
        if planted is not None and name == args.plant:
            added += planted
            drawn += planted
        own = own_region(top, top_cell, layers[name], args.tile)
        pins = flat_region(old, old_cell, pin_layers[name]) if name in pin_layers else db.Region()
        pins = db.Region([polygon for polygon in pins.each()])
        # a spot where the top's shape and the added shape both touch one pin of the tile joins
        # that pin's net on both sides, which the top's layout-versus-schematic check decides
        conflicts = db.Region()
        at_pins = db.Region()
        spacing = round(SPACING[name] * 0.001 / top.dbu)
        for placement in placements:
            trans = placement.to_itrans(top.dbu)
            placed = added.transformed(trans)
            placed_drawn = drawn.transformed(trans)
            placed_pins = pins.transformed(trans)
            near = placed.sized(spacing - 1) & own
            for polygon in near.each():
                spot = db.Region(polygon)
                top_shapes = own.interacting(spot)
                tile_shapes = placed_drawn.interacting(spot.sized(spacing))
                shared = [pin for pin in placed_pins.each()
                          if top_shapes.interacting(db.Region(pin)).count() == top_shapes.count()
                          and not tile_shapes.interacting(db.Region(pin)).is_empty()]
                if shared:
                    at_pins += spot
                else:
                    conflicts += spot
        conflicts.merge()
        at_pins.merge()
        print(f"{name:6} {added.area() * top.dbu ** 2:10.3f} {conflicts.count():9d} {at_pins.count():8d}")
        for box in list(conflicts.each())[:5]:
            print(f"  conflict {name} at {box.bbox().to_dtype(top.dbu)}")
        failed += conflicts.count()

    print(f"TILE CLEARANCE {'PASS' if failed == 0 else 'FAIL'}: {failed} conflicts")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
