# --------------------------------------------------------------------------
# merge_gds.py
# Stream of the top with the slice's own layout
# --------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)

    # Cells from the LEF views are emptied and take their drawn layout;
    # the vias of the DEF stay
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    for name in args.cells:
        layout.read(name)

    # A block's stream holds its own copies of the kit's cells and of its
    # vias: those already read are kept, and only its own cell comes in
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in args.blocks:
        layout.read(name, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"merge: {cell.name} has no layout and stays empty")
            else:
                print(f"merge: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(1)

    merged.write(args.out)
    print(f"merge: {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
