#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters of a layout against their plan
# ============================================================================
import argparse
import re
import sys

SKIPPED = re.compile(r'^(TAPCELL|FILLER|DECAP|fakeram)')
SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
CLUSTER_SPAN = 4.0
COUNT_MIN = 1.0
COUNT_MAX = 2.0


def read_settings(paths):
    """Values of the set commands in the flow's settings files, last one wins."""
    values = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)', text, re.M):
            values[match.group(1)] = match.group(2).strip('{}').split()
    return values


def read_lef(paths):
    """Width and pin directions of each cell."""
    cells = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                master = words[1]
                cells[master] = {'width': 0.0, 'pins': {}}
            elif master and words[0] == 'SIZE':
                cells[master]['width'] = float(words[1])
                if words[:2] and cells[master]['width'] > 5.0:
                    cells[master]['height'] = float(words[3])
            elif master and words[0] == 'PIN':
                pin = words[1]
            elif master and pin and words[0] == 'DIRECTION':
                cells[master]['pins'][pin] = words[1]
            elif master and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    units = 1000.0
    rows = []
    components = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = float(words[3])
        elif words[0] == 'ROW':
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
        elif words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS'):
            section = words[0]
        elif words[0] == 'END':
            section = None
        elif section == 'COMPONENTS' and words[0] == '-':
            status = next((word for word in words if word in ('PLACED', 'FIXED', 'COVER')), None)
            if status:
                at = words.index(status)
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
            else:
                x = y = None
            components[words[1]] = (words[2], x, y, status)
        elif section == 'NETS':
            if words[0] == '-':
                net = words[1]
                nets[net] = []
                wiring = False
            if net is not None and not wiring:
                # Pins come first; the wiring after the first '+' is not read.
                head = line.split('+')[0]
                wiring = '+' in line
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                    nets[net].append((inst, pin))
            if line.rstrip().endswith(';'):
                net = None
    return rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--settings', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--plan', help='placed DEF whose clusters the layout must keep')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pitch = float(settings['spare_pitch'][0])
    reach = float(settings["spare_reach"][0])
    row_height = float(settings['row_height'][0])
    mix = settings['spare_mix']
    members = {}
    for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3]):
        for index in range(int(count)):
            members['%s_%d' % (kind, index)] = master
    members['tie_high'] = settings['spare_tie_high'][0]
    members['tie_low'] = settings['spare_tie_low'][0]

    cells = read_lef(args.lef)
    rows, components, nets = read_def(args.def_file)
    if not rows or not components:
        print('FAIL  read          no rows or components in %s' % args.def_file)
        return 1
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y1 = max(row[1] for row in rows) + row_height

    failures = []

    def rule(name, passed, detail):
        print('%s  %-13s %s' % ('PASS' if passed else 'FAIL', name, detail))
        if not passed:
            failures.append(name)

    # Clusters and their contents
    def clusters_of(components):
        found = {}
        for name, (master, x, y, status) in components.items():
            match = SPARE.match(name)
            if match and match.group(2) in members:
                found.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, x, y, status)
        return found

    clusters = clusters_of(components)
    spare_count = sum(len(cluster) for cluster in clusters.values())
    placed = sum(1 for master, x, y, status in components.values() if not SKIPPED.match(master))
    share = 100.0 * spare_count / placed if placed else 0.0
    rule('count', COUNT_MIN <= share <= COUNT_MAX and clusters,
         '%d spare cells in %d clusters, %.2f%% of %d placed cells (%.0f%% to %.0f%%)'
         % (spare_count, len(clusters), share, placed, COUNT_MIN, COUNT_MAX))

    wrong = []
    for key, cluster in sorted(clusters.items()):
        for member, master in members.items():
            if member not in cluster:
                wrong.append('spare_%d_%s missing' % (key, member))
            elif cluster[member][1] != master:
                wrong.append('%s is %s, not %s' % (cluster[member][0], cluster[member][1], master))
            elif cluster[member][4] != 'FIXED':
                wrong.append('%s is %s, not fixed' % (cluster[member][0], cluster[member][4]))
    rule('mix', not wrong, '; '.join(wrong[:5]) or 'every cluster holds its %d cells, fixed' % len(members))

    # Place: compact, clear of SRAMs, their halo and the keep-out, and where
    # the placed database put it
    halo = float(settings['macro_halo'][0])
    keepout = float(settings['keepout_size'][0])
    die_x1 = max(row[2] for row in rows) + core_x0
    blocked = [(die_x1 - keepout - halo, 0.0, die_x1, keepout + halo)]
    for name, (master, x, y, status) in components.items():
        if master in cells and cells[master].get('height') and x is not None:
            blocked.append((x - halo, y - halo, x + cells[master]['width'] + halo, y + cells[master]['height'] + halo))
    centres = []
    misplaced = []
    for key, cluster in sorted(clusters.items()):
        boxes = [(x, y, x + cells[master]['width'], y + row_height)
                 for name, master, x, y, status in cluster.values() if x is not None]
        if len(boxes) != len(cluster):
            misplaced.append('spare_%d unplaced' % key)
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2.0)
        centres.append(centre)
        span = max(abs((b[0] + b[2]) / 2.0 - centre[0]) + abs((b[1] + b[3]) / 2.0 - centre[1]) for b in boxes)
        if span > CLUSTER_SPAN:
            misplaced.append('spare_%d spread %.2f um from its centre' % (key, span))
        for box in boxes:
            if any(box[0] < b[2] and box[2] > b[0] and box[1] < b[3] and box[3] > b[1] for b in blocked):
                misplaced.append('spare_%d in an SRAM, its halo or the keep-out' % key)
                break
    if args.plan:
        plan = clusters_of(read_def(args.plan)[1])
        for key, cluster in sorted(plan.items()):
            for member, (name, master, x, y, status) in cluster.items():
                now = clusters.get(key, {}).get(member)
                if now is None or now[1:4] != (master, x, y):
                    misplaced.append('%s not as placed in %s' % (name, args.plan))
        for key in sorted(set(clusters) - set(plan)):
            misplaced.append('spare_%d is not in %s' % (key, args.plan))
    rule('place', not misplaced,
         '; '.join(misplaced[:5]) or 'every cluster within %.1f um of its centre, clear of SRAMs and the keep-out%s'
         % (CLUSTER_SPAN, ', as placed' if args.plan else ''))

    # Inputs on the cluster's own ties, outputs unloaded
    owner = {}
    for key, cluster in clusters.items():
        for member, (name, master, x, y, status) in cluster.items():
            owner[name] = (key, member)
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net
    tie_faults = []
    output_faults = []
    for name, (key, member) in sorted(owner.items()):
        master = components[name][0]
        for pin, direction in cells[master]['pins'].items():
            if pin in ('VDD', 'VSS'):
                continue
            net = pin_nets.get((name, pin))
            if direction == 'OUTPUT':
                loads = [entry for entry in nets.get(net, []) if entry != (name, pin)]
                if member.startswith('tie_'):
                    strangers = [inst for inst, other in loads if owner.get(inst, (None,))[0] != key]
                    if strangers:
                        tie_faults.append('%s drives %s outside its cluster' % (name, strangers[0]))
                elif loads:
                    output_faults.append('%s/%s drives %s/%s' % (name, pin, loads[0][0], loads[0][1]))
            elif direction == 'INPUT':
                drivers = [inst for inst, other in nets.get(net, []) if inst in owner
                           and owner[inst][0] == key and owner[inst][1].startswith('tie_')]
                others = [entry for entry in nets.get(net, []) if entry[0] not in owner or owner[entry[0]][0] != key]
                if net is None or not drivers or others:
                    tie_faults.append('%s/%s is not on a tie of its cluster' % (name, pin))
    rule('ties', not tie_faults, '; '.join(tie_faults[:5]) or 'every spare input on a tie cell of its cluster')
    rule('outputs', not output_faults, '; '.join(output_faults[:5]) or 'every spare output unloaded')

    # Reach of every logic cell
    far = []
    longest = 0.0
    buckets = {}
    for centre in centres:
        buckets.setdefault((int(centre[0] // pitch), int(centre[1] // pitch)), []).append(centre)
    for name, (master, x, y, status) in components.items():
        if name in owner or SKIPPED.match(master):
            continue
        if x is None or master not in cells:
            far.append('%s unplaced or unknown' % name)
            continue
        cx, cy = x + cells[master]['width'] / 2.0, y + row_height / 2.0
        bx, by = int(cx // pitch), int(cy // pitch)
        near = [c for dx in (-1, 0, 1) for dy in (-1, 0, 1) for c in buckets.get((bx + dx, by + dy), [])]
        distance = min((abs(cx - c[0]) + abs(cy - c[1]) for c in near), default=float('inf'))
        longest = max(longest, distance)
        if distance > reach:
            far.append('%s %.2f um' % (name, distance))
    rule('reach', not far, '%d cells beyond %.2f um%s; farthest %.2f um'
         % (len(far), reach, (' (' + ', '.join(far[:3]) + ')') if far else '', longest))

    print('SPARE CHECK %s' % ('FAIL (%d rules)' % len(failures) if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
