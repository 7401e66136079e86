#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_em.py : supply current density against derated LEF limits
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys

DERATE = 0.6
BUCKET = 20000
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_MATCH = 0.02

# The analysis joins a via to a node of each layer that can lie off the via,
# up to a node pitch along the strap (4.4 um seen on TopMetal1). One end of a
# via resistor must lie within SNAP of the via and the other within REACH, and
# exactly one via of the net must match.
SNAP = 2500
REACH = 10000


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology and cell LEF
# ----------------------------------------------------------------------------

def read_tech_lef(path):
    with open(path) as lef:
        text = lef.read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(ROUTING|CUT)\s*;", body, re.M)
        if not kind:
            continue
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", body, re.M)
        layers[name] = {"cut": kind.group(1) == "CUT", "limit": float(limit.group(1)) if limit else None}
    return layers


def read_cell_lef(path, masters):
    master = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": None, "size": None, "pins": collections.defaultdict(list)}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[master]["size"] = (dbu(words[1]), dbu(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                masters[master]["pins"][pin].append((layer, tuple(dbu(value) for value in words[1:5])))
            elif words[:2] == ["END", pin]:
                pin = layer = None
            elif words[:2] == ["END", master]:
                master = None


def place_box(box, origin, orient, size):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise CheckError(f"cell orientation {orient} not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def dbu(text):
    return round(float(text) * 1000)


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_def(path):
    sections = {}
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("VIAS", "PINS", "COMPONENTS", "SPECIALNETS"):
                current = words[0]
                sections[current] = []
            elif current and words[:2] == ["END", current]:
                sections[current] = " ".join(sections[current])
                current = None
            elif current:
                sections[current].append(line.strip())
    for name in ("VIAS", "PINS", "COMPONENTS", "SPECIALNETS"):
        if not isinstance(sections.get(name), str):
            raise CheckError(f"{path}: no {name} section")
    return sections


def read_vias(text):
    vias = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        fields = {}
        for part in statement.split("+")[1:]:
            key, *values = part.split()
            fields[key] = values
        # An origin, offset or cut pattern would move the shapes, so such a via fails.
        if words[0] != "-" or set(fields) != {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            raise CheckError(f"via not read: {statement.strip()}")
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, cut, top = fields["LAYERS"]
        vias[words[1]] = {
            "bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
            "bottom_box": (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
            "top_box": (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
        }
    return vias


# ----------------------------------------------------------------------------
# Shapes of one supply net
# ----------------------------------------------------------------------------

def read_net(sections, net, vias, masters):
    statement = next((item for item in sections["SPECIALNETS"].split(";") if item.split()[:2] == ["-", net]), None)
    if statement is None:
        raise CheckError(f"special net {net} not found")
    header, _, routing = statement.partition("+ ROUTED")
    shapes = []
    placed_vias = []
    rails = []

    # special wires and vias
    for element in routing.split(" NEW "):
        element = re.sub(r"\+ USE \S+\s*$", "", element.strip())
        match = re.match(r"(\S+) (\d+)(?: \+ SHAPE \S+)? ((?:\( \S+ \S+ \) ?)+)(\S+)?$", element)
        if not match:
            raise CheckError(f"{net} wire not read: {element[:80]}")
        layer, width, points, via = match.groups()
        corners = []
        for x, y in re.findall(r"\( (\S+) (\S+) \)", points):
            corners.append((corners[-1][0] if x == "*" else int(x), corners[-1][1] if y == "*" else int(y)))
        if via:
            if via not in vias or len(corners) != 1:
                raise CheckError(f"{net} via {via} not defined in the DEF")
            x, y = corners[0]
            placed = dict(vias[via], name=via, x=x, y=y)
            for side in ("bottom_box", "top_box"):
                placed[side] = tuple(value + offset for value, offset in zip(placed[side], (x, y, x, y)))
            placed_vias.append(placed)
            continue
        half = int(width) // 2
        for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{net} diagonal wire on {layer}")
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            shapes.append((layer, box, "grid"))
            if layer == "Metal1":
                if y0 != y1:
                    raise CheckError(f"{net} Metal1 wire at x = {x0 / 1000:g} um is not a horizontal rail")
                rails.append(box)

    for via in placed_vias:
        shapes.append((via["bottom"], via["bottom_box"], "grid"))
        shapes.append((via["top"], via["top_box"], "grid"))

    # block pins, which the analysis takes as part of the grid
    for statement in sections["PINS"].split(";"):
        if f"+ NET {net} " not in statement + " ":
            continue
        for port in statement.split("+ PORT")[1:] or [statement]:
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", port)
            if not shape or not place:
                raise CheckError(f"pin of {net} not read: {port.strip()[:80]}")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            shapes.append((shape.group(1), (x + x0, y + y0, x + x1, y + y1), "grid"))

    # supply pins of cells and macros
    cell_pins = set(re.findall(r"\( \* (\S+) \)", header))
    cells = []
    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[2] not in masters:
            raise CheckError(f"component {' '.join(words[:3])} has no LEF")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise CheckError(f"component {words[1]} is not placed")
        master = masters[words[2]]
        origin = (int(place.group(1)), int(place.group(2)))
        rail_boxes = []
        for pin in cell_pins & set(master["pins"]):
            for layer, box in master["pins"][pin]:
                box = place_box(box, origin, place.group(3), master["size"])
                shapes.append((layer, box, f"pin of {words[1]}"))
                if layer == "Metal1":
                    rail_boxes.append(box)
        if master["class"] == "CORE":
            cells.append((words[1], rail_boxes))

    if not placed_vias or not shapes or not rails:
        raise CheckError(f"special net {net} has no rails, wires or vias")
    return shapes, placed_vias, rails, cells


# ----------------------------------------------------------------------------
# Spatial lookup
# ----------------------------------------------------------------------------

class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, item):
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[(key, column, row)].append((box, item))

    def find(self, key, point):
        x, y = point
        return [(box, item) for box, item in self.buckets[(key, x // BUCKET, y // BUCKET)]
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def distance(box, point):
    return max(box[0] - point[0], point[0] - box[2], box[1] - point[1], point[1] - box[3], 0)


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# ----------------------------------------------------------------------------
# Width of a segment
# ----------------------------------------------------------------------------

# A segment takes the widest shape that holds both ends, measured across its
# direction, and counts as grid where any grid shape holds it. A link between
# two touching shapes, such as a rail and the stub of a cell pin, takes the
# narrower of the two.
def segment_width(shapes, layer, first, second):
    starts = shapes.find(layer, first)
    ends = shapes.find(layer, second)
    holding = [(box, kind) for box, kind in starts if (box, kind) in ends]
    if holding:
        if first[1] == second[1]:
            width = max(box[3] - box[1] for box, _ in holding)
        elif first[0] == second[0]:
            width = max(box[2] - box[0] for box, _ in holding)
        else:
            width = max(narrow(box) for box, _ in holding)
        kinds = {kind for _, kind in holding}
        return width, "grid" if "grid" in kinds else min(kinds)
    joins = []
    for start, start_kind in starts:
        for end, end_kind in ends:
            if touching(start, end):
                joins.append(min((narrow(start), start_kind), (narrow(end), end_kind)))
    return max(joins) if joins else None


# ----------------------------------------------------------------------------
# Current of each segment and via
# ----------------------------------------------------------------------------

def check_net(net, path, shapes, placed_vias, layers, scale, results):
    index = Index()
    for layer, box, kind in shapes:
        index.add(layer, box, kind)

    via_index = Index()
    for number, via in enumerate(placed_vias):
        for box in (via["bottom_box"], via["top_box"]):
            via_index.add((via["bottom"], via["top"]), (box[0] - SNAP, box[1] - SNAP, box[2] + SNAP, box[3] + SNAP), number)

    via_current = collections.defaultdict(float)
    segments = 0
    largest_offset = 0
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header not recognized: {header}")
        for line, row in enumerate(reader, 2):
            try:
                bottom_layer, x0, y0, top_layer, x1, y1, current = row
                first = (dbu(x0), dbu(y0))
                second = (dbu(x1), dbu(y1))
                milliamperes = abs(finite(current)) * 1000 * scale
            except ValueError:
                raise CheckError(f"{path}:{line}: not read: {','.join(row)}")
            where = f"{net} ({x0}, {y0}) {bottom_layer} to ({x1}, {y1}) {top_layer}"

            # strap, rail or pin segment
            if bottom_layer == top_layer:
                if layers.get(bottom_layer, {}).get("limit") is None:
                    raise CheckError(f"{path}:{line}: no DC limit for {bottom_layer}")
                found = segment_width(index, bottom_layer, first, second)
                if found is None:
                    raise CheckError(f"{path}:{line}: no {net} shape holds {where}")
                width, kind = found
                density = milliamperes / (width / 1000)
                limit = layers[bottom_layer]["limit"] * DERATE
                group = (bottom_layer, "grid" if kind == "grid" else "pins")
                results[group].append((density / limit, density, limit, f"{where}, {kind}, width {width / 1000:g} um"))
                segments += 1
                continue

            # via resistor, added up over the via
            matched = []
            pair = (bottom_layer, top_layer)
            for number in {number for _, number in via_index.find(pair, first) + via_index.find(pair, second)}:
                via = placed_vias[number]
                near, far = sorted((distance(via["bottom_box"], first), distance(via["top_box"], second)))
                if near <= SNAP and far <= REACH:
                    matched.append((number, far))
            if len(matched) != 1:
                raise CheckError(f"{path}:{line}: {len(matched)} {net} vias hold {where}")
            number, far = matched[0]
            via_current[number] += milliamperes
            largest_offset = max(largest_offset, far)

    if segments == 0:
        raise CheckError(f"{path}: no segments for {net}")
    for number, via in enumerate(placed_vias):
        place = f"{net} {via['name']} at ({via['x'] / 1000:g}, {via['y'] / 1000:g})"
        if number not in via_current:
            raise CheckError(f"{path}: no current for {place}")
        if layers.get(via["cut"], {}).get("limit") is None:
            raise CheckError(f"no DC limit for {via['cut']}")
        per_cut = via_current[number] / via["cuts"]
        limit = layers[via["cut"]]["limit"] * DERATE
        results[(via["cut"], "grid")].append((per_cut / limit, per_cut, limit, f"{place}, {via['cuts']} cuts"))
    print(f"{net}: {segments} segments and {len(via_current)} vias, "
          f"via nodes up to {largest_offset / 1000:g} um off their via")


# ----------------------------------------------------------------------------
# Bound on the Metal1 rails
# ----------------------------------------------------------------------------

# A rail takes current only from its via stacks. The cells on a piece of rail
# between two adjacent stacks, or between a stack and the rail's end, draw all
# of their current through its ends, so the piece carries at most their sum
# (a cell whose pin spans a stack counts on both sides). Current that passes
# through a piece from one stack to the next is left out, and only the rail
# links that the analysis lists show it.
def rail_bound(net, rails, placed_vias, cells, power, volts, layers, scale, results):
    by_height = collections.defaultdict(list)
    for box in sorted(rails):
        same = by_height[(box[1], box[3])]
        if same and box[0] <= same[-1]["box"][2]:
            same[-1]["box"] = (same[-1]["box"][0], box[1], max(box[2], same[-1]["box"][2]), box[3])
        else:
            same.append({"box": box, "feeds": []})
    heights = sorted(by_height)
    tallest = max(height[1] - height[0] for height in heights)

    def near(box):
        first = bisect.bisect_left(heights, (box[1] - tallest,))
        last = bisect.bisect_right(heights, (box[3] + tallest,))
        return [rail for height in heights[first:last] for rail in by_height[height] if touching(rail["box"], box)]

    # Rails of other widths that touch would feed each other, which the bound
    # does not model.
    for height in heights:
        for rail in by_height[height]:
            if len(near(rail["box"])) != 1:
                raise CheckError(f"{net} rail at y = {(height[0] + height[1]) / 2000:g} um touches another rail")

    # via stacks on each rail
    for via in placed_vias:
        if via["bottom"] != "Metal1":
            continue
        found = near((via["x"], via["y"], via["x"], via["y"]))
        if len(found) != 1:
            raise CheckError(f"{net} {via['name']} at ({via['x'] / 1000:g}, {via['y'] / 1000:g}) lies on {len(found)} rails")
        found[0]["feeds"].append(via["x"])
    for height in heights:
        for rail in by_height[height]:
            if not rail["feeds"]:
                raise CheckError(f"{net} rail at y = {(height[0] + height[1]) / 2000:g} um from "
                                 f"x = {rail['box'][0] / 1000:g} um has no via stack")
            rail["cuts"] = [rail["box"][0]] + sorted(rail["feeds"]) + [rail["box"][2]]
            rail["load"] = [0.0] * (len(rail["cuts"]) - 1)
            rail["cells"] = [0] * (len(rail["cuts"]) - 1)

    # cells onto rail segments
    for name, boxes in cells:
        touched = {}
        for box in boxes:
            for rail in near(box):
                span = touched.setdefault(id(rail), [rail, box[0], box[2]])
                span[1] = min(span[1], box[0])
                span[2] = max(span[2], box[2])
        if len(touched) != 1:
            raise CheckError(f"{net} pin of {name} lies on {len(touched)} rails")
        rail, left, right = next(iter(touched.values()))
        first = max(bisect.bisect_right(rail["cuts"], left) - 1, 0)
        last = min(bisect.bisect_left(rail["cuts"], right), len(rail["load"]))
        if first >= last:
            raise CheckError(f"{net} pin of {name} lies on no segment of its rail")
        key = name.replace("\\", "")
        if key not in power:
            raise CheckError(f"no power for {name}")
        # Some cells, such as antenna diodes, have a slightly negative power,
        # which would lower the bound, so it is taken as zero.
        for segment in range(first, last):
            rail["load"][segment] += max(power[key], 0.0)
            rail["cells"][segment] += 1

    segments = 0
    counted = 0.0
    for height in heights:
        for rail in by_height[height]:
            counted += sum(rail["load"])
            width = height[1] - height[0]
            limit = layers["Metal1"]["limit"] * DERATE * width / 1000
            for segment, watts in enumerate(rail["load"]):
                segments += 1
                milliamperes = watts * scale / volts * 1000
                start, end = rail["cuts"][segment:segment + 2]
                place = (f"{net} rail at y = {(height[0] + height[1]) / 2000:g}, x = {start / 1000:g} to {end / 1000:g}, "
                         f"{rail['cells'][segment]} cells, {watts * 1e6:.1f} uW, width {width / 1000:g} um")
                results[("Metal1", "bound")].append((milliamperes / limit, milliamperes, limit, place))
    print(f"{net}: {len(cells)} cells on {segments} rail segments at {volts:g} V, "
          f"{counted * 1000:.1f} mW counted over the segments")


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# The run must have read this layout, so its report must name the DEF's hash.
def check_run(run, design):
    with open(os.path.join(run, "report.json")) as report_file:
        report = json.load(report_file)
    with open(design, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise CheckError(f"the sign-off run in {run} did not read {design}")
    try:
        figures = report["figures"]
        return figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    except (KeyError, TypeError):
        raise CheckError(f"{run}/report.json has no power figures")


# Per-instance power of the sign-off power check, at its corner, mode and
# workload interval
def read_power(path, masters):
    power = {}
    cell_count = 0
    cell_watts = 0.0
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise CheckError(f"{path}: header not recognized: {header}")
        for line, row in enumerate(reader, 2):
            try:
                name, cell, *values = row
                internal, switching, leakage, watts = (finite(value) for value in values)
            except ValueError:
                raise CheckError(f"{path}:{line}: not read: {' '.join(row)}")
            if name in power or cell not in masters:
                raise CheckError(f"{path}:{line}: not read: {' '.join(row)}")
            power[name] = watts
            if masters[cell]["class"] == "CORE":
                cell_watts += watts
                cell_count += 1
    return power, cell_count, cell_watts * 1000


def read_volts(path):
    with open(path) as script:
        found = re.search(r'^set ::so::volts "([0-9.]+)"', script.read(), re.M)
    if not found or float(found.group(1)) <= 0:
        raise CheckError(f"{path}: no supply voltage")
    return float(found.group(1))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--run", required=True, help="folder of a sign-off run on this layout")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    results = collections.defaultdict(list)
    try:
        layers = read_tech_lef(args.tech_lef)
        if layers.get("Metal1", {}).get("limit") is None:
            raise CheckError("no DC limit for Metal1")
        masters = {}
        for path in args.cell_lef:
            read_cell_lef(path, masters)

        run_watts = check_run(args.run, args.design)
        power, cell_count, cell_watts = read_power(os.path.join(args.run, "power", "instances.tsv"), masters)
        print(f"standard-cell power {cell_watts:.3f} mW over {cell_count} instances, "
              f"{cell_watts / run_watts - 1:+.2%} against the run's {run_watts:.3f} mW")
        if abs(cell_watts / run_watts - 1) > POWER_MATCH:
            raise CheckError(f"per-instance power {cell_watts:.3f} mW is more than {POWER_MATCH:.0%} "
                             f"from the run's standard-cell power {run_watts:.3f} mW")

        sections = read_def(args.design)
        vias = read_vias(sections["VIAS"])
        for net in args.net:
            shapes, placed_vias, rails, cells = read_net(sections, net, vias, masters)
            check_net(net, os.path.join(args.run, "ir", f"{net}.current.csv"), shapes, placed_vias, layers, args.scale, results)
            volts = read_volts(os.path.join(args.run, "ir", f"{net}.tcl"))
            rail_bound(net, rails, placed_vias, cells, power, volts, layers, args.scale, results)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"current scaled by {args.scale:g}, limits derated to {DERATE:.0%} of the LEF")
    print(f"{'layer':<10} {'shapes':<6} {'count':>7} {'worst':>8} {'limit':>7} {'ratio':>6}  place")
    over = collections.Counter()
    for layer in layers:
        for kind in ("bound", "grid", "pins"):
            entries = results.get((layer, kind))
            if not entries:
                continue
            ratio, value, limit, place = max(entries)
            unit = "mA" if kind == "bound" else "mA/cut" if layers[layer]["cut"] else "mA/um"
            over[f"{layer} {kind}"] = sum(1 for entry in entries if entry[0] >= 1.0)
            print(f"{layer:<10} {kind:<6} {len(entries):>7} {value:>8.4f} {limit:>7.3f} {ratio:>6.3f}  {place} ({unit})")

    worst = max(entry[0] for entries in results.values() for entry in entries)
    broken = [f"{group} ({count})" for group, count in over.items() if count]
    if broken:
        print(f"FAIL over the derated limit on {', '.join(broken)}, worst ratio {worst:.3f}")
        return 1
    print(f"PASS worst ratio {worst:.3f} of the derated limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
