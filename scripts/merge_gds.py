#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py : stream the final DEF with the kit's layouts
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def read_design(def_path, lef_paths, gds_paths, map_path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.map_file = map_path
    config.read_lef_with_def = False
    config.macro_layout_files = gds_paths
    config.produce_pins = True
    config.produce_labels = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def save_picture(gds_path, layer_properties, png_path):
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(png_path, 900, 600)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--layer-properties")
    args = parser.parse_args()

    layout = read_design(args.def_path, args.lef, args.gds, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_path}")

    # Cells of the kit's files that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed master must come with its own layout, never the abstract.
    faults = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            faults.append(cell.name)
    if faults:
        sys.exit(f"merge_gds: {len(faults)} cells have no layout: {' '.join(sorted(faults)[:20])}")

    # The supply and signal pins of the top cell carry the kit's pin purpose.
    pins = 0
    for info in layout.layer_infos():
        if info.datatype == 2:
            pins += top.shapes(layout.layer(info)).size()
    if pins == 0:
        sys.exit("merge_gds: the top cell has no pin shapes")

    # No time stamps, so that the same layout gives the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: {args.out} with {len(used) - 1} cells below {args.top}, {pins} pin shapes")

    if args.picture:
        save_picture(args.out, args.layer_properties, args.picture)
        print(f"merge_gds: picture {args.picture}")


if __name__ == "__main__":
    main()
