#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_idle_power.py : idle standard-cell power against full load
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

from netlist_sim import kit_models, simulate

LIMIT = 0.15
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)

# The bench runs one level down, under a top that dumps the design's nets
# and cell pins over the window that the first pass of the same run printed.
WINDOW_TOP = "activity_window"
WINDOW_SOURCE = """\
`timescale 1ns/1ps

module {top};

  {bench} bench ();

  real   from_ns;
  real   to_ns;
  string vcd;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) ||
        !$value$plusargs("activity_to_ns=%f", to_ns) ||
        !$value$plusargs("activity_vcd=%s", vcd))
      $fatal(1, "activity window not given");
    #(from_ns);
    $dumpfile(vcd);
    $dumpvars(2, bench.{instance});
    #(to_ns - from_ns);
    $dumpoff;
  end

endmodule
"""


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_filelist(path, sources):
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    with open(path, "w") as filelist:
        filelist.write("+define+FUNCTIONAL\n")
        filelist.write("+incdir+.\n")
        for source in sources:
            filelist.write(source + "\n")


def bench_result(log, what):
    verdicts = VERDICT.findall(log)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        raise CheckError(f"{what}: the bench did not end with BENCH PASS")
    figures = {}
    for name, value in FIGURE.findall(log):
        try:
            figures[name] = float(value)
        except ValueError:
            raise CheckError(f"{what}: unparsed figure {name} {value}")
    return figures


def interval(figures, start, end, what):
    if start not in figures or end not in figures:
        raise CheckError(f"{what}: the bench printed no FIGURE {start} and {end}")
    if figures[end] <= figures[start]:
        raise CheckError(f"{what}: empty interval from {figures[start]} to {figures[end]} ns")
    return figures[start], figures[end]


def vcd_scale_ps(path):
    with open(path, "rb") as vcd:
        header = vcd.read(4096).decode("ascii", "replace")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise CheckError(f"no timescale in {path}")
    unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * unit


def cut_window(path, start_ns, end_ns):
    """Drop the unknown values that $dumpoff writes at the end of the window."""
    scale = vcd_scale_ps(path)
    size = os.path.getsize(path)
    if size == 0:
        raise CheckError(f"empty activity file {path}")
    chunk = min(size, 64 << 20)
    with open(path, "rb") as vcd:
        vcd.seek(size - chunk)
        tail = vcd.read()
    cut = tail.rfind(b"\n$dumpoff\n")
    if cut < 0:
        raise CheckError(f"{path} does not end the window with $dumpoff")
    last = tail[:cut].rsplit(b"\n", 1)[-1].decode("ascii", "replace")
    expected_end = round(end_ns * 1000 / scale)
    if last != f"#{expected_end}":
        raise CheckError(f"{path} ends its window at {last}, not #{expected_end}")
    os.truncate(path, size - chunk + cut + 1)

    with open(path, "rb") as vcd:
        for line in vcd:
            if line.startswith(b"#"):
                first = line.strip().decode("ascii", "replace")
                break
        else:
            raise CheckError(f"{path} holds no time")
    expected_start = round(start_ns * 1000 / scale)
    if first != f"#{expected_start}":
        raise CheckError(f"{path} starts its window at {first}, not #{expected_start}")


