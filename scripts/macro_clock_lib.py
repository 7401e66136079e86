#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_clock_lib.py : macro views with an early clock for the tree builder
# ----------------------------------------------------------------------------

# The kit's SRAM views are copied to a build folder at run time, never into
# the repository. Each clock pin gets min and max clock tree path arcs of the
# given delay, which the tree builder reads as insertion delay inside the
# macro and so delivers the clock that much earlier at the pin.

import argparse
import pathlib
import re
import sys

CLOCK_PINS = ["A_CLK", "A_BIST_CLK"]


def add_arcs(text, pin, delay):
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin, text)
    if match is None:
        sys.exit(f"macro_clock_lib: no pin {pin}")
    arcs = ""
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs += (
            "\n      timing () {\n"
            f"        timing_type : {kind};\n"
            f"        related_pin : \"{pin}\";\n"
            f"        cell_rise(scalar) {{ values (\"{delay:.3f}\"); }}\n"
            f"        cell_fall(scalar) {{ values (\"{delay:.3f}\"); }}\n"
            "      }"
        )
    return text[: match.end()] + arcs + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="kit view, CORNER=PATH")
    parser.add_argument("--delay", action="append", required=True, help="CORNER=NS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delays = dict(item.split("=", 1) for item in args.delay)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for item in args.lib:
        corner, path = item.split("=", 1)
        if corner not in delays:
            sys.exit(f"macro_clock_lib: no delay for corner {corner}")
        text = pathlib.Path(path).read_text()
        for pin in CLOCK_PINS:
            text = add_arcs(text, pin, float(delays[corner]))
        (out / pathlib.Path(path).name).write_text(text)
        print(f"macro_clock_lib: {pathlib.Path(path).name} with clock {delays[corner]} ns early")


if __name__ == "__main__":
    main()
