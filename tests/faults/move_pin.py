#!/usr/bin/env python3
# ============================================================================
# move_pin.py : deliberate test bug, one band pin moved east
# ============================================================================
# Deliberate test bug for the floorplan check, not a flow step.

import re
import sys

path = sys.argv[1]
text = open(path).read()
die = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
width = int(die.group(3))
pin = re.compile(r'(- band_a_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+ ;)', re.S)
moved, count = pin.subn(lambda m: f'{m.group(1)}{width - int(m.group(2))} {m.group(3)}{m.group(4)}', text, count=1)
if count != 1:
    sys.exit('band_a_data[0] has no placed pin in ' + path)
open(path, 'w').write(moved)
