#!/usr/bin/env python3
"""Compare the structures of two GDS files cell by cell."""
import argparse
import sys

import klayout.db as db


class ReadError(Exception):
    pass


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f'{path}: {error}') from None
    return layout


def drawing(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = shapes
    return layers


def instances(layout, cell, rename):
    names = {other.cell_index(): rename(other.name) for other in layout.each_cell()}
    keys = []
    for inst in cell.each_inst():
        key = f'{names[inst.cell_index]} {inst.cplx_trans}'
        if inst.is_regular_array():
            key += f' array {inst.a} {inst.b} {inst.na} {inst.nb}'
        keys.append(key)
    return sorted(keys)


def difference(layout_a, cell_a, layout_b, cell_b, rename_a=lambda name: name):
    """Return None when both cells are drawn the same, else the first difference."""
    layers_a = drawing(layout_a, cell_a)
    layers_b = drawing(layout_b, cell_b)
    for key in sorted(set(layers_a) ^ set(layers_b)):
        return f'layer {key[0]}/{key[1]} drawn in one file only'

    for key in sorted(layers_a):
        shapes_a, shapes_b = layers_a[key], layers_b[key]
        if sorted(shape.to_s() for shape in shapes_a.each()) == sorted(shape.to_s() for shape in shapes_b.each()):
            continue

        # Written differently: the geometry and the labels decide.
        extra = db.Region(shapes_a) ^ db.Region(shapes_b)
        if not extra.is_empty():
            return f'layer {key[0]}/{key[1]}: geometry differs ({extra.count()} pieces, first {extra[0]})'
        texts_a = sorted(shape.to_s() for shape in shapes_a.each(db.Shapes.STexts))
        texts_b = sorted(shape.to_s() for shape in shapes_b.each(db.Shapes.STexts))
        if texts_a != texts_b:
            return f'layer {key[0]}/{key[1]}: labels differ'

    placed_a = instances(layout_a, cell_a, rename_a)
    placed_b = instances(layout_b, cell_b, lambda name: name)
    if placed_a != placed_b:
        first = next((a for a, b in zip(placed_a, placed_b) if a != b), None)
        return f'{len(placed_a)} against {len(placed_b)} instances, first difference at {first}'
    return None


def report(failures, passed):
    for failure in failures[:20]:
        print(f'FAIL {failure}')
    if len(failures) > 20:
        print(f'FAIL ... and {len(failures) - 20} more')
    if failures:
        return 1
    print(f'PASS {passed}')
    return 0


def merge(path_a, path_b):
    layout_a, layout_b = load(path_a), load(path_b)
    if layout_a.dbu != layout_b.dbu:
        return report([f'database units {layout_a.dbu} and {layout_b.dbu}'], '')
    names_a = {cell.name for cell in layout_a.each_cell()}
    names_b = {cell.name for cell in layout_b.each_cell()}
    common = sorted(names_a & names_b)
    failures = []
    for name in common:
        found = difference(layout_a, layout_a.cell(name), layout_b, layout_b.cell(name))
        if found:
            failures.append(f'{name}: two different structures of one name, {found}')
    print(f'{path_a}: {len(names_a)} structures, {path_b}: {len(names_b)}, {len(common)} names in both')
    return report(failures, f'{len(common)} structures named in both files are drawn the same in both')


def same(path_renamed, path_original, top, prefix):
    new, old = top
    renamed, original = load(path_renamed), load(path_original)
    failures = []
    if renamed.dbu != original.dbu:
        failures.append(f'database units {renamed.dbu} and {original.dbu}')
    tops_renamed = [cell.name for cell in renamed.top_cells()]
    tops_original = [cell.name for cell in original.top_cells()]
    if tops_renamed != [new] or tops_original != [old]:
        failures.append(f'top cells {tops_renamed} and {tops_original}, expected {new} and {old}')

    names_original = {cell.name for cell in original.each_cell()}

    # A structure that the original already names with the prefix (fill named
    # for the block) keeps its name in the rename.
    def rename(name):
        if name == new:
            return old
        if prefix and name.startswith(prefix) and name not in names_original:
            return name[len(prefix):]
        return name

    mapped = {}
    for cell in renamed.each_cell():
        if rename(cell.name) in mapped:
            failures.append(f'{cell.name} and {mapped[rename(cell.name)]} stand for one structure')
        mapped[rename(cell.name)] = cell.name
    for name in sorted(set(mapped) - names_original):
        failures.append(f'{mapped[name]}: not in {path_original}')
    for name in sorted(names_original - set(mapped)):
        failures.append(f'{name}: missing from {path_renamed}')

    for name in sorted(set(mapped) & names_original):
        found = difference(renamed, renamed.cell(mapped[name]), original, original.cell(name), rename)
        if found:
            failures.append(f'{mapped[name]}: differs from {name}, {found}')
    prefixed = sum(1 for name in mapped.values() if prefix and name.startswith(prefix))
    return report(failures, f'{path_renamed} equals {path_original} with the top cell {old} named {new} '
                            f'and {prefixed} structures prefixed {prefix}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mode', choices=['merge', 'same'],
                        help='merge: every structure named in both files is drawn the same in both; '
                             'same: the first file equals the second apart from the names that a rename gave it')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--top', help='NEW=OLD, the top cell names of the renamed and original file')
    parser.add_argument('--prefix', default='')
    args = parser.parse_args()
    try:
        if args.mode == 'merge':
            return merge(args.first, args.second)
        if not args.top or '=' not in args.top:
            parser.error('same needs --top NEW=OLD')
        return same(args.first, args.second, args.top.split('=', 1), args.prefix)
    except ReadError as error:
        print(f'FAIL cannot read: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
