#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : deliberate test bug, one flop cut out of a scan chain
# ============================================================================
# Deliberate test bug for the scan shift check, not a flow step. The flop in
# the middle of the chain is bypassed: the flop after it takes its SI from the
# net that feeds the bypassed flop, so the chain loses one flop and one
# inversion.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('chain', type=int)
parser.add_argument('--out', help='written in place unless given')
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r'^ (\w+) (\\\S+ |\w+) \((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\((\\\S+ |[^(){}\s]+)\)')

drivers = {}
instances = {}
for match in instance.finditer(text):
    name = match.group(2)
    pins = dict(pin.findall(match.group(3)))
    instances[name] = (match.group(1), pins, match.start(3), match.end(3))
    for port, net in pins.items():
        if port in ('Y', 'QN'):
            drivers[net.strip()] = name

# Flops of the chain, from scan_out back to scan_in
flops = []
visited = set()
net = f'scan_out[{args.chain}]'
while net != f'scan_in[{args.chain}]' and net not in visited:
    visited.add(net)
    cell, pins, _, _ = instances.get(drivers.get(net), ('', {}, 0, 0))
    if cell.startswith('SDF'):
        flops.append(drivers[net])
        net = pins['SI'].strip()
    elif 'A' in pins:
        net = pins['A'].strip()
    else:
        break
if net != f'scan_in[{args.chain}]':
    sys.exit(f'chain {args.chain} cannot be traced past {net}')
if len(flops) < 3:
    sys.exit(f'chain {args.chain} has {len(flops)} flops')

middle = len(flops) // 2
bypassed, after = flops[middle], flops[middle - 1]
_, bypassed_pins, _, _ = instances[bypassed]
_, _, start, end = instances[after]
pins_text = re.sub(r'\.SI\((\\\S+ |[^(){}\s]+)\)', lambda m: f'.SI({bypassed_pins["SI"]})', text[start:end], count=1)
text = text[:start] + pins_text + text[end:]

open(args.out or args.netlist, 'w').write(text)
print(f'chain {args.chain}: {bypassed.strip()} bypassed, {len(flops) - 1} flops left')
