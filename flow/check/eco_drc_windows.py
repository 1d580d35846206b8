#!/usr/bin/env python3
# DRC windows of an ECO's cells and nets
#
# Usage: eco_drc_windows.py FINAL_DEF ECO_NETS ECO_CELLS REPORT DRC_FOLDER...
# The sign-off's DRC cuts the die into a square grid of windows, whose count
# its report's drc note gives, and checks a sample of them. This finds every window that holds a new cell or a wire of
# a changed net in the final DEF, and fails unless each of them is among the
# windows that the given sign-off runs checked. A checked window is known by
# the centre of its clip's extent (see drc_windows.py).

import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def cell_sizes():
    sizes = {}
    for path in os.environ.get("KIT_CELL_LEFS", "").split():
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit("eco_drc_windows: FAIL no cell sizes in KIT_CELL_LEFS")
    return sizes


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def net_points(entry, unit):
    """Points along the wires of one NETS entry, one every half micron."""
    points = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0]):
            x = previous[0] if x == "*" else float(x) / unit
            y = previous[1] if y == "*" else float(y) / unit
            if previous is None:
                points.append((x, y))
            else:
                steps = max(1, int(2 * (abs(x - previous[0]) + abs(y - previous[1]))))
                points.extend((previous[0] + (x - previous[0]) * k / steps,
                               previous[1] + (y - previous[1]) * k / steps) for k in range(1, steps + 1))
            previous = (x, y)
    return points


def main():
    if len(sys.argv) < 6:
        print("usage: eco_drc_windows.py FINAL_DEF ECO_NETS ECO_CELLS REPORT DRC_FOLDER...")
        return 2
    def_path, nets_path, cells_path, report_path = sys.argv[1:5]
    folders = sys.argv[5:]
    notes = " ".join(json.load(open(report_path))["checks"]["drc"]["notes"])
    count = re.search(r"of the die's (\d+) windows", notes)
    if not count or math.isqrt(int(count.group(1))) ** 2 != int(count.group(1)):
        print(f"eco_drc_windows: FAIL no square window count in the drc notes of {report_path}")
        return 1
    grid = math.isqrt(int(count.group(1)))
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [(float(x) / unit, float(y) / unit) for x, y in
               re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?);", text).group(1))]
    die = [min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners)]
    pitch_x = (die[2] - die[0]) / grid
    pitch_y = (die[3] - die[1]) / grid

    def window(x, y):
        return (min(grid - 1, int((x - die[0]) / pitch_x)), min(grid - 1, int((y - die[1]) / pitch_y)))

    # Windows that the new cells and the changed nets' wires reach
    needed = {}
    sizes = cell_sizes()
    components = section(text, "COMPONENTS")
    for line in open(cells_path):
        name, master = line.split()
        match = re.search(r"- " + re.escape(name) + r" (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", components)
        if not match:
            print(f"eco_drc_windows: FAIL cell {name} is not placed in {def_path}")
            return 1
        x, y = float(match.group(2)) / unit, float(match.group(3)) / unit
        width, height = sizes[match.group(1)]
        for corner in ((x, y), (x + width, y), (x, y + height), (x + width, y + height)):
            needed.setdefault(window(*corner), set()).add(name)
    nets = section(text, "NETS")
    for line in open(nets_path):
        name = line.strip()
        match = re.search(r"\n\s+- " + re.escape(name) + r" (.*?);\n", nets, re.S)
        if not match or "+ ROUTED" not in match.group(1):
            print(f"eco_drc_windows: FAIL net {name} has no wires in {def_path}")
            return 1
        for point in net_points(match.group(1), unit):
            needed.setdefault(window(*point), set()).add(name)

    # Windows that each run checked
    checked = {}
    for folder in folders:
        for extent, _ in drc_windows.windows(folder):
            centre = ((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2)
            checked.setdefault(window(*centre), folder)

    missing = 0
    for key in sorted(needed):
        left = die[0] + key[0] * pitch_x
        bottom = die[1] + key[1] * pitch_y
        where = checked.get(key)
        if where is None:
            missing += 1
        print(f"eco_drc_windows: window {key[0]},{key[1]} at ({left:.2f} {bottom:.2f}) "
              f"{'checked in ' + where if where else 'NOT CHECKED'}: {len(needed[key])} objects, "
              f"{', '.join(sorted(needed[key])[:6])}{' ...' if len(needed[key]) > 6 else ''}")
    if missing:
        print(f"eco_drc_windows: FAIL {missing} of {len(needed)} windows of the ECO were not checked")
        return 1
    print(f"eco_drc_windows: PASS all {len(needed)} windows of the ECO were checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
