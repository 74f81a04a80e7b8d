#!/usr/bin/env python3
"""Check that a filled GDS keeps its fill out of a band inside the DEF's die and off TopMetal2."""
import argparse
import re
import sys

import klayout.db as db

# The kit's fill purpose, on every layer that can carry fill
FILL_DATATYPE = 22
FILL_LAYERS = {
    'Activ': 1, 'GatPoly': 5, 'Metal1': 8, 'Metal2': 10, 'Metal3': 30, 'Metal4': 50, 'Metal5': 67,
    'TopMetal1': 126, 'TopMetal2': 134,
}
CHIP_LAYERS = ['TopMetal2']


class ReadError(Exception):
    pass


def die_area(path):
    """The DEF's DIEAREA as a list of points in microns, read from its header."""
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', line)
                if found:
                    units = int(found.group(1))
                if re.match(r'\s*(COMPONENTS|NETS|PINS)\s', line):
                    break
                if re.match(r'\s*DIEAREA\b', line):
                    points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                    if units is None or not line.rstrip().endswith(';') or len(points) < 2:
                        raise ReadError(f'{path}: unread DIEAREA line: {line.strip()}')
                    return [(int(x) / units, int(y) / units) for x, y in points]
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}') from None
    raise ReadError(f'{path}: no DIEAREA in the header')


def outline_region(points, dbu):
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return db.Region(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))


def distance_to_outline(box, die):
    """Smallest distance in database units from a box to the outline's edges."""
    return min(edge.distance_abs(corner) for edge in die.edges().each()
               for corner in (box.p1, box.p2, db.Point(box.left, box.top), db.Point(box.right, box.bottom)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds')
    parser.add_argument('def_file', help='DEF of the same layout, for its DIEAREA')
    parser.add_argument('--band', type=float, default=3.0, help='width of the band inside the outline, um')
    args = parser.parse_args()

    try:
        points = die_area(args.def_file)
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise ReadError(f'{args.gds}: {error}') from None
    except ReadError as error:
        print(f'FAIL cannot read: {error}')
        return 2

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f'FAIL {args.gds}: top cells {[cell.name for cell in tops]}, expected one')
        return 2
    top = tops[0]
    die = outline_region(points, layout.dbu)
    inside = die.sized(-round(args.band / layout.dbu))
    print(f'{args.gds}: top cell {top.name}, die {die.bbox().to_dtype(layout.dbu)} um, '
          f'band {args.band:.2f} um')

    # Fill drawn anywhere below the top cell counts, flattened through its structures
    failures = []
    total = 0
    holders = set()
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        fill = db.Region(top.begin_shapes_rec(index))
        if fill.is_empty():
            continue
        total += fill.count()
        holders.update(layout.cell(cell).name for cell in [top.cell_index(), *top.called_cells()]
                       if not layout.cell(cell).shapes(index).is_empty())
        print(f'{name} {number}/{FILL_DATATYPE}: {fill.count()} shapes, '
              f'{fill.area() * layout.dbu ** 2:.0f} um2')
        if name in CHIP_LAYERS:
            failures.append(f'{name}: {fill.count()} fill shapes on a layer that belongs to the chip')
            continue
        outside = fill.not_inside(inside)
        if not outside.is_empty():
            first = min(outside.each(), key=lambda polygon: distance_to_outline(polygon.bbox(), die))
            nearest = distance_to_outline(first.bbox(), die) * layout.dbu
            failures.append(f'{name}: {outside.count()} fill shapes within {args.band:.2f} um of the outline, '
                            f'first {first.bbox().to_dtype(layout.dbu)} at {nearest:.3f} um')

    if total == 0:
        failures.append(f'{args.gds}: no fill on datatype {FILL_DATATYPE} of any fill layer')
    else:
        print(f'fill structures: {" ".join(sorted(holders))}')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print(f'PASS {total} fill shapes, none within {args.band:.2f} um of the outline and none on '
          f'{" or ".join(CHIP_LAYERS)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
