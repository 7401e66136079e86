#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

from netlist_sim import kit_models, simulate, write_filelist

CHAINS = 8
BALANCE = 0.02
MINIMUM_COMPARE = 128

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y"}

# A chain passes through buffers, inverters, delay cells and lockup latches.
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|dllrq)")
PASSING_INPUTS = {"A", "D"}


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_trace(path, cycles):
    applied = [[] for _ in range(CHAINS)]
    observed = [[] for _ in range(CHAINS)]
    with open(path) as trace:
        for number, line in enumerate(trace):
            match = re.fullmatch(r"(\d+) ([01]{%d}) ([01xz]{%d})" % (CHAINS, CHAINS), line.strip())
            if not match or int(match.group(1)) != number:
                raise RuntimeError(f"{path}:{number + 1}: unparsed line '{line.strip()}'")
            for chain in range(CHAINS):
                applied[chain].append(int(match.group(2)[CHAINS - 1 - chain]))
                observed[chain].append(match.group(3)[CHAINS - 1 - chain])
    if len(applied[0]) != cycles:
        raise RuntimeError(f"{path} holds {len(applied[0])} of {cycles} cycles")
    return applied, observed


def chain_length(applied, observed):
    # The length is the smallest delay at which every later output equals the
    # bit applied that many edges before, possibly inverted by repair.
    cycles = len(applied)
    for delay in range(1, cycles - MINIMUM_COMPARE + 1):
        tail = observed[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        differences = {int(bit) ^ applied[index] for index, bit in enumerate(tail)}
        if len(differences) == 1:
            return delay, differences.pop() == 1
    return None, None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    instances = {}
    readers = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body) if net}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))
    ports = set(OUTPUT_PORT.findall(text))
    return instances, readers, ports


def spare_fanout(flop, instances, readers, ports):
    """What the outputs of a spare flop reach: 'chain', 'logic' or None."""
    reached = None
    nets = [net for pin, net in instances[flop][1].items() if pin in OUTPUT_PINS]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.split("[")[0] in ports:
            if net.startswith("scan_out"):
                return "chain"
            reached = "logic"
        for name, pin in readers.get(net, []):
            master = instances[name][0]
            if name == flop or master.startswith("sg13g2_antenna") or pin in OUTPUT_PINS:
                continue
            if pin == "SCD" and SCAN_FLOP.match(master):
                return "chain"
            reached = "logic"
            if pin in PASSING_INPUTS and PASSING.match(master):
                nets += [out for out_pin, out in instances[name][1].items() if out_pin in OUTPUT_PINS]
    return reached


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    failures = 0

    def report(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            failures += 1

    try:
        os.makedirs(arguments.work, exist_ok=True)
        instances, readers, ports = read_netlist(arguments.netlist)
        scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
        spares = sorted(name for name in scan_flops if name.startswith(SPARE_PREFIX))
        flops = len(scan_flops) - len(spares)
        if flops == 0:
            raise RuntimeError(f"{arguments.netlist} holds no scan flop outside the spare cells")
        print(f"netlist {arguments.netlist}: {len(scan_flops)} scan flops, "
              f"{flops} for the chains and {len(spares)} spare flops")

        # A spare flop leaves its outputs open. One whose output reaches a
        # scan input or scan_out sits on a chain.
        fanout = {flop: spare_fanout(flop, instances, readers, ports) for flop in spares}
        chained = [flop for flop in spares if fanout[flop] == "chain"]
        driving = [flop for flop in spares if fanout[flop] == "logic"]
        report(not chained, f"spare flops on a chain {len(chained)} of {len(spares)}"
                            + (f", such as {chained[0]}" if chained else ""))
        report(not driving, f"spare flops driving other cells {len(driving)} of {len(spares)}"
                            + (f", such as {driving[0]}" if driving else ""))

        # Room for chains up to 1.5 times the mean length
        cycles = math.ceil(1.5 * flops / CHAINS) + MINIMUM_COMPARE
        filelist = os.path.join(arguments.work, "scan.f")
        trace = os.path.join(arguments.work, "scan.trace")
        if os.path.exists(trace):
            os.remove(trace)
        write_filelist(filelist, kit_models() + [arguments.netlist, arguments.bench])
        simulate(arguments.simulator, "scan_shift_tb", filelist,
                 [f"+cycles={cycles}", f"+trace={trace}"],
                 os.path.join(arguments.work, "scan.log"), arguments.timeout)
        applied, observed = read_trace(trace, cycles)
    except (OSError, RuntimeError) as error:
        print(f"FAIL scan shift simulation could not run: {error}")
        return 1

    lengths = []
    for chain in range(CHAINS):
        length, inverted = chain_length(applied[chain], observed[chain])
        if length is None:
            report(False, f"chain {chain}: the pattern on scan_in[{chain}] never reached scan_out[{chain}] "
                          f"within {cycles} shift cycles")
            continue
        lengths.append(length)
        polarity = "inverted" if inverted else "true"
        report(True, f"chain {chain}: {length} flops, {polarity} polarity, "
                     f"{cycles - length} bits compared")

    report(len(lengths) == CHAINS, f"chain count {len(lengths)} of {CHAINS}")
    report(sum(lengths) == flops, f"flops on the chains {sum(lengths)} of {flops} chained scan flops "
                                  f"in the netlist, {len(spares)} spare flops apart")
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        report(spread <= BALANCE, f"chain lengths {min(lengths)} to {max(lengths)}, "
                                  f"spread {100 * spread:.2f}% against {100 * BALANCE:.0f}%")

    print("check_scan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
