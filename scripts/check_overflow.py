#!/usr/bin/env python3
# ============================================================================
# check_overflow.py : global routing overflow of the final route
# ============================================================================
import re
import sys


def listed_edges(pending_path, key):
    """Edges that the pending row under key allows, or None without a row."""
    try:
        lines = open(pending_path).read().split('\n')
    except OSError:
        return None
    for line in lines:
        if re.match(re.escape(key) + r'\s', line):
            found = re.search(r'(\d+) gcell edges', line)
            return int(found.group(1)) if found else 0
    return None


def main():
    arguments = sys.argv[1:]
    pending_path = None
    key = 'grt_overflow'
    if len(arguments) >= 3 and arguments[0] == '--pending':
        pending_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) >= 3 and arguments[0] == '--key':
        key = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        print('usage: check_overflow.py [--pending PENDING [--key KEY]] OVERFLOW_SUMMARY')
        return 1
    path = arguments[0]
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
        allowed = listed_edges(pending_path, key) if pending_path else None
        text = f'{edges} gcell edges over the adjusted capacity by {tracks} tracks'
        if allowed is not None and edges <= allowed:
            print(f'OPEN grt_overflow        {text}, listed in signoff/pending with {allowed}')
            return 0
        print(f'FAIL grt_overflow        {text}')
        return 1
    print('PASS grt_overflow        no gcell edge over the adjusted capacity')
    return 0


if __name__ == '__main__':
    sys.exit(main())
