"""Write window files for the fails case of scripts/drc_windows.py (make drc-windows-fails).

clear.gds holds the shapes of one window, (5,3), and one cell's shapes outside it, as sign-off's files do; split.gds
holds as many shapes in window (5,3) as in window (12,9), so no window can be named for it. run/ is a draw's folder
whose one window file is clear.gds and whose markers lie in window (9,9), not in (5,3), so they don't confirm it.

usage: drc_windows_fixture.py FOLDER
"""
import os
import sys

import klayout.db as db

from drc_windows import COLUMNS, DIE, ROWS


def write(path, groups):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ogm_mapper")
    marker = layout.layer(235, 0)
    top.shapes(marker).insert(db.DBox(0, 0, DIE[0], DIE[1]))
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    for (column, row), count, layer in groups:
        index = layout.layer(layer, 0)
        for k in range(count):
            x = column * width + 0.5 + (k % 20) * 0.4
            y = row * height + 0.5 + (k // 20) * 0.4
            top.shapes(index).insert(db.DBox(x, y, x + 0.2, y + 0.1))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "clear.gds"), [((5, 3), 400, 19), ((7, 3), 30, 19)])
    write(os.path.join(folder, "split.gds"), [((5, 3), 200, 19), ((12, 9), 200, 20)])
    os.makedirs(os.path.join(folder, "run", "drc"), exist_ok=True)
    write(os.path.join(folder, "run", "drc", "window0.gds"), [((5, 3), 400, 19), ((7, 3), 30, 19)])
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    with open(os.path.join(folder, "run", "drc", "violations.txt"), "w") as file:
        for k in range(50):
            x, y = 9 * width + 1 + k * 0.1, 9 * height + 1
            file.write(f"M8.W.2 {x:.3f} {y:.3f} {x + 0.05:.3f} {y + 0.05:.3f}\n")


if __name__ == "__main__":
    main()
