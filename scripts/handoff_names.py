#!/usr/bin/env python3
"""Check that every hand-off view names the block BLOCK and none names it OLD."""
import argparse
import os
import re
import sys


class ReadError(Exception):
    pass


def read_text(path, limit=None):
    try:
        with open(path) as handle:
            return handle.read() if limit is None else handle.read(limit)
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}') from None


def gds_names(path):
    import klayout.db as db

    if not os.path.isfile(path):
        raise ReadError(f'{path}: no such file')
    layout = db.Layout()
    layout.read(path)
    names = {cell.name for cell in layout.each_cell()}
    tops = [cell.name for cell in layout.top_cells()]
    return {'top cell': tops}, names


def lef_names(path):
    text = read_text(path)
    macros = re.findall(r'^\s*MACRO\s+(\S+)\s*$', text, re.M)
    foreign = re.findall(r'^\s*FOREIGN\s+([^\s;]+)', text, re.M)
    return {'MACRO': macros, 'FOREIGN': foreign}, set(macros) | set(foreign)


def liberty_names(path):
    text = read_text(path)
    libraries = re.findall(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return {'cell': cells}, set(cells), libraries


def verilog_names(path):
    text = read_text(path)
    modules = re.findall(r'^\s*module\s+([^\s(;#]+)', text, re.M)
    tops = [name for name in modules
            if not re.search(rf'^\s*{re.escape(name)}\s+(#|\S+\s*\()', text, re.M)]
    return {'top module': tops}, set(modules)


def spef_names(path):
    designs = re.findall(r'^\*DESIGN\s+"([^"]*)"', read_text(path, 4096), re.M)
    return {'*DESIGN': designs}, set(designs)


def sdc_names(path):
    designs = re.findall(r'^\s*current_design\s+(\S+)\s*$', read_text(path), re.M)
    return {'current_design': designs}, set(designs)


READERS = {'.gds': gds_names, '.lef': lef_names, '.lib': liberty_names, '.v': verilog_names,
           '.spef': spef_names, '.sdc': sdc_names}


def check_view(path, block, old):
    reader = READERS.get(os.path.splitext(path)[1])
    if reader is None:
        raise ReadError(f'{path}: not a hand-off view')
    result = reader(path)
    given, names = result[0], result[1]
    problems = []
    for what, values in given.items():
        if values != [block]:
            problems.append(f'{what} {" ".join(values) or "missing"}')
    if old in names:
        problems.insert(0, f'names the block {old}')
    if len(result) > 2:
        corner = re.search(r'(fast|typ|slow)_\d+p\d+V_m?\d+C\.lib$', path)
        expected = f'{block}_{corner.group(0)[:-4]}' if corner else f'{block}_CORNER'
        if result[2] != [expected]:
            problems.append(f'library {" ".join(result[2]) or "missing"}, expected {expected}')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('block')
    parser.add_argument('old')
    parser.add_argument('views', nargs='+')
    args = parser.parse_args()
    failed = 0
    for path in args.views:
        try:
            problems = check_view(path, args.block, args.old)
        except ReadError as error:
            print(f'FAIL cannot read: {error}')
            return 2
        if problems:
            failed += 1
            print(f'FAIL {path}: {", ".join(problems)}')
        else:
            print(f'{path}: names {args.block}')
    if failed:
        print(f'FAIL {failed} of {len(args.views)} views do not name the block {args.block} alone')
        return 1
    print(f'PASS {len(args.views)} views name the block {args.block}, none {args.old}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
