#!/usr/bin/env python3
# ============================================================================
# check_slack.py : placed setup slack against zero
# ============================================================================
import sys


def main():
    figures = {}
    with open(sys.argv[1]) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    if 'setup_wns_ps' not in figures:
        print(f'FAIL  no setup slack in {sys.argv[1]}')
        return 1
    wns = figures['setup_wns_ps']
    tns = figures.get('setup_tns_ps', 0.0)
    verdict = 'PASS' if wns >= 0.0 else 'FAIL'
    print(f'{verdict}  placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps at SS')
    return 0 if wns >= 0.0 else 1


if __name__ == '__main__':
    sys.exit(main())
