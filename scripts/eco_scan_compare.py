# Scan chains of the ECO against those of its base: the same elements in the same order
# --inserted NEW AFTER: the ECO's chains hold NEW right after AFTER, and nothing else differs
import sys


def chains(path):
    """Chain number to (end, elements), from the lines of eco_scan.tcl."""
    found = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            head, _, elements = line.rstrip("\n").partition(": ")
            words = head.split()
            if len(words) < 5 or words[0] != "chain":
                sys.exit(f"eco_scan: {path}: unread line")
            # names with a dollar sign come in Tcl braces
            found[int(words[1])] = (" ".join(words[2:]), [element.strip("{}") for element in elements.split()])
    if not found:
        sys.exit(f"eco_scan: {path} holds no chain")
    return found


arguments = sys.argv[1:]
inserted = []
while arguments and arguments[0] == "--inserted":
    if len(arguments) < 3:
        sys.exit("eco_scan: --inserted needs the new element and the one it follows")
    inserted.append((arguments[1], arguments[2]))
    arguments = arguments[3:]
if len(arguments) != 2:
    sys.exit("usage: eco_scan_compare.py [--inserted NEW AFTER]... BASE ECO")

base = chains(arguments[0])
eco = chains(arguments[1])

# Elements that the ECO inserts, placed into the base's chains
for new, after in inserted:
    holders = [number for number, (end, elements) in base.items() if after in elements]
    if len(holders) != 1:
        sys.exit(f"eco_scan: {after} is in {len(holders)} chains of the base")
    end, elements = base[holders[0]]
    position = elements.index(after) + 1
    base[holders[0]] = (end, elements[:position] + [new] + elements[position:])
    print(f"chain {holders[0]}: {new} expected after {after}")

faults = 0
for number in sorted(set(base) | set(eco)):
    if number not in base or number not in eco:
        print(f"chain {number}: missing in the {'ECO' if number in base else 'base'}")
        faults += 1
        continue
    base_end, base_elements = base[number]
    eco_end, eco_elements = eco[number]
    if not base_end.startswith(f"ends at scan_out[{number}] with 0 "):
        print(f"chain {number}: the base's chain {base_end}")
        faults += 1
    if eco_end != base_end or eco_elements != base_elements:
        position = next((index for index, (before, after) in enumerate(zip(base_elements, eco_elements))
                         if before != after), min(len(base_elements), len(eco_elements)))
        before = base_elements[position] if position < len(base_elements) else "the end"
        after = eco_elements[position] if position < len(eco_elements) else "the end"
        print(f"chain {number}: element {position} is {before} in the base and {after} in the ECO "
              f"({len(base_elements)} and {len(eco_elements)} elements; the base {base_end}, the ECO {eco_end})")
        faults += 1
    else:
        print(f"chain {number}: {len(eco_elements)} elements, as in the base")

if faults:
    print(f"eco_scan: {faults} chains differ")
    sys.exit(1)
