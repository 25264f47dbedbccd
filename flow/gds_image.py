#!/usr/bin/env python3
# ============================================================================
# gds_image.py: picture of a merged GDS with its contents
# ============================================================================
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Display layers that the picture adds, never written back. Fill, tap and
# decap cells are left out, so that the placed logic shows.
CELL_LAYER = (1002, 0, 0x4090e0)
MACRO_LAYER = (1000, 0, 0xe04040)
BLOCK_LAYER = (1001, 0, 0xffffff)
LOGIC = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="cell drawn with its outline")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_image: no cell {args.top} in {args.gds}")

    # The SRAMs and register files are empty cells in the GDS: give each its
    # LEF outline, so that the picture shows where they stand.
    sizes = lef_sizes(args.macro_lef)
    macro_index = layout.layer(MACRO_LAYER[0], MACRO_LAYER[1])
    drawn = 0
    for name, (width, height) in sizes.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        cell.shapes(macro_index).insert(db.DBox(0, 0, width, height))
        drawn += 1
    if args.macro_lef and not drawn:
        sys.exit("gds_image: no macro of the LEFs stands in the GDS")

    # Each placed cell of the top and its blocks as its outline
    cell_index = layout.layer(CELL_LAYER[0], CELL_LAYER[1])
    placed = 0
    for name in [args.top] + args.block:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds_image: no cell {name} in {args.gds}")
        boxes = []
        for instance in cell.each_inst():
            master = instance.cell
            if not LOGIC.search(master.name) or PHYSICAL.match(master.name):
                continue
            boxes.append(instance.dbbox())
        for box in boxes:
            cell.shapes(cell_index).insert(box)
        placed += len(boxes)

    block_index = layout.layer(BLOCK_LAYER[0], BLOCK_LAYER[1])
    for name in args.block:
        cell = layout.cell(name)
        box = cell.dbbox()
        cell.shapes(block_index).insert(db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.left, box.top),
                                                  db.DPoint(box.right, box.top), db.DPoint(box.right, box.bottom),
                                                  db.DPoint(box.left, box.bottom)], 0.8))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, colour in [("cells",) + CELL_LAYER, ("macros",) + MACRO_LAYER, ("blocks",) + BLOCK_LAYER]:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        if name == "cells":
            properties.frame_color = 0x204870
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"gds_image: {args.out}, {args.width} x {height} pixels, {placed} cells, {drawn} macro masters")


if __name__ == "__main__":
    main()
