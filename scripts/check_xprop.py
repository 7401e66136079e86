#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_xprop.py : control outputs never unknown after reset
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from netlist_sim import kit_models, simulate, write_filelist

CONTROL_OUTPUTS = [
    "hit0_ready", "hit1_ready", "hit2_ready", "hit3_ready",
    "clu_valid", "ahb_hreadyout", "ahb_hresp", "wso",
]
CORE_CYCLES = 3000
MINIMUM_SAMPLES = 200
RESULT = re.compile(r"^XPROP (\S+) samples=(\d+) unknown=(\d+) first_unknown_ns=(\S+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        filelist = os.path.join(arguments.work, "xprop.f")
        write_filelist(filelist, kit_models() + [arguments.netlist, arguments.bench])
        log = simulate(arguments.simulator, "xprop_tb", filelist, [f"+core_cycles={CORE_CYCLES}"],
                       os.path.join(arguments.work, "xprop.log"), arguments.timeout)
    except (OSError, RuntimeError) as error:
        print(f"FAIL four-state simulation could not run: {error}")
        return 1

    results = {match.group(1): match.groups()[1:] for match in RESULT.finditer(log)}
    failures = 0
    for name in CONTROL_OUTPUTS:
        if name not in results:
            print(f"FAIL {name}: no result in the simulation log")
            failures += 1
            continue
        samples, unknown, first = int(results[name][0]), int(results[name][1]), float(results[name][2])
        if samples < MINIMUM_SAMPLES:
            print(f"FAIL {name}: only {samples} samples after reset, {MINIMUM_SAMPLES} needed")
            failures += 1
        elif unknown:
            print(f"FAIL {name}: X or Z in {unknown} of {samples} cycles after reset, first at {first:.3f} ns")
            failures += 1
        else:
            print(f"PASS {name}: known in all {samples} cycles after reset")

    print("check_xprop: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
