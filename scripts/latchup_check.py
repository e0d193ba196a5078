"""Check on the whole GDS, flat, that every point of each transistor's active lies within 30 um of a tap of its own
well or substrate, and fail on any that does not.

This stands in for the platform deck's latch-up rule ACTIVE.LUP.1, which our clip check cannot judge, because its
reach exceeds a clip's margin. It is stricter than that rule, which asks only that some tap touch the device active
grown by 30 um. NMOS active (NSELECT outside NWELL) must lie within reach of a p-tap (PSELECT active outside NWELL),
and PMOS active (PSELECT inside NWELL) within reach of an n-tap (NSELECT active) in the same NWELL shape. Reach is
30 um along each axis, as the deck's sizing measures it. Active that crosses a gate is a transistor; other active is
a tap.

usage: latchup_check.py GDS OUT_FILE [--remove-taps CELL X0 X1]

--remove-taps deletes the instances of CELL whose origin lies between X0 and X1 um before the check: the failing
case. Exits 1 on any active out of reach, and 2 if the GDS cannot be read or holds no transistor or no tap.
"""
import argparse
import sys

import klayout.db as db

REACH_UM = 30.0
NWELL, GATE, ACTIVE, NSELECT, PSELECT = (1, 0), (7, 0), (11, 0), (12, 0), (13, 0)


def region(layout, layer):
    return db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*layer)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out_file")
    parser.add_argument("--remove-taps", nargs=3, metavar=("CELL", "X0", "X1"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    removed = 0
    if args.remove_taps:
        name, low, high = args.remove_taps[0], float(args.remove_taps[1]), float(args.remove_taps[2])
        doomed = [instance for instance in top.each_inst()
                  if instance.cell.name == name and low <= instance.dcplx_trans.disp.x <= high]
        for instance in doomed:
            instance.delete()
        removed = len(doomed)
        if not removed:
            print(f"latchup_check: no instance of {name} between {low} and {high} um", file=sys.stderr)
            return 2

    nwell = region(layout, NWELL)
    gate = region(layout, GATE)
    active = region(layout, ACTIVE)
    nselect = region(layout, NSELECT)
    pselect = region(layout, PSELECT)

    devices = active.interacting(gate)
    taps = active.not_interacting(gate)
    nmos = (devices & nselect) - nwell
    pmos = devices & pselect & nwell
    p_taps = (taps & pselect) - nwell
    n_taps = taps & nselect & nwell
    if nmos.is_empty() or pmos.is_empty() or p_taps.is_empty() or n_taps.is_empty():
        print("latchup_check: the GDS lacks NMOS, PMOS, p-taps or n-taps", file=sys.stderr)
        return 2

    reach = int(round(REACH_UM / layout.dbu))
    substrate_cover = p_taps.sized(reach)
    well_cover = db.Region()
    wells = nwell.merged()
    for well in wells.each():
        own = db.Region(well)
        well_cover += n_taps.interacting(own).sized(reach) & own
    far_nmos = nmos - substrate_cover
    far_pmos = pmos - well_cover

    with open(args.out_file, "w") as out:
        def say(text):
            print(text)
            out.write(text + "\n")

        say(f"GDS {args.gds}" + (f" with {removed} instances of {args.remove_taps[0]} removed between "
                                  f"{args.remove_taps[1]} and {args.remove_taps[2]} um" if removed else ""))
        say(f"NMOS active shapes {nmos.count()}, PMOS {pmos.count()}, p-taps {p_taps.count()}, n-taps "
            f"{n_taps.count()}, NWELL shapes {wells.count()}; reach {REACH_UM} um")
        say(f"NMOS active out of reach of a p-tap: {far_nmos.count()} pieces")
        say(f"PMOS active out of reach of an n-tap in its well: {far_pmos.count()} pieces")
        for kind, far in (("NMOS", far_nmos), ("PMOS", far_pmos)):
            for polygon in list(far.each())[:20]:
                box = polygon.bbox().to_dtype(layout.dbu)
                say(f"  {kind} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    return 1 if far_nmos.count() or far_pmos.count() else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"latchup_check: stopped: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
