#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views loaded as the chip integrator would
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

import klayout.db as db

DESIGN = "cluster_timer"
MODES = ["func", "shift", "mbist"]
CORNERS = {
    "slow":    ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast":    ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
OPERATING_POINTS = {
    "slow":    (1.08, 125.0),
    "typical": (1.20, 25.0),
    "fast":    (1.32, -40.0),
}
MODELS = [("func", "slow"), ("func", "typical"), ("func", "fast"),
          ("shift", "slow"), ("shift", "fast"),
          ("mbist", "slow"), ("mbist", "fast")]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"
ARC_KINDS = {
    ("input", "max"):  "input setup",
    ("input", "min"):  "input hold",
    ("output", "max"): "clock to output, late",
    ("output", "min"): "clock to output, early",
}
TOLERANCE = 0.001

# The model may differ from the flat analysis of the same port by at most
# half the hold uncertainty of 50 ps, so that a model error cannot take more
# than half of the smallest margin that the constraints keep. A difference is
# the model's slack less the netlist's, so a positive one is optimistic.
BOUND = 0.025


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}", flush=True)
        self.failed += not passed


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    script = (
        f"source {path}\n"
        'foreach name [lsort [array names env]] {puts "$name\\t[string map {\\n { }} $env($name)]"}\n'
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef(path):
    """Macros of a LEF file with their pins, antenna figures and obstructions."""
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"class": None, "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None and section is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": [], "gate": [], "diff": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "ANTENNAGATEAREA" and section == "pin":
            pin["gate"].append(float(words[1]))
        elif key == "ANTENNADIFFAREA" and section == "pin":
            pin["diff"].append(float(words[1]))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, box))
            elif section == "obs":
                macro["obstructions"][layer].append(box)
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] in macro["pins"]:
            section = None
            pin = None
        elif key == "END" and len(words) > 1 and words[1] in macros:
            macro = None
    return macros


def read_netlist(path):
    """Module name, ports with their direction, and the cell pins on each net."""
    text = open(path).read()
    header = re.match(r"\s*module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module header in {path}")
    body = text[header.end():]
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;", body, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = [name.strip() for name in header.group(2).split(",")]
    nets = collections.defaultdict(list)
    instances = set()
    for cell, instance, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.add(instance)
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            nets[net.strip()].append((cell, pin))
    return {"module": header.group(1), "declared": declared, "ports": ports, "nets": nets, "instances": instances}


def read_liberty(path):
    """Cell name, pins with direction, and the timing arcs of each pin."""
    text = open(path).read()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = {}
    pin = None
    related = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "arcs": set()})
            continue
        if pin is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and pin["direction"] is None:
            pin["direction"] = match.group(1)
        match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)", line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            pin["arcs"].add((match.group(1), related))
            related = None
    voltage = re.search(r"^\s*nom_voltage\s*:\s*(\S+?)\s*;", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(\S+?)\s*;", text, re.M)
    return {"library": library.group(1) if library else None, "cells": cells, "pins": pins,
            "voltage": float(voltage.group(1)) if voltage else None,
            "temperature": float(temperature.group(1)) if temperature else None}


def read_sdc(path):
    """Commands of an SDC file, with continued lines joined."""
    return [line for line in open(path).read().replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]


def port_names(command):
    names = []
    for group in re.findall(r"get_ports \{([^}]*)\}", command):
        names += group.split()
    return names


def read_layer_map(path):
    """GDS layer numbers of each LEF layer's pin shapes and pin labels."""
    pins = {}
    labels = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
    return pins, labels


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def side_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    sides = []
    if x1 <= TOLERANCE:
        sides.append("west")
    if x2 >= width - TOLERANCE:
        sides.append("east")
    if y1 <= TOLERANCE:
        sides.append("south")
    if y2 >= height - TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covered_area(boxes, limit):
    """Area of the union of boxes inside limit, on the grid of their edges."""
    xs = sorted({limit[0], limit[2]} | {min(max(b[i], limit[0]), limit[2]) for b in boxes for i in (0, 2)})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(b[1], limit[1]), min(b[3], limit[3])) for b in boxes if b[0] <= left and b[2] >= right)
        reach = limit[1]
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                total += (right - left) * (high - low)
                reach = high
    return total


