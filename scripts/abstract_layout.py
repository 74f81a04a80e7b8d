#!/usr/bin/env python3
"""Check a block's LEF abstract against its routed DEF: outline, pins, layers, rectangles, directions."""
import argparse
import re
import sys


class ReadError(Exception):
    pass


# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENT = {
    'N': lambda x, y: (x, y), 'W': lambda x, y: (-y, x), 'S': lambda x, y: (-x, -y), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FW': lambda x, y: (y, x), 'FS': lambda x, y: (x, -y), 'FE': lambda x, y: (-y, -x),
}


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}') from None
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);', text, re.M)
    section = re.search(r'^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS', text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f'{path}: no UNITS, DIEAREA or PINS section')
    corners = [tuple(map(int, point)) for point in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', die.group(1))]
    if len(corners) != 2:
        raise ReadError(f'{path}: DIEAREA is not a rectangle')

    pins = {}
    for statement in section.group(2).split(';'):
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        if tokens[0] != '-':
            raise ReadError(f'{path}: unread pin statement {" ".join(tokens[:6])}')
        name = tokens[1]
        pin = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
        ports = []
        port = None
        i = 2
        while i < len(tokens):
            keyword = tokens[i + 1] if tokens[i] == '+' and i + 1 < len(tokens) else None
            if keyword is None:
                i += 1
            elif keyword == 'DIRECTION':
                pin['direction'] = tokens[i + 2]
                i += 3
            elif keyword == 'USE':
                pin['use'] = tokens[i + 2]
                i += 3
            elif keyword == 'PORT':
                port = {'shapes': [], 'place': None}
                ports.append(port)
                i += 2
            elif keyword == 'LAYER':
                if port is None:
                    port = {'shapes': [], 'place': None}
                    ports.append(port)
                layer = tokens[i + 2]
                numbers = []
                i += 3
                while tokens[i] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    i += 2
                while len(numbers) < 4:
                    if tokens[i] not in ('(', ')'):
                        numbers.append(int(tokens[i]))
                    i += 1
                port['shapes'].append((layer, numbers))
            elif keyword in ('PLACED', 'FIXED', 'COVER'):
                if port is None:
                    port = {'shapes': [], 'place': None}
                    ports.append(port)
                port['place'] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
                i += 7
            elif keyword in ('POLYGON', 'VIA'):
                raise ReadError(f'{path}: pin {name}: {keyword} shapes are not compared')
            else:
                i += 2
        for port in ports:
            if port['shapes'] and port['place'] is None:
                raise ReadError(f'{path}: pin {name}: a port with shapes but no placement')
            for layer, (x1, y1, x2, y2) in port['shapes']:
                x, y, orient = port['place']
                turn = ORIENT[orient]
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin['shapes'].add((layer, rectangle(ax + x, ay + y, bx + x, by + y)))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise ReadError(f'{path}: PINS {section.group(1)} but {len(pins)} pins read')
    return int(units.group(1)), rectangle(*corners[0], *corners[1]), pins


def read_lef(path, units):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}') from None
    text = re.sub(r'#.*', '', text).replace(';', ' ; ')
    tokens = text.split()
    dbu = lambda value: round(float(value) * units)

    def statement(i):
        end = tokens.index(';', i)
        return tokens[i:end], end + 1

    macros = []
    i = 0
    while i < len(tokens):
        if tokens[i] != 'MACRO':
            i += 1
            continue
        macro = {'name': tokens[i + 1], 'origin': (0, 0), 'size': None, 'pins': {}}
        macros.append(macro)
        i += 2
        while tokens[i] != 'END':
            if tokens[i] == 'ORIGIN':
                words, i = statement(i)
                macro['origin'] = (dbu(words[1]), dbu(words[2]))
            elif tokens[i] == 'SIZE':
                words, i = statement(i)
                macro['size'] = (dbu(words[1]), dbu(words[3]))
            elif tokens[i] == 'PIN':
                name = tokens[i + 1]
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
                macro['pins'][name] = pin
                i += 2
                while not (tokens[i] == 'END' and tokens[i + 1] == name):
                    if tokens[i] == 'PORT':
                        i += 1
                        layer = None
                        while tokens[i] != 'END':
                            words, i = statement(i)
                            if words[0] == 'LAYER':
                                layer = words[1]
                            elif words[0] == 'RECT':
                                numbers = [dbu(word) for word in words[1:] if word != 'MASK'][-4:]
                                pin['shapes'].add((layer, rectangle(*numbers)))
                            elif words[0] in ('POLYGON', 'VIA'):
                                raise ReadError(f'{path}: pin {name}: {words[0]} shapes are not compared')
                        i += 1
                    else:
                        words, i = statement(i)
                        if words[0] in ('DIRECTION', 'USE'):
                            pin[words[0].lower()] = words[1]
                i += 2
            elif tokens[i] == 'OBS':
                i = tokens.index('END', i) + 1
            else:
                words, i = statement(i)
        i += 2
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('def_file', metavar='def')
    args = parser.parse_args()
    try:
        units, die, def_pins = read_def(args.def_file)
        macros = read_lef(args.lef, units)
    except (ReadError, ValueError, IndexError) as error:
        print(f'FAIL cannot read: {error or "truncated file"}')
        return 2
    if len(macros) != 1:
        print(f'FAIL {args.lef}: {len(macros)} macros, expected one')
        return 1
    macro = macros[0]
    micron = lambda value: f'{value / units:g}'
    failures = []

    # Outline: the abstract's origin puts the die's lower left corner on the placement point
    width, height = die[2] - die[0], die[3] - die[1]
    if macro['size'] != (width, height):
        size = 'none' if macro['size'] is None else ' BY '.join(map(micron, macro['size']))
        failures.append(f'outline: SIZE {size}, the DEF die is {micron(width)} BY {micron(height)}')
    if macro['origin'] != (-die[0], -die[1]):
        failures.append(f'outline: ORIGIN {" ".join(map(micron, macro["origin"]))}, the DEF die starts at '
                        f'{micron(die[0])} {micron(die[1])}')

    lef_pins = macro['pins']
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f'pin {name}: missing from the LEF')
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f'pin {name}: in the LEF only')
    rectangles = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        placed, abstract = def_pins[name], lef_pins[name]
        for field in ('direction', 'use'):
            if placed[field] != abstract[field]:
                failures.append(f'pin {name}: {field} {placed[field]} in the DEF, {abstract[field]} in the LEF')
        shifted = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                   for layer, (x1, y1, x2, y2) in placed['shapes']}
        moved = {(layer, (x1 + macro['origin'][0], y1 + macro['origin'][1], x2 + macro['origin'][0],
                          y2 + macro['origin'][1])) for layer, (x1, y1, x2, y2) in abstract['shapes']}
        for layer, box in sorted(shifted - moved):
            failures.append(f'pin {name}: {layer} ({" ".join(map(micron, box))}) of the DEF not in the LEF')
        for layer, box in sorted(moved - shifted):
            failures.append(f'pin {name}: {layer} ({" ".join(map(micron, box))}) of the LEF not in the DEF')
        rectangles += len(shifted)

    for failure in failures[:30]:
        print(f'FAIL {failure}')
    if len(failures) > 30:
        print(f'FAIL ... and {len(failures) - 30} more')
    if failures:
        return 1
    print(f'PASS {macro["name"]}: outline {micron(width)} by {micron(height)} um as the DEF die, '
          f'{len(def_pins)} pins with {rectangles} rectangles, their layers and directions as in the DEF')
    return 0


if __name__ == '__main__':
    sys.exit(main())
