#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py : spare cell group sites on the free rows
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy as np


# ----------------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    core = None
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((y / units, x / units, (x + count * step) / units, step / units))
    if not rows:
        raise RuntimeError(f"{path}: no rows")
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            if not match.group(1):
                blockages.append(tuple(int(value) / units for value in match.groups()[1:]))
    return rows, blockages


# ----------------------------------------------------------------------------
# Candidate sites and row points
# ----------------------------------------------------------------------------

def candidates(rows, blockages, width, height, count):
    # A site is the lower left corner of a group that spans `count` rows,
    # each of which is free over the group's width.
    segments = {}
    for y, x0, x1, _ in rows:
        segments.setdefault(round(y / height), []).append((x0, x1))

    def free(x, y):
        for level in range(count):
            spans = segments.get(round(y / height) + level, [])
            if not any(x0 <= x + 1e-6 and x + width <= x1 + 1e-6 for x0, x1 in spans):
                return False
        top = y + count * height
        return not any(x < bx1 and bx0 < x + width and y < by1 and by0 < top for bx0, by0, bx1, by1 in blockages)

    sites = []
    for y, x0, x1, step in rows:
        stride = 5 * step
        for index in range(int((x1 - x0 - width) / stride) + 1):
            x = x0 + index * stride
            if free(x, y):
                sites.append((x, y))
    return np.array(sites)


def row_points(rows, height):
    points = []
    for y, x0, x1, _ in rows:
        xs = np.arange(x0 + 0.5, x1, 4.0)
        points.append(np.stack([xs, np.full_like(xs, y + height / 2)], 1))
    return np.concatenate(points)


# ----------------------------------------------------------------------------
# Lattice, fill and prune
# ----------------------------------------------------------------------------

def manhattan(points, point):
    return np.abs(points[:, 0] - point[0]) + np.abs(points[:, 1] - point[1])


def nearest(points, centres):
    distance = np.full(len(points), np.inf)
    for centre in centres:
        distance = np.minimum(distance, manhattan(points, centre))
    return distance


def place_groups(centres, points, core, pitch, limit):
    x0, y0, x1, y1 = core

    # Diamond lattice: rows a pitch apart, points two pitches apart, every
    # other row shifted by one pitch. Each point moves to the nearest site.
    chosen = []
    row = 0
    y = y0 + pitch / 2 - pitch
    while y <= y1 + pitch:
        x = x0 + (pitch if row % 2 else 0) - 2 * pitch
        while x <= x1 + 2 * pitch:
            outside = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
            if outside < pitch:
                target = (min(max(x, x0), x1), min(max(y, y0), y1))
                index = int(np.argmin(manhattan(centres, target)))
                if index not in chosen:
                    chosen.append(index)
            x += 2 * pitch
        y += pitch
        row += 1
    lattice = len(chosen)

    # Macros push some points aside. Each row point still uncovered gets the
    # site that covers most of the uncovered points around it.
    coarse = np.arange(0, len(centres), 4)
    while True:
        distance = nearest(points, centres[chosen])
        worst = int(np.argmax(distance))
        if distance[worst] <= limit:
            break
        uncovered = points[distance > limit]
        reach = coarse[manhattan(centres[coarse], points[worst]) <= limit]
        if not len(reach):
            raise RuntimeError(f"no site within {limit:.1f} um of row point {points[worst]}")
        gains = [(manhattan(uncovered, centres[index]) <= limit).sum() for index in reach]
        chosen.append(int(reach[int(np.argmax(gains))]))
    filled = len(chosen)

    # Groups that others already cover are dropped, in placement order.
    index = 0
    while index < len(chosen):
        trial = chosen[:index] + chosen[index + 1:]
        if nearest(points, centres[trial]).max() <= limit:
            chosen = trial
        else:
            index += 1
    return chosen, lattice, filled


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="farthest cell centre from the group centre")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--height", type=float, default=3.78)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows, blockages = read_def(args.def_file)
    corners = candidates(rows, blockages, args.width, args.height, args.rows)
    if not len(corners):
        raise RuntimeError("no free site for a spare group")
    centres = corners + np.array([args.width / 2, args.rows * args.height / 2])
    points = row_points(rows, args.height)

    # Row points are 4 um apart, which can hide up to 2 um of distance.
    limit = args.radius - args.reach - 2.0
    chosen, lattice, filled = place_groups(centres, points, args.core, args.pitch, limit)
    worst = nearest(points, centres[chosen]).max()

    order = sorted(chosen, key=lambda index: (corners[index][1], corners[index][0]))
    with open(args.out, "w") as handle:
        for index in order:
            handle.write(f"{corners[index][0]:.3f} {corners[index][1]:.3f}\n")
    print(f"spare sites: {len(order)} groups ({lattice} from the lattice, {filled - lattice} added, "
          f"{filled - len(order)} dropped), worst row point {worst:.1f} um from a group centre, limit {limit:.1f} um")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError, ValueError, AttributeError) as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        sys.exit(1)
