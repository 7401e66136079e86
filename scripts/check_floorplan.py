#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed block against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import math
import re
import subprocess
import sys

BANK_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SCAN_DATA_PIN = "SCD"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SUPPLY_PIN_LAYER = "TopMetal2"
TOLERANCE = 0.01


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    script = (
        f"source {path}\n"
        'foreach name [lsort [array names env]] {puts "$name\\t[string map {\\n { }} $env($name)]"}\n'
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines() if "\t" in line)


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                masters[name]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
        else:
            name, master = statement.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        for port in re.finditer(r"LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement):
            pins.setdefault(name, []).append((port.group(1), int(port.group(2)) / scale, int(port.group(3)) / scale))
    design["pins"] = pins

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        match = re.match(r"- PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            box = [int(value) / scale for value in match.groups()[1:]]
            blockages.append(("soft" if match.group(1) else "hard", box))
    design["blockages"] = blockages

    grid_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( \S+ \S+ \) \( \S+ \S+ \)", statement):
            if int(wire.group(2)) > 0:
                grid_layers.add(wire.group(1))
    design["grid_layers"] = grid_layers

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def outline(component, masters):
    master, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_point(component, masters, pin):
    master, x, y, orientation = component
    width, height = masters[master]["size"]
    px, py = masters[master]["pins"][pin]
    flips = {"N": (px, py), "FS": (px, height - py), "FN": (width - px, py), "S": (width - px, height - py)}
    if orientation not in flips:
        raise ValueError(f"orientation {orientation} is not handled")
    fx, fy = flips[orientation]
    return x + fx, y + fy


def pin_edge(component, masters):
    master = component[0]
    width, height = masters[master]["size"]
    signal = [point for name, point in masters[master]["pins"].items() if not name.endswith("!")]
    south = all(y < height / 2 for x, y in signal)
    north = all(y > height / 2 for x, y in signal)
    if not (south or north):
        return None
    flipped = component[3] in ("FS", "S")
    return "north" if south == flipped else "south"


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")
        self.failed += not passed


def scan_readers(net, readers, driven, scan_flops, passing, passing_input, seen, depth=0):
    """Scan flops whose scan input the net reaches, through buffers and latches."""
    found = []
    for inst, pin in readers.get(net, []):
        if pin == SCAN_DATA_PIN and inst in scan_flops and inst not in seen:
            found.append(inst)
        elif pin in passing_input and inst in passing and depth < 16:
            found += scan_readers(driven.get(inst, ""), readers, driven, scan_flops, passing, passing_input, seen, depth + 1)
    return found


def reaches_port(net, port, readers, driven, passing, passing_input, depth=0):
    """Whether the net reaches the output port, through buffers and inverters."""
    for inst, pin in readers.get(net, []):
        if inst == "PIN" and pin == port:
            return True
        if pin in passing_input and inst in passing and depth < 16:
            if reaches_port(driven.get(inst, ""), port, readers, driven, passing, passing_input, depth + 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sram_lefs = [f"{settings['SRAM_DIR']}/lef/{master}.lef" for master in settings["MACRO_MASTERS"].split()]
    masters = read_lef([settings["SC_LEF"]] + sram_lefs)
    start = read_def(arguments.floorplan)
    design = read_def(arguments.placed)
    report = Report()

    components = design["components"]
    unplaced = [name for name, component in components.items() if component[1] is None]
    report.check("placed", not unplaced, f"{len(unplaced)} instances without a place")
    macros = {name: c for name, c in components.items() if c[1] is not None and c[0] in settings["MACRO_MASTERS"].split()}
    cells = {name: c for name, c in components.items() if c[1] is not None and name not in macros}

    # Outline
    die = design["die"]
    rows = design["rows"]
    row_height = masters[cells[next(iter(cells))][0]]["size"][1]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    frozen = [float(value) for value in settings["DIE_AREA"].split() + settings["CORE_AREA"].split()]
    report.check("frozen outline", all(abs(a - b) <= TOLERANCE for a, b in zip(die + core, frozen)),
                 "die " + " ".join(f"{v:.2f}" for v in die) + ", core " + " ".join(f"{v:.2f}" for v in core) + " um")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    target_ratio = float(settings["DIE_ASPECT_RATIO"])
    report.check("die ratio", abs(ratio - target_ratio) <= 0.005 * target_ratio,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {ratio:.4f}, target {target_ratio}")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    least = float(settings["CORE_MARGIN"])
    report.check("core margin", min(margins) >= least - TOLERANCE and max(margins) <= least + row_height,
                 "west, south, east, north " + " ".join(f"{m:.2f}" for m in margins) + f" um, target {least}")

    # Starting utilization, before repair adds buffers
    twins = settings["SCAN_FLOP_MAP"].split()
    twin = dict(zip(twins[0::2], twins[1::2]))
    macro_area = sum(area(outline(c, masters)) for c in macros.values())
    scan_area = sum(area([0, 0, *masters[twin.get(c[0], c[0])]["size"]]) for name, c in start["components"].items() if name not in macros)
    utilization = 100.0 * (scan_area + macro_area) / area(core)
    target = float(settings["CORE_UTILIZATION"])
    report.check("starting utilization", abs(utilization - target) <= 0.5,
                 f"{utilization:.2f}% of the core with flops as scan flops, target {target}%")

    # Stripes
    lane_height = round(float(settings["LANE_STRIPE_HEIGHT"]) / row_height) * row_height
    band_height = core[3] - core[1] - 4 * lane_height
    stripes = {}
    y = core[1]
    for stripe in settings["STRIPE_ORDER"].split():
        height = band_height if stripe == "engine" else lane_height
        stripes[stripe] = (y, y + height)
        y += height
    limit = float(settings["REGION_DENSITY_MAX"])
    hard = [box for kind, box in design["blockages"] if kind == "hard"]
    for stripe, (bottom, top) in stripes.items():
        box = [core[0], bottom, core[2], top]
        free = area(box) - sum(area(clip(outline(c, masters), box)) for c in macros.values()) - sum(area(clip(b, box)) for b in hard)
        used = sum(area([0, 0, *masters[c[0]]["size"]]) for c in cells.values()
                   if bottom <= c[2] + masters[c[0]]["size"][1] / 2 < top)
        report.check(f"density {stripe}", used / free <= limit, f"{100 * used / free:.1f}% of the free rows, budget {100 * limit:.0f}%")

    # Macro roles, orientation and halos
    roles = {}
    faults = []
    for name, component in sorted(macros.items()):
        lane = re.search(settings["LANE_PATTERN"], name)
        if component[0] == BANK_MASTER:
            kinds = [("bank_a", settings["BANK_A_PATTERN"]), ("bank_b", settings["BANK_B_PATTERN"])]
        else:
            kinds = [("calibration", settings["CAL_PATTERN"]), ("delay", settings["DELAY_PATTERN"])]
        role = next((kind for kind, pattern in kinds if re.search(pattern, name)), None)
        if not lane or not role or (int(lane.group(1)), role) in roles:
            faults.append(f"{name} has no lane and role of its own")
        else:
            roles[(int(lane.group(1)), role)] = name
    report.check("macro roles", len(roles) == 16 and not faults, f"{len(roles)} of 16 macros with a lane and role" + (f", {faults[0]}" if faults else ""))

    faults = []
    for (lane, role), name in sorted(roles.items()):
        component = macros[name]
        box = outline(component, masters)
        bottom, top = stripes[f"lane{lane}"]
        if role in ("bank_a", "bank_b"):
            partner = roles.get((lane, "bank_b" if role == "bank_a" else "bank_a"))
            wanted = "north" if partner and outline(macros[partner], masters)[1] > box[1] else "south"
        else:
            wanted = "north" if lane < 2 else "south"
        edge = pin_edge(component, masters)
        if edge != wanted:
            faults.append(f"{name} in {component[3]} faces {edge}, not {wanted}")
        if not (bottom - TOLERANCE <= box[1] and box[3] <= top + TOLERANCE):
            faults.append(f"{name} leaves stripe lane{lane}")
    report.check("macro orientation", not faults, f"{len(roles)} macros, {len(faults)} faults" + (f", such as {faults[0]}" if faults else ""))

    halo = float(settings["HALO_PIN_EDGE"])
    faults = [] if 8.0 <= halo <= 12.0 else [f"halo of {halo} um is not about 10 um"]
    for name, component in sorted(macros.items()):
        box = outline(component, masters)
        edge = pin_edge(component, masters)
        strip = [box[0], box[3], box[2], box[3] + halo] if edge == "north" else [box[0], box[1] - halo, box[2], box[1]]
        covered = any(b[0] <= strip[0] + TOLERANCE and b[2] >= strip[2] - TOLERANCE and b[1] <= strip[1] + TOLERANCE and b[3] >= strip[3] - TOLERANCE for b in hard)
        intruders = [n for n, c in cells.items() if overlap(strip, [c[1], c[2], c[1] + masters[c[0]]["size"][0], c[2] + masters[c[0]]["size"][1]])]
        if not covered:
            faults.append(f"{name} has no hard halo on its pin edge")
        if intruders:
            faults.append(f"{name} has {len(intruders)} cells in its halo")
    report.check("pin edge halos", not faults, f"{halo} um on {len(macros)} macros, {len(faults)} faults" + (f", such as {faults[0]}" if faults else ""))

    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    for lane in range(4):
        if (lane, "bank_a") not in roles or (lane, "bank_b") not in roles:
            continue
        first, second = sorted((outline(macros[roles[(lane, k)]], masters) for k in ("bank_a", "bank_b")), key=lambda b: b[1])
        channel = [first[0], first[3], first[2], second[1]]
        open_rows = {r[1] for r in rows if channel[1] + halo - TOLERANCE <= r[1] and r[1] + row_height <= channel[3] - halo + TOLERANCE
                     and r[0] <= channel[0] + TOLERANCE and r[2] >= channel[2] - TOLERANCE}
        blocked = [b for b in soft if overlap(b, channel)]
        height = channel[3] - channel[1]
        report.check(f"bank channel lane{lane}", 70.0 <= height <= 90.0 and 13 <= len(open_rows) <= 17 and not blocked,
                     f"{height:.2f} um, {len(open_rows)} open rows, {len(blocked)} soft blockages")

    # Routing channels where two lanes meet
    for lower, upper in ((0, 1), (2, 3)):
        if (lower, "bank_b") not in roles or (upper, "bank_a") not in roles:
            continue
        below = outline(macros[roles[(lower, "bank_b")]], masters)
        above = outline(macros[roles[(upper, "bank_a")]], masters)
        gap = [below[0], below[3], below[2], above[1]]
        covered = any(b[0] <= gap[0] + TOLERANCE and b[2] >= gap[2] - TOLERANCE and b[1] <= gap[1] + TOLERANCE
                      and b[3] >= gap[3] - TOLERANCE for b in soft)
        report.check(f"lane gap lane{lower} to lane{upper}", covered,
                     f"{gap[3] - gap[1]:.2f} um between the bank pairs, " + ("soft blockage over it" if covered else "no soft blockage"))

    # Read registers at the macros
    reach = float(settings["DOUT_REACH"])
    far = []
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in macros and pin.startswith("A_DOUT"):
                source = pin_point(macros[inst], masters, pin)
                readers = [c for c in connections if c[0] in cells and re.match(r"sg13g2_s?df", cells[c[0]][0])]
                distance = min((abs(cells[r][1] - source[0]) + abs(cells[r][2] - source[1]) for r, _ in readers), default=math.inf)
                if distance > reach:
                    far.append(f"{inst}/{pin}")
    report.check("read registers", not far, f"{len(far)} A_DOUT pins without a register within {reach} um" + (f", such as {far[0]}" if far else ""))

    # Pins
    edges = {}
    for name, ports in design["pins"].items():
        layer, x, y = ports[0]
        side = "west" if x - die[0] < 1 else "east" if die[2] - x < 1 else "south" if y - die[1] < 1 else "north" if die[3] - y < 1 else "inside"
        edges[name] = (side, layer, x, y)

    def matches(name, patterns):
        base = name.split("[")[0]
        return any(re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)

    signal_layers = {settings["IO_PLACER_H"], settings["IO_PLACER_V"]}
    wrong = []
    for name, (side, layer, x, y) in sorted(edges.items()):
        if name in ("VDD", "VSS"):
            continue
        lane = re.match(r"hit(\d)_", name)
        if lane:
            bottom, top = stripes[f"lane{lane.group(1)}"]
            good = side == "west" and bottom <= y <= top
        elif matches(name, settings["EAST_PORTS"].split()):
            bottom, top = stripes["engine"]
            good = side == "east" and bottom <= y <= top
        elif matches(name, settings["CLOCK_PORTS"].split()):
            good = side == "south" and abs(x - (die[0] + die[2]) / 2) <= float(settings["CLOCK_PIN_SPAN"]) / 2 + TOLERANCE
        elif matches(name, settings["SOUTH_PORTS"].split()):
            good = side == "south"
        else:
            good = False
        if not good or layer not in signal_layers:
            wrong.append(f"{name} ({side}, {layer})")
    report.check("pin sides", not wrong, f"{len(edges) - 2} signal pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    for net in ("VDD", "VSS"):
        ports = design["pins"].get(net, [])
        north = [p for p in ports if p[0] == SUPPLY_PIN_LAYER and p[2] > (die[1] + die[3]) / 2]
        south = [p for p in ports if p[0] == SUPPLY_PIN_LAYER and p[2] < (die[1] + die[3]) / 2]
        report.check(f"supply pins {net}", len(north) == 3 and len(south) == 3 and len(ports) == 6,
                     f"{len(north)} north and {len(south)} south on {SUPPLY_PIN_LAYER}, {len(ports)} in all")

    # Routing layers
    top_signal = settings["MAX_ROUTING_LAYER"]
    report.check("signal layers", settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS and top_signal == SIGNAL_LAYERS[-1],
                 f"{settings['MIN_ROUTING_LAYER']} to {top_signal}, target Metal1 to Metal5")
    report.check("grid layers", design["grid_layers"] <= GRID_LAYERS and {"Metal5", "TopMetal1", "TopMetal2"} <= design["grid_layers"],
                 "wires on " + " ".join(sorted(design["grid_layers"])))

    # Scan chains
    scan_masters = set(twins[1::2])
    # Spare flops rest outside the chains and are counted apart.
    spare_flops = {name for name, c in cells.items() if c[0] in scan_masters and name.startswith("spare_")}
    scan_flops = {name for name, c in cells.items() if c[0] in scan_masters} - spare_flops
    readers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            readers.setdefault(net, []).append((inst, pin))
    # Buffers, inverters, delay cells and lockup latches pass a chain on.
    passing = {name for name, c in cells.items() if re.match(r"sg13g2_(buf|inv|dlygate|dllrq)", c[0])}
    passing_input = {"A", "D"}
    passing_output = {"X", "Y", "Q"}
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if (inst in scan_flops and pin == "Q") or (inst in passing and pin in passing_output):
                driven[inst] = net
    chains = []
    for index in range(int(settings["SCAN_CHAINS"])):
        net = f"scan_in[{index}]"
        length = 0
        seen = set()
        while True:
            step = scan_readers(net, readers, driven, scan_flops, passing, passing_input, seen)
            if len(step) != 1:
                break
            seen.add(step[0])
            length += 1
            net = driven.get(step[0], "")
        ends = reaches_port(net, f"scan_out[{index}]", readers, driven, passing, passing_input)
        chains.append(length if ends else 0)
    stitched = [length for length in chains if length]
    balanced = stitched and (max(stitched) - min(stitched)) <= 0.02 * max(stitched)
    report.check("scan chains", len(stitched) == len(chains) and balanced and sum(stitched) == len(scan_flops),
                 f"{len(stitched)} of {len(chains)} chains stitched, lengths {chains}, {len(scan_flops)} scan flops, "
                 f"{len(spare_flops)} spare flops apart")

    print(f"{report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
