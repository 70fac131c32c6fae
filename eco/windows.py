#!/usr/bin/env python3
"""DRC windows of the changed cells"""

# The sign-off command runs the DRC deck on a sample of square windows on a grid over the die, and leaves each
# window's GDS in its drc folder. A window's place is read from the shapes of its first metal layer, which are
# cut at the window's edge. A changed cell is an added cell of the ECO's layout or a removed cell of the 1.0
# layout, and it lies in every window that its box touches.

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, names):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match and match.group(1).replace("\\", "") in names:
            places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                         int(match.group(4)) / units)
    return places


def window_boxes(drc_dir, pitch):
    windows = {}
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(21, 0)
        if layer is None:
            continue
        box = layout.top_cell().bbox_per_layer(layer)
        if box.empty():
            continue
        column = int(((box.left + box.right) / 2 * layout.dbu) // pitch)
        row = int(((box.bottom + box.top) / 2 * layout.dbu) // pitch)
        windows[(column, row)] = os.path.basename(path)
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
    parser.add_argument("--columns", type=int, default=28)
    parser.add_argument("--run", action="append", default=[], help="NAME=DRC_FOLDER of a sign-off run")
    args = parser.parse_args()

    pitch = args.die[0] / args.columns
    sizes = read_sizes(args.lef)
    added = {line.split()[0] for line in open(args.added) if line.strip()}
    removed = {line.split()[0] for line in open(args.removed) if line.strip()}
    cells = list(read_places(args.eco_def, added).values()) + list(read_places(args.start_def, removed).values())
    if len(cells) != len(added) + len(removed):
        sys.exit(f"windows: FAIL found {len(cells)} of {len(added) + len(removed)} changed cells in the layouts")

    # Windows that the changed cells touch
    changed = {}
    for master, x, y in cells:
        width, height = sizes[master]
        for column in range(int(x // pitch), int((x + width) // pitch) + 1):
            for row in range(int(y // pitch), int((y + height) // pitch) + 1):
                changed[(column, row)] = changed.get((column, row), 0) + 1
    print(f"windows: {len(added)} added and {len(removed)} removed cells lie in {len(changed)} windows of "
          f"{pitch:.3f} um")

    # Runs that judged each of them
    judged = {}
    for entry in args.run:
        name, folder = entry.split("=", 1)
        boxes = window_boxes(folder, pitch)
        if not boxes:
            sys.exit(f"windows: FAIL no window GDS in {folder}")
        print(f"windows: run {name} judged {len(boxes)} windows")
        for key in boxes:
            judged.setdefault(key, []).append(name)
    missing = 0
    for column, row in sorted(changed):
        runs = judged.get((column, row), [])
        x0, y0 = column * pitch, row * pitch
        print(f"windows: column {column:2d} row {row:2d} ({x0:6.2f} {y0:6.2f} to {x0 + pitch:6.2f} {y0 + pitch:6.2f} um), "
              f"{changed[(column, row)]:3d} cells, judged by {', '.join(runs) if runs else 'no run'}")
        if not runs:
            missing += 1
    print(f"windows: {len(changed) - missing} of {len(changed)} windows with changed cells judged")


if __name__ == "__main__":
    main()
