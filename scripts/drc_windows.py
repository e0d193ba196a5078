"""List the DRC windows that each sign-off draw read, from the window GDS files in its run folder.

Sign-off cuts the die into square windows of 10 um or a little less (24 x 16 on this die) and checks a draw of them.
Each window file holds the shapes that reach into its window, whole: cells that straddle its edges, wires and rails
that run on across the die, and in most files one more cell of the same row outside it. A file is placed in the
window that the largest number of its shapes touch, its box widened by 0.6 um. The die-sized shape on layer 235 that
every file holds is left out. Where fewer than 90% of the shapes touch that window, or another window is touched by
nearly as many (fewer than 5% of the shapes between them), the file is not placed and its window is not counted as
read.
Prints one line for each draw, the union and the windows that no draw read, and exits 1 if any is left or if a
folder has no window file.

Each line also counts the draw's markers (drc/violations.txt, by the centre of each marker's box) in the fewest-marked
window that it placed and in the most-marked window that it did not, as a check of the placing: a window that a draw
read holds its markers in the rules that sign-off counts as a stock block's, and another window holds only the few
of a cell that straddles the edge of a read one. A folder without that file, a line that can't be read, or a draw
whose placed windows hold no more markers than the most in another window makes the status 1.

usage: drc_windows.py [--output FILE] RUN_FOLDER...   (--output also writes the lines to FILE, under a header)
       drc_windows.py --place GDS...                   (prints the window of each file; exits 1 if one is not placed)
"""
import glob
import math
import multiprocessing
import os
import sys

import klayout.db as db

COLUMNS, ROWS = 24, 16
DIE = (238.14, 158.76)
GROW = 0.6
LEAST_SHARE = 0.9
LEAST_LEAD = 0.05
DIE_MARKER_LAYER = 235


def _touched(low, high, size, count):
    """The windows along one axis whose span, widened by GROW, meets the interval [low, high]."""
    first = max(0, math.floor((low - GROW) / size) - 1)
    last = min(count - 1, math.floor((high + GROW) / size))
    return [k for k in range(first, last + 1) if k * size - GROW <= high and (k + 1) * size + GROW >= low]


def votes_of(path):
    """The number of the file's shapes that touch each window, and the number of shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    votes = {}
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == DIE_MARKER_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            shapes += 1
            for column in _touched(box.left, box.right, width, COLUMNS):
                for row in _touched(box.bottom, box.top, height, ROWS):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    return votes, shapes


def window_of(path):
    """The window that most of the file's shapes touch, or None where it is not clear (see the module's text)."""
    votes, shapes = votes_of(path)
    if not shapes:
        raise ValueError(f"{path}: no shapes to place the window by")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    first = ranked[0][1]
    second = ranked[1][1] if len(ranked) > 1 else 0
    if first < LEAST_SHARE * shapes or first - second < LEAST_LEAD * shapes:
        return None
    return ranked[0][0]


def marker_counts(folder):
    """The number of the draw's markers in each window, and None; or None and what kept them from being counted."""
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.exists(path):
        return None, "no drc/violations.txt"
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    counts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[1:])
            except ValueError:
                return None, f"line {number} of drc/violations.txt can't be read"
            window = (min(int((x0 + x1) / 2 // width), COLUMNS - 1), min(int((y0 + y1) / 2 // height), ROWS - 1))
            counts[window] = counts.get(window, 0) + 1
    return counts, None


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--place"]:
        status = 0
        for path in arguments[1:]:
            window = window_of(path)
            print(f"{path}: " + (f"window ({window[0]},{window[1]})" if window else "not placed"))
            status |= window is None
        return int(status)
    output = None
    if arguments[:1] == ["--output"]:
        output, arguments = arguments[1], arguments[2:]
    lines = []

    def say(text):
        print(text)
        lines.append(text)

    union = set()
    status = 0
    for folder in arguments:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            say(f"{folder}: no window files")
            status = 1
            continue
        with multiprocessing.Pool(min(14, os.cpu_count() or 1)) as pool:
            placed = pool.map(window_of, files)
        unplaced = [os.path.basename(f) for f, w in zip(files, placed) if w is None]
        windows = set(w for w in placed if w is not None)
        new = windows - union
        union |= windows
        counts, problem = marker_counts(folder)
        if problem:
            markers = f"; markers: {problem}"
            status = 1
        else:
            fewest = min(counts.get(w, 0) for w in windows)
            most = max([n for w, n in counts.items() if w not in windows] + [0])
            markers = f"; markers: at least {fewest} in each placed window, at most {most} in another"
            if fewest <= most:
                markers += ", which does not confirm the placing"
                status = 1
        say(f"{folder}: {len(files)} files, {len(windows)} windows, {len(new)} not read before, union {len(union)}"
            + markers + (f"; not placed, and not counted: {' '.join(unplaced)}" if unplaced else ""))
    missing = sorted(set((c, r) for c in range(COLUMNS) for r in range(ROWS)) - union)
    say(f"union {len(union)} of {COLUMNS * ROWS} windows; not read: {len(missing)}")
    if missing:
        say("  " + " ".join(f"({c},{r})" for c, r in missing))
        status = 1
    if output:
        with open(output, "w") as file:
            file.write("# Generated by scripts/drc_windows.py from the folders of sign-off's drc runs named below.\n")
            file.write("# Columns count from the west edge and rows from the south edge, from 0.\n")
            file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