def run_activity(arguments, design, name, run, start_figure, end_figure):
    bench = design["bench"]
    plusargs = ["+" + word for word in run.split()]
    if " ".join(plusargs) not in bench["plusargs"]:
        raise CheckError(f"{name}: {run} is not a run of the bench")
    clock = next((entry for entry in design["clocks"] if entry["port"] == arguments.clock), None)
    if clock is None:
        raise CheckError(f"no clock {arguments.clock} in {arguments.design}")
    plusargs.append(f"+period_ns={clock['period_ns']}")

    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    sources = kit_models() + packages + [arguments.netlist] + bench["files"]
    filelist = os.path.join(arguments.work, f"{name}.f")
    write_filelist(filelist, sources)

    # first pass for the interval
    try:
        log = simulate(arguments.simulator, bench["top"], filelist, plusargs,
                       os.path.join(arguments.work, f"{name}.log"), arguments.timeout)
    except RuntimeError as error:
        raise CheckError(f"{name}: {error}")
    figures = bench_result(log, name)
    start, end = interval(figures, start_figure, end_figure, name)

    # second pass with the window dumped
    window = os.path.join(arguments.work, f"{WINDOW_TOP}.sv")
    with open(window, "w") as source:
        source.write(WINDOW_SOURCE.format(top=WINDOW_TOP, bench=bench["top"], instance=arguments.instance))
    filelist = os.path.join(arguments.work, f"{name}_window.f")
    write_filelist(filelist, sources + [window])
    vcd = os.path.join(arguments.work, f"{name}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    window_args = [f"+activity_from_ns={start}", f"+activity_to_ns={end}", f"+activity_vcd={vcd}"]
    try:
        log = simulate(arguments.simulator, WINDOW_TOP, filelist, plusargs + window_args,
                       os.path.join(arguments.work, f"{name}_window.log"), arguments.timeout)
    except RuntimeError as error:
        raise CheckError(f"{name}: {error}")
    if interval(bench_result(log, name), start_figure, end_figure, name) != (start, end):
        raise CheckError(f"{name}: the dumped run printed another interval")
    if not os.path.isfile(vcd):
        raise CheckError(f"{name}: the simulation wrote no {vcd}")
    cut_window(vcd, start, end)
    return start, end, vcd


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def start_power(arguments, name, vcd):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(arguments.liberty),
        "POWER_NETLIST": arguments.netlist,
        "POWER_TOP": arguments.top,
        "POWER_SPEF": arguments.spef,
        "POWER_SDC": arguments.sdc,
        "POWER_SCOPE": f"{WINDOW_TOP}/bench/{arguments.instance}",
        "POWER_VCD": vcd,
    })
    command = arguments.sta.split() + ["-no_splash", "-threads", str(arguments.threads), "-exit",
                                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")]
    log = open(os.path.join(arguments.work, f"{name}_power.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), log


def read_power(process, log, timeout, name):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"{name}: power analysis ran past {timeout} s, see {log.name}")
    finally:
        log.close()
    text = open(log.name).read()
    if status != 0 or "POWER REPORT END" not in text:
        error = re.search(r"^Error: .*$", text, re.M)
        raise CheckError(f"{name}: power analysis failed ({error.group(0) if error else f'exit {status}'}), "
                         f"see {log.name}")

    match = re.search(r"^PARASITICS unannotated drivers (\d+) loaded (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"{name}: no parasitic annotation line in {log.name}")
    if int(match.group(2)):
        raise CheckError(f"{name}: {match.group(2)} loaded drivers without parasitics, see {log.name}")

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    left = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not left:
        raise CheckError(f"{name}: no activity annotation lines in {log.name}")
    if int(annotated.group(1)) == 0 or int(left.group(1)):
        raise CheckError(f"{name}: {left.group(1)} pins without activity from the window, "
                         f"{annotated.group(1)} with it")

    number = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", text, re.M)
        if not match:
            raise CheckError(f"{name}: no {group} line in the power report, see {log.name}")
        groups[group] = [float(value) for value in match.groups()]
    return groups


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top", default="cluster_timer")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--idle-from", default="idle_start_ns")
    parser.add_argument("--idle-to", default="idle_end_ns")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    results = {}
    analyses = []
    try:
        inputs = [arguments.netlist, arguments.spef, arguments.sdc, arguments.design, arguments.signoff]
        for path in inputs + arguments.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"missing input: {path}")
        with open(arguments.design) as source:
            design = json.load(source)
        with open(arguments.signoff, "rb") as source:
            power = tomllib.load(source).get("power")
        if not power or not all(key in power for key in ("workload", "from_ns", "to_ns")):
            raise CheckError(f"no workload window in the [power] table of {arguments.signoff}")
        os.makedirs(arguments.work, exist_ok=True)

        runs = [
            ("idle", arguments.idle_run, arguments.idle_from, arguments.idle_to),
            ("workload", power["workload"], power["from_ns"], power["to_ns"]),
        ]
        for name, run, start_figure, end_figure in runs:
            start, end, vcd = run_activity(arguments, design, name, run, start_figure, end_figure)
            print(f"{name:9s} {run:14s} {start:10.1f} to {end:10.1f} ns  BENCH PASS")
            analyses.append((name,) + start_power(arguments, name, vcd))
        for name, process, log in analyses:
            results[name] = read_power(process, log, arguments.timeout, name)
    except (OSError, CheckError) as error:
        for name, process, log in analyses:
            if process.poll() is None:
                process.kill()
        print(f"FAIL idle power check could not run: {error}")
        print("check_idle_power: FAIL")
        return 1

    # groups in mW
    print()
    print(f"{'group (mW)':15s} {'idle':>10s} {'workload':>10s}")
    for group in GROUPS:
        print(f"{group:15s} {results['idle'][group][3] * 1e3:10.3f} {results['workload'][group][3] * 1e3:10.3f}")
    cells = {name: groups["Total"][3] - groups["Macro"][3] for name, groups in results.items()}
    print(f"{'standard cells':15s} {cells['idle'] * 1e3:10.3f} {cells['workload'] * 1e3:10.3f}")
    print()

    # The workload reads every SRAM, so a macro without Liberty shows here.
    if cells["workload"] <= 0 or results["workload"]["Macro"][3] <= 0:
        print("FAIL idle power check could not run: no standard-cell or macro power in the workload")
        print("check_idle_power: FAIL")
        return 1
    ratio = cells["idle"] / cells["workload"]
    passed = ratio <= LIMIT
    print(f"{'PASS' if passed else 'FAIL'} idle standard-cell power {cells['idle'] * 1e3:.3f} mW "
          f"is {ratio * 100:.1f}% of the workload's {cells['workload'] * 1e3:.3f} mW, limit {LIMIT * 100:.0f}%")
    print("check_idle_power: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
