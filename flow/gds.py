#!/usr/bin/env python3
"""Streams a routed level: its DEF with the platform's layer map, and the cells' layouts merged in."""

import argparse
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--empty", action="append", default=[], help="cells that have no layout")
    arguments = parser.parse_args()

    # The DEF brings wires, vias and pins; every placed cell stays an instance of its own cell.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # The cells' own layouts replace their LEF views.
    abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    for name in abstracts & set(arguments.empty):
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.cells:
        layout.read(path, merge)
    drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    missing = sorted(abstracts - drawn - set(arguments.empty))
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Each port's pin shape is drawn in metal too, so that a wire from the level above that ends on the
    # pin touches metal of this level.
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        pins = layout.layer(info)
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(pins))

    # Other top cells are leftovers of the merge, such as a cell library's own top.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    # Without the time stamps, the same layout always streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.gds_file, save)
    print(f"wrote {arguments.gds_file}: top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
