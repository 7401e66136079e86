#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_counter_top.py : event counters at 0xFFFF, loaded by scan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_scan import CHAINS, CONNECTION, INSTANCE, OUTPUT_PINS, PASSING, PASSING_INPUTS, SCAN_FLOP
from netlist_sim import kit_models, simulate, write_filelist

COUNTERS = ["repeat", "lost", "drop", "zero_weight"]
REGISTERS = ["REPEAT_COUNT", "LOST_COUNT", "DROP_COUNT", "ZERO_WEIGHT_COUNT"]
WIDTH = 16

COUNTER_FLOP = re.compile(r"u_control_registers\.(repeat|lost|drop|zero_weight)_count\[(\d+)\]")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


# Results of the bench, in the order in which they are reported. The titles
# that differ between the two counting rules are given for each.
def cases(rule):
    top = {"saturate": "holds 0xFFFF under", "wrap": "counts on from zero under"}[rule]
    clear = {"saturate": "from saturation", "wrap": "after passing 0xFFFF"}[rule]
    listed = [
        ("map", "counter bits on the chains equal the AHB reads before the first load"),
        ("kept", "configuration, hit counters and status kept by the first load"),
        ("load", "every scan load reads back at the AHB port"),
    ]
    for counter, register in zip(COUNTERS, REGISTERS):
        listed += [
            (f"generate.{counter}", f"{register} counts its events from a low value"),
            (f"single.{counter}", f"{register} steps of one up to and past 0xFFFF"),
        ]
        if counter in ("repeat", "lost"):
            listed += [(f"multi.{counter}", f"{register} steps of 2, 3 and 4 in one cycle up to and past 0xFFFF")]
        listed += [
            (f"hold.{counter}", f"{register} {top} more events"),
            (f"clear.{counter}", f"{register} CLEAR {clear}, then counting again"),
            (f"clear_cycle.{counter}", f"{register} event in the CLEAR cycle at 0xFFFF not counted"),
        ]
    listed += [
        ("reset", "core reset from 0xFFFF clears the four counters"),
        ("first_read", "counter read in the first hclk cycle after the core reset"),
        ("reset_short", "core reset pulse between two clk_core edges from 0xFFFF"),
        ("first_read_short", "counter read in the first hclk cycle after the short pulse"),
    ]
    return listed


READ = re.compile(r"^READ (\S+) (\S+) (\S+) (.*)$")


# ----------------------------------------------------------------------------
# Chains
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
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source, []).append(target)
    return instances, readers, aliases


