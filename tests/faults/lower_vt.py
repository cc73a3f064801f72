#!/usr/bin/env python3
# ============================================================================
# lower_vt.py : deliberate test bug, every RVT cell moved to SLVT
# ============================================================================
# Deliberate test bug for the threshold mix check, not a flow step.

import re
import sys

path = sys.argv[1]
text = open(path).read()
start, end = text.index('\nCOMPONENTS'), text.index('\nEND COMPONENTS')
components, count = re.subn(r'(_ASAP7_75t_)R\b', r'\1SL', text[start:end])
if not count:
    sys.exit('no RVT cell in ' + path)
open(path, 'w').write(text[:start] + components + text[end:])
