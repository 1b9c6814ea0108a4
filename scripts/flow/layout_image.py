#!/usr/bin/env python3
"""Picture of a level's GDS for the README: the signal metal drawing layers, without the supply mesh."""

import argparse
import re
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the PDK's KLayout layer properties (.lyp)")
    parser.add_argument("--show", default="M1,M2,M3,M4,M5,M6,M7", help="layer names drawn, comma separated")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()
    # solid colours on black, one a layer, so that the picture reads at a small size
    palette = ["#4060ff", "#ff5080", "#30d0ff", "#f0e040", "#40e070", "#ff9030", "#d070ff"]
    view.set_config("background-color", "#000000")
    wanted = arguments.show.split(",")
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        found = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+drawing", node.name or "")
        node.visible = bool(found and found.group(1) in wanted)
        if node.visible:
            colour = int(palette[wanted.index(found.group(1)) % len(palette)][1:], 16)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
        shown += node.visible
        iterator.next()
    if not shown:
        print(f"FAIL no visible layer in {arguments.gds}")
        return 1
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.zoom_box(box)
    view.max_hier()
    view.save_image(arguments.out, arguments.width, height)
    print(f"wrote {arguments.out}, {arguments.width} x {height}, {shown} layers shown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
