#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of the spare clusters and their reach
# ============================================================================
"""Draws the spare clusters of a DEF as a PNG.

Logic cells are grey, SRAMs dark blue, the keep-out magenta, each cluster a
red square and the edge of its reach (a diamond) orange. Cells beyond the
reach of every cluster are drawn yellow.
"""
import argparse

import numpy

from check_spares import read_def, read_lef, read_settings, SKIPPED, SPARE
from congestion_map import write_png

SCALE = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('png_file')
    parser.add_argument('--settings', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    reach = float(settings['spare_reach'][0])
    row_height = float(settings['row_height'][0])
    keepout = float(settings['keepout_size'][0])
    cells = read_lef(args.lef)
    rows, components, nets = read_def(args.def_file)
    die_x1 = max(row[2] for row in rows) + min(row[0] for row in rows)
    die_y1 = max(row[1] for row in rows) + row_height + min(row[1] for row in rows)
    width, height = int(die_x1 * SCALE) + 1, int(die_y1 * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, rgb):
        image[max(0, height - int(y1 * SCALE)):height - int(y0 * SCALE),
              max(0, int(x0 * SCALE)):int(x1 * SCALE) + 1] = rgb

    fill(die_x1 - keepout, 0.0, die_x1, keepout, (230, 0, 230))
    clusters = {}
    for name, (master, x, y, status) in components.items():
        if x is None or master not in cells:
            continue
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y, x + cells[master]['width']))
        elif cells[master].get('height'):
            fill(x, y, x + cells[master]['width'], y + cells[master]['height'], (40, 40, 140))
        elif not SKIPPED.match(master):
            fill(x, y, x + cells[master]['width'], y + row_height, (200, 200, 200))

    centres = []
    for spots in clusters.values():
        x0, x1 = min(s[0] for s in spots), max(s[2] for s in spots)
        y0, y1 = min(s[1] for s in spots), max(s[1] for s in spots) + row_height
        centres.append(((x0 + x1) / 2.0, (y0 + y1) / 2.0))

    for name, (master, x, y, status) in components.items():
        if x is None or master not in cells or SPARE.match(name) or SKIPPED.match(master) \
                or cells[master].get('height'):
            continue
        cx, cy = x + cells[master]['width'] / 2.0, y + row_height / 2.0
        if min(abs(cx - a) + abs(cy - b) for a, b in centres) > reach:
            fill(x, y, x + cells[master]['width'], y + row_height, (250, 210, 0))

    for cx, cy in centres:
        for step in range(int(2 * reach * SCALE) + 1):
            along = step / SCALE
            for dx, dy in ((along - reach, reach - abs(along - reach)),):
                for sy in (1, -1):
                    px, py = int((cx + dx) * SCALE), height - int((cy + sy * dy) * SCALE)
                    if 0 <= px < width and 0 <= py < height:
                        image[py, px] = (255, 150, 0)
        fill(cx - 1.5, cy - 1.5, cx + 1.5, cy + 1.5, (220, 0, 0))

    write_png(args.png_file, image)
    print('spare map: %d clusters in %s' % (len(centres), args.png_file))


if __name__ == '__main__':
    main()
