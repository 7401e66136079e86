#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_early_output.py : views whose fast model drives clu_valid early
# ----------------------------------------------------------------------------

# Every view is linked from the good set except the fast timing model, in
# which each clock-to-output value of clu_valid is 50 ps smaller, as if the
# model had lost part of the clock tree.

import argparse
import os
import re

DESIGN = "cluster_timer"
PORT = "clu_valid"
SHIFT = 0.050


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    model = f"{DESIGN}_fast.lib"
    for name in os.listdir(arguments.views):
        target = os.path.join(arguments.out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name != model:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), target)

    text = open(os.path.join(arguments.views, model)).read()
    start = text.index(f'pin("{PORT}")')
    end = text.index("\n    pin(", start)
    group = text[start:end]

    def shorten(table):
        values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group()) - SHIFT:.5f}", table.group(2))
        return table.group(1) + values

    changed, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shorten, group)
    if count == 0:
        raise SystemExit(f"views_early_output: no clock-to-output table of {PORT} in {model}")
    with open(os.path.join(arguments.out, model), "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"views_early_output: {count} tables of {PORT} shortened by {SHIFT * 1000:.0f} ps in {arguments.out}/{model}")


if __name__ == "__main__":
    main()
