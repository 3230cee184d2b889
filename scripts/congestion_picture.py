#!/usr/bin/env python3
"""Congestion picture of a layout's global routes.

Reads the route guides and gcell grid that scripts/congestion_guides.tcl
writes. A guide that runs across two gcells or more counts one track in each
gcell that it covers, on its layer; the picture shades each gcell by its
larger demand over capacity, horizontal (Metal3 and Metal5) or vertical
(Metal2 and Metal4), capacity being the tracks that the route stage's layer
adjustments leave. Guides within one gcell (pin access and vias) are not
counted, so the picture shows wire demand across gcells, not pin density.
"""

import argparse
import bisect
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

# Shades from low to high demand, and the bounds between them
BUCKETS = [(0.50, "#1a3d6d"), (0.70, "#2e7d32"), (0.85, "#c0ca33"), (1.00, "#ef6c00"), (None, "#d50000")]
MACRO_COLOUR = "#9e9e9e"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="folder with guides.txt and grid.txt")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--summary", help="text file for the demand figures")
    return parser.parse_args()


def read_grid(path):
    grid = {"layers": {}, "macros": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            grid["dbu"] = int(words[1])
        elif words[0] == "die":
            grid["die"] = [int(word) for word in words[1:5]]
        elif words[0] in ("xs", "ys"):
            grid[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == "layer":
            grid["layers"][words[1]] = (words[2], int(words[3]), float(words[4]))
        elif words[0] == "macro":
            grid["macros"].append([int(word) for word in words[1:5]])
        else:
            sys.exit(f"congestion_picture: unread line in {path}: {line.strip()}")
    for key in ("dbu", "die", "xs", "ys"):
        if key not in grid:
            sys.exit(f"congestion_picture: no {key} in {path}")
    return grid


def main():
    args = parse_args()
    grid = read_grid(os.path.join(args.folder, "grid.txt"))
    xs, ys = grid["xs"], grid["ys"]
    columns, rows = len(xs), len(ys)
    edges_x = xs + [grid["die"][2]]
    edges_y = ys + [grid["die"][3]]

    # Capacity per gcell in each direction
    capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    for name, (direction, pitch, adjustment) in grid["layers"].items():
        span = step_y if direction == "HORIZONTAL" else step_x
        capacity[direction] += span / pitch * (1.0 - adjustment)

    # Demand from the guides
    demand = {direction: [[0] * rows for _ in range(columns)] for direction in capacity}
    guides = 0
    with open(os.path.join(args.folder, "guides.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in grid["layers"]:
                continue
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            i1 = bisect.bisect_right(xs, x1) - 1
            i2 = bisect.bisect_left(xs, x2) - 1
            j1 = bisect.bisect_right(ys, y1) - 1
            j2 = bisect.bisect_left(ys, y2) - 1
            if i1 == i2 and j1 == j2:
                continue
            guides += 1
            direction = grid["layers"][words[4]][0]
            table = demand[direction]
            for i in range(max(i1, 0), min(i2, columns - 1) + 1):
                column = table[i]
                for j in range(max(j1, 0), min(j2, rows - 1) + 1):
                    column[j] += 1
    if guides == 0:
        sys.exit(f"congestion_picture: no guide across gcells in {args.folder}/guides.txt")

    # Draw each gcell in its shade, the macros over them
    layout = kdb.Layout()
    layout.dbu = 1.0 / grid["dbu"]
    top = layout.create_cell("congestion")
    shade_layers = [layout.layer(index + 1, 0) for index in range(len(BUCKETS))]
    macro_layer = layout.layer(100, 0)
    counts = [0] * len(BUCKETS)
    worst = 0.0
    for i in range(columns):
        for j in range(rows):
            ratio = max(demand[d][i][j] / capacity[d] for d in capacity if capacity[d] > 0)
            worst = max(worst, ratio)
            index = next(k for k, (bound, _) in enumerate(BUCKETS) if bound is None or ratio < bound)
            counts[index] += 1
            top.shapes(shade_layers[index]).insert(kdb.Box(edges_x[i], edges_y[j], edges_x[i + 1], edges_y[j + 1]))
    for box in grid["macros"]:
        top.shapes(macro_layer).insert(kdb.Box(*box))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "congestion"
    view.clear_layers()
    for k, (_, colour) in enumerate(BUCKETS + [(None, MACRO_COLOUR)]):
        props = klay.LayerPropertiesNode()
        props.source = f"{k + 1 if k < len(BUCKETS) else 100}/0@{index + 1}"
        colour_value = int(colour[1:], 16)
        props.fill_color = colour_value
        props.frame_color = colour_value
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    die = kdb.DBox(0, 0, grid["die"][2] / grid["dbu"], grid["die"][3] / grid["dbu"])
    height = max(1, round(args.width * die.height() / die.width()))
    view.zoom_box(die)
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image(args.out, args.width, height)

    total = columns * rows
    lines = [f"gcells {columns} x {rows}, capacity per gcell {capacity['HORIZONTAL']:.1f} horizontal and "
             f"{capacity['VERTICAL']:.1f} vertical tracks, {guides} guides across gcells"]
    bounds = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "100% and over"]
    for bound, count in zip(bounds, counts):
        lines.append(f"demand {bound:>13}: {count:6d} gcells ({100.0 * count / total:.2f}%)")
    lines.append(f"highest demand {100.0 * worst:.0f}% of capacity")
    for line in lines:
        print(f"congestion_picture: {line}")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"congestion_picture: written {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
