"""Run the platform's KLayout DRC deck on clips of chosen windows of a GDS, and fail on any marker inside them in a
rule that sign-off does not count as a stock block's.

Sign-off's drc check reads a draw of the die's windows (scripts/drc_windows.py lists the windows of its draws). This
script stands in for the windows that no draw read. Each window of the same 24 x 16 grid is clipped from the GDS with
a margin of HALO um on every side and flattened, and the deck runs on the clip. A marker counts for the window if its
box touches the window itself and stays clear of the cut. Markers that lie in the margin alone, or reach the cut, come
from the cut and are dropped. A rule whose reach exceeds the margin cannot be judged on a clip: the latch-up distance
of ACTIVE.LUP.1 (30 um) marks device active wherever the clip cuts it off from its taps, so that rule's markers are
printed and not judged (REACH below); scripts/latchup_check.py measures that distance on the whole GDS. A rule counts
as stock only if the stock rule file names it (see scripts/drc_stock_rules.py).

usage: drc_clips.py GDS DECK STOCK_RULES OUT_DIR WINDOWS [--jobs N] [--inject COLUMN,ROW] [--reports-only]

WINDOWS is "all", or the output of drc_windows.py, whose unread windows are then checked. --inject checks one window
only, with a bar of 10 nm on M3 added at its centre, which the deck must judge (M3.W.1): it shows that the check fails.
--reports-only summarises the reports already in OUT_DIR, with the deck not run again.
Exits 1 on a judged marker, and 2 if a clip or a deck run fails, a report is missing, or a marker cannot be placed.
"""
import argparse
import multiprocessing
import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

from drc_windows import COLUMNS, DIE, ROWS

HALO = 1.0
WIDTH, HEIGHT = DIE[0] / COLUMNS, DIE[1] / ROWS
M3 = (30, 0)
REACH = {"ACTIVE.LUP.1": "its 30 um of reach exceeds the margin"}

layout = None


class Failure(Exception):
    pass


def window_box(column, row):
    return db.DBox(column * WIDTH, row * HEIGHT, (column + 1) * WIDTH, (row + 1) * HEIGHT)


def attribute(thing, name):
    """Some getters of the layout library are properties and some methods."""
    value = getattr(thing, name)
    return value() if callable(value) else value


def load(gds):
    global layout
    if gds:
        layout = db.Layout()
        layout.read(gds)


def value_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    raise Failure(f"a marker value cannot be placed: {value}")


def top_transforms(database, cell, top_name, depth=0):
    if cell.name() == top_name:
        return [db.DCplxTrans()]
    if depth > 20:
        raise Failure(f"cell {cell.name()} nests too deep")
    result = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(attribute(reference, "parent_cell_id"))
        for outer in top_transforms(database, parent, top_name, depth + 1):
            result.append(outer * attribute(reference, "trans"))
    return result


