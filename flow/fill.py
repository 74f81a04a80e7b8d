# Fill stage: filler cells exchanged for decap cells, and Activ and metal fill
#
# usage: fill.py REVISION PREFILL.def PREFILL.gds NETS.txt SETTINGS.txt OUT_FOLDER
#
# Writes OUT_FOLDER/<stem>.def (the database with the exchanged cells and the
# metal fill in its FILLS section), OUT_FOLDER/<stem>_cells.def (the same
# without FILLS, for streaming), OUT_FOLDER/fill.gds (the fill structures
# alone) and OUT_FOLDER/fill.rpt.
import hashlib
import os
import re
import sys
import time

import klayout.db as db

revision, def_file, gds_file, nets_file, settings_file, out = sys.argv[1:7]
started = time.time()


def progress(what):
    print(f"{time.time() - started:6.0f} s  {what}", flush=True)

stem = os.path.splitext(os.path.basename(def_file))[0]
os.makedirs(out, exist_ok=True)

# Settings, one "name value" a line
settings = {}
for line in open(settings_file):
    line = line.split("#")[0].split()
    if line:
        settings[line[0]] = [float(word) if re.fullmatch(r"-?[0-9.]+", word) else word for word in line[1:]]


def setting(name):
    if name not in settings:
        sys.exit(f"{settings_file}: no setting {name}")
    value = settings[name]
    return value[0] if len(value) == 1 else value


# Layers: GDS number, DEF name, fill pattern (width, height, x pitch, y pitch)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
ACTIV, GATPOLY, FILL_PURPOSE = 1, 5, 22
# The kit's least space between two fill shapes; 0.42 um on the other layers
FILL_SPACE = {METALS["TopMetal1"]: 3.0}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("hcm")
if top is None:
    sys.exit(f"{gds_file} has no structure hcm")
dbu = layout.dbu
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
scale = 1.0 / (units * dbu)


def to_db(value):
    return int(round(float(value) * scale))


def um(value):
    return int(round(value / dbu))


def area(region):
    return region.area() * dbu * dbu


die_values = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
die = db.Box(*(to_db(value) for value in die_values))
die_region = db.Region(die)
band = setting("edge_band")
inside = db.Region(die.enlarged(-um(band), -um(band)))


def flat(number, purpose=0):
    return db.Region(top.begin_shapes_rec(layout.layer(number, purpose))).merged()


# Instances: filler cells by row, macros, every outline
fillers, outlines, macros = [], db.Region(), db.Region()
components = {}
for name, master, x, y, orient in re.findall(
        r"^    - (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+) ;", text, re.M):
    components[name] = (master, int(x), int(y), orient)
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_"):
        outlines.insert(instance.bbox())
    elif instance.cell.name.startswith("RM_IHPSG13_"):
        outlines.insert(instance.bbox())
        macros.insert(instance.bbox())
outlines.merge()
widths = {"sg13g2_fill_4": 1920, "sg13g2_fill_8": 3840}
row_height = 3780
for name, (master, x, y, orient) in components.items():
    if master in widths:
        fillers.append((y, x, x + widths[master], name, master))
fillers.sort()

# Nets that keep the wider clearance
kinds = {}
for line in open(nets_file):
    if line.startswith("#") or not line.strip():
        continue
    kind, net = line.split()
    kinds[net] = kind
if not any(kind == "clock" for kind in kinds.values()):
    sys.exit(f"{nets_file} names no clock net")

# Shapes of the listed nets from the DEF's routing, as boxes on each layer
lef_widths = {}
for lef in (os.environ["TECH_LEF"],):
    for name, width in re.findall(r"^LAYER (\S+)\n(?:(?!END).*\n)*?\s+WIDTH ([0-9.]+) ;", open(lef).read(), re.M):
        lef_widths[name] = float(width)
nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
listed = {kind: {layer: db.Region() for layer in ORDER} for kind in ("clock", "setup", "slew")}
for block in re.finditer(r"^    - (\S+)(.*?);$", nets_section, re.M | re.S):
    if block[1] not in kinds:
        continue
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+)(?: \d+)? (.*)", block[2]):
        if layer not in ORDER:
            continue
        shapes = listed[kinds[block[1]]][layer]
        half = um(lef_widths.get(layer, 0.2) / 2)
        points = []
        for x, y, via in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)|(\S+)", rest):
            if via and not via.startswith(("RECT", "MASK", "+")):
                break
            if x:
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else to_db(x), last[1] if y == "*" else to_db(y)))
        for start, end in zip(points, points[1:]):
            shapes.insert(db.Box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                        max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        if len(points) == 1:
            shapes.insert(db.Box(points[0][0] - um(0.25), points[0][1] - um(0.25), points[0][0] + um(0.25), points[0][1] + um(0.25)))
for kind in listed.values():
    for region in kind.values():
        region.merge()

# Signal pins of the block; the supply pins are the straps themselves
pins = {layer: db.Region(top.shapes(layout.layer(METALS[layer], 2))).merged() for layer in ORDER[:5]}
pins["TopMetal1"] = db.Region()

report = [f"# fill of {revision}: {def_file}", f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, edge band {band} um"]
die_area = area(die_region)


HALO = um(0.21)


def pattern(region, number, width, height, pitch_x, pitch_y, *phases):
    """Fill shapes on grids fixed to the die's corner, one grid a phase, each
    shape wholly inside region. A shape's footprint reaches half the fill
    spacing beyond it, so that shapes of two phases keep that spacing."""
    spacing = FILL_SPACE.get(number, 0.42)
    if pitch_x < width + spacing or pitch_y < height + spacing:
        sys.exit(f"{layer_names[number]}: a pattern of {width} x {height} um at {pitch_x} x {pitch_y} um "
                 f"leaves less than the kit's {spacing} um between fill shapes")
    unit = layout.create_cell(f"{revision}_fill_{layer_names[number]}_unit")
    unit.shapes(layout.layer(number, FILL_PURPOSE)).insert(db.Box(0, 0, um(width), um(height)))
    holder = layout.create_cell(f"{revision}_fill_{layer_names[number]}")
    footprint = db.Box(0, 0, um(width), um(height)).enlarged(HALO, HALO)
    offsets = list(zip(phases[0::2], phases[1::2])) or [(0.0, 0.0)]
    for offset_x, offset_y in offsets:
        left = db.Region()
        holder.fill_region(region, unit.cell_index(), footprint, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                           db.Point(die.left + um(offset_x), die.bottom + um(offset_y)), left, db.Vector(0, 0), None, db.Box())
        region = left
    boxes = []
    for instance in holder.each_inst():
        for place in instance.cell_inst.each_cplx_trans():
            boxes.append(db.Box(0, 0, um(width), um(height)).transformed(place))
    boxes.sort(key=lambda box: (box.bottom, box.left))
    pattern.left = region
    return holder, boxes


# The kit's least width of a metal fill shape on Metal1 to Metal5 and its
# greatest width
FILL_WIDTH, FILL_WIDEST = 1.0, 5.0
GRID = um(0.005)


def room_fill(left, number, pitch):
    """Fill of the room that a pattern leaves: left, the pattern's region
    less its shapes' footprints, drawn in at half the fill spacing, cut by
    slots of the fill spacing on a grid of the given pitch fixed to the die's
    corner, and opened by the least fill width. Each shape is checked for
    the kit's least fill width and spacing, its grid and its right angles,
    and a shape that breaks any is left out. Returns the holder and the
    shapes as rectangles."""
    spacing = FILL_SPACE.get(number, 0.42)
    if pitch - spacing > FILL_WIDEST or pitch - spacing < FILL_WIDTH:
        sys.exit(f"{layer_names[number]}: room fill on a pitch of {pitch} um leaves shapes outside the kit's "
                 f"{FILL_WIDTH} to {FILL_WIDEST} um of width")
    room = left.sized(-HALO)
    slots = db.Region()
    half = um(spacing / 2)
    x = die.left
    while x <= die.right:
        slots.insert(db.Box(x - half, die.bottom, x + half, die.top))
        x += um(pitch)
    y = die.bottom
    while y <= die.top:
        slots.insert(db.Box(die.left, y - half, die.right, y + half))
        y += um(pitch)
    shapes = (room - slots).sized(-um(FILL_WIDTH / 2)).sized(um(FILL_WIDTH / 2)).merged()
    faults = (shapes.width_check(um(FILL_WIDTH)).polygons(1) + shapes.space_check(um(spacing)).polygons(1)
              + shapes.grid_check(GRID, GRID).polygons(1) + shapes.non_rectilinear())
    kept = shapes.not_interacting(faults)
    holder = layout.create_cell(f"{revision}_fill_{layer_names[number]}_room")
    holder.shapes(layout.layer(number, FILL_PURPOSE)).insert(kept)
    boxes = []
    for polygon in kept.each():
        for piece in polygon.decompose_trapezoids():
            boxes.append(piece.bbox())
    boxes.sort(key=lambda box: (box.bottom, box.left))
    return holder, boxes, shapes.count() - kept.count()


def apart(region, distance):
    """Keep-out around region, less the footprint's margin."""
    return region.sized(um(distance) - HALO)


layer_names = {ACTIV: "Activ", **{number: name for name, number in METALS.items()}}
holders, fills = [], {}

# Activ: outside every cell outline, filler cells included, and away from the macros
activ = flat(ACTIV)
activ_room = inside.sized(HALO) - apart(outlines, setting("activ_cell_space"))
holder, boxes = pattern(activ_room, ACTIV, *setting("activ_pattern"))
holders.append(holder)
activ_fill = sum(box.area() for box in boxes) * dbu * dbu
progress("Activ fill")
report.append(f"Activ: drawn {area(activ):.0f} um2 ({100 * area(activ) / die_area:.2f}%), room outside the cells "
              f"{area(activ_room):.0f} um2, fill {activ_fill:.0f} um2 in {len(boxes)} shapes")

# Decap cells in place of filler cells whose neighbours in the row are filler
# cells too and which no routed Metal1 crosses, since a decap's Metal1 plates
# reach its edges. A cell is chosen by a hash of its place, so that a change
# elsewhere leaves the choice here as it is.
wiring = top.begin_shapes_rec(layout.layer(METALS["Metal1"], 0))
wiring.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("sg13g2_", "RM_IHPSG13_"))])
routed_metal1 = db.Region(wiring)
rails = db.Region()
for row_y in sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\S+) ", text, re.M)}):
    for edge in (row_y, row_y + row_height):
        rails.insert(db.Box(die.left, to_db(edge) - um(0.22), die.right, to_db(edge) + um(0.22)))
