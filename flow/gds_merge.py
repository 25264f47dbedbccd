#!/usr/bin/env python3
# ============================================================================
# gds_merge.py: stream a routed DEF with the kit's cell layouts
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, because the technology's own count from the
    # folder of the DEF and vias go missing with only a warning otherwise.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # Relative LEF paths would count from the DEF's folder, and a partition
    # whose LEF is not found becomes a dummy of no size, which a mirrored
    # placement then puts in the wrong place.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    library = db.Layout()
    for path in args.gds:
        library.read(path)
    laid_out = {cell.name for cell in library.each_cell()}

    # Cells of the DEF that the kit lays out, or that may stay empty, lose the
    # outline that the LEF gave them. Vias and the top keep theirs.
    masters = macro_names(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for cell in design.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        used.add(cell.name)
        if cell.name in laid_out or (allowed and allowed.fullmatch(cell.name)):
            cell.clear()
            cell.ghost_cell = True

    # A partition's layout holds the kit's cells and its own vias again. The
    # first layout of a name stands, and the masters that the DEF only
    # outlined take theirs from the files. Via names carry their geometry.
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        design.read(path, read_options)
    for cell in design.each_cell():
        cell.ghost_cell = False

    merged = db.Layout()
    merged.dbu = design.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    for name in sorted(used):
        cell = merged.cell(name)
        if cell is None or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(name):
            print(f"gds_merge: {name} stays empty, as allowed")
        else:
            print(f"gds_merge: no layout for {name}")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} errors, no GDS written")

    # Without timestamps the same DEF and cell layouts give the same bytes, so
    # a level built again matches the GDS that its sign-off run read.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds_merge: {args.out} with {len(used)} masters")


if __name__ == "__main__":
    main()
