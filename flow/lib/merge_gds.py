#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ---------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths in the .lyt count from the DEF's folder; absolute ones keep the vias
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # The cells from the LEF are abstracts: clear them and read the real ones
    cells = lef_macros(args.lef[1:])
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in cells:
            cell.clear()
            placed.add(cell.name)
    for path in args.gds:
        layout.read(path)

    allow = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    blocked = [name for name in empty if not (allow and allow.fullmatch(name))]
    if blocked:
        fail(f"no layout for {len(blocked)} cells: {' '.join(blocked[:10])}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    # No write time in the headers, so that the same DEF gives the same
    # bytes and a rebuilt GDS can be compared by its sum
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)

    shapes = sum(1 for _ in merged_top.begin_shapes_rec(merged.layer(235, 0)))
    print(f"merge_gds: {len(placed)} cell kinds, {len(empty)} kept empty ({' '.join(empty)}), "
          f"{merged.cells()} cells written to {args.out}")
    if shapes == 0:
        fail("the outline layer is empty; the DEF was not read right")


if __name__ == "__main__":
    main()
