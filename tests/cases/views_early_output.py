#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_early_output.py : views with early outputs and a cut model
# ----------------------------------------------------------------------------

# Every view is linked from the good set except the named timing models. In
# each model given by --model, every clock-to-output value of clu_valid is
# 50 ps smaller, as if the model had lost part of the clock tree. The model
# given by --cut keeps only the first half of its text, as if its writer had
# stopped.

import argparse
import os
import re

DESIGN = "cluster_timer"
PORT = "clu_valid"
SHIFT = 0.050


def shorten(text, model):
    start = text.index(f'pin("{PORT}")')
    end = text.index("\n    pin(", start)
    group = text[start:end]

    def lower(table):
        values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", lambda number: f"{float(number.group()) - SHIFT:.5f}", table.group(2))
        return table.group(1) + values

    changed, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", lower, group)
    if count == 0:
        raise SystemExit(f"views_early_output: no clock-to-output table of {PORT} in {model}")
    print(f"views_early_output: {count} tables of {PORT} shortened by {SHIFT * 1000:.0f} ps in {model}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", action="append", default=[], help="mode and corner, such as func_fast")
    parser.add_argument("--cut", help="mode and corner of a model to cut short")
    arguments = parser.parse_args()

    changed = {f"{DESIGN}_{name}.lib" for name in arguments.model + ([arguments.cut] if arguments.cut else [])}
    if not changed:
        raise SystemExit("views_early_output: no model named")
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.views):
        target = os.path.join(arguments.out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name not in changed:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), target)

    for name in arguments.model:
        model = f"{DESIGN}_{name}.lib"
        text = open(os.path.join(arguments.views, model)).read()
        with open(os.path.join(arguments.out, model), "w") as out:
            out.write(shorten(text, model))

    if arguments.cut:
        model = f"{DESIGN}_{arguments.cut}.lib"
        text = open(os.path.join(arguments.views, model)).read()
        with open(os.path.join(arguments.out, model), "w") as out:
            out.write(text[:len(text) // 2])
        print(f"views_early_output: {model} cut to {len(text) // 2} of {len(text)} characters")


if __name__ == "__main__":
    main()
