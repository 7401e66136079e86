#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_mbist.py : memory BIST on the netlist through the wrapper
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from netlist_sim import kit_models, simulate, write_filelist

MACROS = 16
ALL_DONE = (1 << MACROS) - 1

# A run takes 2,560 core cycles of March C- and about 80 of lead and settle.
# The abort must fall inside the March, clear of both ends.
ABORT_WINDOW = (200, 2400)
RUN_LIMIT = 4000

EXPECTED = [
    ("entry_bist_active", 1, "STATUS.BIST_ACTIVE set after the MBIST instruction"),
    ("run1_running_seen", 1, "first run: running captured as 1"),
    ("run1_running_clean", 1, "first run: done and fail read as 0 while running"),
    ("run1_ended", 1, "first run: running fell"),
    ("run1_done", ALL_DONE, "first run: done on all 16 macros"),
    ("run1_fail", 0, "first run: no macro failed"),
    ("abort_running", 1, "abort: running captured just before wrstn"),
    ("abort_instruction", 0, "abort: WIR back to BYPASS after wrstn"),
    ("abort_bist_left", 1, "abort: STATUS.BIST_ACTIVE cleared after wrstn"),
    ("run2_running_seen", 1, "run after the abort: running captured as 1"),
    ("run2_running_clean", 1, "run after the abort: done and fail read as 0 while running"),
    ("run2_ended", 1, "run after the abort: running fell"),
    ("run2_done", ALL_DONE, "run after the abort: done on all 16 macros"),
    ("run2_fail", 0, "run after the abort: no macro failed"),
]


def macros(mask):
    return ", ".join(f"{index} (lane {index // 4}, k = {index % 4})" for index in range(MACROS) if mask >> index & 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--plusarg", action="append", default=[])
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        filelist = os.path.join(arguments.work, "mbist.f")
        write_filelist(filelist, kit_models() + [arguments.netlist, arguments.bench])
        log = simulate(arguments.simulator, "mbist_tb", filelist, arguments.plusarg,
                       os.path.join(arguments.work, "mbist.log"), arguments.timeout)
    except (OSError, RuntimeError) as error:
        print(f"FAIL memory BIST simulation could not run: {error}")
        return 1

    facts = {}
    for line in log.splitlines():
        if line.startswith("FACT"):
            match = re.fullmatch(r"FACT (\w+) ([0-9a-fA-FxXzZ]+)", line.strip())
            if not match or not re.fullmatch(r"[0-9a-fA-F]+", match.group(2)):
                print(f"FAIL unparsed or unknown result: {line.strip()}")
                return 1
            facts[match.group(1)] = int(match.group(2), 16)

    failures = 0

    def report(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            failures += 1

    for name, expected, text in EXPECTED:
        if name not in facts:
            report(False, f"{text}: no result in the simulation log")
            continue
        value = facts[name]
        detail = ""
        if name.endswith("_done") and value != expected:
            detail = f", not done: {macros(~value & ALL_DONE)}"
        if name.endswith("_fail") and value != expected:
            detail = f", failed: {macros(value)}"
        report(value == expected, f"{text} (read 0x{value:x}, expected 0x{expected:x}{detail})")

    for run in ("run1", "run2"):
        cycles = facts.get(f"{run}_core_cycles")
        report(cycles is not None and cycles <= RUN_LIMIT,
               f"{run}: ended within {cycles} core cycles of the start update, limit {RUN_LIMIT}")
    cycles = facts.get("abort_core_cycles")
    report(cycles is not None and ABORT_WINDOW[0] <= cycles <= ABORT_WINDOW[1],
           f"abort: wrstn {cycles} core cycles after the start update, "
           f"inside the March ({ABORT_WINDOW[0]} to {ABORT_WINDOW[1]})")

    print("check_mbist: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
