#!/usr/bin/env python3
"""Spare group places

    python3 scripts/spare_grid.py --core X0 Y0 X1 Y1 --size W H --site S --row R
        --pitch P --deep D [--keepout X0 Y0 X1 Y1 ...] [--south-gap X0 X1]

Every length is in database units. Prints one lower-left corner a line, grid
places first and the south pin gap's place last.
"""

import argparse
import sys


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, core):
    return box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]


def snap(value, origin, pitch, direction):
    steps = (value - origin) / pitch
    if direction > 0:
        steps = -(-(value - origin) // pitch)
    elif direction < 0:
        steps = (value - origin) // pitch
    else:
        steps = round(steps)
    return origin + int(steps) * pitch


def place_box(x, y, size):
    return (x, y, x + size[0], y + size[1])


def legal(box, core, keepouts):
    return inside(box, core) and not any(overlaps(box, keepout) for keepout in keepouts)


def move_out(center, keepout, core, keepouts, size, site, row, deep):
    """Nearest legal place just outside a keepout, or None when the point lies deeper than the limit."""
    width, height = size
    x = snap(center[0] - width // 2, core[0], site, 0)
    y = snap(center[1] - height // 2, core[1], row, 0)
    candidates = [
        (center[0] - keepout[0], snap(keepout[0] - width, core[0], site, -1), y),
        (keepout[2] - center[0], snap(keepout[2], core[0], site, 1), y),
        (center[1] - keepout[1], x, snap(keepout[1] - height, core[1], row, -1)),
        (keepout[3] - center[1], x, snap(keepout[3], core[1], row, 1)),
    ]
    for depth, new_x, new_y in sorted(candidates):
        if depth > deep:
            return None
        if legal(place_box(new_x, new_y, size), core, keepouts):
            return new_x, new_y
    return None


def grid_places(core, keepouts, size, site, row, pitch, deep):
    width, height = size
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    columns = max(1, round(core_width / pitch))
    rows = max(1, round(core_height / pitch))
    places = []
    for j in range(rows):
        for i in range(columns):
            center = (core[0] + (2 * i + 1) * core_width // (2 * columns),
                      core[1] + (2 * j + 1) * core_height // (2 * rows))
            x = snap(center[0] - width // 2, core[0], site, 0)
            y = snap(center[1] - height // 2, core[1], row, 0)
            box = place_box(x, y, size)
            if legal(box, core, keepouts):
                places.append((x, y))
                continue
            hit = [keepout for keepout in keepouts if overlaps(box, keepout)]
            moved = None
            if hit and inside(box, core):
                moved = move_out(center, hit[0], core, keepouts, size, site, row, deep)
            if moved:
                places.append(moved)
    return places


def gap_place(core, gap, size, site, row):
    """Against the east end of the south pin gap, on the core's first row."""
    x = snap(gap[1] - size[0] - 2 * site, core[0], site, -1)
    return x, core[1]


def main():
    parser = argparse.ArgumentParser(description="Spare group places")
    parser.add_argument("--core", type=int, nargs=4, required=True)
    parser.add_argument("--size", type=int, nargs=2, required=True)
    parser.add_argument("--site", type=int, required=True)
    parser.add_argument("--row", type=int, required=True)
    parser.add_argument("--pitch", type=int, required=True)
    parser.add_argument("--deep", type=int, required=True)
    parser.add_argument("--keepout", type=int, nargs=4, action="append", default=[])
    parser.add_argument("--south-gap", type=int, nargs=2)
    args = parser.parse_args()

    places = grid_places(args.core, args.keepout, args.size, args.site, args.row, args.pitch, args.deep)
    if args.south_gap:
        places.append(gap_place(args.core, args.south_gap, args.size, args.site, args.row))
    for x, y in places:
        print(x, y)
    return 0


if __name__ == "__main__":
    sys.exit(main())
