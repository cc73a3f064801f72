#!/usr/bin/env python3
# ============================================================================
# add_overflow.py : deliberate test bug, overflow in the global route summary
# ============================================================================
# Deliberate test bug for the route check, not a flow step.

import sys

# The edges written must exceed what the level's pending row allows.
path = sys.argv[1]
edges = int(sys.argv[2]) if len(sys.argv) > 2 else 3
with open(path, 'w') as summary:
    summary.write(f'overflow_edges  {edges}\noverflow_tracks {edges + 1}\n')
