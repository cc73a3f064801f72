#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold mix of the placed standard cells
# ============================================================================
import re
import sys

SLVT_MAX = 28.0
RVT_MIN = 35.0
SKIPPED = re.compile(r'^(TAPCELL|FILLER|DECAP|fakeram)')
FLAVOR = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def read_components(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                masters.append(line.split()[2])
    return masters


def main():
    if len(sys.argv) < 2:
        print('usage: vt_mix.py DEF [--check]')
        return 1
    counts = {'SL': 0, 'L': 0, 'R': 0}
    unknown = []
    for master in read_components(sys.argv[1]):
        if SKIPPED.match(master):
            continue
        found = FLAVOR.search(master)
        if found:
            counts[found.group(1)] += 1
        else:
            unknown.append(master)
    total = sum(counts.values())
    if not total or unknown:
        print(f'FAIL  {total} standard cells in {sys.argv[1]}, {len(unknown)} of no threshold: {sorted(set(unknown))[:5]}')
        return 1

    share = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    rule = '=' * 40
    print(rule)
    print(f"{'threshold':<12}{'cells':>12}{'share':>12}")
    print(rule)
    for flavor, name in (('SL', 'SLVT'), ('L', 'LVT'), ('R', 'RVT')):
        print(f'{name:<12}{counts[flavor]:>12}{share[flavor]:>11.1f}%')
    print(rule)
    print(f"{'total':<12}{total:>12}")
    ok = share['SL'] <= SLVT_MAX and share['R'] >= RVT_MIN
    verdict = 'PASS' if ok else 'FAIL'
    print(f"{verdict}  SLVT {share['SL']:.1f}% (at most {SLVT_MAX:.0f}%), RVT {share['R']:.1f}% (at least {RVT_MIN:.0f}%)")
    if '--check' in sys.argv[2:]:
        return 0 if ok else 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
