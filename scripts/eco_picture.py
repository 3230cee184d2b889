#!/usr/bin/env python3
"""Zoomed picture of a metal-only change, its wiring highlighted"""

import argparse
import os
import re

import klayout.db as kdb
import klayout.lay as klay

# Layers drawn under the highlight, by GDS number
SHOWN_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
WIRE_LAYER = (1000, 0)
CELL_LAYER = (1001, 0)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the change")
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--taps", help="nets that keep their wires and gain a branch, first word a line")
    parser.add_argument("--spares", required=True, help="the spare cells that it uses")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cells' sizes")
    parser.add_argument("--layers", required=True, help="kit's KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--margin", type=float, default=20.0, help="margin around the change in µm")
    parser.add_argument("--out", required=True, help="PNG to write")
    return parser.parse_args()


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets, cells):
    """The routed segments and vias of the named nets, and the named cells' places."""
    units = 1000
    segments = []
    vias = []
    places = {}
    section = None
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
            if match:
                section = match.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                words = line.split()
                if len(words) > 7 and words[0] == "-" and words[1] in cells:
                    places[words[1]] = (words[2], int(words[6]) / units, int(words[7]) / units)
            elif section == "NETS":
                start = re.match(r"^\s+- (\S+)", line)
                if start:
                    entry = start.group(1) if start.group(1) in nets else None
                if entry is None:
                    continue
                for part in re.finditer(r"(?:ROUTED|NEW) (\S+) (.*?)(?= NEW |;|$)", line):
                    layer = part.group(1)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.group(2))
                    last = None
                    coords = []
                    for x, y in points:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        coords.append((x / units, y / units))
                    if len(coords) >= 2:
                        segments.append((layer, coords[0], coords[1]))
                    elif len(coords) == 1 and "RECT" not in part.group(2):
                        vias.append(coords[0])
    return segments, vias, places


def main():
    args = parse_args()
    nets = set(read_names(args.nets))
    if args.taps:
        nets |= {line.split()[0] for line in read_names(args.taps)}
    cells = set(read_names(args.spares))
    sizes = read_sizes(args.lef)
    print(f"eco_picture: reading {args.def_file} for {len(nets)} nets and {len(cells)} cells")
    segments, vias, places = read_def(args.def_file, nets, cells)

    # Draw only the wiring that the start lacks
    old_segments, old_vias, _ = read_def(args.start, nets, set())
    old_segments = set(old_segments)
    old_vias = set(old_vias)
    segments = [segment for segment in segments if segment not in old_segments]
    vias = [via for via in vias if via not in old_vias]
    if not segments or len(places) != len(cells):
        raise SystemExit(f"eco_picture: found {len(segments)} segments and {len(places)} of {len(cells)} cells")

    # Load the layout and draw the change on layers of its own
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    wire_layer = layout.layer(*WIRE_LAYER)
    cell_layer = layout.layer(*CELL_LAYER)
    xs = []
    ys = []
    for layer, (x1, y1), (x2, y2) in segments:
        top.shapes(wire_layer).insert(kdb.DPath([kdb.DPoint(x1, y1), kdb.DPoint(x2, y2)], 1.2))
        xs += [x1, x2]
        ys += [y1, y2]
    for x, y in vias:
        top.shapes(wire_layer).insert(kdb.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    for name, (master, x, y) in places.items():
        width, height = sizes[master]
        top.shapes(cell_layer).insert(kdb.DBox(x, y, x + width, y + height))
        xs += [x, x + width]
        ys += [y, y + height]
    print(f"eco_picture: {len(segments)} wire segments, {len(vias)} vias, {len(places)} cells highlighted")

    # Show the metals, then the change on top
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = node.source_layer in SHOWN_LAYERS and node.source_datatype in (0, 4)
        layers.next()
    for (number, datatype), colour in ((CELL_LAYER, 0xFFFFFF), (WIRE_LAYER, 0xFF2020)):
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 2
        view.insert_layer(view.end_layers(), props)

    # Zoom to the change with a margin, at its aspect
    box = kdb.DBox(min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)
    height = max(1, round(args.width * box.height() / box.width()))
    view.zoom_box(box)
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: written {args.out} ({args.width} x {height}), "
          f"box {box.left:.0f} {box.bottom:.0f} {box.right:.0f} {box.top:.0f} um")


if __name__ == "__main__":
    main()
