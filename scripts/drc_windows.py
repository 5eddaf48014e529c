#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py : which DRC windows each sign-off draw cut
# ---------------------------------------------------------------------------
# Usage (with the Python that has the klayout module):
#   drc_windows.py --cols C --rows R [--map] NAME=FOLDER ...
#
# Each FOLDER is the drc folder of a sign-off run (the window*.gds clips that
# the command keeps). A clip holds the whole die's cell placements, so its
# window is read from the box of its via shapes (V1 to V7), whose centre
# falls in one window of the C x R grid over the die. The die is the
# boundary shape of the clip's top cell. NAME labels the draw.
#
# Prints, per draw, its windows and how many are new; with --map, the grid
# with the first draw that cut each window and a dot for a window no draw
# cut. Fails when a folder has no clip or a clip has no via shape.
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = [21, 25, 35, 45, 55, 65, 75]   # V1 to V7 of the kit's GDS map
BOUNDARY = 235


def window_of(path, cols, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"drc_windows: FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    vias = db.Region()
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is not None:
            vias += db.Region(top.begin_shapes_rec(index))
    if vias.is_empty():
        raise SystemExit(f"drc_windows: FAIL {path} has no via shape")
    index = layout.find_layer(BOUNDARY, 0)
    if index is None:
        raise SystemExit(f"drc_windows: FAIL {path} has no boundary layer {BOUNDARY}")
    die = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    box = vias.bbox().to_dtype(layout.dbu)
    cx = (box.left + box.right) / 2 - die.left
    cy = (box.bottom + box.top) / 2 - die.bottom
    col = int(cx * cols / die.width())
    row = int(cy * rows / die.height())
    if not (0 <= col < cols and 0 <= row < rows):
        raise SystemExit(f"drc_windows: FAIL {path} centre ({cx:.3f}, {cy:.3f}) is off the die")
    return col, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cols", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--map", action="store_true")
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER")
    args = parser.parse_args()

    first = {}
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        if not folder:
            raise SystemExit(f"drc_windows: FAIL {draw} is not NAME=FOLDER")
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda p: int(re.search(r"window(\d+)\.gds$", p).group(1)))
        if not clips:
            raise SystemExit(f"drc_windows: FAIL {folder} holds no window clip")
        cut = [window_of(p, args.cols, args.rows) for p in clips]
        new = [w for w in cut if w not in first]
        for w in new:
            first[w] = name
        print(f"draw {name}: {len(cut)} windows, {len(new)} new, {len(first)} distinct so far: "
              + " ".join(f"({c},{r})" for c, r in sorted(cut)))

    total = args.cols * args.rows
    print(f"cut {len(first)} of {total} windows")
    missing = [(c, r) for r in range(args.rows) for c in range(args.cols) if (c, r) not in first]
    print("not cut: " + (" ".join(f"({c},{r})" for c, r in missing) or "none"))
    if args.map:
        width = max(len(n) for n in first.values()) if first else 1
        width = max(width, 2) + 1
        for r in reversed(range(args.rows)):
            print(f"{r:4d} " + "".join(first.get((c, r), ".").rjust(width) for c in range(args.cols)))
        print("     " + "".join(str(c).rjust(width) for c in range(args.cols)))


if __name__ == "__main__":
    sys.exit(main())
