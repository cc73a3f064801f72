#!/usr/bin/env python3
# ============================================================================
# cover_keepout.py : deliberate test bug, abstract obstruction over the keep-out
# ============================================================================
# Deliberate test bug for the views check, not a flow step.

import re
import sys

path = sys.argv[1]
text = open(path).read()
covered, count = re.subn(r'^(\s*LAYER M1 ;\n)(?=\s*RECT)', r'\1     RECT  0 0 212.868 177.39 ;\n', text, count=1, flags=re.M)
if count != 1:
    sys.exit('no M1 obstruction in ' + path)
open(path, 'w').write(covered)
