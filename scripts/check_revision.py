#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_revision.py : ID register read on the netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from netlist_sim import kit_models, simulate, write_filelist

# Signature 0x5443, revision 0x04 from the tie cells, one cluster engine
EXPECTED_ID = 0x5443_0401

FIELDS = [
    ("signature", 31, 16),
    ("revision", 15, 8),
    ("engines", 7, 0),
]

ANSWER = re.compile(r"^ID_READ data=([0-9a-fA-FxXzZ]{8}) error=([01xXzZ]) cycles=(\d+)$")
NO_ANSWER = re.compile(r"^ID_READ none after (\d+) hclk cycles$")


def field(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        filelist = os.path.join(arguments.work, "revision.f")
        write_filelist(filelist, kit_models() + [arguments.netlist, arguments.bench])
        log = simulate(arguments.simulator, "revision_tb", filelist, [],
                       os.path.join(arguments.work, "revision.log"), arguments.timeout)
    except (OSError, RuntimeError) as error:
        print(f"FAIL ID read simulation could not run: {error}")
        return 1

    lines = [line.strip() for line in log.splitlines() if line.startswith("ID_READ")]
    if len(lines) != 1:
        print(f"FAIL {len(lines)} ID_READ lines in the simulation log, 1 expected")
        return 1

    line = lines[0]
    waited = NO_ANSWER.fullmatch(line)
    if waited:
        print(f"FAIL no ID read completed, HREADYOUT stayed low for {waited.group(1)} hclk cycles")
        return 1
    answer = ANSWER.fullmatch(line)
    if not answer:
        print(f"FAIL unparsed result: {line}")
        return 1
    data, error, cycles = answer.groups()
    if not re.fullmatch(r"[0-9a-fA-F]{8}", data) or error not in "01":
        print(f"FAIL ID read unknown bits: data {data}, HRESP {error}")
        return 1

    value = int(data, 16)
    failures = 0
    if error != "0":
        print(f"FAIL ID read answered with ERROR after {cycles} hclk cycles")
        failures += 1
    if value != EXPECTED_ID:
        wrong = ", ".join(f"{name} 0x{field(value, high, low):x}, expected 0x{field(EXPECTED_ID, high, low):x}"
                          for name, high, low in FIELDS
                          if field(value, high, low) != field(EXPECTED_ID, high, low))
        print(f"FAIL ID read 0x{value:08x}, expected 0x{EXPECTED_ID:08x} ({wrong})")
        failures += 1
    if not failures:
        print(f"PASS ID read 0x{value:08x} with OKAY after {cycles} hclk cycles")

    print("check_revision: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