rails.merge()
routed_metal1 = (routed_metal1 - rails).merged()
share = setting("decap_share")
# Activ and Metal1 that an exchange adds, in um2, from the kit's cell layouts
decap_gain = {"sg13g2_fill_4": 3.54 - 2.49, "sg13g2_fill_8": 2 * 3.54 - 5.33}
decap_metal1 = {"sg13g2_fill_4": 4.28 - 1.69, "sg13g2_fill_8": 2 * 4.28 - 3.38}
exchanged, candidates = [], 0
for at, (y, left, right, name, master) in enumerate(fillers):
    before = fillers[at - 1] if at else None
    after = fillers[at + 1] if at + 1 < len(fillers) else None
    if not (before and before[0] == y and before[2] == left and after and after[0] == y and after[1] == right):
        continue
    box = db.Box(to_db(left), to_db(y), to_db(right), to_db(y + row_height))
    if not routed_metal1.interacting(db.Region(box.enlarged(um(0.3), 0))).is_empty():
        continue
    candidates += 1
    digest = int(hashlib.md5(f"{left} {y}".encode()).hexdigest()[:8], 16) / 0xFFFFFFFF
    if digest < share:
        exchanged.append(name)
decap_area = sum(decap_gain[components[name][0]] for name in exchanged)
report.append(f"decap cells: {candidates} filler cells could take them, {len(exchanged)} exchanged "
              f"(share {share}), Activ +{decap_area:.0f} um2")
activ_total = area(activ) + activ_fill + decap_area
report.append(f"Activ: {100 * activ_total / die_area:.2f}% with fill and decap cells")

# Decap Metal1 plates cover their whole cell
decap_boxes = db.Region()
for name in exchanged:
    master, x, y, orient = components[name]
    decap_boxes.insert(db.Box(to_db(x), to_db(y), to_db(x + widths[master]), to_db(y + row_height)))

