# Spare cells that a layout leaves free, unchanged in a later layout: master, place and every pin's net
import argparse
import re
import sys
from collections import defaultdict

# Pins that a free spare has on the clock, reset and scan networks, as the base stitched them
NETWORK_PINS = {"CLK", "GATE", "RESET_B", "SCD", "SCE"}
# Output pins of the kit's cells that a spare can have
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser()
parser.add_argument("start_def", help="layout whose free spares must stay")
parser.add_argument("later_def")
arguments = parser.parse_args()


def read(path):
    """Components (name to master and place) and pin connections (instance to pin to net) of a DEF."""
    components = {}
    pins = defaultdict(dict)
    section = None
    text = ""
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if re.match(r"(COMPONENTS|NETS)\s", line):
                section = line.split()[0]
                continue
            if re.match(r"END\s+(COMPONENTS|NETS)", line):
                section = None
                continue
            if section is None:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            statement, text = text, ""
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement, re.S)
                if not found:
                    sys.exit(f"free_spares: {path}:{number}: unread component")
                name, master, rest = found.groups()
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                components[name] = (master, place.groups() if place else None)
            else:
                found = re.match(r"\s*-\s+(\S+)(.*);", statement, re.S)
                if not found:
                    sys.exit(f"free_spares: {path}:{number}: unread net")
                net, rest = found.groups()
                connections = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", rest)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if instance != "PIN":
                        pins[instance][pin] = net
    if not components:
        sys.exit(f"free_spares: {path} has no components")
    return components, pins


def cluster(name):
    return re.match(r"(spare_\d+)_", name).group(1)


def free_spares(components, pins):
    """Spare cells left free: every input but the network pins on a tie cell. The flip-flops of a
    cluster share its gate, so where one is used, both and the gate are."""
    tie_nets = set()
    for name, (master, place) in components.items():
        if master.startswith("sg13g2_tie"):
            tie_nets.update(pins[name].values())
    used = set()
    for name in components:
        if not name.startswith("spare_"):
            continue
        inputs = [net for pin, net in pins[name].items() if pin not in NETWORK_PINS | OUTPUT_PINS]
        if any(net not in tie_nets for net in inputs):
            used.add(name)
    for name in list(used):
        if "_dff_" in name:
            used.update(other for other in components
                        if other.startswith(cluster(name) + "_dff_") or other == cluster(name) + "_gate")
    return [name for name in components if name.startswith("spare_") and name not in used]


start_components, start_pins = read(arguments.start_def)
later_components, later_pins = read(arguments.later_def)
spares = [name for name in start_components if name.startswith("spare_")]
free = free_spares(start_components, start_pins)
if not spares:
    sys.exit(f"free_spares: {arguments.start_def} has no spare cells")

faults = []
for name in sorted(free):
    if name not in later_components:
        faults.append(f"{name}: removed")
        continue
    master, place = start_components[name]
    later_master, later_place = later_components[name]
    if later_master != master:
        faults.append(f"{name}: {master} became {later_master}")
    if later_place != place:
        faults.append(f"{name}: moved from {place} to {later_place}")
    for pin in sorted(set(start_pins[name]) | set(later_pins[name])):
        before = start_pins[name].get(pin, "open")
        after = later_pins[name].get(pin, "open")
        if before != after:
            faults.append(f"{name}/{pin}: on {before}, now on {after}")

print(f"free_spares: {len(spares)} spare cells in {arguments.start_def}, {len(free)} of them free, "
      f"{len(spares) - len(free)} used; {len(faults)} changes in {arguments.later_def}")
for fault in faults[:40]:
    print(f"  {fault}")
if faults:
    sys.exit(1)
