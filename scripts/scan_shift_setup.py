#!/usr/bin/env python3
# ============================================================================
# scan_shift_setup.py : chain table and cell models for the scan shift check
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

DOMAINS = ('clk', 'pclk')
REPEATERS = re.compile(r'^(BUF|HB|INV|CKINV)')
INVERTERS = re.compile(r'^(INV|CKINV)')
SCAN_FLOPS = re.compile(r'^SDF')
PORT_GATES = re.compile(r'^AND2')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}

# The clock tree has no delay in this run, and some flops sit one buffer
# later on the tree than the flop that feeds them. Every flop output is
# delayed by 10 ps, so that no ordering of those buffers lets a flop take the
# new value of the one before it.
FLOP_OUTPUT = re.compile(r'\bbuf \((QN?), (int_fwire_IQN?)\);')
FLOP_DELAY = r'buf #(0.01) (\1, \2);'


def fail(message):
    sys.exit(f'scan_shift_setup: {message}')


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
def read_chains(path):
    row = re.compile(r'^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$')
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:4] != ['chain', 'clock', 'flops', 'syncs']:
        fail(f'{path}: no chain table header')
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = row.match(line.strip())
        if not match:
            fail(f'{path}:{number}: unparsed line: {line}')
        index, clock, flops = int(match.group(1)), match.group(2), int(match.group(3))
        if clock not in DOMAINS:
            fail(f'{path}:{number}: chain {index} has unknown clock {clock}')
        if index in chains:
            fail(f'{path}:{number}: chain {index} listed twice')
        if flops < 1:
            fail(f'{path}:{number}: chain {index} has no flops')
        chains[index] = {'clock': clock, 'length': flops,
                         'head': match.group(5).replace('\\', ''),
                         'tail': match.group(6).replace('\\', '')}
    if not chains:
        fail(f'{path}: no chains')
    if sorted(chains) != list(range(len(chains))):
        fail(f'{path}: chain indices are not 0 to {len(chains) - 1}')
    return [chains[index] for index in range(len(chains))]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r'^module (\w+)', text, re.M)
    if not header:
        fail(f'{path}: no module')

    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(':'))
            size = abs(high - low) + 1
        for name in names.split(','):
            ports[name.strip()] = (direction, size)

    instance = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.M | re.S)
    pin = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)')
    cells = set()
    drivers = {}
    pins_of = {}
    body = text[text.index(';', header.end()) + 1:]
    for match in instance.finditer(body):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ('input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        cells.add(cell)
        pins = {port: net.strip() for port, net in pin.findall(match.group(3))}
        pins_of[name] = (cell, pins)
        for port, net in pins.items():
            if port in OUTPUT_PINS:
                drivers[net] = name
    return ports, cells, drivers, pins_of


# Walks back from scan_out[index] to scan_in[index], and returns the flops
# from tail to head, the inverters between them, and where the walk stopped
# if it did not reach the input.
def trace(index, drivers, pins_of):
    net = f'scan_out[{index}]'
    flops = []
    inverters = 0
    seen = set()
    while net != f'scan_in[{index}]':
        if net in seen or net not in drivers:
            return flops, inverters, f'net {net}'
        seen.add(net)
        name = drivers[net]
        cell, pins = pins_of[name]
        plain = name.lstrip('\\')
        if SCAN_FLOPS.match(cell) and pins.get('QN') == net:
            flops.append(plain)
            net = pins.get('SI')
        elif REPEATERS.match(cell) and 'A' in pins:
            inverters += bool(INVERTERS.match(cell))
            net = pins['A']
        elif PORT_GATES.match(cell) and 'A' in pins:
            net = pins['A']
        else:
            return flops, inverters, f'{cell} {plain}'
    return flops, inverters, None


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def read_kit(folder):
    block = re.compile(r'^(module|primitive)\s+(\w+).*?^end\1\b', re.M | re.S)
    modules, primitives = {}, {}
    files = sorted(Path(folder).glob('*.v'))
    if not files:
        fail(f'no cell models in {folder}')
    for path in files:
        for match in block.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            (modules if kind == 'module' else primitives).setdefault(name, match.group(0))
    return modules, primitives


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r'^\s*module\s+(\w+)', Path(path).read_text(), re.M))
    return names