# Metal fill
for layer in ORDER:
    number = METALS[layer]
    drawn = flat(number) + flat(number, 2)
    if layer == "Metal1":
        # A decap cell's Metal1 plates cover it whole.
        keep = apart(rails, setting("rail_space")) + apart(((drawn + decap_boxes) - rails).merged(), setting("space_Metal1"))
    else:
        keep = apart(drawn, setting(f"space_{layer}"))
    if layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        keep += apart(macros, setting("macro_space"))
    at = ORDER.index(layer)
    for other in ORDER[max(at - 1, 0):at + 2]:
        keep += apart(pins[other], setting("pin_space"))
        if other == layer:
            keep += apart(listed["clock"][other], setting(f"clock_{layer}")) + apart(listed["setup"][other], setting("setup_space"))
        else:
            keep += apart(listed["setup"][other], setting("setup_footprint"))
    for other in ORDER:
        keep += apart(listed["slew"][other], setting("slew_footprint"))
    room = inside.sized(HALO) - keep
    # A layer whose pattern is "none" takes the room fill alone
    if setting(f"pattern_{layer}") == "none":
        if f"room_fill_{layer}" not in settings:
            sys.exit(f"{settings_file}: {layer} has neither a pattern nor a room fill")
        fills[layer], added, pattern.left = [], 0.0, room
    else:
        holder, boxes = pattern(room, number, *setting(f"pattern_{layer}"))
        holders.append(holder)
        fills[layer] = boxes
        added = sum(box.area() for box in boxes) * dbu * dbu
        progress(f"{layer} fill")
    if f"room_fill_{layer}" in settings:
        holder, boxes, left_out = room_fill(pattern.left, number, setting(f"room_fill_{layer}"))
        holders.append(holder)
        fills[layer] = fills[layer] + boxes
        room_added = sum(box.area() for box in boxes) * dbu * dbu
        added += room_added
        progress(f"{layer} room fill")
        report.append(f"{layer}: room fill {room_added:.0f} um2 in {len(boxes)} rectangles, "
                      f"{left_out} shapes left out by the width, spacing, grid and angle checks")
    if layer == "Metal1":
        drawn_area = area(drawn) + sum(decap_metal1[components[name][0]] for name in exchanged)
    else:
        drawn_area = area(drawn)
    report.append(f"{layer}: drawn {drawn_area:.0f} um2 ({100 * drawn_area / die_area:.2f}%), fill {added:.0f} um2 "
                  f"in {len(fills[layer])} shapes, {100 * (drawn_area + added) / die_area:.2f}% with fill")

# Fill structures, each instanced once by the top structure when merged
fill_layout = db.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell("hcm")
for holder in holders:
    copy = fill_layout.create_cell(holder.name)
    copy.copy_tree(holder)
    fill_top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
fill_layout.write(os.path.join(out, "fill.gds"), options)

# Database: exchanged cells, and the metal fill as FILLS
replaced = set(exchanged)


def exchange(match):
    name, master, x, y, orient = match.groups()
    if name not in replaced:
        return match[0]
    count = widths[master] // 1920
    return "".join(f"    - {name}_decap{index} sg13g2_decap_4 + SOURCE DIST + PLACED ( {int(x) + 1920 * index} {y} ) {orient} ;\n"
                   for index in range(count))


cells = re.sub(r"^    - (\S+) (sg13g2_fill_[48]) \+ SOURCE DIST \+ PLACED \( (\S+) (\S+) \) (\S+) ;\n", exchange, text, flags=re.M)
added_cells = sum(widths[components[name][0]] // 1920 - 1 for name in exchanged)
count = int(re.search(r"^COMPONENTS (\d+) ;", cells, re.M)[1])
cells = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + added_cells} ;", cells, count=1, flags=re.M)
open(os.path.join(out, f"{stem}_cells.def"), "w").write(cells)
lines = [f"    - LAYER {layer} RECT ( {round(box.left / scale)} {round(box.bottom / scale)} ) ( {round(box.right / scale)} {round(box.top / scale)} ) ;\n"
         for layer in ORDER for box in fills[layer]]
filled = cells.replace("\nEND DESIGN", f"\nFILLS {len(lines)} ;\n{''.join(lines)}END FILLS\n\nEND DESIGN", 1)
open(os.path.join(out, f"{stem}.def"), "w").write(filled)
report.append(f"database: {len(exchanged)} filler cells exchanged for {len(exchanged) + added_cells} decap cells, "
              f"{len(lines)} metal fill shapes")
open(os.path.join(out, "fill.rpt"), "w").write("\n".join(report) + "\n")
print("\n".join(report))
