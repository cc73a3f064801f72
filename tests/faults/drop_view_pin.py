#!/usr/bin/env python3
# ============================================================================
# drop_view_pin.py : deliberate test bug, one pin left out of the abstract
# ============================================================================
# Deliberate test bug for the views check, not a flow step.

import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.compile(r'^  PIN band_a_data\[0\]\n.*?^  END band_a_data\[0\]\n', re.M | re.S)
dropped, count = pin.subn('', text, count=1)
if count != 1:
    sys.exit('band_a_data[0] has no pin in ' + path)
open(path, 'w').write(dropped)