def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------

def run_router(arguments, settings, work, name, environment):
    log = os.path.join(work, f"{name}.log")
    env = dict(os.environ, VIEWS_DIR=arguments.views, WORK_DIR=work, **environment)
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(arguments.router) + ["scripts/check_views.tcl"],
                                stdout=output, stderr=subprocess.STDOUT, env=env).returncode
    text = open(log).read()
    lines = re.findall(r"^(?:PASS|FAIL) .*$", text, re.M)
    if status != 0:
        lines.append(f"FAIL {name}: the router ended with {status}, see {log}")
    elif not lines:
        lines.append(f"FAIL {name}: no result in {log}")
    return lines


def liberty_files(settings, corner):
    cells, macros = CORNERS[corner]
    files = [f"{settings['PLATFORM_DIR']}/lib/sg13g2_stdcell_{cells}.lib"]
    files += [f"{settings['SRAM_DIR']}/lib/{macro}_{macros}.lib" for macro in settings["MACRO_MASTERS"].split()]
    return " ".join(files)


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 3:
            slacks[(words[0].strip("{}"), words[1])] = None if words[2] == "none" else float(words[2])
    return slacks


def numeric_constraints(commands, arrivals):
    """The SDC with each reference pin replaced by its clock arrival."""
    lines = []
    for command in commands:
        match = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", command)
        if match:
            pin = match.group(1)
            if pin not in arrivals:
                raise ValueError(f"no clock arrival at {pin}")
            early, late = arrivals[pin]
            side = "max" if " -max" in command else "min"
            value = re.match(r"(set_(?:input|output)_delay) (\S+) ", command)
            delay = float(value.group(2))
            if value.group(1) == "set_input_delay":
                delay += late if side == "max" else early
            else:
                delay -= early if side == "max" else late
            command = command[:match.start()] + command[match.end():]
            command = f"{value.group(1)} {delay:.6f} " + command[value.end():]
        if not command.startswith("current_design"):
            lines.append(command)
    return "\n".join(lines) + "\n"


