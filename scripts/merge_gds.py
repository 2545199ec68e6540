#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and macros merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def layer_numbers(map_path, purpose):
    """GDS layer and datatype of each routing layer's shapes of one purpose, from the kit's map file."""
    numbers = {}
    with open(map_path) as map_file:
        for line in map_file:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#") or fields[0] == "NAME":
                continue
            name, purposes, layer, datatype = fields
            if purpose in purposes.split(","):
                numbers.setdefault(name, []).append((int(layer), int(datatype)))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    map_path = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)

    # DEF with the LEF views
    # Paths are given whole, because the reader would count relative ones from the DEF's folder.
    config.map_file = map_path
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell layouts
    # Each cell that a GDS file holds is emptied first, so that reading the file puts its own
    # layout in place of the LEF view.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted((used & lef_macros(args.lef)) - drawn)
    if missing:
        sys.exit("no layout for: " + " ".join(missing))

    # Pins
    # The sign-off decks read metal from the drawing datatype and the pins from the pin datatype,
    # so every pin shape of the top must be on both.
    drawing = layer_numbers(map_path, "NET")
    pins = layer_numbers(map_path, "PIN")
    copied = 0
    for name, targets in pins.items():
        if name not in drawing:
            continue
        drawing_layer = layout.layer(*drawing[name][0])
        for layer, datatype in targets:
            if (layer, datatype) == drawing[name][0] or layout.find_layer(layer, datatype) is None:
                continue
            pin_region = db.Region(top.shapes(layout.find_layer(layer, datatype)))
            bare = pin_region - db.Region(top.shapes(drawing_layer))
            top.shapes(drawing_layer).insert(bare)
            copied += bare.count()

    # Only the design's own tree is written: the libraries hold many more cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # The library and every structure are dated zero rather than at the time of writing, so that
    # a rebuild of the same DEF gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(args.output, save_options)
    print(f"{args.output}: {len(used)} cells, {copied} pin shapes copied to the drawing datatype")


if __name__ == "__main__":
    main()
