#!/usr/bin/env python3
# ============================================================================
# remove_cluster.py : deliberate test bug, one spare cluster taken out
# ============================================================================
# Deliberate test bug for the spare check, not a flow step. The cluster
# nearest the middle of the die goes, with its tie nets left dangling.

import re
import sys

path = sys.argv[1]
text = open(path).read()
die = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
middle = (int(die.group(3)) / 2, int(die.group(4)) / 2)
start, end = text.index('\nCOMPONENTS'), text.index('\nEND COMPONENTS')
spots = {}
for match in re.finditer(r'^\s*- (spare_(\d+)_\w+) \S+ \+ \w+ \( (\d+) (\d+) \)', text[start:end], re.M):
    spots.setdefault(match.group(2), (int(match.group(3)), int(match.group(4))))
if not spots:
    sys.exit('no spare cluster in ' + path)
nearest = min(spots, key=lambda key: abs(spots[key][0] - middle[0]) + abs(spots[key][1] - middle[1]))
lines = text[start:end].split('\n')
kept = [line for line in lines if not re.match(r'\s*- spare_%s_\w+ ' % nearest, line)]
removed = len(lines) - len(kept)
header = re.compile(r'^COMPONENTS (\d+) ;', re.M)
components = '\n'.join(kept)
components = header.sub(lambda m: 'COMPONENTS %d ;' % (int(m.group(1)) - removed), components, count=1)
open(path, 'w').write(text[:start] + components + text[end:])
print('removed cluster spare_%s (%d cells)' % (nearest, removed))