# The kit ships RVT models only, so each LVT and SLVT cell (_L, _SL) is a copy
# of its RVT model under its own name.
def write_cells(path, cells, kit, own):
    modules, primitives = kit
    text = ['// cells.v : kit cell models for the netlist, written by scripts/scan_shift_setup.py',
            '`timescale 1ns/10ps', '`celldefine']
    text += primitives.values()
    missing = []
    for cell in sorted(cells - own):
        rvt = re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', cell)
        if rvt not in modules:
            missing.append(cell)
            continue
        model = modules[rvt].replace(f'module {rvt}', f'module {cell}', 1)
        if 'altos_dff' in model:
            model, count = FLOP_OUTPUT.subn(FLOP_DELAY, model)
            if count != 1:
                fail(f'no single output buffer in the model of {rvt}')
        text.append(model)
    if missing:
        fail('no model for ' + ', '.join(missing))
    text.append('`endcelldefine')
    Path(path).write_text('\n\n'.join(text) + '\n')


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
def write_table(path, source, chains, ports):
    def array(values):
        return "'{" + ', '.join(str(value) for value in values) + '}'

    width = ports['scan_in'][1]
    lines = [
        f'// scan_chains.svh : chain table, written by scripts/scan_shift_setup.py from {source}',
        f'localparam int SCAN_PORTS  = {width};',
        f'localparam int CHAIN_COUNT = {len(chains)};',
        f'localparam int LONGEST     = {max(chain["length"] for chain in chains)};',
        f'localparam int CHAIN_LENGTH    [CHAIN_COUNT] = {array(c["length"] for c in chains)};',
        f'localparam bit CHAIN_ON_PCLK   [CHAIN_COUNT] = {array(int(c["clock"] == "pclk") for c in chains)};',
        f'localparam int CHAIN_INVERTERS [CHAIN_COUNT] = {array(c["inverters"] for c in chains)};',
        f'localparam bit CHAIN_INVERTS   [CHAIN_COUNT] = '
        f'{array((c["length"] + c["inverters"]) % 2 for c in chains)};',
    ]
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='chain table and cell models for the scan shift check')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--kit', required=True, help='folder of the kit cell models')
    parser.add_argument('--models', nargs='*', default=[], help='own models that replace kit cells')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.chains, args.kit, *args.models):
        if not Path(path).exists():
            fail(f'{path} is missing')

    chains = read_chains(args.chains)
    ports, cells, drivers, pins_of = read_netlist(args.netlist)
    for port in ('scan_in', 'scan_out', 'scan_en', 'test_mode', *DOMAINS):
        if port not in ports:
            fail(f'{args.netlist} has no port {port}')
    if len(chains) > ports['scan_in'][1] or ports['scan_in'][1] != ports['scan_out'][1]:
        fail(f'{len(chains)} chains for {ports["scan_in"][1]} scan_in and {ports["scan_out"][1]} scan_out ports')

    # Trace
    for index, chain in enumerate(chains):
        flops, chain['inverters'], end = trace(index, drivers, pins_of)
        notes = []
        if end:
            notes.append(f'trace ends at {end}')
        elif len(flops) != chain['length']:
            notes.append(f'{len(flops)} flops traced')
        if flops and (flops[-1] != chain['head'] or flops[0] != chain['tail']):
            notes.append('head or tail differs from the report')
        if notes:
            print(f'note: chain {index}: ' + ', '.join(notes))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_table(out / 'scan_chains.svh', args.chains, chains, ports)
    write_cells(out / 'cells.v', cells, read_kit(args.kit), module_names(args.models))
    print(f'scan_shift_setup: {len(chains)} chains, '
          f'{sum(chain["length"] for chain in chains)} flops, {len(cells)} cell types')


if __name__ == '__main__':
    main()
