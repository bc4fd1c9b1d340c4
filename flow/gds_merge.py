#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : GDS of a level from its DEF and cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell GDS files.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The layer map comes from the platform's technology file. Its LEF paths
    # are relative to the DEF's folder, so the LEFs are named in full here.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge.py: no cell {args.top} in {args.def_file}")

    # Cells from the LEF abstracts are emptied and filled from the GDS files.
    # A via that the DEF defines under a name that a GDS file also holds (a
    # hardened block's own vias) takes the level's name first, since reading
    # the file merges cells of one name, and a via of another shape would be
    # drawn into the block.
    held = set()
    for path in args.gds:
        names = kdb.Layout()
        names.read(path)
        held.update(cell.name for cell in names.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            if cell.name in held:
                print(f"gds_merge.py: via {cell.name} of the DEF is renamed {args.top}_{cell.name}")
                cell.name = f"{args.top}_{cell.name}"
        else:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds_merge.py: {cell.name} has no layout and stays empty")
            else:
                print(f"gds_merge.py: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds_merge.py: error: {cell.name} is not placed in {args.top}")
            errors += 1

    if errors:
        sys.exit(f"gds_merge.py: {errors} errors, no GDS written")
    # No dates in the stream, so that the same layout gives the same bytes:
    # the sign-off names each block's GDS by its hash.
    save = kdb.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"gds_merge.py: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