def next_on_chain(net, instances, readers, aliases):
    """Scan inputs and scan outputs that a net reaches through buffers,
    inverters, delay cells and lockup latches, each with its inversion."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            reached.append(("out", int(port.group(1)), inverted))
        for target in aliases.get(net, []):
            stack.append((target, inverted))
        for name, pin in readers.get(net, []):
            master, pins = instances[name]
            if pin == "SCD" and SCAN_FLOP.match(master):
                reached.append(("flop", name, inverted))
            elif pin in PASSING_INPUTS and PASSING.match(master):
                inverting = master.startswith("sg13g2_inv")
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS:
                        stack.append((out_net, inverted ^ inverting ^ (out_pin == "Q_N")))
    return reached


def trace_chains(instances, readers, aliases):
    """Each chain as a list of (flop, inversions from scan_in to its SCD), and
    the inversion from scan_in to scan_out."""
    chains = []
    polarities = []
    for chain in range(CHAINS):
        flops = []
        inverted = 0
        net = f"scan_in[{chain}]"
        while True:
            reached = next_on_chain(net, instances, readers, aliases)
            if len(reached) != 1:
                where = flops[-1][0] if flops else net
                found = ", ".join(f"{kind} {name}" for kind, name, _ in reached[:4]) or "nothing"
                raise RuntimeError(f"chain {chain} does not continue to exactly one scan input or "
                                   f"scan_out after {where}: {found}")
            kind, name, step = reached[0]
            inverted ^= step
            if kind == "out":
                if name != chain:
                    raise RuntimeError(f"chain {chain} ends on scan_out[{name}]")
                break
            if len(flops) > len(instances):
                raise RuntimeError(f"chain {chain} loops at {name}")
            flops.append((name, inverted))
            pins = instances[name][1]
            outputs = [(pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins]
            if len(outputs) != 1:
                raise RuntimeError(f"scan flop {name} on chain {chain} drives {len(outputs)} outputs")
            net, step = outputs[0]
            inverted ^= step
        chains.append(flops)
        polarities.append(inverted)
    return chains, polarities


def counter_bits(chains):
    bits = {}
    for chain, flops in enumerate(chains):
        for place, (name, inverted) in enumerate(flops):
            match = COUNTER_FLOP.search(name)
            if not match:
                continue
            key = (match.group(1), int(match.group(2)))
            if key in bits:
                raise RuntimeError(f"{key[0]}_count[{key[1]}] is on the chains twice")
            bits[key] = (chain, place, inverted)
    missing = [f"{counter}_count[{bit}]" for counter in COUNTERS for bit in range(WIDTH)
               if (counter, bit) not in bits]
    if missing:
        raise RuntimeError(f"{len(missing)} counter bits on no chain, such as {missing[0]}")
    return bits


def write_map(path, chains, polarities, bits):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def table(field):
        return "'{" + ", ".join(array(bits[(counter, bit)][field] for bit in range(WIDTH))
                                for counter in COUNTERS) + "}"

    with open(path, "w") as package:
        package.write("package counter_top_map_pkg;\n")
        package.write(f"  localparam int CHAINS = {CHAINS};\n")
        package.write(f"  localparam int LONGEST = {max(len(flops) for flops in chains)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = {array(len(flops) for flops in chains)};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = {array(polarities)};\n")
        package.write(f"  localparam int BIT_CHAIN [4][16] = {table(0)};\n")
        package.write(f"  localparam int BIT_PLACE [4][16] = {table(1)};\n")
        package.write(f"  localparam bit BIT_INVERTED [4][16] = {table(2)};\n")
        package.write("endpackage\n")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def matches(value, expected):
    return value.lower() in [choice.lower() for choice in expected.split("/")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--rule", choices=["saturate", "wrap"], required=True,
                        help="the 16-bit event counters stop at 0xFFFF or wrap")
    arguments = parser.parse_args()
    listed = cases(arguments.rule)

    try:
        os.makedirs(arguments.work, exist_ok=True)
        instances, readers, aliases = read_netlist(arguments.netlist)
        chains, polarities = trace_chains(instances, readers, aliases)
        bits = counter_bits(chains)
    except (OSError, RuntimeError) as error:
        print(f"FAIL scan chains of {arguments.netlist}: {error}")
        print("check_counter_top: FAIL")
        return 1

    print(f"rule: the 16-bit event counters {'stop at 0xFFFF' if arguments.rule == 'saturate' else 'wrap'}")
    print(f"netlist {arguments.netlist}: {CHAINS} chains of "
          f"{min(len(flops) for flops in chains)} to {max(len(flops) for flops in chains)} flops")
    for counter, register in zip(COUNTERS, REGISTERS):
        places = sorted({(bits[(counter, bit)][0], bits[(counter, bit)][1]) for bit in range(WIDTH)})
        chains_used = sorted({chain for chain, _ in places})
        print(f"{register}: 16 bits on chains {', '.join(str(chain) for chain in chains_used)}, "
              f"bit 0 at chain {bits[(counter, 0)][0]} flop {bits[(counter, 0)][1]}")

    try:
        package = os.path.join(arguments.work, "counter_top_map_pkg.sv")
        write_map(package, chains, polarities, bits)
        filelist = os.path.join(arguments.work, "counter_top.f")
        write_filelist(filelist, kit_models() + [arguments.netlist, package, arguments.bench])
        log = simulate(arguments.simulator, "counter_top_tb", filelist,
                       arguments.plusarg + [f"+rule={arguments.rule}"],
                       os.path.join(arguments.work, "counter_top.log"), arguments.timeout)
    except (OSError, RuntimeError) as error:
        print(f"FAIL counter simulation could not run: {error}")
        print("check_counter_top: FAIL")
        return 1

    failures = 0
    results = {name: [] for name, _ in listed}
    finished = False
    for line in log.splitlines():
        line = line.strip()
        if line.startswith("NOTE "):
            print(line[5:])
        elif line.startswith("ERROR "):
            print(f"FAIL bench: {line[6:]}")
            failures += 1
        elif line == "SATURATION_DONE":
            finished = True
        elif line.startswith("READ"):
            match = READ.fullmatch(line)
            if not match or match.group(1) not in results:
                print(f"FAIL unparsed result: {line}")
                failures += 1
                continue
            results[match.group(1)].append(match.groups()[1:])
    if not finished:
        print("FAIL the bench ended before its last case")
        failures += 1

    for name, title in listed:
        reads = results[name]
        wrong = [(value, expected, text) for value, expected, text in reads if not matches(value, expected)]
        if not reads:
            print(f"FAIL {title}: no result")
            failures += 1
        elif wrong:
            shown = "; ".join(f"{text}: read {value}, expected {expected}" for value, expected, text in wrong[:3])
            print(f"FAIL {title}: {len(wrong)} of {len(reads)} reads wrong ({shown})")
            failures += 1
        else:
            print(f"PASS {title}: {len(reads)} reads")

    print("check_counter_top: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
