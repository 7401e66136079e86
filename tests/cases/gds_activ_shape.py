#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_activ_shape.py : GDS copy with one Activ rectangle added
# ----------------------------------------------------------------------------

# A 2 x 1 um rectangle on Activ (1/0) is drawn in the top cell at the middle
# of the die, a base-layer change that no metal-only release may carry.

import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_activ_shape: {arguments.gds} has {len(tops)} top cells, one expected")
    top = tops[0]

    centre = top.bbox().center()
    width = round(2.0 / layout.dbu)
    height = round(1.0 / layout.dbu)
    box = db.Box(centre.x, centre.y, centre.x + width, centre.y + height)
    top.shapes(layout.layer(*ACTIV)).insert(box)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds_activ_shape: rectangle {box} on {ACTIV[0]}/{ACTIV[1]} in {top.name}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
