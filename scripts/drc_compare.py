"""Compare the markers of scripts/drc_clips.py with those of sign-off's drc runs, in the windows that both read.

usage: drc_compare.py CLIPS_DIR RUN_FOLDER...

For each run folder, its windows are found from its window files as in drc_windows.py, and its markers are the lines
of drc/violations.txt. On the clips' side, the markers are those that drc_clips.py keeps. A marker belongs to the
window that holds the centre of its box, on both sides. Prints, for
each rule, the markers that each side found in the windows that both read, and the windows in which the counts of
some rule differ. Exits 1 if any count differs, and 2 if a file is missing or cannot be read.
"""
import glob
import multiprocessing
import os
import re
import sys
from collections import Counter

from drc_clips import Failure, window_markers
from drc_windows import COLUMNS, DIE, ROWS, window_of

WIDTH, HEIGHT = DIE[0] / COLUMNS, DIE[1] / ROWS


def window_of_point(x, y):
    return min(COLUMNS - 1, int(x // WIDTH)), min(ROWS - 1, int(y // HEIGHT))


def clip_counts(path):
    column, row = (int(n) for n in re.search(r"window_(\d+)_(\d+)\.lyrdb$", path).groups())
    found, _ = window_markers(path, column, row)
    counts = Counter()
    for rule, box in found:
        centre = box.center()
        if window_of_point(centre.x, centre.y) == (column, row):
            counts[rule] += 1
    return (column, row), counts


def main():
    clips_dir, folders = sys.argv[1], sys.argv[2:]
    reports = sorted(glob.glob(os.path.join(clips_dir, "window_*_*.lyrdb")))
    if not reports or not folders:
        raise Failure("no clip reports or no run folder")
    with multiprocessing.Pool(8) as pool:
        mine = dict(pool.map(clip_counts, reports))
        theirs = {}
        for folder in folders:
            files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if not files:
                raise Failure(f"{folder}: no window files")
            windows = set(w for w in pool.map(window_of, files) if w is not None)
            counts = {window: Counter() for window in windows}
            with open(os.path.join(folder, "drc", "violations.txt")) as file:
                for number, line in enumerate(file, 1):
                    fields = line.split()
                    if len(fields) != 5:
                        raise Failure(f"{folder}: violations.txt line {number} cannot be read")
                    x = (float(fields[1]) + float(fields[3])) / 2
                    y = (float(fields[2]) + float(fields[4])) / 2
                    window = window_of_point(x, y)
                    if window in counts:
                        counts[window][fields[0]] += 1
            for window, count in counts.items():
                theirs.setdefault(window, count)
    common = sorted(set(mine) & set(theirs))
    if not common:
        raise Failure("no window was read by both")
    total_mine, total_theirs = Counter(), Counter()
    differing = []
    for window in common:
        total_mine.update(mine[window])
        total_theirs.update(theirs[window])
        if mine[window] != theirs[window]:
            differing.append(window)
    print(f"windows read by both: {len(common)}")
    print(f"{'rule':<22} {'clips':>8} {'sign-off':>9}")
    for rule in sorted(set(total_mine) | set(total_theirs)):
        print(f"{rule:<22} {total_mine[rule]:>8} {total_theirs[rule]:>9}")
    print(f"windows whose counts differ: {len(differing)}")
    for window in differing[:20]:
        rules = sorted(set(mine[window]) | set(theirs[window]))
        print(f"  {window}: " + ", ".join(f"{r} {mine[window][r]}/{theirs[window][r]}" for r in rules
                                         if mine[window][r] != theirs[window][r]))
    return 1 if differing else 0


if __name__ == "__main__":
    try:
        status = main()
    except Failure as error:
        print(f"drc_compare: {error}", file=sys.stderr)
        status = 2
    except Exception as error:
        print(f"drc_compare: stopped: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
