#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cell count and area of each unit
# ============================================================================
import gzip
import os
import re
import sys
from collections import defaultdict


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def main():
    netlist = sys.argv[1]
    areas = liberty_areas(os.environ['SLOW_LIBS'].split() + os.environ['MACRO_LIBS'].split())
    macros = set(re.sub(r'\.lib(\.gz)?$', '', os.path.basename(p)) for p in os.environ['MACRO_LIBS'].split())
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macro_count = defaultdict(int)
    keywords = {'wire', 'input', 'output', 'inout', 'assign', 'module', 'endmodule', 'reg', 'supply0', 'supply1'}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\(')
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if not found or found.group(1) in keywords:
                continue
            master, name = found.groups()
            name = name.lstrip('\\')
            unit = re.split(r'[./]', name)[0] if re.search(r'[./]', name) else 'top'
            if master in macros:
                macro_count[unit] += 1
                continue
            cells[unit] += 1
            area[unit] += areas.get(master, 0.0)
            if re.match(r'(DFF|SDF)', master):
                flops[unit] += 1

    units = sorted(set(cells) | set(macro_count))
    rule = '=' * 66
    print(rule)
    print(f"{'unit':<18}{'cells':>10}{'flops':>10}{'area (um2)':>14}{'macros':>10}")
    print(rule)
    for unit in units:
        print(f"{unit:<18}{cells[unit]:>10}{flops[unit]:>10}{area[unit]:>14.1f}{macro_count[unit]:>10}")
    print(rule)
    print(f"{'total':<18}{sum(cells.values()):>10}{sum(flops.values()):>10}"
          f"{sum(area.values()):>14.1f}{sum(macro_count.values()):>10}")


if __name__ == '__main__':
    main()
