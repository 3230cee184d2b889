#!/usr/bin/env python3
"""Layout picture of the routed block"""

import argparse
import os

import klayout.db as kdb
import klayout.lay as klay

# Layers drawn, by GDS number. TopMetal1 is left out because its supply
# straps would hide the signal routing.
SHOWN_LAYERS = {
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    189: "prBoundary",
}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("--layers", required=True, help="kit's KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # Load the layout with the kit's colours
    print(f"layout_picture: reading {args.gds}")
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Show the metals and the outline, drawn datatype only
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in SHOWN_LAYERS and node.source_datatype in (0, 4)
        layers.next()

    # Size the picture to the die's aspect
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    # Remove an older picture first, or KLayout keeps it as a backup beside the new one
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: written {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
