#!/usr/bin/env python3
"""DRC windows judged by sign-off runs"""

# The sign-off command runs the DRC deck on a sample of square windows on a grid over the die, and leaves each
# window's GDS in its drc folder. A window's place is read from the shapes of its first metal layer, which are
# cut at the window's edge. A window over a macro has no first metal, and is placed by its other layers that
# lie within a window's size. One that those do not place is reported and not counted. Runs with other seeds draw other windows, and their union is the die's coverage.

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_places(drc_dir, pitch):
    places = set()
    unplaced = []
    for path in sorted(glob.glob(os.path.join(drc_dir, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        first_metal = layout.find_layer(21, 0)
        if first_metal is not None:
            box = layout.top_cell().bbox_per_layer(first_metal)
        if box.empty():
            for index in layout.layer_indexes():
                layer_box = layout.top_cell().bbox_per_layer(index)
                if not layer_box.empty() and layer_box.width() * layout.dbu <= 1.5 * pitch:
                    box += layer_box
        if box.empty() or box.width() * layout.dbu > 1.5 * pitch or box.height() * layout.dbu > 1.5 * pitch:
            unplaced.append(os.path.basename(path))
            continue
        column = int(((box.left + box.right) / 2 * layout.dbu) // pitch)
        row = int(((box.bottom + box.top) / 2 * layout.dbu) // pitch)
        places.add((column, row))
    return places, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
    parser.add_argument("--columns", type=int, default=28)
    parser.add_argument("--run", action="append", required=True, help="NAME=DRC_FOLDER of a sign-off run")
    args = parser.parse_args()

    pitch = args.die[0] / args.columns
    # A die whose height is not a whole number of windows has a part row on top, which the sign-off samples too
    rows = math.ceil(args.die[1] / pitch - 1e-6)
    every = {(column, row) for column in range(args.columns) for row in range(rows)}
    print(f"drc-coverage: {len(every)} windows of {pitch:.3f} um, {args.columns} columns and {rows} rows")

    # Windows that each run judged
    judged = {}
    for entry in args.run:
        name, folder = entry.split("=", 1)
        places, unplaced = window_places(folder, pitch)
        if not places:
            sys.exit(f"drc-coverage: FAIL no window GDS in {folder}")
        for window in unplaced:
            print(f"drc-coverage: run {name} {window} could not be placed on the grid and is not counted")
        outside = places - every
        if outside:
            sys.exit(f"drc-coverage: FAIL {folder} holds windows off the grid: {sorted(outside)[:5]}")
        new = places - set(judged)
        print(f"drc-coverage: run {name} judged {len(places)} windows, {len(new)} not judged before")
        for place in places:
            judged.setdefault(place, []).append(name)

    # Windows left
    left = sorted(every - set(judged))
    print(f"drc-coverage: {len(judged)} of {len(every)} windows judged by {len(args.run)} runs, {len(left)} unchecked")
    for column, row in left:
        x0, y0 = column * pitch, row * pitch
        print(f"drc-coverage: unchecked column {column:2d} row {row:2d} ({x0:6.2f} {y0:6.2f} to "
              f"{x0 + pitch:6.2f} {y0 + pitch:6.2f} um)")


if __name__ == "__main__":
    main()
