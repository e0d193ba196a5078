"""Print the edited DEF with the wiring of the rerouted nets taken from the routing session's DEF.

Every other net keeps the release wiring of the edited DEF. A rerouted net must have the same pins
in both files. New cells that the routing session moved for pin access take their new places.
"""
import re
import sys


def section_entries(lines, section):
    """Map name to (first line index, last line index) of its entry in a DEF section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(rf"^{section} \d+ ;", line):
            inside = True
        elif line.startswith(f"END {section}"):
            break
        elif inside:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                start, name = index, match.group(1)
            if start is not None and line.rstrip().endswith(";"):
                entries[name] = (start, index)
                start = None
    return entries


def pins(entry_lines):
    text = " ".join(entry_lines)
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


edited_path, routed_path, list_path, moved_path = sys.argv[1:5]
edited = open(edited_path).read().splitlines()
routed = open(routed_path).read().splitlines()
names = []
section = None
for line in open(list_path):
    match = re.match(r"^(\w+) \d+$", line)
    if match:
        section = match.group(1)
    elif section == "nets":
        names.append(line.strip())

edited_entries = section_entries(edited, "NETS")
routed_entries = section_entries(routed, "NETS")
replacements = {}
edited_cells = section_entries(edited, "COMPONENTS")
routed_cells = section_entries(routed, "COMPONENTS")
for name in open(moved_path).read().split():
    first, last = edited_cells[name]
    new_first, new_last = routed_cells[name]
    replacements[first] = (last, routed[new_first:new_last + 1])
for name in names:
    if name not in edited_entries or name not in routed_entries:
        sys.exit(f"net {name} is missing from the {'edited' if name not in edited_entries else 'routed'} DEF")
    first, last = edited_entries[name]
    new_first, new_last = routed_entries[name]
    new_lines = routed[new_first:new_last + 1]
    if pins(edited[first:last + 1]) != pins(new_lines):
        sys.exit(f"net {name} has other pins in the routed DEF")
    if not any("ROUTED" in line for line in new_lines):
        sys.exit(f"net {name} has no wiring in the routed DEF")
    replacements[first] = (last, new_lines)

output = []
index = 0
while index < len(edited):
    if index in replacements:
        last, new_lines = replacements[index]
        output.extend(new_lines)
        index = last + 1
    else:
        output.append(edited[index])
        index += 1
print("\n".join(output))
print(f"spliced {len(replacements)} nets", file=sys.stderr)
