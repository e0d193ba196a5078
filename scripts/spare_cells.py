"""Check the spare cells of the ECO layout against the specification and the integration notes.

Reads the routed DEF of the ECO layout, the routed DEF of the release it started from (for the names of the release
cells), the cell LEFs (for pin directions and sizes) and the table of clusters in the integration notes. It fails
on any of these:

- a cluster whose cells differ from the mix of the specification (section "Spare cells"), or a count of clusters
  other than 43;
- a spare cell that is not placed, or that lies more than 12 um from its cluster's place in the table;
- a tie net ``spare_NN_tie_lo`` that is driven by anything but its cluster's tie cell, or that misses or holds more
  than the inputs of its cluster's gates and the D pins of its flip-flops;
- an output pin of a spare cell that is connected to anything;
- a spare flip-flop whose clock net is not a leaf net of the ungated ``core_clk`` or ``ring_clk`` tree (traced
  through buffers and inverters to the port), that is not the net of the table, or that does not clock the nearest
  release register on such a tree to the cluster's place (Manhattan distance between cell centres, as the ECO stage
  measured it, within the table's rounding).

usage: spare_cells.py ECO_DEF RELEASE_DEF NOTES OUT_FILE LEF...

Exits 1 on any fault, and 2 if an input cannot be read or a section is missing.
"""
import re
import sys

CLUSTERS = 43
MIX = {
    "inv": ("INVx2_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "mux": ("AO22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "flop": ("DFFHQNx1_ASAP7_75t_L", 2),
}
TIE = "TIELOx1_ASAP7_75t_R"
PLACE_REACH_UM = 12.0
ROUNDING_UM = 0.2
PLAIN_SOURCES = ("core_clk", "ring_clk")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
SPARE = re.compile(r"^spare_(\d\d)_(tie|([a-z0-9]+)_(\d+))$")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Pin directions and sizes of each macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"pins": {}, "size": None}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise InputError("no MACRO in the LEF files")
    return macros


def read_def(path, with_nets):
    """Components (master, status, origin in DBU, orientation), DBU per micron and, if asked, nets."""
    components, nets = {}, {}
    units = None
    section = None
    statement = ""
    net = None
    seen = set()
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                    if section == "NETS" and not with_nets:
                        break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|UNPLACED|COVER)(?: \( (-?\d+) (-?\d+) \) (\S+))?",
                                     statement)
                    if not match:
                        raise InputError(f"unparsed component in {path}: {statement.strip()[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, int(x) if x else None, int(y) if y else None, orient)
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "use": None}
                    nets[words[1]] = net
                    connecting = True
                    words = words[2:]
                if net is None:
                    continue
                if "+" in words or ";" in words:
                    if "USE" in words:
                        net["use"] = words[words.index("USE") + 1]
                    head = words[:words.index("+")] if "+" in words else words
                    connecting_now = connecting
                    connecting = False
                else:
                    head = words
                    connecting_now = connecting
                if connecting_now:
                    text = " ".join(head)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        net["pins"].append((inst, pin))
    if units is None or "COMPONENTS" not in seen or (with_nets and "NETS" not in seen):
        raise InputError(f"{path} lacks UNITS, COMPONENTS or NETS")
    return components, nets, units


