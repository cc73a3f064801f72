#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional netlist patch for a routed database
# ============================================================================
import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f'eco_patch: {message}')


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False


def groups(text, keyword):
    for match in re.finditer(r'\n\s*' + keyword + r'\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for name, body in groups(text, 'cell'):
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
            cell.clock_gate = 'clock_gating_integrated_cell' in body
            for pin_name, pin_body in groups(body, 'pin'):
                direction = re.search(r'\n\s*direction\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    cell.inputs.append(pin_name)
                elif direction.group(1) == 'output':
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin_name] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^()&|\']', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ('*', '&') or (peek() not in (None, ')', '+', '|', '^', "'")):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == '!':
            node = ('not', parse_unary())
        elif token == '(':
            node = parse_or()
            if take() != ')':
                fail(f'unbalanced function {text}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position != len(tokens):
        fail(f'unparsed function {text}')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        body = text.split(');', 1)[1]
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', body, re.M):
            direction, name = match.group(1), clean(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f'{name}[{bit}]'] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
        for match in statement.finditer(body):
            master = match.group(1)
            if master in ('input', 'output', 'wire', 'module', 'assign') or PHYSICAL.match(master):
                continue
            self.instances[clean(match.group(2))] = (master, self.connections(match.group(3)))
        self.cells = cells
        self.path = path
        self.index()

    def index(self):
        cells = self.cells
        path = self.path
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None and not master.startswith('fakeram'):
                fail(f'{path}: no Liberty cell {master}')
            for pin_name, net in connections.items():
                if cell is not None and pin_name in cell.outputs:
                    self.driver[net] = (name, pin_name)
                elif cell is None and self.macro_output(pin_name):
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))

    @staticmethod
    def connections(text):
        found = {}
        for match in re.finditer(r'\.(\w+)\s*\(', text):
            start = match.end()
            rest = text[start:].lstrip()
            if rest.startswith('{'):
                inner = rest[1:rest.index('}')]
                bits = [clean(item) for item in re.findall(r'\\\S+\s|[^,\s]+', inner)]
                for index, net in enumerate(reversed(bits)):
                    found[f'{match.group(1)}[{index}]'] = net
            else:
                net = re.match(r'(\\\S+\s|[^()\s]*)', rest).group(1)
                if clean(net):
                    found[match.group(1)] = clean(net)
        return found

    @staticmethod
    def macro_output(pin_name):
        return pin_name.startswith('rd_out')

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return 'macro'
        if cell.clock_gate:
            return 'gate'
        if cell.sequential:
            return 'flop'
        if not cell.outputs:
            return 'physical'
        return 'logic'


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
def signatures(netlist, width, seed, constants, complements, keep=frozenset()):
    """Hash of each net's value over WIDTH random patterns of the sources.

    Sources are ports and the outputs of registers, clock gates and macros,
    each drawn from its own name, so that both netlists see the same values.
    A value is dropped once every gate that reads it has been evaluated.
    """
    mask = (1 << width) - 1

    def source(key):
        if key in constants:
            return mask if constants[key] else 0
        return random.Random(f'{seed}:{key}').getrandbits(width)

    def logic_driver(net):
        driver = netlist.driver.get(net)
        if driver is None or netlist.kind(driver[0]) != 'logic':
            return None
        return driver[0]

    # evaluation order of the gates, inputs first
    order = []
    done = set()
    for name in sorted(netlist.instances):
        if netlist.kind(name) != 'logic' or name in done:
            continue
        stack = [(name, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded:
                active.discard(current)
                done.add(current)
                order.append(current)
                continue
            if current in active:
                fail(f'combinational loop at {current}')
            active.add(current)
            stack.append((current, True))
            master, connections = netlist.instances[current]
            for pin_name in netlist.cells[master].inputs:
                upstream = logic_driver(connections.get(pin_name))
                if upstream is not None and upstream not in done:
                    stack.append((upstream, False))

    readers = defaultdict(int)
    for name in order:
        master, connections = netlist.instances[name]
        for pin_name in netlist.cells[master].inputs:
            if pin_name not in connections:
                fail(f'{name} ({master}) has pin {pin_name} open')
            readers[connections[pin_name]] += 1

    values = {}
    hashes = {}
    inverse = {}
    kept = {}

    def settle(net, value):
        if net in keep:
            kept[net] = value
        hashes[net] = hash(value)
        if complements:
            inverse[net] = hash(~value & mask)
        if readers.get(net):
            values[net] = value

    def fetch(net):
        if net not in values:
            if net in hashes:
                fail(f'value of {net} was dropped early')
            driver = netlist.driver.get(net)
            if driver is None:
                key = f'port:{net}' if net in netlist.ports else f'open:{net}'
            else:
                key = f'{driver[0]}/{driver[1]}'
            settle(net, source(key))
        value = values[net]
        readers[net] -= 1
        if readers[net] == 0:
            del values[net]
        return value

    trees = {}
    for name in order:
        master, connections = netlist.instances[name]
        cell = netlist.cells[master]
        inputs = {pin_name: fetch(connections[pin_name]) for pin_name in cell.inputs}
        for output, function in cell.outputs.items():
            if output not in connections:
                continue
            if function is None:
                fail(f'{master} output {output} has no function')
            if (master, output) not in trees:
                trees[(master, output)] = compile_function(function)
            settle(connections[output], evaluate(trees[(master, output)], inputs, mask))

    # nets that no gate reads: endpoints fed straight from a source
    for net in set(netlist.loads) | set(netlist.driver):
        if net not in hashes:
            driver = netlist.driver.get(net)
            if driver is None:
                key = f'port:{net}' if net in netlist.ports else f'open:{net}'
            else:
                key = f'{driver[0]}/{driver[1]}'
            value = source(key)
            if net in keep:
                kept[net] = value
            hashes[net] = hash(value)
            if complements:
                inverse[net] = hash(~value & mask)
    for net in netlist.ports:
        if net not in hashes:
            hashes[net] = hash(source(f'port:{net}'))
    return hashes, inverse, kept


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_locations(path):
    locations = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def read_room(path, tile):
    """Free sites (fill area, um2) and routed M2 to M4 length (um) per tile.

    M2 counts twice, since the new cells reach their pins through it.
    """
    free = defaultdict(float)
    demand = defaultdict(float)
    units = 1000.0
    section = None
    fill = re.compile(r'^\s*-\s+\S+\s+FILLER(xp5)?_\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    wire = re.compile(r'(?:ROUTED|NEW)\s+(M[234])\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith(('COMPONENTS', 'NETS', 'SPECIALNETS')):
                section = line.split()[0]
            elif line.startswith('END '):
                section = None
            elif section == 'COMPONENTS':
                match = fill.match(line)
                if match:
                    width = 0.054 if match.group(1) else 0.108
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    free[(int(x // tile), int(y // tile))] += width * 0.27
            elif section == 'NETS':
                match = wire.search(line)
                if match:
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    x2 = x1 if match.group(4) == '*' else int(match.group(4))
                    y2 = y1 if match.group(5) == '*' else int(match.group(5))
                    length = (abs(x2 - x1) + abs(y2 - y1)) / units
                    if match.group(1) == 'M2':
                        length *= 2.0
                    steps = max(1, int(length / (tile / 2)))
                    for step in range(steps):
                        x = (x1 + (x2 - x1) * (step + 0.5) / steps) / units
                        y = (y1 + (y2 - y1) * (step + 0.5) / steps) / units
                        demand[(int(x // tile), int(y // tile))] += length / steps
    return free, demand


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                master = words[1]
            elif words[:1] == ['SIZE'] and master:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in both netlists')
    parser.add_argument('--width', type=int, default=32768)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='eco_clip')
    parser.add_argument('--chains', required=True, help='chain report of the routed database')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs, for the cell areas')
    parser.add_argument('--tile', type=float, default=2.0, help='tile of the room map, um')
    parser.add_argument('--whole', help='file of registers whose cone is copied whole')
    parser.add_argument('--leaf-sinks', type=int, default=3, help='new registers a clock leaf may take')
    parser.add_argument('--per-tile', type=int, default=40, help='new cells a tile may take')
    parser.add_argument('--room', type=float, default=1.0,
                        help='routing demand a new cell may meet, as a quantile of the tiles that hold cells')
    parser.add_argument('--out', required=True)
    parser.add_argument('--chains-out', required=True, help='chain report after the patch')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    # A register's name ends in the kind of flop that synthesis saw, which
    # changes with its reset or enable, so registers pair by the name before it.
    def base(name):
        return re.sub(r'\$_[A-Z0-9]+_[A-Z0-9]*_?$', '', name)

    old_by_base = {base(name): name for name in old.instances if '$_' in name}
    renamed = {name: old_by_base[base(name)] for name in new.instances
               if name not in old.instances and base(name) in old_by_base}
    for name, old_name in renamed.items():
        new.instances[old_name] = new.instances.pop(name)
    new.index()
    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[f'port:{port}'] = int(value)
    locations = read_locations(args.def_file)
    mask = (1 << args.width) - 1

    old_values, _, _ = signatures(old, args.width, args.seed, constants, False)
    new_values, new_inverse, _ = signatures(new, args.width, args.seed, constants, True)
    constant_hashes = (hash(0), hash(mask))

    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net in old.driver or net in old.ports:
            by_value[value].append(net)

    # ------------------------------------------------------------------------
    # Endpoints whose function changed, and new state elements
    # ------------------------------------------------------------------------
    data_pins = {'flop': ('D',), 'gate': ('ENA',)}
    changed = []
    added = []
    for name, (master, connections) in sorted(new.instances.items()):
        kind = new.kind(name)
        if kind not in ('flop', 'gate', 'macro'):
            continue
        if name not in old.instances:
            if kind == 'macro':
                fail(f'new macro {name}')
            added.append(name)
            continue
        if kind == 'macro':
            pins = [p for p in connections if not Netlist.macro_output(p) and p != 'clk']
        else:
            pins = [p for p in data_pins[kind] if p in connections]
        old_connections = old.instances[name][1]
        for pin_name in pins:
            if pin_name not in old_connections:
                fail(f'{name}/{pin_name} is open in the routed netlist')
            if new_values[connections[pin_name]] != old_values[old_connections[pin_name]]:
                changed.append((name, pin_name))
    for port, direction in sorted(new.ports.items()):
        if direction == 'output' and port in old.ports and port in new_values and port in old_values:
            if new_values[port] != old_values[port]:
                fail(f'output port {port} changes, which a register patch does not cover')
    missing = [name for name, _ in old.instances.items()
               if old.kind(name) in ('flop', 'gate') and name not in new.instances
               and not name.startswith(('u_scan', 'lockup'))]

    # ------------------------------------------------------------------------
    # Cones, cut at existing nets of the same function
    # ------------------------------------------------------------------------
    new_cells = {}
    new_nets = {}
    reused = {}
    inverted = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        return f'{args.prefix}_net_{counter[0]}'

    def anchor_of(endpoint):
        return locations.get(endpoint)

    def reuse(value, anchor):
        candidates = by_value.get(value)
        if not candidates:
            return None
        if anchor is None:
            return candidates[0]

        def place(net):
            driver = old.driver.get(net)
            return locations.get(driver[0]) if driver else None
        scored = [(distance(place(net), anchor) if place(net) else math.inf, net) for net in candidates]
        return min(scored)[1]

    def build(net, anchor, share=True):
        if net in new_nets:
            return new_nets[net]
        driver = new.driver.get(net)
        value = new_values[net]
        if driver is not None:
            name, pin_name = driver
            kind = new.kind(name)
            if kind != 'logic':
                if name in old.instances:
                    old_net = old.instances[name][1].get(pin_name)
                    if old_net is None:
                        fail(f'{name}/{pin_name} drives nothing in the routed netlist')
                    new_nets[net] = old_net
                    return old_net
                new_nets[net] = fresh_net()
                return new_nets[net]
        elif net in new.ports:
            if net not in old.ports:
                fail(f'port {net} is new')
            # Every switching input port of the release drives one buffer,
            # and new loads go behind it.
            target = net
            loads = old.loads.get(net, [])
            if len(loads) == 1 and re.match(r'^(BUF|HB)', old.instances[loads[0][0]][0]):
                target = old.instances[loads[0][0]][1]['Y']
            new_nets[net] = target
            return target
        if share and value not in constant_hashes:
            found = reuse(value, anchor)
            if found is not None:
                reused[net] = found
                new_nets[net] = found
                return found
            found = reuse(new_inverse[net], anchor)
            if found is not None:
                output = fresh_net()
                inverted[output] = found
                new_nets[net] = output
                return output
        if driver is None:
            fail(f'net {net} has no driver in the new netlist')
        name, pin_name = driver
        master, connections = new.instances[name]
        output = fresh_net()
        new_nets[net] = output
        pins = {}
        for input_pin in cells[master].inputs:
            pins[input_pin] = build(connections[input_pin], anchor, share)
        for output_pin in cells[master].outputs:
            if output_pin in connections:
                if connections[output_pin] == net:
                    pins[output_pin] = output
                else:
                    pins[output_pin] = new_nets.setdefault(connections[output_pin], fresh_net())
        new_cells[name] = (master, pins)
        return output

    # ------------------------------------------------------------------------
    # Endpoints: a mux on the existing logic, or the whole new cone
    # ------------------------------------------------------------------------
    # Where an endpoint's new function differs from the old one only where a
    # net c of the new cone is 1, and there equals a net g, the endpoint takes
    # c ? g : old through one AO22 and the old logic stays. Otherwise the
    # endpoint takes its whole new cone. The cheaper of the two is used.
    def cone(net):
        nets = []
        seen_nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            nets.append(current)
            driver = new.driver.get(current)
            if driver is None or new.kind(driver[0]) != 'logic':
                continue
            master, connections = new.instances[driver[0]]
            stack.extend(connections[p] for p in cells[master].inputs)
        return nets

    estimates = {}

    # Cells still to copy for a net; nets built for an earlier endpoint cost
    # nothing, so that logic shared by several endpoints counts once.
    def estimate(net):
        if net in estimates:
            return estimates[net]
        estimates[net] = 0
        driver = new.driver.get(net)
        if net in new_nets or driver is None or new.kind(driver[0]) != 'logic':
            cost = 0
        elif new_values[net] in constant_hashes:
            cost = 1
        elif new_values[net] in by_value:
            cost = 0
        elif new_inverse[net] in by_value:
            cost = 1
        else:
            master, connections = new.instances[driver[0]]
            cost = 1 + sum(estimate(connections[p]) for p in cells[master].inputs)
        estimates[net] = cost
        return cost

    cones = {}
    keep_new = set()
    for name, pin_name in changed:
        net = new.instances[name][1][pin_name]
        cones[(name, pin_name)] = cone(net)
        keep_new.update(cones[(name, pin_name)])
    keep_old = {old.instances[name][1][pin_name] for name, pin_name in changed}
    _, _, full_new = signatures(new, args.width, args.seed, constants, False, frozenset(keep_new))
    _, _, full_old = signatures(old, args.width, args.seed, constants, False, frozenset(keep_old))

    plans = {}

    def plan(name, pin_name):
        estimates.clear()
        net = new.instances[name][1][pin_name]
        value_new = full_new[net]
        difference = value_new ^ full_old[old.instances[name][1][pin_name]]
        candidates = []
        for candidate in cones[(name, pin_name)]:
            value = full_new[candidate]
            candidates.append((candidate, False, value))
            candidates.append((candidate, True, ~value & mask))
        best = (estimate(net), None)
        for select, select_inverted, select_value in candidates:
            if difference & ~select_value:
                continue
            wanted = value_new & select_value
            select_cost = estimate(select) + select_inverted
            if select_cost + 2 >= best[0]:
                continue
            for data, data_inverted, data_value in candidates:
                if data_value & select_value != wanted:
                    continue
                cost = select_cost + estimate(data) + data_inverted + 2
                if cost < best[0]:
                    best = (cost, (select, select_inverted, data, data_inverted))
        plans[(name, pin_name)] = (best[0], best[1], estimate(net))
        return best

    inverters = {}

    def inverted_net(net):
        if net not in inverters:
            output = fresh_net()
            name = f'rect_inv_{len(inverters)}'
            new_cells[name] = ('INVx1_ASAP7_75t_R', {'A': net, 'Y': output})
            inverters[net] = output
        return inverters[net]

    # Registers whose cone is copied whole, with no net of the release taken
    # for one of the same signature: where the proof found such a net to
    # differ at a case that random patterns do not reach.
    whole = set()
    if args.whole:
        for line in Path(args.whole).read_text().splitlines():
            line = line.split('#')[0].strip()
            if line:
                whole.add(line)
    for name in added:
        if base(name) in whole:
            build(new.instances[name][1]['D'], None, share=False)

    rewires = []
    rectified = 0
    for name, pin_name in changed:
        net = new.instances[name][1][pin_name]
        cost, way = plan(name, pin_name)
        if way is None:
            rewires.append((name, pin_name, build(net, anchor_of(name))))
            continue
        select, select_inverted, data, data_inverted = way
        select_net = build(select, anchor_of(name))
        select_low = inverted_net(select_net)
        if select_inverted:
            select_net, select_low = select_low, select_net
        data_net = build(data, anchor_of(name))
        if data_inverted:
            data_net = inverted_net(data_net)
        output = fresh_net()
        new_cells[f'rect_mux_{rectified}'] = ('AO22x1_ASAP7_75t_R', {
            'A1': select_net, 'A2': data_net,
            'B1': select_low, 'B2': old.instances[name][1][pin_name], 'Y': output})
        rewires.append((name, pin_name, output))
        rectified += 1

    registers = {}
    for name in added:
        master, connections = new.instances[name]
        cell = cells[master]
        pins = {}
        anchor = None
        for pin_name, net in connections.items():
            if pin_name in ('CLK',):
                continue
            if pin_name in cell.outputs:
                pins[pin_name] = new_nets.setdefault(net, fresh_net())
            else:
                pins[pin_name] = build(net, anchor)
        registers[name] = (master, pins, connections.get('CLK'))

    # ------------------------------------------------------------------------
    # Dead logic of the changed endpoints
    # ------------------------------------------------------------------------
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for name, pin_name, _ in rewires:
        old_net = old.instances[name][1][pin_name]
        load_count[old_net] -= 1
    for pins in [p for _, p in new_cells.values()] + [p for _, p, _ in registers.values()]:
        for net in pins.values():
            if net in load_count:
                load_count[net] += 1
    for net in inverted.values():
        load_count[net] = load_count.get(net, 0) + 1
    removed = []
    queue = [old.driver[net][0] for net, count in load_count.items() if count == 0 and net in old.driver]
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen or old.kind(name) != 'logic':
            continue
        master, connections = old.instances[name]
        outputs = [connections[p] for p in cells[master].outputs if p in connections]
        if any(load_count.get(net, 0) > 0 or net in old.ports for net in outputs):
            continue
        seen.add(name)
        removed.append(name)
        for p in cells[master].inputs:
            net = connections.get(p)
            if net is None:
                continue
            load_count[net] -= 1
            if load_count[net] == 0 and net in old.driver:
                queue.append(old.driver[net][0])

    # ------------------------------------------------------------------------
    # Clocks of the new registers
    # ------------------------------------------------------------------------
    def clock_root(netlist, net):
        seen_nets = set()
        while net not in seen_nets:
            seen_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                return ('port', net)
            name, _ = driver
            if netlist.kind(name) == 'gate':
                return ('gate', name)
            master, connections = netlist.instances[name]
            inputs = [connections[p] for p in netlist.cells[master].inputs if p in connections]
            if len(inputs) != 1:
                return ('cell', name)
            net = inputs[0]
        fail(f'clock loop at {net}')

    # A leaf is a clock net that feeds registers or clock gates alone. A net
    # that also feeds tree buffers would move every arrival below them.
    leaves = defaultdict(list)
    for name, (master, connections) in old.instances.items():
        if old.kind(name) in ('flop', 'gate') and 'CLK' in connections:
            net = connections['CLK']
            if all(old.kind(load) in ('flop', 'gate', 'macro') for load, _ in old.loads[net]):
                leaves[clock_root(old, net)].append(net)

    # ------------------------------------------------------------------------
    # Places: each new cell goes beside the existing cells that it joins
    # ------------------------------------------------------------------------
    def net_places(net):
        places = []
        driver = old.driver.get(net)
        if driver and driver[0] in locations:
            places.append(locations[driver[0]])
        for load, _ in old.loads.get(net, []):
            if load in locations and load not in removed:
                places.append(locations[load])
        return places

    targets = {}
    members = {**{n: p for n, (_, p) in new_cells.items()}, **{n: p for n, (_, p, _) in registers.items()}}
    pins_of_net = defaultdict(list)
    for name, pins in members.items():
        for net in pins.values():
            pins_of_net[net].append(name)
    for name, pin_name, net in rewires:
        pins_of_net[net].append(('old', name))
    # A new register goes beside the logic that feeds it, so that the long
    # wire, if any, starts at its output with a whole cycle ahead of it.
    for round_number in range(20):
        for name, pins in members.items():
            points = []
            if name in registers:
                outputs = cells[registers[name][0]].outputs
                pins = {pin_name: net for pin_name, net in pins.items() if pin_name not in outputs}
            for net in pins.values():
                if not net.startswith(args.prefix):
                    points.extend(net_places(net)[:8])
                for other in pins_of_net[net]:
                    if isinstance(other, tuple):
                        if other[1] in locations:
                            points.append(locations[other[1]])
                    elif other != name and other in targets:
                        points.append(targets[other])
            if points:
                targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Each new cell then takes the nearest tile whose fill has room for it,
    # first among the tiles whose routed length lies under the quantile.
    free, demand = read_room(args.def_file, args.tile)
    sizes = read_sizes(args.lef)
    used = sorted(demand[key] for key in free)
    limits = sorted({used[int(args.room * (len(used) - 1))], used[-1]})
    order = sorted(members, key=lambda name: (name not in registers, name))
    occupied = defaultdict(int)
    for name in order:
        if name not in targets:
            continue
        master = new_cells[name][0] if name in new_cells else registers[name][0]
        area = 2.0 * sizes.get(master, 0.3)
        x, y = targets[name]
        home = (int(x // args.tile), int(y // args.tile))
        best = None
        for limit in limits:
            for radius in range(0, 16):
                for dx in range(-radius, radius + 1):
                    for dy in range(-radius, radius + 1):
                        if max(abs(dx), abs(dy)) != radius:
                            continue
                        key = (home[0] + dx, home[1] + dy)
                        if occupied[key] < args.per_tile and free.get(key, 0.0) >= area and demand.get(key, 0.0) <= limit:
                            score = math.hypot(dx, dy)
                            if best is None or score < best[0]:
                                best = (score, key)
                if best is not None:
                    break
            if best is not None:
                break
        if best is None:
            fail(f'no room for {name} within {16 * args.tile} um')
        key = best[1]
        free[key] -= area
        occupied[key] += 1
        targets[name] = ((key[0] + 0.5) * args.tile, (key[1] + 0.5) * args.tile)

    clocks = {}
    leaf_load = defaultdict(int)
    for name, (master, pins, clock_net) in sorted(registers.items()):
        root = clock_root(new, clock_net)
        if root[0] == 'port':
            key = ('port', root[1])
        elif root[1] in old.instances:
            key = root
        else:
            fail(f'{name} is clocked by {root}, which the routed netlist lacks')
        candidates = set(leaves.get(key, []))
        if not candidates:
            fail(f'no clock leaf of {key} for {name}')
        target = targets.get(name)

        def leaf_distance(net):
            driver = old.driver.get(net)
            if driver is None or driver[0] not in locations or target is None:
                return math.inf
            return distance(locations[driver[0]], target)
        # A few new sinks a leaf at most, so that no leaf slows much for the
        # registers that it already clocks.
        open_leaves = [net for net in sorted(candidates) if leaf_load[net] < args.leaf_sinks] or sorted(candidates)
        leaf = min(open_leaves, key=leaf_distance)
        leaf_load[leaf] += 1
        clocks[name] = (leaf, key)

    # ------------------------------------------------------------------------
    # Scan: each new register goes into the nearest chain of its own clock
    # ------------------------------------------------------------------------
    def clock_port(netlist, net):
        seen_nets = set()
        while net not in seen_nets:
            seen_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                return net
            name, _ = driver
            master, connections = netlist.instances[name]
            if netlist.kind(name) == 'gate':
                net = connections['CLK']
                continue
            inputs = [connections[p] for p in netlist.cells[master].inputs if p in connections]
            if len(inputs) != 1:
                fail(f'clock of {net} passes {name} ({master})')
            net = inputs[0]
        fail(f'clock loop at {net}')

    rows = Path(args.chains).read_text().splitlines()
    header, chain_rows = rows[0], [row.split() for row in rows[1:] if row.strip()]
    chain_of = {}
    for index, row in enumerate(chain_rows):
        net = f'scan_out[{index}]'
        flops = []
        while net != f'scan_in[{index}]':
            driver = old.driver.get(net)
            if driver is None:
                fail(f'chain {index} stops at net {net}')
            name, pin_name = driver
            master, connections = old.instances[name]
            if master.startswith('SDF') and pin_name == 'QN':
                flops.append(name)
                net = connections['SI']
            elif re.match(r'^(BUF|HB|INV|CKINV|AND2)', master):
                net = connections['A']
            else:
                fail(f'chain {index} passes {name} ({master})')
        if len(flops) != int(row[2]):
            fail(f'chain {index} has {len(flops)} flops, the report {row[2]}')
        for position, name in enumerate(reversed(flops)):
            chain_of[name] = (index, position)

    stitches = []
    added_flops = defaultdict(int)
    for name in sorted(registers):
        port = clock_port(new, registers[name][2])
        target = targets.get(name)
        candidates = [(distance(locations[member], target), member) for member, (index, position) in chain_of.items()
                      if chain_rows[index][1] == port and position > 0 and member in locations]
        if not candidates:
            fail(f'no chain on {port} for {name}')
        _, before = min(candidates)
        index = chain_of[before][0]
        added_flops[index] += 1
        stitches.append((name, before, index, port))
    with open(args.chains_out, 'w') as out:
        out.write(header + '\n')
        for index, row in enumerate(chain_rows):
            flops = int(row[2]) + added_flops[index]
            out.write(f'{row[0]:<6} {row[1]:<6} {flops:>5} {int(row[3]):>6}  {row[4]:<50} {row[5]}\n')

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    # The database keeps the brackets of instance names escaped, as read from
    # the netlist, and new instances must follow it or the DEF and the netlist
    # name them differently.
    def db(name):
        return name.replace('[', '\\[').replace(']', '\\]')

    with open(args.out, 'w') as out:
        out.write('# generated by scripts/eco_patch.py: the netlist patch of the ECO\n')
        for net in sorted(set(n for pins in members.values() for n in pins.values() if n.startswith(args.prefix))
                          | set(inverted)):
            out.write(f'net {net}\n')
        for name in sorted(members):
            master = new_cells[name][0] if name in new_cells else registers[name][0]
            if name in registers:
                instance = name
            else:
                instance = f'{args.prefix}_{name.replace(".", "_").replace("/", "_")}'
            x, y = targets.get(name, (0.0, 0.0))
            out.write(f'inst {db(instance)} {master} {x:.3f} {y:.3f}\n')
            for pin_name, net in sorted(members[name].items()):
                out.write(f'pin {db(instance)} {pin_name} {net}\n')
            if name in clocks:
                out.write(f'pin {db(instance)} CLK {clocks[name][0]}\n')
        for index, (output, source_net) in enumerate(sorted(inverted.items())):
            instance = f'{args.prefix}_inv_{index}'
            driver = old.driver.get(source_net)
            x, y = locations.get(driver[0], (0.0, 0.0)) if driver else (0.0, 0.0)
            out.write(f'inst {instance} INVx1_ASAP7_75t_R {x:.3f} {y:.3f}\n')
            out.write(f'pin {instance} A {source_net}\n')
            out.write(f'pin {instance} Y {output}\n')
        for name, pin_name, net in rewires:
            out.write(f'rewire {db(name)} {pin_name} {net}\n')
        for name, before, index, port in stitches:
            out.write(f'stitch {db(name)} {db(before)}\n')
        for name in sorted(removed):
            out.write(f'remove {db(name)}\n')

    with open(args.report, 'w') as report:
        report.write('# generated by scripts/eco_patch.py\n')
        report.write(f'signature width     {args.width} patterns\n')
        report.write(f'new registers       {len(added)}\n')
        report.write(f'changed endpoints   {len(changed)}\n')
        report.write(f'endpoints by mux    {rectified}\n')
        report.write(f'cells copied        {len(new_cells)}\n')
        report.write(f'inverters added     {len(inverted)}\n')
        report.write(f'nets reused         {len(set(reused.values()))}\n')
        report.write(f'cells removed       {len(removed)}\n')
        report.write(f'registers missing   {len(missing)}\n')
        report.write(f'registers renamed   {len(renamed)} (their flop kind changed, the name stays)\n')
        for name in added:
            report.write(f'register  {name}  {registers[name][0]}  clock {clocks[name][1][0]} {clocks[name][1][1]}  '
                         f'leaf {clocks[name][0]}\n')
        for name, pin_name in changed:
            net = new.instances[name][1][pin_name]
            cost, way, whole = plans[(name, pin_name)]
            report.write(f'endpoint  {name}/{pin_name}  {"mux" if way else "cone"}  cost {cost} of {whole}\n')
        for name, before, index, port in stitches:
            report.write(f'stitch    {name}  before {before}  chain {index} ({port})\n')
        for name in missing:
            report.write(f'missing   {name}\n')
    if missing:
        fail(f'{len(missing)} registers of the routed netlist are not in the new netlist, see {args.report}')
    print(f'eco_patch: {len(added)} new registers, {len(changed)} changed endpoints, {len(new_cells)} cells copied, '
          f'{len(inverted)} inverters, {len(removed)} cells removed')


if __name__ == '__main__':
    main()
