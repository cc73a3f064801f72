#!/usr/bin/env python3
# ============================================================================
# add_overflow.py : deliberate test bug, overflow in the global route summary
# ============================================================================
# Deliberate test bug for the route check, not a flow step.

import sys

path = sys.argv[1]
with open(path, 'w') as summary:
    summary.write('overflow_edges  3\noverflow_tracks 4\n')
