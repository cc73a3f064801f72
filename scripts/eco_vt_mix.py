#!/usr/bin/env python3
# ============================================================================
# eco_vt_mix.py : threshold mix of release 1.1 against release 1.0
# ============================================================================
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from vt_mix import FLAVOR, SKIPPED, read_components  # noqa: E402

NAMES = (('SL', 'SLVT'), ('L', 'LVT'), ('R', 'RVT'))


def count(path):
    counts = {'SL': 0, 'L': 0, 'R': 0}
    for master in read_components(path):
        if SKIPPED.match(master):
            continue
        found = FLAVOR.search(master)
        if not found:
            sys.exit(f'eco_vt_mix: {master} in {path} has no threshold')
        counts[found.group(1)] += 1
    return counts


def cell(counts, flavor):
    total = sum(counts.values())
    return f'{counts[flavor]} ({100.0 * counts[flavor] / total:.1f}%)'


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: eco_vt_mix.py RELEASE_1_0_DEF RELEASE_1_1_DEF')
    before, after = count(sys.argv[1]), count(sys.argv[2])
    print('# Threshold mix of the dpd block in release 1.1, the ECO, against release')
    print('# 1.0. Cells are the placed standard cells without taps, fill and decaps,')
    print('# the cells that the ECO added counted. The ECO kept the thresholds that')
    print('# synthesis and repair chose for its new cells; the release cells kept theirs.')
    print(f"{'figure':<40}{'release 1.0':>18}{'release 1.1':>18}")
    for flavor, name in NAMES:
        print(f"{name + ' cells':<40}{cell(before, flavor):>18}{cell(after, flavor):>18}")
    print(f"{'standard cells':<40}{sum(before.values()):>18}{sum(after.values()):>18}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