def read_notes(path):
    """The table of clusters: name -> (x, y, leaf net)."""
    table = {}
    with open(path) as notes:
        lines = notes.read().splitlines()
    for i, line in enumerate(lines):
        match = re.match(r"\s*\* - ``(spare_\d\d)``$", line)
        if match:
            place = re.match(r"\s*- (-?[\d.]+), (-?[\d.]+)$", lines[i + 1])
            leaf = re.match(r"\s*- ``(\S+)``$", lines[i + 2])
            if not place or not leaf:
                raise InputError(f"unparsed row of {match.group(1)} in {path}")
            table[match.group(1)] = (float(place.group(1)), float(place.group(2)), leaf.group(1))
    if not table:
        raise InputError(f"no spare cluster table in {path}")
    return table


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        return 2
    eco_def, release_def, notes_path, out_path = sys.argv[1:5]
    lefs = sys.argv[5:]
    try:
        macros = read_lefs(lefs)
        components, nets, dbu = read_def(eco_def, True)
        release, _, _ = read_def(release_def, False)
        table = read_notes(notes_path)
    except (OSError, InputError, ValueError) as error:
        print(f"spare cells: cannot run: {error}")
        return 2

    faults = []
    lines = []

    def centre(name):
        master, _, x, y, orient = components[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = components.get(inst, (None,))[0]
        if master not in macros:
            return None
        return macros[master]["pins"].get(pin)

    for master in {m for m, _ in MIX.values()} | {TIE}:
        if master not in macros or macros[master]["size"] is None:
            print(f"spare cells: cannot run: no LEF view of {master}")
            return 2

    pin_nets = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_nets[(inst, pin)] = name

    def driver(net_name):
        for inst, pin in nets[net_name]["pins"]:
            kind = direction(inst, pin)
            if kind == "OUTPUT" or (inst == "PIN"):
                return inst, pin
        return None

    source_cache = {}

    def clock_source(net_name):
        """Port at the root of a clock net, through buffers and inverters; or the first other driver."""
        if net_name in source_cache:
            return source_cache[net_name]
        seen = []
        current = net_name
        result = None
        while current is not None and current not in seen:
            seen.append(current)
            if current in source_cache:
                result = source_cache[current]
                break
            found = driver(current)
            if found is None:
                result = None
                break
            inst, pin = found
            if inst == "PIN":
                result = "port " + pin
                break
            master = components[inst][0]
            if not TREE_CELL.match(master):
                result = "cell " + inst
                break
            current = pin_nets.get((inst, "A"))
        for name in seen:
            source_cache[name] = result
        return result

    # Clusters and their cells.
    clusters = {}
    for name, (master, status, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[name] = master
        elif name.startswith("spare_"):
            faults.append(f"{name}: a spare-like name outside the naming of the clusters")
    if len(clusters) != CLUSTERS:
        faults.append(f"{len(clusters)} clusters, the specification has {CLUSTERS}")
    if set(clusters) != {name[len("spare_"):] for name in table}:
        faults.append("the clusters of the layout and of the integration notes differ")

    # Release registers on a plain tree, for the nearest-register rule.
    plain = []
    for name, (master, status, x, y, orient) in components.items():
        if name not in release or master not in macros:
            continue
        pins = macros[master]["pins"]
        if "CLK" in pins and "D" in pins and (name, "CLK") in pin_nets:
            source = clock_source(pin_nets[(name, "CLK")])
            if source in tuple("port " + s for s in PLAIN_SOURCES):
                cx, cy = centre(name)
                plain.append((cx, cy, pin_nets[(name, "CLK")], name))
    if not plain:
        faults.append("no release register on a plain core_clk or ring_clk tree")

    total = 0
    for number in sorted(clusters):
        prefix = f"spare_{number}"
        cells = clusters[number]
        total += len(cells)
        expected = {f"{prefix}_{kind}_{i}": master for kind, (master, count) in MIX.items() for i in range(count)}
        expected[f"{prefix}_tie"] = TIE
        if cells != expected:
            missing = sorted(set(expected) - set(cells))
            extra = sorted(set(cells) - set(expected))
            wrong = sorted(n for n in set(cells) & set(expected) if cells[n] != expected[n])
            faults.append(f"{prefix}: mix differs (missing {missing}, extra {extra}, other master {wrong})")
        row = table.get(prefix)
        if row is None:
            faults.append(f"{prefix}: not in the integration notes")
            continue
        px, py, leaf = row

        # Places.
        far = 0.0
        for name in cells:
            _, status, x, y, _ = components[name]
            if status not in ("PLACED", "FIXED"):
                faults.append(f"{name}: {status}")
                continue
            cx, cy = centre(name)
            far = max(far, ((cx - px) ** 2 + (cy - py) ** 2) ** 0.5)
        if far > PLACE_REACH_UM:
            faults.append(f"{prefix}: a cell lies {far:.1f} um from the cluster's place, over {PLACE_REACH_UM}")

        # Tie net and open outputs.
        tie_net = f"{prefix}_tie_lo"
        want = {(f"{prefix}_tie", "L")}
        for name, master in cells.items():
            for pin, kind in macros[master]["pins"].items():
                if kind == "INPUT" and pin != "CLK" and name != f"{prefix}_tie":
                    want.add((name, pin))
                elif kind == "OUTPUT" and name != f"{prefix}_tie":
                    net = pin_nets.get((name, pin))
                    if net is not None and len(nets[net]["pins"]) > 1:
                        faults.append(f"{name} {pin}: output connected on {net}")
        if tie_net not in nets:
            faults.append(f"{prefix}: no net {tie_net}")
        else:
            have = set(nets[tie_net]["pins"])
            for inst, pin in sorted(want - have):
                faults.append(f"{inst} {pin} is not on {tie_net}")
            for inst, pin in sorted(have - want):
                faults.append(f"{tie_net} also reaches {inst} {pin}")
            drivers = [p for p in nets[tie_net]["pins"] if direction(*p) == "OUTPUT"]
            if drivers != [(f"{prefix}_tie", "L")]:
                faults.append(f"{tie_net}: drivers {drivers}")

        # Clocks of the flip-flops.
        nearest = min(abs(x - px) + abs(y - py) for x, y, _, _ in plain) if plain else None
        for name in sorted(n for n in cells if "_flop_" in n):
            net = pin_nets.get((name, "CLK"))
            if net is None:
                faults.append(f"{name} CLK is open")
                continue
            source = clock_source(net)
            if net != leaf:
                faults.append(f"{name} CLK is on {net}, the integration notes say {leaf}")
            if nets[net]["use"] != "CLOCK" or source not in tuple("port " + s for s in PLAIN_SOURCES):
                faults.append(f"{name} CLK is on {net}, which is not a plain core_clk or ring_clk tree (root {source})")
            on_net = [abs(x - px) + abs(y - py) for x, y, n, _ in plain if n == net]
            if not on_net:
                faults.append(f"{name} CLK is on {net}, which clocks no release register on a plain tree")
            elif min(on_net) > nearest + ROUNDING_UM:
                faults.append(f"{name} CLK is on {net}, whose nearest release register lies {min(on_net):.1f} um "
                              f"from the cluster, against {nearest:.1f} um for the nearest one")
        lines.append(f"{prefix} at {px:.1f}, {py:.1f} um: {len(cells)} cells within {far:.1f} um, "
                     f"flip-flops on {leaf} ({clock_source(leaf) if leaf in nets else 'missing'})")

    lines.append(f"spare cells: {total} in {len(clusters)} clusters, {len(plain)} release registers on plain trees, "
                 f"{len(faults)} faults")
    with open(out_path, "w") as out:
        out.write("# Spare cells of " + eco_def + ", by scripts/spare_cells.py\n")
        for line in lines + ["FAULT " + fault for fault in faults]:
            out.write(line + "\n")
    for fault in faults[:40]:
        print("FAULT " + fault)
    print(lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
