#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global routing demand and overflow
# ============================================================================
"""Draws the east-west route demand of a global route as a PNG.

Each gcell is coloured by the number of nets whose route guides cross it on
the horizontal layers (M2, M4, M6), from dark blue (none) through green and
yellow to red (the highest count over the die). Gcells of the congestion
report are white, macros are outlined in grey and the keep-out in magenta.
"""
import argparse
import re
import struct
import zlib

import numpy

HORIZONTAL = {'M2', 'M4', 'M6'}
GCELL_UM = 0.57
SCALE = 2


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / dbu for value in
           re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    macros = []
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for found in re.finditer(r'- \S+ (fakeram\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)',
                             components):
        macros.append((found.group(1), int(found.group(2)) / dbu, int(found.group(3)) / dbu, found.group(4)))
    blockages = [[int(value) / dbu for value in found.groups()] for found in
                 re.finditer(r'- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)]
    return dbu, die, macros, blockages


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for found in re.finditer(r'^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.S | re.M):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def demand_map(guide_path, dbu, columns, rows):
    demand = numpy.zeros((rows, columns), dtype=numpy.int32)
    net_cells = numpy.zeros((rows, columns), dtype=bool)
    inside = False
    with open(guide_path) as guides:
        for line in guides:
            fields = line.split()
            if fields == ['(']:
                inside = True
                net_cells[:] = False
            elif fields == [')']:
                inside = False
                demand += net_cells
            elif inside and len(fields) == 5 and fields[4] in HORIZONTAL:
                x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
                c0, c1 = int(x0 / GCELL_UM + 1e-6), int(x1 / GCELL_UM - 1e-6)
                r0, r1 = int(y0 / GCELL_UM + 1e-6), int(y1 / GCELL_UM - 1e-6)
                net_cells[r0:r1 + 1, c0:c1 + 1] = True
    return demand


def overflow_cells(path):
    cells = []
    try:
        text = open(path).read()
    except OSError:
        return cells
    for found in re.finditer(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text):
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        cells.append((int((x0 + x1) / 2 / GCELL_UM), int((y0 + y1) / 2 / GCELL_UM)))
    return cells


def colour(value):
    stops = [(0.0, (10, 10, 60)), (0.35, (20, 90, 200)), (0.6, (40, 180, 80)),
             (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--guide', required=True)
    parser.add_argument('--congestion', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--scale-max', type=int, default=0)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    dbu, die, macros, blockages = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    columns = int(die[2] / GCELL_UM) + 1
    rows = int(die[3] / GCELL_UM) + 1
    demand = demand_map(args.guide, dbu, columns, rows)
    top = args.scale_max or int(demand.max()) or 1

    palette = numpy.array([colour(level / top) for level in range(top + 1)], dtype=numpy.uint8)
    image = palette[numpy.minimum(demand, top)]

    def outline(x0, y0, x1, y1, rgb):
        c0, c1 = int(x0 / GCELL_UM), min(int(x1 / GCELL_UM), columns - 1)
        r0, r1 = int(y0 / GCELL_UM), min(int(y1 / GCELL_UM), rows - 1)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = rgb
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = rgb

    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        outline(x, y, x + width, y + height, (170, 170, 170))
    for box in blockages:
        outline(*box, (220, 0, 220))
    for column, row in overflow_cells(args.congestion):
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)

    image = numpy.repeat(numpy.repeat(image[::-1], SCALE, axis=0), SCALE, axis=1)
    write_png(args.out, numpy.ascontiguousarray(image))
    print(f'{args.out}: {columns} x {rows} gcells, colour scale 0 to {top} nets, '
          f'{len(overflow_cells(args.congestion))} overflowing gcell edges marked')


if __name__ == '__main__':
    main()
