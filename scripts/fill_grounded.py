# Copy of a filled DEF with its metal fill as special wiring of VSS
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--net", default="VSS", help="special net that takes the fill")
parser.add_argument("filled_def")
parser.add_argument("grounded_def")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"fill_grounded: {arguments.filled_def}: {message}")


RECT = r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def fill_rectangles(statement):
    """Layer and corners of each RECT of one FILLS statement."""
    found = re.match(r"-\s+LAYER\s+(\S+)(.*);$", statement, re.S)
    if not found:
        fail(f"unread fill statement: {statement[:80]}")
    layer, rest = found.groups()
    # Mask and OPC flags mean nothing on a supply net and are dropped.
    rest = re.sub(r"\+\s+MASK\s+\d+|\+\s+OPC", " ", rest)
    rectangles = [(layer, corners) for corners in re.findall(RECT, rest)]
    if re.sub(RECT, " ", rest).strip() or not rectangles:
        fail(f"unread fill statement: {statement[:80]}")
    return rectangles


with open(arguments.filled_def) as design:
    text = design.read()

# FILLS section
fills = re.search(r"^FILLS\s+(\d+)\s*;\n(.*?)^END FILLS\s*\n", text, re.S | re.M)
if not fills:
    fail("no FILLS section")
statements = [part + ";" for part in fills.group(2).split(";") if part.strip()]
if len(statements) != int(fills.group(1)):
    fail(f"FILLS announces {fills.group(1)} statements and holds {len(statements)}")
rectangles = []
for statement in statements:
    rectangles.extend(fill_rectangles(statement.strip()))

# The database keeps a rectangle of special wiring as a path along its centre
# line, so one side must be even in database units. A rectangle with both
# sides odd gives up one unit at its right edge.
trimmed = 0
for index, (layer, corners) in enumerate(rectangles):
    x1, y1, x2, y2 = (int(value) for value in corners)
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        rectangles[index] = (layer, (x1, y1, x2 - 1, y2))
        trimmed += 1

# Supply net that takes the shapes
special = re.search(r"^SPECIALNETS\s+\d+\s*;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
if not special:
    fail("no SPECIALNETS section")
net = re.search(r"^\s*-\s+" + re.escape(arguments.net) + r"\s.*?;\s*$", special.group(1), re.S | re.M)
if not net:
    fail(f"no special net {arguments.net}")
if "+ USE GROUND" not in net.group(0):
    fail(f"special net {arguments.net} is not a ground net")
end = special.start(1) + net.end()
statement_end = text.rindex(";", special.start(1) + net.start(), end)
wiring = "".join(f"\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, (x1, y1, x2, y2) in rectangles)

grounded = text[:statement_end].rstrip() + wiring + " ;" + text[statement_end + 1:fills.start()] + text[fills.end():]
with open(arguments.grounded_def, "w") as copy:
    copy.write(grounded)

layers = {}
for layer, corners in rectangles:
    layers[layer] = layers.get(layer, 0) + 1
print(f"fill_grounded: {len(rectangles)} fill rectangles to {arguments.net} in {arguments.grounded_def} ("
      + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + f"), {trimmed} trimmed by one unit")
