#!/usr/bin/env python3
"""Copy a filled GDS file with the first shape or placed fill cell of one fill structure moved east by one 5 nm grid step."""
import struct
import sys

import klayout.db as db

GRID_UM = 0.005
BGNSTR, STRNAME, BOUNDARY, SREF, BOX, XY, ENDEL = 0x05, 0x06, 0x08, 0x0A, 0x2D, 0x10, 0x11

source, target, name = sys.argv[1:4]
original = db.Layout()
original.read(source)
if original.cell(name) is None:
    sys.exit(f'{source}: no structure {name}')
step = round(GRID_UM / original.dbu)

# The stream is patched in place rather than written again, so that the
# moved shape is the only difference from the source, byte for byte.
with open(source, 'rb') as handle:
    stream = bytearray(handle.read())
position = 0
structure = None
element = None
while position < len(stream):
    length, record = struct.unpack('>HB', stream[position:position + 3])
    if length < 4:
        sys.exit(f'{source}: unread record at byte {position}')
    body = position + 4
    if record == BGNSTR:
        structure = None
    elif record == STRNAME:
        structure = stream[body:position + length].rstrip(b'\0').decode()
    elif record in (BOUNDARY, BOX, SREF):
        element = record
    elif record == ENDEL:
        element = None
    elif record == XY and element and structure == name:
        for offset in range(body, position + length, 8):
            x, = struct.unpack('>i', stream[offset:offset + 4])
            stream[offset:offset + 4] = struct.pack('>i', x + step)
        break
    position += length
else:
    sys.exit(f'{source}: {name} holds no shape')
with open(target, 'wb') as handle:
    handle.write(stream)

# The copy must read, and differ from the source in that one shape
moved = db.Layout()
moved.read(target)
changed = 0
for index in original.layer_indexes():
    before = {box.to_s() for box in db.Region(original.cell(name).begin_shapes_rec(index)).each()}
    after = {box.to_s() for box in db.Region(moved.cell(name).begin_shapes_rec(moved.layer(original.get_info(index)))).each()}
    if before != after:
        if len(before - after) != 1 or len(after - before) != 1:
            sys.exit(f'{target}: {name} differs from {source} in more than one shape')
        print(f'{name}: {(before - after).pop()} on {original.get_info(index)} moved by {step} to {(after - before).pop()}')
        changed += 1
if changed != 1:
    sys.exit(f'{target}: {changed} layers of {name} changed, not one')
