# Standard cells that the ECO added, resized, moved or removed, against a share of the base's
import argparse
import os
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--limit-percent", type=float, required=True)
parser.add_argument("--count-fill", action="store_true", help="fill cells count as standard cells")
parser.add_argument("base_def")
parser.add_argument("eco_def")
arguments = parser.parse_args()


def cell_classes():
    """LEF class of every cell of the kit's cell and SRAM views."""
    classes = {}
    for variable in ("CELL_LEF", "SRAM_LEF"):
        path = os.environ.get(variable)
        if not path:
            sys.exit(f"eco_changes: {variable} is not set")
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", line)
                if found and name:
                    classes[name] = " ".join(part for part in found.groups() if part)
                    name = None
    return classes


def components(path):
    """Name to (master, x, y, orientation) from a DEF's COMPONENTS."""
    cells = {}
    inside = False
    text = ""
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text, re.S)
            text = ""
            if not found:
                sys.exit(f"eco_changes: {path}: unread component line")
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        sys.exit(f"eco_changes: {path} holds no components")
    return cells


classes = cell_classes()


def kind(master):
    if master not in classes:
        sys.exit(f"eco_changes: cell {master} is in no LEF")
    cell_class = classes[master]
    if cell_class.startswith("BLOCK"):
        return "macro"
    if cell_class in ("CORE SPACER", "CORE WELLTAP"):
        return "standard" if arguments.count_fill else "fill"
    return "standard"


def family(master):
    """The cell without its drive strength: sg13g2_buf_4 is sg13g2_buf."""
    return re.sub(r"_\d+$", "", master)


base = components(arguments.base_def)
eco = components(arguments.eco_def)

# Macros stay where they are.
faults = []
for name, (master, place) in base.items():
    if kind(master) == "macro" and eco.get(name) != (master, place):
        faults.append(f"macro {name} changed or moved")

# Fill is laid again around the changes and is no logic, so it is left out,
# unless a metal-only change counts it. Antenna diodes count as added cells.
standard = {name: cell for name, cell in base.items() if kind(cell[0]) == "standard"}
changes = {"added": Counter(), "resized": Counter(), "moved": Counter(), "removed": Counter()}
for name, (master, place) in eco.items():
    if kind(master) != "standard":
        continue
    if name not in standard:
        changes["added"][family(master)] += 1
    elif standard[name][0] != master:
        changes["resized"][family(master)] += 1
    elif standard[name][1] != place:
        changes["moved"][family(master)] += 1
for name, (master, place) in standard.items():
    if name not in eco or kind(eco[name][0]) != "standard":
        changes["removed"][family(master)] += 1

limit = len(standard) * arguments.limit_percent / 100.0
total = sum(sum(counts.values()) for counts in changes.values())
print(f"base: {len(standard)} standard cells, limit {arguments.limit_percent:g}% = {limit:.0f} changed cells")
for change, counts in changes.items():
    detail = ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items()))
    print(f"{change:8s} {sum(counts.values()):6d}  {detail}")
print(f"changed  {total:6d}  {100.0 * total / len(standard):.2f}% of the base's standard cells")
for fault in faults:
    print(fault)
if total > limit or faults:
    print("eco_changes: limit missed" if total > limit else "eco_changes: macros changed")
    sys.exit(1)
