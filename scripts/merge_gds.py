#!/usr/bin/env python3
"""GDS merge of the routed block"""

import argparse
import os
import re
import sys

import klayout.db as kdb

# Pin shapes go to datatype 2, drawn metal to datatype 0 (kit layer map)
PIN_DATATYPE = 2
DRAWN_DATATYPE = 0
VIA_PREFIX = "VIA_"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and memories")
    parser.add_argument("--map", required=True, help="kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True, help="design name")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(args):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # Give the LEFs by absolute path, since a path relative to the DEF's folder
    # silently loses every via when the DEF is streamed from elsewhere.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.dbu = 0.001
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Leave the cells empty here; their layouts come from the GDS files
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    return layout


def used_cells(layout, top):
    cells = set()
    for index in top.called_cells():
        cells.add(layout.cell(index).name)
    return cells


def main():
    args = parse_args()
    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    # Read the routed design
    print(f"merge_gds: reading {args.def_file}")
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    needed = used_cells(layout, top)
    print(f"merge_gds: {len(needed)} cells used by {args.top}")

    # Fill the cells from their layouts
    for gds in args.gds:
        print(f"merge_gds: reading {gds}")
        layout.read(gds)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Check that every cell and via in use has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    vias = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        vias += cell.name.startswith(VIA_PREFIX)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    if vias == 0:
        sys.exit("merge_gds: the routed design holds no via")
    print(f"merge_gds: {vias} kinds of via drawn")

    # Draw every top-level pin shape as metal too, so that it joins its wire
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != PIN_DATATYPE:
            continue
        pins = kdb.Region(top.shapes(layout.layer(info)))
        if pins.is_empty():
            continue
        drawn_index = layout.layer(kdb.LayerInfo(info.layer, DRAWN_DATATYPE))
        missing = pins - kdb.Region(top.begin_shapes_rec(drawn_index))
        if not missing.is_empty():
            top.shapes(drawn_index).insert(missing)
            copied += missing.count()
    print(f"merge_gds: {copied} pin shapes copied to drawn metal")

    # Write the merged layout without dates, so that a rebuild is byte for byte
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: written {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
