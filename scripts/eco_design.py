#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched copy
# ============================================================================
import json
import sys

source, prefix, target = sys.argv[1:4]
options = dict(zip(sys.argv[4::2], sys.argv[5::2]))
prefix = prefix.rstrip('/') + '/'
design = json.load(open(source))

# Paths in a design description count from the project's root, so those of
# the copy gain its folder, and each bench run reads the copy's cases. The
# specification covers both releases and is not copied.
design['files'] = [prefix + name for name in design['files']]
design['inc'] = [prefix + name for name in design['inc']]
bench = design['bench']
bench['files'] = [prefix + name for name in bench['files']]
bench['inc'] = [prefix + name for name in bench['inc']]
bench['data'] = [prefix + name for name in bench['data']]
bench['plusargs'] = [f'{args} +cases={prefix}tests/cases' for args in bench['plusargs']]
for key in ('model',):
    if design.get(key):
        design[key] = prefix + design[key]
design['flow']['sdc'] = list(design['flow']['sdc'])

# A speed grade runs the core clock at its own period, with its own SDC.
if '--period' in options:
    period = float(options['--period'])
    design['clocks'][0]['period_ns'] = period
    design['clocks'][0]['target_ns'] = period
if '--sdc' in options:
    design['flow']['sdc'] = [options['--sdc']]

with open(target, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
