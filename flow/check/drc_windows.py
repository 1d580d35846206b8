#!/usr/bin/env python3
# DRC windows that sign-off runs covered
#
# Reads the window clips of one or more sign-off runs' drc folders and counts
# the distinct windows among them. A clip keeps the die's outline and some
# long shapes whole, so a window is known by the median extent of its
# layers, to the micron, and by its count of shapes on each layer. Windows
# over the beamformer's quadrant hold only the shapes along its edges.

import glob
import os
import statistics
import sys

import klayout.db as db


def windows(folder):
    found = set()
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        boxes = []
        counts = []
        for index in layout.layer_indexes():
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            if not region.is_empty():
                boxes.append(region.bbox())
                counts.append((str(layout.get_info(index)), region.count()))
        if not boxes:
            raise SystemExit(f"drc_windows: no shapes in {path}")
        unit = layout.dbu
        extent = tuple(round(statistics.median(getattr(box, side) for box in boxes) * unit)
                       for side in ("left", "bottom", "right", "top"))
        found.add((extent, tuple(sorted(counts))))
    return found


def main():
    if len(sys.argv) < 2:
        print("usage: drc_windows.py DRC_FOLDER...")
        return 2
    union = set()
    for folder in sys.argv[1:]:
        found = windows(folder)
        if not found:
            print(f"drc_windows: no window clips in {folder}")
            return 1
        print(f"drc_windows: {folder}: {len(found)} windows, {len(found - union)} not in the folders before")
        union |= found
    print(f"drc_windows: {len(union)} distinct windows in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