def compared_ports(commands):
    """Ports with a delay on one clock and no exception of their own."""
    clocks = {}
    for command in commands:
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]", command)
        if match:
            for port in port_names(command):
                clocks[port] = (match.group(2), match.group(1))
    skipped = set()
    for command in commands:
        if re.match(r"set_case_analysis|create_clock", command):
            skipped |= set(port_names(command))
        elif re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)", command):
            other = re.findall(r"get_clocks \{([^}]*)\}", command)
            for port in port_names(command):
                if port in clocks and (not other or clocks[port][0] in " ".join(other).split()):
                    skipped.add(port)
    return {port: clock for port, clock in sorted(clocks.items()) if port not in skipped}, sorted(skipped & set(clocks))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_files(arguments, report):
    files = {f"{DESIGN}.gds": "GDS", f"{DESIGN}.lef": "LEF", f"{DESIGN}.v": "netlist",
             f"{DESIGN}_power.v": "netlist with supply pins"}
    for mode, corner in MODELS:
        files[f"{DESIGN}_{mode}_{corner}.lib"] = f"Liberty, {mode} at {corner}"
    for corner in CORNERS:
        files[f"{DESIGN}.{corner}.spef"] = f"SPEF, {corner}"
    for mode in MODES:
        files[f"{DESIGN}_{mode}.sdc"] = f"SDC, {mode}"
    missing = [f"{name} ({kind})" for name, kind in files.items()
               if not os.path.isfile(os.path.join(arguments.views, name)) or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    others = sorted(name for name in os.listdir(arguments.views) if name.endswith(".lib") and name not in files)
    report.check("views present", not missing and not others, f"{len(files) - len(missing)} of {len(files)} files"
                 + (", missing " + ", ".join(missing) if missing else "")
                 + (", other Liberty files " + " ".join(others) if others else ""))
    return not missing


def check_abstract(arguments, settings, report, macro, netlist, cells):
    size = macro["size"]
    die = [float(value) for value in settings["DIE_AREA"].split()]
    report.check("lef size", macro["class"] == "BLOCK" and size is not None
                 and abs(size[0] - (die[2] - die[0])) <= TOLERANCE and abs(size[1] - (die[3] - die[1])) <= TOLERANCE,
                 f"CLASS {macro['class']}, SIZE {size[0]} x {size[1]} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    extra = sorted(set(signal) - set(netlist["ports"]))
    absent = sorted(set(netlist["ports"]) - set(signal))
    wrong = sorted(name for name in set(signal) & set(netlist["ports"]) if signal[name]["direction"] != directions[netlist["ports"][name]])
    report.check("lef pins", not extra and not absent and not wrong,
                 f"{len(signal)} signal pins for {len(netlist['ports'])} netlist ports, {len(extra)} extra, "
                 f"{len(absent)} absent, {len(wrong)} of another direction" + (f", such as {(extra + absent + wrong)[0]}" if extra or absent or wrong else ""))

    # Sides and layers
    sides = collections.Counter()
    misplaced = []
    for name, pin in sorted(signal.items()):
        if len(pin["rects"]) != 1:
            misplaced.append(f"{name} with {len(pin['rects'])} shapes")
            continue
        layer, box = pin["rects"][0]
        side = side_of(box, size)
        sides[side] += 1
        if re.match(r"hit\d_", name):
            wanted = ("west", settings["IO_PLACER_H"])
        elif matches(name, settings["EAST_PORTS"].split()):
            wanted = ("east", settings["IO_PLACER_H"])
        elif matches(name, settings["CLOCK_PORTS"].split() + settings["SOUTH_PORTS"].split()):
            wanted = ("south", settings["IO_PLACER_V"])
        else:
            wanted = ("no side", "")
        if (side, layer) != wanted:
            misplaced.append(f"{name} on {side} {layer}, not {wanted[0]} {wanted[1]}")
    report.check("lef pin sides", not misplaced,
                 ", ".join(f"{count} {side}" for side, count in sorted(sides.items())) + f", {len(misplaced)} misplaced"
                 + (f", such as {misplaced[0]}" if misplaced else ""))

    # Antenna figures against the cells on each port net
    faults = []
    unconnected = []
    for name, pin in sorted(signal.items()):
        gate = sum(cells.get(connection, {}).get("gate", 0.0) for connection in netlist["nets"].get(name, []))
        diff = sum(cells.get(connection, {}).get("diff", 0.0) for connection in netlist["nets"].get(name, []))
        stated_gate = max(pin["gate"], default=0.0)
        stated_diff = max(pin["diff"], default=0.0)
        if gate == 0.0 and diff == 0.0:
            unconnected.append(name)
        if pin["direction"] == "INPUT" and gate > 0.0 and (not pin["gate"] or not pin["diff"]):
            faults.append(f"{name} states no gate or diffusion area")
        elif pin["direction"] == "OUTPUT" and diff > 0.0 and not pin["diff"]:
            faults.append(f"{name} states no diffusion area")
        elif abs(stated_gate - gate) > TOLERANCE or abs(stated_diff - diff) > TOLERANCE:
            faults.append(f"{name} states {stated_gate:.4f} gate and {stated_diff:.4f} diffusion, its cells {gate:.4f} and {diff:.4f} um2")
    inputs = sum(1 for pin in signal.values() if pin["direction"] == "INPUT")
    report.check("lef antenna", not faults,
                 f"{inputs} inputs, {len(signal) - inputs} outputs, gate and diffusion areas equal to those of the cells "
                 f"on each net, {len(faults)} faults" + (f", such as {faults[0]}" if faults else "")
                 + (f", no cell on {' '.join(unconnected)}" if unconnected else ""))

    # Obstructions
    die_box = (0.0, 0.0, size[0], size[1])
    open_layers = [layer for layer in SIGNAL_LAYERS
                   if covered_area(macro["obstructions"].get(layer, []), die_box) < size[0] * size[1] * (1 - 1e-9)]
    report.check("lef obstructions", not open_layers,
                 f"{' '.join(SIGNAL_LAYERS[:1] + ['to'] + SIGNAL_LAYERS[-1:])} closed over the die"
                 + (f", open on {' '.join(open_layers)}" if open_layers else "")
                 + ", above: " + ", ".join(f"{layer} {len(boxes)} shapes" for layer, boxes in sorted(macro["obstructions"].items())
                                          if layer not in SIGNAL_LAYERS))

    # Supply pins
    count = int(settings["SUPPLY_PINS_PER_EDGE"])
    length = float(settings["SUPPLY_PIN_LENGTH"])
    for name in ("VDD", "VSS"):
        pin = supply.get(name)
        if pin is None:
            report.check(f"lef supply {name}", False, "no pin")
            continue
        edges = collections.Counter()
        faults = []
        for layer, box in pin["rects"]:
            edge = "north" if box[1] > size[1] / 2 else "south"
            edges[edge] += 1
            if layer != SUPPLY_LAYER or abs(box[2] - box[0] - length) > TOLERANCE:
                faults.append(f"{layer} {box[2] - box[0]:.2f} um long at x {(box[0] + box[2]) / 2:.2f}")
            strip = (box[0], box[3], box[2], size[1]) if edge == "north" else (box[0], 0.0, box[2], box[1])
            others = [(other, shape) for other, other_pin in supply.items() if other != name
                      for shape_layer, shape in other_pin["rects"] if shape_layer == layer]
            blocked = [other for other, shape in others if overlap(strip, shape)]
            blocked += ["obstruction" for shape in macro["obstructions"].get(layer, []) if overlap(strip, shape)]
            if blocked:
                faults.append(f"x {(box[0] + box[2]) / 2:.2f} {edge} is shut off from the edge by {blocked[0]}")
        wanted = pin["use"] == ("POWER" if name == "VDD" else "GROUND")
        report.check(f"lef supply {name}", wanted and edges["north"] == count and edges["south"] == count and not faults,
                     f"USE {pin['use']}, {edges['north']} north and {edges['south']} south on {SUPPLY_LAYER}, "
                     f"{len(faults)} faults" + (f", such as {faults[0]}" if faults else ""))
    return signal


def check_netlists(arguments, report, netlist):
    power = read_netlist(os.path.join(arguments.views, f"{DESIGN}_power.v"))
    added = sorted(set(power["ports"]) - set(netlist["ports"]))
    report.check("netlists", netlist["module"] == DESIGN and power["module"] == DESIGN and added == ["VDD", "VSS"]
                 and power["instances"] == netlist["instances"],
                 f"{len(netlist['instances'])} instances, {len(power['instances'])} with supply pins, ports added {' '.join(added)}")


def check_liberty(arguments, report, signal):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for mode, corner in MODELS:
        liberty = read_liberty(os.path.join(arguments.views, f"{DESIGN}_{mode}_{corner}.lib"))
        pins = liberty["pins"]
        extra = sorted(set(pins) - set(signal))
        absent = sorted(set(signal) - set(pins))
        wrong = sorted(name for name in set(pins) & set(signal) if pins[name]["direction"] != directions[signal[name]["direction"]])
        timed = sum(1 for pin in pins.values() if pin["arcs"])
        voltage, temperature = OPERATING_POINTS[corner]
        point = liberty["voltage"] == voltage and liberty["temperature"] == temperature
        report.check(f"liberty {mode} {corner}",
                     liberty["library"] == f"{DESIGN}_{mode}_{corner}" and liberty["cells"] == [DESIGN] and point
                     and not extra and not absent and not wrong,
                     f"library {liberty['library']}, cell {' '.join(liberty['cells'])}, "
                     f"{liberty['voltage']} V, {liberty['temperature']} C, {len(pins)} pins, {timed} with arcs, "
                     f"{len(extra)} extra, {len(absent)} absent, {len(wrong)} of another direction"
                     + (f", such as {(extra + absent + wrong)[0]}" if extra or absent or wrong else ""))


def check_constraints(arguments, report):
    for mode in MODES:
        commands = read_sdc(os.path.join(arguments.views, f"{DESIGN}_{mode}.sdc"))
        drivers = sum(1 for command in commands if command.startswith("set_driving_cell"))
        delays = sum(1 for command in commands if re.match(r"set_(input|output)_delay", command))
        clocks = [name for command in commands for name in re.findall(r"^create_clock -name (\S+)", command)]
        report.check(f"sdc {mode}", drivers == 0 and delays > 0 and bool(clocks),
                     f"clocks {' '.join(clocks)}, {delays} port delays, {drivers} boundary drivers")


def check_layout(arguments, settings, report, macro):
    layout = db.Layout()
    try:
        layout.read(os.path.join(arguments.views, f"{DESIGN}.gds"))
    except RuntimeError as error:
        report.check("gds read", False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.check("gds top cell", tops == [DESIGN], f"top cells {' '.join(tops)}")
    if DESIGN not in tops:
        return
    top = layout.cell(DESIGN)
    box = top.dbbox()
    size = macro["size"]
    report.check("gds outline", abs(box.left) <= TOLERANCE and abs(box.bottom) <= TOLERANCE
                 and abs(box.right - size[0]) <= TOLERANCE and abs(box.top - size[1]) <= TOLERANCE,
                 f"bbox {box.left} {box.bottom} {box.right} {box.top} um, LEF SIZE {size[0]} x {size[1]} um")

    pin_layers, label_layers = read_layer_map(os.path.join(settings["PLATFORM_DIR"], "sg13g2.map"))
    texts = collections.defaultdict(list)
    shapes = collections.defaultdict(list)
    for layer_name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts[(layer_name, shape.text_string)].append(shape.text_dpos)
    for layer_name, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            for shape in top.shapes(index).each():
                shapes[layer_name].append(shape.dbbox())
    faults = []
    labelled = 0
    for name, pin in sorted(macro["pins"].items()):
        for layer, rect in pin["rects"]:
            inside = [point for point in texts.get((layer, name), [])
                      if rect[0] - TOLERANCE <= point.x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= point.y <= rect[3] + TOLERANCE]
            drawn = [shape for shape in shapes.get(layer, [])
                     if abs(shape.left - rect[0]) <= TOLERANCE and abs(shape.bottom - rect[1]) <= TOLERANCE
                     and abs(shape.right - rect[2]) <= TOLERANCE and abs(shape.top - rect[3]) <= TOLERANCE]
            if not inside or not drawn:
                faults.append(f"{name} on {layer} at {rect[0]} {rect[1]}" + ("" if inside else " has no label") + ("" if drawn else " has no pin shape"))
            else:
                labelled += 1
    shapes_total = sum(len(pin["rects"]) for pin in macro["pins"].values())
    report.check("gds pins", not faults, f"{labelled} of {shapes_total} LEF pin shapes drawn and labelled in the GDS"
                 + (f", such as {faults[0]}" if faults else ""))


def check_top(arguments, settings, report, work):
    for line in run_router(arguments, settings, work, "top", {"CHECK_TASK": "top", "WRAPPER": os.path.join(work, "wrapper.v")}):
        passed, text = line.split(" ", 1)
        name, _, detail = text.partition(": ")
        report.check(name, passed == "PASS", detail)


def check_timing(arguments, settings, report, work):
    netlist = os.path.join(arguments.views, f"{DESIGN}.v")
    wrapper = os.path.join(work, "wrapper.v")
    table = {}
    for mode, corner in MODELS:
        name = f"{mode} {corner}"
        label = f"{mode}_{corner}"
        sdc = os.path.join(arguments.views, f"{DESIGN}_{mode}.sdc")
        commands = read_sdc(sdc)
        references = sorted({match for command in commands for match in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)})
        clocks, skipped = compared_ports(commands)
        print(f"INFO  {name}: compared ports {len(clocks)}, left out for exceptions or case analysis: {' '.join(skipped)}")
        if not clocks:
            report.check(f"ports {name}", False, f"no port with a delay on one clock in {os.path.basename(sdc)}")
            continue
        ports_file = os.path.join(work, f"ports_{mode}.txt")
        with open(ports_file, "w") as out:
            for port, (clock, direction) in clocks.items():
                out.write(f"{{{port}}} {clock} {direction}\n")
        spef = os.path.join(arguments.views, f"{DESIGN}.{corner}.spef")
        liberty = liberty_files(settings, corner)

        # Clock arrivals at the reference pins, and the block's own port slacks
        arrivals_file = os.path.join(work, f"arrivals_{label}.txt")
        block_slacks = os.path.join(work, f"slacks_block_{label}.txt")
        lines = run_router(arguments, settings, work, f"block_{label}", {
            "CHECK_TASK": "flat", "LIBERTY": liberty, "NETLIST": netlist, "SPEF": spef, "SDC": sdc,
            "REFERENCE_PINS": " ".join("{" + pin + "}" for pin in references), "ARRIVALS": arrivals_file,
            "PORTS": ports_file, "SLACKS": block_slacks})
        failures = [line for line in lines if line.startswith("FAIL")]
        report.check(f"block {name}", not failures, failures[0][5:] if failures else f"final netlist, SPEF and {mode} SDC read")
        if failures:
            continue

        arrivals = {}
        for line in open(arrivals_file):
            words = line.split()
            if len(words) == 4:
                arrivals[words[0].strip("{}")] = (float(words[2]), float(words[3]))
        try:
            numeric = numeric_constraints(commands, arrivals)
        except ValueError as error:
            report.check(f"constraints {name}", False, str(error))
            continue
        numeric_file = os.path.join(work, f"{DESIGN}_{label}.sdc")
        with open(numeric_file, "w") as out:
            out.write(numeric)

        # The same constraints on the flat netlist and on the model
        model_file = os.path.join(arguments.views, f"{DESIGN}_{label}.lib")
        slacks = {}
        for kind, environment in (
                ("flat", {"CHECK_TASK": "flat", "LIBERTY": liberty, "NETLIST": netlist, "SPEF": spef}),
                ("model", {"CHECK_TASK": "model", "LIBERTY": model_file, "WRAPPER": wrapper})):
            result = os.path.join(work, f"slacks_{kind}_{label}.txt")
            lines = run_router(arguments, settings, work, f"{kind}_{label}",
                               dict(environment, SDC=numeric_file, PORTS=ports_file, SLACKS=result))
            failures = [line for line in lines if line.startswith("FAIL")]
            report.check(f"{kind} {name}", not failures,
                         failures[0][5:] if failures else f"read with the port delays of {corner} in numbers")
            if not failures:
                slacks[kind] = read_slacks(result)
        if len(slacks) < 2:
            continue

        # Reference pins in numbers must leave the block's input slacks as they were.
        block = read_slacks(block_slacks)
        drift = max((abs(block[key] - slacks["flat"][key]) for key in block
                     if clocks[key[0]][1] == "input" and block[key] is not None and slacks["flat"].get(key) is not None), default=None)
        report.check(f"port delays {name}", drift is not None and drift <= TOLERANCE,
                     f"input slacks with reference pins and with their arrivals in numbers differ by at most "
                     f"{drift if drift is None else f'{1000 * drift:.1f} ps'}")

        # Model against flat, arc by arc
        worst = {}
        missing = []
        for (port, delay), flat in sorted(slacks["flat"].items()):
            model = slacks["model"].get((port, delay))
            kind = ARC_KINDS[(clocks[port][1], delay)]
            if flat is None and model is None:
                continue
            if flat is None or model is None:
                missing.append(f"{port} {delay} ({'model' if model is None else 'netlist'} has no path)")
                continue
            difference = model - flat
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
        compared = sum(1 for key, flat in slacks["flat"].items() if flat is not None and slacks["model"].get(key) is not None)
        table[name] = (worst, len(clocks), compared)
        report.check(f"model arcs {name}", not missing, f"{len(slacks['flat'])} port arcs, {compared} compared, "
                     f"{len(missing)} in one analysis only" + (f", such as {missing[0]}" if missing else ""))
        for kind in ARC_KINDS.values():
            if kind not in worst:
                report.check(f"model {name}", False, f"{kind}: no arc compared")
                continue
            difference, port = worst[kind]
            report.check(f"model {name}", abs(difference) <= BOUND,
                         f"{kind:24s} largest difference {1000 * difference:+7.1f} ps at {port}, bound {1000 * BOUND:.0f} ps")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--router", required=True, help="command that runs a router script")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    os.makedirs(arguments.work, exist_ok=True)
    report = Report()

    if not check_files(arguments, report):
        print("FAIL  views incomplete, nothing further checked")
        sys.exit(1)

    try:
        macros = read_lef(os.path.join(arguments.views, f"{DESIGN}.lef"))
        netlist = read_netlist(os.path.join(arguments.views, f"{DESIGN}.v"))
    except (ValueError, IndexError, OSError) as error:
        report.check("parse", False, str(error))
        sys.exit(1)
    if DESIGN not in macros or macros[DESIGN]["size"] is None:
        report.check("lef macro", False, f"no macro {DESIGN} with a SIZE")
        sys.exit(1)
    macro = macros[DESIGN]

    cells = {}
    for name, master in read_lef(settings["SC_LEF"]).items():
        for pin_name, pin in master["pins"].items():
            cells[(name, pin_name)] = {"gate": max(pin["gate"], default=0.0), "diff": max(pin["diff"], default=0.0)}

    signal = check_abstract(arguments, settings, report, macro, netlist, cells)
    check_netlists(arguments, report, netlist)
    check_layout(arguments, settings, report, macro)

    check_liberty(arguments, report, signal)
    check_constraints(arguments, report)

    with open(os.path.join(arguments.work, "wrapper.v"), "w") as out:
        names = netlist["declared"]
        out.write(f"module {DESIGN}_top (" + ",\n    ".join(names) + ");\n")
        text = open(os.path.join(arguments.views, f"{DESIGN}.v")).read()
        for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", text[:text.find(" wire ")], re.M):
            out.write(f" {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"\n {DESIGN} u_block (" + ",\n    ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")

    check_top(arguments, settings, report, arguments.work)
    table = check_timing(arguments, settings, report, arguments.work)

    print()
    print(f"{'model':14s} {'ports':>5s} {'arcs':>5s} " + " ".join(f"{kind:>24s}" for kind in ARC_KINDS.values()))
    for name, (worst, ports, compared) in table.items():
        print(f"{name:14s} {ports:5d} {compared:5d} "
              + " ".join(f"{1000 * worst[kind][0]:+21.1f} ps" if kind in worst else f"{'-':>24s}" for kind in ARC_KINDS.values()))
    print()
    print(f"check_views: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
