#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py : spare cell groups on the final layout
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import math
import re
import subprocess
import sys

import numpy

SPARE_NAME = re.compile(r"spare_(\d{2,})_(\S+)$")
TIE_ROLE = re.compile(r"tie_\d+$")
KIT_PREFIX = "sg13g2_"
SPARE_SETTINGS = ["SPARE_CELLS", "SPARE_RADIUS", "SPARE_MIN_GROUPS", "SPARE_MIN_CELLS", "SPARE_MAX_CELLS",
                  "TECH_LEF", "SC_LEF"]
SAMPLE_PITCH = 1.0
CHUNK = 65536
TOLERANCE = 0.001

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and LEF
# ----------------------------------------------------------------------------

def read_settings(path):
    script = (
        f"source {path}\n"
        'foreach name [lsort [array names env]] {puts "$name\\t[string map {\\n { }} $env($name)]"}\n'
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise CheckError(f"settings {path} lack {' '.join(missing)}")
    return settings


def read_lef(paths):
    sites = {}
    masters = {}
    master = site = pin = None
    for path in paths:
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": None, "inputs": set(), "outputs": set()}
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if site:
                        sites[site] = size
                    elif master and not pin:
                        masters[master]["size"] = size
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                    masters[master]["inputs" if direction == "INPUT" else "outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[master]["inputs"].discard(pin)
                    masters[master]["outputs"].discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
                    elif words[1] == site:
                        site = None
    return sites, masters


def plain(name):
    """Net name with the escapes of DEF and the database taken out."""
    return name.replace("\\", "")


def read_used(path):
    """Listed net of each signal pin of the used spares, and the list's own faults."""
    used = collections.defaultdict(dict)
    faults = []
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [field.strip() for field in rows[0]] != ["instance", "pin", "net"]:
        raise CheckError(f"{path} does not start with the header instance,pin,net")
    for number, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != 3 or not row[0].strip() or not row[1].strip():
            raise CheckError(f"{path}:{number}: unparsed line '{','.join(row)}'")
        name, pin, net = (field.strip() for field in row)
        if pin in used[name]:
            faults.append(f"{name}/{pin} listed twice")
        used[name][pin] = net
    return used, faults


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Rows, every master, spare and tie placements, and the nets of spare cells."""
    design = {"scale": None, "rows": [], "masters": {}, "placed": {}, "nets": {}, "ended": False}
    declared = {}
    counted = collections.Counter()
    section = None
    statement = ""
    header = None

    def finish_net(text):
        text = text.split(";")[0]
        cut = re.search(r"\s\+\s", text)
        if cut:
            text = text[:cut.start()]
        if "spare_" in text:
            name = text.split()[1]
            design["nets"][name] = CONNECTION.findall(text)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):

            # Nets, where only the connection list of each statement is read
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    if header is not None:
                        finish_net(header)
                    counted["NETS"] += 1
                    header = stripped
                elif line.startswith("END NETS"):
                    if header is not None:
                        finish_net(header)
                    header = None
                    section = None
                elif header is not None:
                    if stripped.startswith(("+", "NEW")):
                        finish_net(header)
                        header = None
                    else:
                        header += " " + stripped
                if header is not None and (";" in header or " + " in header):
                    finish_net(header)
                    header = None
                continue

            # Components, whose statements can span lines
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                text = statement
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise CheckError(f"{path}:{number}: unparsed component '{text.strip()}'")
                counted["COMPONENTS"] += 1
                name, master = words[1], words[2]
                design["masters"][name] = master
                if name.startswith("spare_"):
                    placement = PLACEMENT.search(text)
                    if placement and placement.group(2):
                        status, x, y, orientation = placement.groups()
                        design["placed"][name] = (master, status, int(x), int(y), orientation)
                    else:
                        design["placed"][name] = (master, placement.group(1) if placement else "UNPLACED", None, None, None)
                continue

            if section:
                if line.startswith("END " + section):
                    section = None
                continue

            # Design level statements
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                row = ROW.match(line.strip())
                if not row:
                    raise CheckError(f"{path}:{number}: unparsed row '{line.strip()}'")
                design["rows"].append(row.groups())
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["scale"] = float(words[3])
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                design["ended"] = True
            elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])

    if not design["ended"]:
        raise CheckError(f"{path} ends before END DESIGN")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CheckError(f"{path} has no {name} section")
        if declared[name] != counted[name]:
            raise CheckError(f"{path} declares {declared[name]} {name.lower()} and holds {counted[name]}")
    if not design["scale"] or not design["rows"]:
        raise CheckError(f"{path} has no units or no rows")
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def row_lines(rows, sites, scale):
    """Centre lines of the rows, where the centres of their cells lie."""
    lines = []
    for name, site, x, y, orientation, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"row {name}: site {site} is not in the LEF")
        width, height = sites[site]
        across, up = int(across or 1), int(up or 1)
        step_x = int(step_x) / scale if step_x else width
        step_y = int(step_y) / scale if step_y else height
        left = int(x) / scale
        for index in range(up):
            bottom = int(y) / scale + index * step_y
            lines.append((left, left + (across - 1) * step_x + width, bottom, height, min(step_x, SAMPLE_PITCH)))
    return lines


def row_points(lines):
    xs = []
    ys = []
    for left, right, bottom, height, pitch in lines:
        count = math.ceil((right - left) / pitch - TOLERANCE) + 1
        xs.append(numpy.linspace(left, right, count))
        ys.append(numpy.full(count, bottom + height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def outline(cell, masters, scale):
    master, status, x, y, orientation = cell
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def coverage(points_x, points_y, groups):
    """Distance from each point to the nearest group, and that group's index."""
    # A point's distance to a group is its largest |dx| + |dy| to the group's
    # cells, which is reached along one of the four diagonals. Four extremes
    # of x + y and x - y per group therefore stand in for all of its cells.
    sums = numpy.array([[(c[:, 0] + c[:, 1]).min(), (c[:, 0] + c[:, 1]).max(),
                         (c[:, 0] - c[:, 1]).min(), (c[:, 0] - c[:, 1]).max()] for c in groups])
    nearest = numpy.empty(points_x.size)
    owner = numpy.empty(points_x.size, dtype=int)
    for start in range(0, points_x.size, CHUNK):
        x = points_x[start:start + CHUNK, None]
        y = points_y[start:start + CHUNK, None]
        distance = numpy.maximum(numpy.maximum(x + y - sums[:, 0], sums[:, 1] - x - y),
                                 numpy.maximum(x - y - sums[:, 2], sums[:, 3] - x + y))
        owner[start:start + CHUNK] = distance.argmin(axis=1)
        nearest[start:start + CHUNK] = distance.min(axis=1)
    return nearest, owner


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:20s} {detail}")
        self.failed += not passed


def such_as(faults):
    return f", such as {faults[0]}" if faults else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the final layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used", help="spare pins that a metal-only change uses (instance,pin,net)")
    arguments = parser.parse_args()
    report = Report()

    try:
        settings = read_settings(arguments.settings)
        mix = collections.Counter(settings["SPARE_CELLS"].split())
        radius = float(settings["SPARE_RADIUS"])
        least_groups = int(settings["SPARE_MIN_GROUPS"])
        least_cells = int(settings["SPARE_MIN_CELLS"])
        most_cells = int(settings["SPARE_MAX_CELLS"])
        sites, masters = read_lef([settings["TECH_LEF"], settings["SC_LEF"]])
        unknown = sorted(master for master in mix if master not in masters)
        if not mix or unknown:
            raise CheckError("SPARE_CELLS is empty or names masters that are not in the LEF: " + " ".join(unknown))
        used, list_faults = read_used(arguments.used) if arguments.used else ({}, [])
        design = read_def(arguments.layout)
        lines = row_lines(design["rows"], sites, design["scale"])
    except (OSError, ValueError, csv.Error, CheckError) as error:
        report.check("inputs", False, str(error))
        return 1
    scale = design["scale"]

    # Spare cells and their tie cells by name
    spares = {}
    ties = {}
    strangers = []
    for name, cell in design["placed"].items():
        match = SPARE_NAME.match(name)
        if not match:
            strangers.append(name)
        elif TIE_ROLE.match(match.group(2)):
            ties[name] = cell
        else:
            spares[name] = (match.group(1), match.group(2)) + cell
    if not spares:
        report.check("spare cells", False, f"no spare cell in {arguments.layout}")
        return 1

    by_master = collections.Counter(spare[2] for spare in spares.values())
    used_by_master = collections.Counter(spare[2] for name, spare in spares.items() if name in used)
    print(f"spare cells in {arguments.layout}, used as {arguments.used or 'no list gives'}")
    print(f"  {'cell':24s} {'placed':>6s} {'used':>5s}   mix")
    for master in sorted(set(by_master) | set(mix)):
        print(f"  {master:24s} {by_master[master]:6d} {used_by_master[master]:5d}   {mix[master]} a group")
    print(f"  {'all':24s} {len(spares):6d} {sum(used_by_master.values()):5d}   "
          f"{sum(mix.values())} a group, and {len(ties)} tie cells")

    # Masters and names
    foreign = [f"{name} ({spare[2]})" for name, spare in sorted(spares.items()) if spare[2] not in mix]
    report.check("masters", not foreign, f"{len(foreign)} of {len(spares)} spare cells with a master outside the mix"
                 + such_as(foreign))
    misnamed = [f"{name} ({spare[2]})" for name, spare in sorted(spares.items())
                if not re.fullmatch(re.escape(spare[2].removeprefix(KIT_PREFIX)) + r"(_[a-z0-9]+)?", spare[1])]
    misnamed += strangers
    report.check("names", not misnamed, f"{len(misnamed)} spare_ instances whose name does not follow "
                 "spare_<group>_<master>" + such_as(misnamed))
    report.check("cell count", least_cells <= len(spares) <= most_cells,
                 f"{len(spares)} spare cells, bounds {least_cells} to {most_cells}")

    # Groups, where a group with a used cell no longer counts as complete
    members = collections.defaultdict(list)
    for name, spare in spares.items():
        members[spare[0]].append(name)
    complete = []
    short = []
    for group, names in sorted(members.items()):
        placed = collections.Counter(spares[name][2] for name in names)
        free = collections.Counter(spares[name][2] for name in names if name not in used)
        missing = [master for master, count in mix.items() if placed[master] < count]
        taken = [master for master, count in mix.items() if placed[master] >= count > free[master]]
        if missing:
            short.append(f"group {group} lacks {' '.join(missing)}")
        elif taken:
            short.append(f"group {group} has used {' '.join(taken)}")
        else:
            complete.append(group)
    used_groups = sorted({spares[name][0] for name in used if name in spares})
    report.check("complete groups", len(complete) >= least_groups,
                 f"{len(complete)} of {len(members)} groups hold the whole mix unused, at least {least_groups}, "
                 f"{len(used_groups)} with a used cell ({' '.join(used_groups) or 'none'})" + such_as(short))

    # Placement
    status = collections.Counter(spare[3] for spare in spares.values())
    loose = [name for name, spare in sorted(spares.items()) if spare[3] not in ("PLACED", "FIXED")]
    report.check("placement", not loose, ", ".join(f"{count} {kind}" for kind, count in sorted(status.items()))
                 + " (FIXED expected)" + such_as(loose))

    core = (min(line[0] for line in lines), min(line[2] for line in lines),
            max(line[1] for line in lines), max(line[2] + line[3] for line in lines))
    boxes = {name: outline(spare[2:], masters, scale) for name, spare in spares.items()
             if spare[4] is not None and spare[2] in masters}
    outside = [name for name, box in sorted(boxes.items())
               if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE
               or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE]
    report.check("inside core", not outside and len(boxes) == len(spares),
                 f"{len(boxes) - len(outside)} of {len(spares)} spare cells inside the core "
                 + "(" + " ".join(f"{value:.2f}" for value in core) + " um)" + such_as(outside))

    # Connections
    pins_on = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in spares:
                pins_on[(inst, pin)].append(net)
    driven = []
    floating = []
    untied = []
    input_count = 0
    for name, spare in sorted(spares.items()):
        master = masters.get(spare[2])
        if master is None or name in used:
            continue
        for pin in sorted(master["outputs"]):
            for net in pins_on.get((name, pin), []):
                if len(design["nets"][net]) > 1:
                    driven.append(f"{name}/{pin} on {net}")
        own_tie = re.compile(rf"spare_{spare[0]}_tie_\d+$")
        for pin in sorted(master["inputs"]):
            input_count += 1
            nets = pins_on.get((name, pin), [])
            if not nets:
                floating.append(f"{name}/{pin}")
                continue
            for net in nets:
                sources = []
                for inst, other in design["nets"][net]:
                    other_master = masters.get(design["masters"].get(inst))
                    if inst == "PIN" or other_master is None or other in other_master["outputs"]:
                        sources.append(inst)
                if not sources or not all(inst in ties and own_tie.match(inst) for inst in sources):
                    untied.append(f"{name}/{pin} on {net}")
    unused = len(spares) - sum(name in spares for name in used)
    report.check("outputs open", not driven, f"{len(driven)} outputs of {unused} unused spares on a net with other pins"
                 + such_as(driven))
    report.check("inputs tied", not floating and not untied,
                 f"{input_count} inputs of unused spares, {len(floating)} unconnected, {len(untied)} on nets with "
                 "a source other than their group's tie cells" + such_as(floating + untied))

    # Used spares against their list
    if arguments.used:
        for name, pins in sorted(used.items()):
            master = masters.get(spares[name][2]) if name in spares else None
            if master is None:
                list_faults.append(f"{name} is not a spare cell of the layout")
                continue
            for pin in sorted(set(pins) - master["inputs"] - master["outputs"]):
                list_faults.append(f"{name} ({spares[name][2]}) has no signal pin {pin}")
            for pin in sorted(master["inputs"] - set(pins)):
                list_faults.append(f"{name}/{pin} is not listed")
            for pin in sorted(master["inputs"] & set(pins)):
                if not pins[pin]:
                    list_faults.append(f"{name}/{pin} is listed without a net")
            if not any(pins.get(pin) for pin in master["outputs"]):
                list_faults.append(f"{name} is listed with no output net")
        listed = sum(len(pins) for pins in used.values())
        report.check("used list", not list_faults,
                     f"{listed} pins of {len(used)} spare cells in {arguments.used}, {len(list_faults)} faults"
                     + such_as(list_faults))

        # An output that is not listed, or listed without a net, stays open.
        miswired = []
        checked = 0
        for name, pins in sorted(used.items()):
            master = masters.get(spares[name][2]) if name in spares else None
            if master is None:
                continue
            for pin in sorted(master["inputs"] | master["outputs"]):
                checked += 1
                expected = plain(pins.get(pin, ""))
                actual = [plain(net) for net in pins_on.get((name, pin), [])]
                if actual != ([expected] if expected else []):
                    miswired.append(f"{name}/{pin} on {' and '.join(actual) or 'no net'}, "
                                    f"listed on {expected or 'no net'}")
        report.check("used connections", not miswired,
                     f"{len(miswired)} of {checked} signal pins of used spares off their listed nets"
                     + such_as(miswired))

    # Coverage of the rows by complete groups
    points_x, points_y = row_points(lines)
    groups = []
    placed_groups = []
    for group in complete:
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                   for box in (boxes[name] for name in members[group] if name in boxes)]
        if centres:
            groups.append(numpy.array(centres))
            placed_groups.append(group)
    if not groups:
        report.check("coverage", False, f"no complete group to cover {points_x.size} row points")
    else:
        nearest, owner = coverage(points_x, points_y, groups)
        worst = int(nearest.argmax())
        uncovered = int((nearest > radius + TOLERANCE).sum())
        report.check("coverage", uncovered == 0,
                     f"{uncovered} of {points_x.size} row points beyond {radius:g} um of every complete group, "
                     f"worst ({points_x[worst]:.2f}, {points_y[worst]:.2f}) at {nearest[worst]:.2f} um "
                     f"from group {placed_groups[owner[worst]]}")

    print(f"check_spares: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