def markers(report_file):
    """Each marker of the report as (rule, box in the clip's top coordinates); and the number of rules."""
    database = rdb.ReportDatabase("")
    database.load(report_file)
    top_name = database.top_cell_name
    rules = {}
    for category in database.each_category():
        # Where the deck leaves a category blank, the rule is the name that opens its description. Where it joins
        # the name and the description into one category (LIG.LISD.S.7), the rule is the part before the colon,
        # said once.
        name = category.name().strip() or category.description.split(":", 1)[0].strip()
        if " : " in name:
            name = name.split(" : ", 1)[0].strip()
            half = len(name) // 2
            if len(name) % 2 == 0 and name[:half] == name[half:]:
                name = name[:half]
        if not name:
            raise Failure(f"{report_file}: a rule has neither a name nor a described one")
        if any(True for _ in category.each_sub_category()):
            raise Failure(f"{report_file}: rule {name} has sub-rules, which this script does not read")
        rules[category.rdb_id()] = name
    placements = {}
    result = []
    for item in database.each_item():
        if item.category_id() not in rules:
            raise Failure(f"{report_file}: a marker has an unknown rule")
        cell = database.cell_by_id(item.cell_id())
        if cell.rdb_id() not in placements:
            placements[cell.rdb_id()] = top_transforms(database, cell, top_name)
            if not placements[cell.rdb_id()]:
                raise Failure(f"{report_file}: cell {cell.name()} is not placed in {top_name}")
        boxes = [value_box(value) for value in item.each_value()]
        if not boxes:
            raise Failure(f"{report_file}: a marker has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        for trans in placements[cell.rdb_id()]:
            result.append((rules[item.category_id()], box.transformed(trans)))
    return result, len(rules)


def clip_box(column, row):
    return window_box(column, row).enlarged(HALO, HALO) & db.DBox(0, 0, DIE[0], DIE[1])


def window_markers(report_file, column, row):
    """The markers of a window's report that touch the window and keep clear of the cut (the clip's sides that are
    not on the die's edge); and the number of rules."""
    window = window_box(column, row)
    clip = clip_box(column, row)
    gap = 0.001
    found, rule_count = markers(report_file)
    kept = []
    for rule, box in found:
        if not box.touches(window):
            continue
        if (clip.left > 0 and box.left < clip.left + gap) or (clip.bottom > 0 and box.bottom < clip.bottom + gap) \
                or (clip.right < DIE[0] and box.right > clip.right - gap) \
                or (clip.top < DIE[1] and box.top > clip.top - gap):
            continue
        kept.append((rule, box))
    return kept, rule_count


def check_window(task):
    column, row, deck, out_dir, inject, reports_only = task
    name = f"window_{column}_{row}"
    try:
        window = window_box(column, row)
        report_file = os.path.join(out_dir, name + ".lyrdb")
        if reports_only:
            if not os.path.exists(report_file):
                raise Failure(f"{name}: no report in {out_dir}")
            kept, rule_count = window_markers(report_file, column, row)
            return column, row, rule_count, [(rule, (box.left, box.bottom, box.right, box.top))
                                             for rule, box in kept], None
        top = layout.top_cell()
        clip = layout.clip(top, clip_box(column, row))
        if inject:
            centre = window.center()
            bar = db.DBox(centre.x - 0.005, centre.y - 0.1, centre.x + 0.005, centre.y + 0.1)
            clip.shapes(layout.layer(*M3)).insert(bar)
        # Flat, so that the deck reports every marker where it lies, as it does on the window files of sign-off's
        # check; on a hierarchical clip it reports a marker in a repeated cell once.
        clip.flatten(-1, True)
        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        gds = os.path.join(out_dir, name + ".gds")
        layout.write(gds, options)
        layout.prune_cell(clip.cell_index(), -1)
        log_file = os.path.join(out_dir, name + ".log")
        if os.path.exists(report_file):
            os.remove(report_file)
        with open(log_file, "w") as log:
            status = subprocess.run(["klayout", "-b", "-rd", f"in_gds={gds}", "-rd", f"report_file={report_file}",
                                     "-r", deck], stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(report_file):
            raise Failure(f"{name}: the deck ended with status {status} (log {log_file})")
        kept, rule_count = window_markers(report_file, column, row)
        os.remove(gds)
        return column, row, rule_count, [(rule, (box.left, box.bottom, box.right, box.top)) for rule, box in kept], None
    except Exception as error:
        return column, row, 0, [], f"{name}: {type(error).__name__}: {error}"


def chosen_windows(spec):
    if spec == "all":
        return [(c, r) for c in range(COLUMNS) for r in range(ROWS)]
    with open(spec) as file:
        text = file.read()
    match = re.search(r"^union (\d+) of \d+ windows; not read: (\d+)$", text, re.M)
    if not match:
        raise Failure(f"{spec} has no union line")
    count = int(match.group(2))
    windows = [(int(c), int(r)) for c, r in re.findall(r"\((\d+),(\d+)\)", text[match.end():])]
    if len(windows) != count:
        raise Failure(f"{spec}: {len(windows)} unread windows listed, {count} counted")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("stock_rules")
    parser.add_argument("out_dir")
    parser.add_argument("windows")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--inject")
    parser.add_argument("--reports-only", action="store_true")
    args = parser.parse_args()

    stock = set()
    with open(args.stock_rules) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                stock.add(line)
    if not stock:
        raise Failure(f"{args.stock_rules} names no rule")
    inject = None
    if args.inject:
        inject = tuple(int(n) for n in args.inject.split(","))
        windows = [inject]
    else:
        windows = chosen_windows(args.windows)
    os.makedirs(args.out_dir, exist_ok=True)

    tasks = [(c, r, os.path.abspath(args.deck), os.path.abspath(args.out_dir), (c, r) == inject, args.reports_only)
             for c, r in windows]
    gds = None if args.reports_only else args.gds
    with multiprocessing.Pool(args.jobs, initializer=load, initargs=(gds,)) as pool:
        results = sorted(pool.map(check_window, tasks, chunksize=1))

    errors = [error for *_, error in results if error]
    per_rule = Counter()
    unique = {}
    lines = []
    rule_counts = set()
    for column, row, rule_count, kept, error in results:
        if error:
            continue
        rule_counts.add(rule_count)
        stock_count = sum(1 for rule, _ in kept if rule in stock)
        reach_count = sum(1 for rule, _ in kept if rule in REACH)
        lines.append(f"({column},{row}) markers {len(kept)}, stock {stock_count}, not judged on a clip {reach_count}, "
                     f"judged {len(kept) - stock_count - reach_count}")
        for rule, box in kept:
            key = (rule, tuple(round(v, 4) for v in box))
            if key not in unique:
                unique[key] = (column, row)
                per_rule[rule] += 1

    with open(os.path.join(args.out_dir, "summary.txt"), "w") as out:
        def say(text=""):
            print(text)
            out.write(text + "\n")

        say(f"GDS {args.gds}; deck {args.deck}; margin {HALO} um"
            + ("; reports of an earlier run, the deck not run again" if args.reports_only else ""))
        say(f"windows checked: {len(results) - len(errors)} of {len(windows)}; rules run: "
            f"{', '.join(str(n) for n in sorted(rule_counts)) or 'none'}")
        say(f"stock rules ({args.stock_rules}): {len(stock)}")
        say(f"{'rule':<22} {'kind':<7} {'markers':>8}")
        for rule in sorted(per_rule):
            kind = "stock" if rule in stock else "reach" if rule in REACH else "JUDGED"
            say(f"{rule:<22} {kind:<7} {per_rule[rule]:>8}")
        for rule, reason in REACH.items():
            say(f"not judged on a clip: {rule}, since {reason}")
        judged = [(rule, box, window) for (rule, box), window in unique.items() if rule not in stock | set(REACH)]
        say(f"judged markers: {len(judged)}")
        for rule, box, (column, row) in sorted(judged)[:50]:
            say(f"  {rule} window ({column},{row}) box {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}")
        for error in errors:
            say(f"error: {error}")
        say("per window:")
        for line in lines:
            say("  " + line)
    if errors or len(rule_counts) != 1:
        return 2
    return 1 if judged else 0


if __name__ == "__main__":
    try:
        status = main()
    except Failure as error:
        print(f"drc_clips: {error}", file=sys.stderr)
        status = 2
    except Exception as error:
        print(f"drc_clips: stopped: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
