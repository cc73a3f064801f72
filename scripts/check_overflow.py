#!/usr/bin/env python3
# ============================================================================
# check_overflow.py : global routing overflow of the final route
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 2:
        print('usage: check_overflow.py OVERFLOW_SUMMARY')
        return 1
    path = sys.argv[1]
    try:
        lines = open(path).read().split('\n')
    except OSError:
        print(f'FAIL grt_overflow        no overflow summary at {path}')
        return 1

    figures = {}
    for line in lines:
        if not line.strip():
            continue
        found = re.fullmatch(r'(overflow_edges|overflow_tracks)\s+(\d+)', line.strip())
        if not found:
            print(f'FAIL grt_overflow        unparsed line in {path}: {line.strip()}')
            return 1
        figures[found.group(1)] = int(found.group(2))
    if set(figures) != {'overflow_edges', 'overflow_tracks'}:
        print(f'FAIL grt_overflow        {path} lacks a figure')
        return 1

    edges, tracks = figures['overflow_edges'], figures['overflow_tracks']
    if edges or tracks:
        print(f'FAIL grt_overflow        {edges} gcell edges over the adjusted capacity by {tracks} tracks')
        return 1
    print('PASS grt_overflow        no gcell edge over the adjusted capacity')
    return 0


if __name__ == '__main__':
    sys.exit(main())
