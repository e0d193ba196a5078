"""List the DRC windows that each sign-off draw read, from the window GDS files in its run folder.

Sign-off cuts the die into square windows of 10 um or a little less (24 x 16 on this die) and checks a draw of them.
Each window file holds the shapes that touch its window and its halo. Prints one line for each draw, the union and the windows that no
draw read, and exits 1 if any is left or a file cannot be placed.
"""
import glob
import multiprocessing
import os
import sys

import klayout.db as db

COLUMNS, ROWS = 24, 16
DIE = (238.14, 158.76)


def window_of(path):
    """Every shape in the file touches the window, so the window spans from the smallest right edge of a shape to
    the largest left edge, and likewise in y. Its centre gives the column and row."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    right = top_edge = float("inf")
    left = bottom = float("-inf")
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            right = min(right, box.right)
            top_edge = min(top_edge, box.top)
            left = max(left, box.left)
            bottom = max(bottom, box.bottom)
    if right == float("inf"):
        raise ValueError(f"{path}: no shapes to place the window by")
    column = int(((right + left) / 2) // (DIE[0] / COLUMNS))
    row = int(((top_edge + bottom) / 2) // (DIE[1] / ROWS))
    return column, row


def main():
    union = set()
    status = 0
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"{folder}: no window files")
            status = 1
            continue
        with multiprocessing.Pool(8) as pool:
            windows = set(pool.map(window_of, files))
        new = windows - union
        union |= windows
        print(f"{folder}: {len(files)} files, {len(windows)} windows, {len(new)} not read before, union {len(union)}")
    missing = sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - union)
    print(f"union {len(union)} of {COLUMNS * ROWS} windows; not read: {len(missing)}")
    if missing:
        print("  " + " ".join(f"({c},{r})" for c, r in missing))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
