#!/usr/bin/env python3
"""Check that the hand-off timing views of one revision each hold their own corner.

A timing view written with several corners loaded can carry the slow corner's
clock-to-output in the fast view, which hides hold misses at the chip's top
level. Each view is written in a session of its own; this check reads the three
views and fails unless:

- each view's nominal voltage and temperature are those of the corner that its
  file name gives (1p32V_m40C is 1.32 V at -40 C);
- the three views hold the same clock-to-output arcs (output pin, clock pin,
  rise and fall), and at least one;
- every arc's delay at the tables' first entry, and its largest entry, grows
  strictly from fast to typical to slow.

Usage: liberty_corners.py FAST.lib TYPICAL.lib SLOW.lib
Prints one line per view and one summary line; exit 1 on any failure, 2 on a
file that can't be read or parsed.
"""
import re
import sys

CORNER = re.compile(r'_(fast|typ|slow)_(\d+)p(\d+)V_(m?)(\d+)C\.lib$')


class ParseError(Exception):
    pass


def corner_of(path):
    m = CORNER.search(path)
    if not m:
        raise ParseError(f'{path}: no corner in the file name')
    kind, volt_int, volt_frac, minus, temp = m.groups()
    voltage = float(f'{volt_int}.{volt_frac}')
    temperature = -float(temp) if minus else float(temp)
    return kind, voltage, temperature


def header_value(text, key, path):
    m = re.search(rf'^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;', text, re.M)
    if not m:
        raise ParseError(f'{path}: no {key}')
    return float(m.group(1))


def table_values(block, table, path, where):
    m = re.search(rf'{table}\s*\([^)]*\)\s*\{{\s*values\s*\((.*?)\)\s*;', block, re.S)
    if not m:
        raise ParseError(f'{path}: {where}: no {table} table')
    numbers = []
    for row in re.findall(r'"([^"]*)"', m.group(1)):
        for item in row.split(','):
            try:
                numbers.append(float(item))
            except ValueError:
                raise ParseError(f'{path}: {where}: unread value {item!r}') from None
    if not numbers:
        raise ParseError(f'{path}: {where}: empty {table} table')
    return numbers[0], max(numbers)


def pin_blocks(text):
    """Yield (name, body) for every pin group, by brace matching."""
    for m in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        depth, i = 1, m.end()
        while depth and i < len(text):
            if text[i] == '{':
                depth += 1
            elif text[i] == '}':
                depth -= 1
            i += 1
        if depth:
            raise ParseError(f'pin {m.group(1)}: unbalanced braces')
        yield m.group(1), text[m.end():i - 1]


def timing_blocks(body):
    for m in re.finditer(r'\btiming\(\)\s*\{', body):
        depth, i = 1, m.end()
        while depth and i < len(body):
            if body[i] == '{':
                depth += 1
            elif body[i] == '}':
                depth -= 1
            i += 1
        yield body[m.end():i - 1]


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f'{path}: {error.strerror}') from None
    kind, voltage, temperature = corner_of(path)
    header = {
        'voltage': header_value(text, 'nom_voltage', path),
        'temperature': header_value(text, 'nom_temperature', path),
    }
    arcs = {}
    for pin, body in pin_blocks(text):
        if not re.search(r'direction\s*:\s*output\s*;', body):
            continue
        for timing in timing_blocks(body):
            if not re.search(r'timing_type\s*:\s*rising_edge\s*;', timing):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not related:
                raise ParseError(f'{path}: pin {pin}: clock arc without related_pin')
            for table in ('cell_rise', 'cell_fall'):
                key = (pin, related.group(1), table)
                first, largest = table_values(timing, table, path, f'pin {pin}')
                # A pin can carry an arc per condition: keep the worst of each.
                old = arcs.get(key)
                arcs[key] = (first, largest) if old is None else (max(old[0], first), max(old[1], largest))
    return kind, voltage, temperature, header, arcs


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-3])
        return 2
    views = []
    try:
        for path in argv[1:]:
            views.append((path,) + read_view(path))
    except ParseError as error:
        print(f'FAIL cannot read: {error}')
        return 2
    failures = []
    expected = ['fast', 'typ', 'slow']
    for (path, kind, voltage, temperature, header, arcs), want in zip(views, expected):
        if kind != want:
            failures.append(f'{path}: a {kind} view given where the {want} view belongs')
        if abs(header['voltage'] - voltage) > 1e-6 or abs(header['temperature'] - temperature) > 1e-6:
            failures.append(f"{path}: holds {header['voltage']} V at {header['temperature']} C, "
                            f'its name says {voltage} V at {temperature} C')
        worst = max((v[1] for v in arcs.values()), default=float('nan'))
        print(f'{path}: {len(arcs)} clock-to-output arcs, largest {worst:.4f} ns, '
              f"{header['voltage']} V, {header['temperature']} C")
    keys = [set(v[5]) for v in views]
    if not keys[0]:
        failures.append('no clock-to-output arc in the fast view')
    if keys[0] != keys[1] or keys[0] != keys[2]:
        failures.append('the views hold different clock-to-output arcs')
    misordered = []
    for key in sorted(keys[0] & keys[1] & keys[2]):
        fast, typ, slow = (v[5][key] for v in views)
        for index, name in ((0, 'first entry'), (1, 'largest entry')):
            if not fast[index] < typ[index] < slow[index]:
                misordered.append(f'{key[0]} from {key[1]} ({key[2]}, {name}): '
                                  f'fast {fast[index]} typ {typ[index]} slow {slow[index]}')
    if misordered:
        failures.append(f'{len(misordered)} arc delays not growing from fast to typical to slow, '
                        f'first: {misordered[0]}')
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        return 1
    print(f'PASS {len(keys[0])} clock-to-output arcs grow from fast to typical to slow; '
          'each view holds its own corner')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
