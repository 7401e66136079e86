#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_masks.py : masks changed between two GDS releases
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_ONLY = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
SOURCE = re.compile(r"\s*(\d+)/(\d+)")


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layer_table(path):
    """Mask name and purpose of each GDS layer and datatype, from a KLayout layer table."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer table {path} could not be read: {error}")
    table = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        source = SOURCE.match(node.findtext("source") or "")
        if not name or not source:
            continue
        mask, _, purpose = name.strip().partition(".")
        table[(int(source.group(1)), int(source.group(2)))] = (mask, purpose)
    if not table:
        raise CompareError(f"layer table {path} names no GDS layer")
    return table


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} could not be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layers_below(layout):
    """GDS layers that each cell draws on, itself or in the cells it places."""
    infos = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
             for index in layout.layer_indexes()}
    drawn = {}
    for cell_index in range(layout.cells()):
        cell = layout.cell(cell_index)
        drawn[cell_index] = {info for index, info in infos.items() if not cell.bbox(index).empty()}
    return drawn


def shape_counts(layout):
    """Shapes on each GDS layer, with each cell definition counted once."""
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(layout.cell(cell).shapes(index).size()
                                                  for cell in range(layout.cells()))
    return counts


# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------

class Differences:
    """Shapes and instances found in one layout only, by GDS layer."""

    def __init__(self, old, new):
        self.old_layers = layers_below(old)
        self.new_layers = layers_below(new)
        self.removed = collections.Counter()
        self.added = collections.Counter()
        self.instances = collections.Counter()
        self.cells = collections.defaultdict(set)
        self.faults = []
        self.lone = []
        self.cell = None
        self.layer = None

    def begin_cell(self, old_cell, new_cell):
        self.cell = (old_cell or new_cell).name

    def begin_layer(self, info, old_index, new_index):
        self.layer = (info.layer, info.datatype)

    def shape(self, counter):
        def record(*_):
            counter[self.layer] += 1
            self.cells[self.layer].add(self.cell)
        return record

    def instance(self, layers):
        def record(instance, *_):
            for layer in layers[instance.cell_index]:
                self.instances[layer] += 1
                self.cells[layer].add(self.cell)
        return record

    def lone_cell(self, kind):
        def record(cell):
            self.lone.append(f"{cell.name} ({kind} file only)")
        return record

    def compare(self, old_top, new_top):
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(self.shape(self.removed))
            getattr(diff, f"on_{kind}_in_b_only")(self.shape(self.added))
        diff.on_instance_in_a_only(self.instance(self.old_layers))
        diff.on_instance_in_b_only(self.instance(self.new_layers))
        diff.on_cell_in_a_only(self.lone_cell("old"))
        diff.on_cell_in_b_only(self.lone_cell("new"))
        diff.on_dbu_differs(lambda old, new: self.faults.append(f"database unit {old:g} against {new:g} um"))

        # A layer that one file lacks is compared as empty, so that its
        # shapes are counted like any other difference.
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
        return diff.compare(old_top, new_top, flags, 0)

    def changed(self):
        return set(self.removed) | set(self.added) | set(self.instances)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the metal-only change")
    parser.add_argument("--layers", required=True, help="KLayout layer table of the kit (.lyp)")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        table = read_layer_table(arguments.layers)
        allowed = {number for (number, _), (mask, _) in table.items() if mask in METAL_ONLY}
        unnamed = sorted(set(METAL_ONLY) - {mask for mask, _ in table.values()})
        if unnamed:
            raise CompareError(f"layer table {arguments.layers} lacks {' '.join(unnamed)}")
        old, old_top = read_gds(arguments.old)
        new, new_top = read_gds(arguments.new)
        if old_top.name != new_top.name:
            raise CompareError(f"top cells {old_top.name} and {new_top.name} differ")
        differences = Differences(old, new)
        identical = differences.compare(old_top, new_top)
    except CompareError as error:
        print(f"FAIL  inputs: {error}")
        print("compare_masks: FAIL")
        return 1

    old_counts = shape_counts(old)
    new_counts = shape_counts(new)
    changed = differences.changed()
    if not identical and not changed and not differences.faults:
        differences.faults.append("the files differ in a way that no layer shows")

    print(f"masks of {arguments.new} against {arguments.old}, top cell {old_top.name}, "
          f"{old.cells()} and {new.cells()} cells, {old_top.child_instances()} and "
          f"{new_top.child_instances()} instances in the top cell")
    print(f"  {'mask':12s} {'layer':>8s} {'purpose':10s} {'old shapes':>11s} {'new shapes':>11s} "
          f"{'removed':>8s} {'added':>8s} {'instances':>10s}  cells")
    for layer in sorted(changed):
        mask, purpose = table.get(layer, ("unnamed", ""))
        cells = sorted(differences.cells[layer])
        where = cells[0] if len(cells) == 1 else f"{len(cells)} cells"
        print(f"  {mask:12s} {'%d/%d' % layer:>8s} {purpose:10s} {old_counts[layer]:11d} {new_counts[layer]:11d} "
              f"{differences.removed[layer]:8d} {differences.added[layer]:8d} {differences.instances[layer]:10d}  {where}")
    if not changed:
        print("  no layer differs")
    if differences.lone:
        print(f"  cells in one file only: {' '.join(sorted(differences.lone))}")

    # Verdict
    forbidden = sorted(layer for layer in changed if layer[0] not in allowed)
    for fault in differences.faults:
        print(f"FAIL  {fault}")
    for layer in forbidden:
        mask, purpose = table.get(layer, ("unnamed", ""))
        print(f"FAIL  {mask} {layer[0]}/{layer[1]} {purpose} differs outside Metal1 to Metal5 and Via1 to Via4: "
              f"{differences.removed[layer]} shapes removed, {differences.added[layer]} added, "
              f"{differences.instances[layer]} instances changed")
    masks = sorted({table.get(layer, ("unnamed", ""))[0] for layer in changed})
    print(f"{len(changed)} GDS layers changed on {len(masks)} masks ({' '.join(masks) or 'none'}), "
          f"{len(forbidden)} outside the metal-only set, {time.monotonic() - start:.1f} s")
    failed = bool(forbidden or differences.faults)
    print(f"compare_masks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
