#!/usr/bin/env python3
"""Rename the block in one hand-off view (GDS, LEF, Liberty, Verilog, SPEF or SDC)."""
import argparse
import os
import re
import sys


class RenameError(Exception):
    pass


def rename_lef(lines, old, new):
    counts = {'MACRO': 0, 'FOREIGN': 0, 'END': 0}
    in_macro = False
    open_pin = None
    for line in lines:
        macro = re.match(r'(\s*MACRO\s+)(\S+)(\s*)$', line)
        if macro:
            in_macro = macro.group(2) == old
            if in_macro:
                line = macro.group(1) + new + macro.group(3)
                counts['MACRO'] += 1
        elif in_macro:
            pin = re.match(r'\s*PIN\s+(\S+)', line)
            end = re.match(r'(\s*END\s+)(\S+)(\s*)$', line)
            foreign = re.match(r'(\s*FOREIGN\s+)([^\s;]+)(.*)$', line, re.S)
            if pin:
                open_pin = pin.group(1)
            elif end and end.group(2) == open_pin:
                open_pin = None
            elif end and end.group(2) == old:
                line = end.group(1) + new + end.group(3)
                counts['END'] += 1
                in_macro = False
            elif foreign and foreign.group(2) == old and open_pin is None:
                line = foreign.group(1) + new + foreign.group(3)
                counts['FOREIGN'] += 1
        yield line
    if counts['MACRO'] != 1 or counts['END'] != 1 or counts['FOREIGN'] > 1:
        raise RenameError(f'expected one MACRO {old} with its END, found {counts}')


def rename_liberty(lines, old, new):
    counts = {'library': 0, 'cell': 0}
    library = re.compile(r'(\s*library\s*\(\s*"?)' + re.escape(old) + r'((?:_[^")\s]+)?"?\s*\))')
    cell = re.compile(r'(\s*cell\s*\(\s*"?)' + re.escape(old) + r'("?\s*\))')
    for line in lines:
        for kind, pattern in (('library', library), ('cell', cell)):
            match = pattern.match(line)
            if match:
                line = match.group(1) + new + line[match.end(1) + len(old):]
                counts[kind] += 1
        yield line
    if counts != {'library': 1, 'cell': 1}:
        raise RenameError(f'expected one library and one cell named {old}, found {counts}')


def rename_single(lines, pattern, old, new, what, at_least=1, at_most=1):
    count = 0
    for line in lines:
        match = pattern.match(line)
        if match:
            line = match.group(1) + new + line[match.end(1) + len(old):]
            count += 1
        yield line
    if not at_least <= count <= at_most:
        raise RenameError(f'expected {what} naming {old}, found {count}')


def rename_text(kind, source, target, old, new):
    name = re.escape(old)
    if kind == 'lef':
        renamer = lambda lines: rename_lef(lines, old, new)
    elif kind == 'lib':
        renamer = lambda lines: rename_liberty(lines, old, new)
    elif kind == 'v':
        pattern = re.compile(r'(\s*module\s+)' + name + r'(?=[\s(;#]|$)')
        renamer = lambda lines: rename_single(lines, pattern, old, new, 'one module')
    elif kind == 'spef':
        pattern = re.compile(r'(\*DESIGN\s+")' + name + r'"')
        renamer = lambda lines: rename_single(lines, pattern, old, new, 'one *DESIGN')
    elif kind == 'sdc':
        pattern = re.compile(r'(\s*current_design\s+)' + name + r'\s*$')
        renamer = lambda lines: rename_single(lines, pattern, old, new, 'current_design', 1, 10**6)
    else:
        raise RenameError(f'{target}: no rename for .{kind} files')
    with open(source) as reader, open(target, 'w') as writer:
        writer.writelines(renamer(reader))


def rename_gds(source, target, old, new, kit_layouts):
    import klayout.db as db

    kit = set()
    for path in kit_layouts:
        layout = db.Layout()
        layout.read(path)
        kit.update(cell.name for cell in layout.each_cell())

    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != old:
        raise RenameError(f'{source}: top cells {[cell.name for cell in tops]}, expected {old} alone')

    # Structures that the DEF import made (vias) are named by their drawing
    # only loosely, so another block's GDS can hold the same name drawn
    # otherwise. They take the block's name as a prefix. The kit's cells keep
    # their names, and so do structures already named for the block (its fill).
    prefixed = 0
    named = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == tops[0].cell_index() or cell.name in kit:
            continue
        if cell.name.startswith(f'{new}_'):
            named += 1
            continue
        cell.name = f'{new}_{cell.name}'
        prefixed += 1
    tops[0].name = new

    names = [cell.name for cell in layout.each_cell()]
    if len(set(names)) != len(names) or old in names:
        raise RenameError(f'{target}: cell names not unique after the rename')
    layout.write(target)
    print(f'{target}: top cell {new}, {prefixed} structures of the layout prefixed {new}_, '
          f'{named} already named so, {len(names) - prefixed - named - 1} kit cells kept')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('kit_layouts', nargs='*', help='GDS files of the kit, whose cells keep their names')
    args = parser.parse_args()
    kind = os.path.splitext(args.target)[1].lstrip('.')
    try:
        if kind == 'gds':
            rename_gds(args.source, args.target, args.old, args.new, args.kit_layouts)
        else:
            rename_text(kind, args.source, args.target, args.old, args.new)
            print(f'{args.target}: block {args.old} renamed {args.new}')
    except (RenameError, OSError) as error:
        if os.path.exists(args.target):
            os.remove(args.target)
        sys.exit(f'handoff_rename: {error}')


if __name__ == '__main__':
    main()
