import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="design name of the DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--black-box", default="", help="regular expression for cells streamed empty")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology file lists its LEF files relative to the DEF's folder. The paths given here are
    # used instead, so that no via goes missing when the DEF lies elsewhere.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = True
    # Every macro gets its LEF view first, so that each cell exists before its layout replaces it.
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_merge: {arguments.def_file} holds no design {arguments.top}", file=sys.stderr)
        return 1

    cell_layouts = db.Layout()
    for path in arguments.gds:
        cell_layouts.read(path)

    # CELLS
    # Every cell placed by the DEF takes its layout from the kit's GDS; vias stay as the DEF made them.
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    missing = []
    replaced = 0
    kept = []
    # The layout's bounding boxes are brought up to date once at the end, not after every cell.
    via_prefix = options.lefdef_config.via_cellname_prefix
    layout.start_changes()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix):
            continue
        if cell.is_top():
            continue
        source = cell_layouts.cell(cell.name)
        if source is None:
            if black_box and black_box.fullmatch(cell.name):
                # A macro without a layout is streamed empty, as the kit's own flow does. Its LEF
                # pins are no mask data, and the FakeRAM abstracts draw each signal pin 24 nm from
                # the macro's own M4 supply straps, which M4.S.2 would count.
                cell.clear()
                kept.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    layout.end_changes()

    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # Only the design and the cells below it are written, without the LEF's unused macros.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"gds_merge: {replaced} cells from GDS, {len(kept)} streamed empty ({' '.join(sorted(kept))}), "
          f"top cell {top.name}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
