# Density of each owned layer over the die and in every 800 um window
#
# usage: density_windows.py LAYOUT.gds DEF [REPORT]
#
# The windows step by 400 um from the lower left corner, and a last row and
# column end on the top and right edges, as the kit's density deck places
# them. Drawn and fill shapes count, slits do not. The deck judges density;
# these figures give the margins that it does not print.
import re
import sys

import klayout.db as db

gds_file, def_file = sys.argv[1:3]
report = open(sys.argv[3], "w") if len(sys.argv) > 3 else sys.stdout

# Layer: (GDS number, extra drawn datatypes, global bounds, window bounds)
LAYERS = {
    "Activ": (1, [20], (35, 55), (25, 65)),
    "GatPoly": (5, [], (15, None), None),
    "Metal1": (8, [], (35, 60), (25, 75)),
    "Metal2": (10, [], (35, 60), (25, 75)),
    "Metal3": (30, [], (35, 60), (25, 75)),
    "Metal4": (50, [], (35, 60), (25, 75)),
    "Metal5": (67, [], (35, 60), (25, 75)),
    "TopMetal1": (126, [], (25, 70), None),
}
WINDOW, STEP = 800.0, 400.0
# Strips along the edges, for the chip's windows that straddle them
EDGE = 100.0

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("hcm")
if top is None:
    sys.exit(f"{gds_file} has no structure hcm")
dbu = layout.dbu
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
left, bottom, right, upper = (int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
width, height = right - left, upper - bottom


def starts(origin, size):
    found = [origin + STEP * index for index in range(int((size - WINDOW) // STEP) + 1)] if size >= WINDOW else [origin]
    if size > WINDOW and found[-1] + WINDOW < origin + size:
        found.append(origin + size - WINDOW)
    return found


windows = [db.DBox(x, y, x + min(WINDOW, width), y + min(WINDOW, height))
           for x in starts(left, width) for y in starts(bottom, height)]
die = db.DBox(left, bottom, right, upper)
edges = {"west": db.DBox(left, bottom, left + EDGE, upper), "east": db.DBox(right - EDGE, bottom, right, upper),
         "south": db.DBox(left, bottom, right, bottom + EDGE), "north": db.DBox(left, upper - EDGE, right, upper)}
lines = [f"# {gds_file}: die {width:.2f} x {height:.2f} um, {len(windows)} windows of {WINDOW:.0f} um, edge strips of {EDGE:.0f} um",
         "# layer\tglobal %\tbounds\twindow min %\twindow max %\twindow bounds\tmargin global\tmargin windows\t"
         + "\t".join(f"{edge} %" for edge in edges)]
margins = []
for name, (number, extra, bounds, window_bounds) in LAYERS.items():
    shapes = db.Region()
    for purpose in [0, 22, *extra]:
        shapes.insert(top.begin_shapes_rec(layout.layer(number, purpose)))
    slits = db.Region(top.begin_shapes_rec(layout.layer(number, 24)))
    shapes = (shapes - slits).merged()
    if shapes.is_empty():
        sys.exit(f"{gds_file}: nothing drawn on {name}")
    density = 100 * shapes.area(die.to_itype(dbu)) * dbu * dbu / (width * height)
    ratios = [100 * shapes.area(window.to_itype(dbu)) * dbu * dbu / (window.width() * window.height()) for window in windows]
    low, high = bounds
    margin = min(density - low, high - density if high else 100)
    if window_bounds:
        window_margin = min(min(ratios) - window_bounds[0], window_bounds[1] - max(ratios))
        shown = f"{window_bounds[0]}-{window_bounds[1]}"
    else:
        window_margin, shown = None, "none"
    margins.append((margin, window_margin, name))
    strips = [100 * shapes.area(box.to_itype(dbu)) * dbu * dbu / (box.width() * box.height()) for box in edges.values()]
    lines.append(f"{name}\t{density:.2f}\t{low}-{high or ''}\t{min(ratios):.2f}\t{max(ratios):.2f}\t{shown}\t{margin:+.2f}"
                 f"\t{'' if window_margin is None else f'{window_margin:+.2f}'}\t" + "\t".join(f"{strip:.2f}" for strip in strips))
worst = min(margins)
worst_window = min((window, name) for _, window, name in margins if window is not None)
lines.append(f"lowest margin to a bound: {worst[0]:+.2f} points globally ({worst[2]}), "
             f"{worst_window[0]:+.2f} points in the windows ({worst_window[1]})")
report.write("\n".join(lines) + "\n")
