#!/usr/bin/env python3
# Scan chain table for the integration notes

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = re.compile(r'^chains (\d+) flops (\d+) shortest (\d+) longest (\d+) spread_pct ([0-9.]+) lockups (\d+)$')
CHAIN = re.compile(r'^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) lockups (\d+) '
                   r'head (\S+) tail (\S+) domains (\S+)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)')
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'GCLK', 'p2c', 'L_HI', 'L_LO'}
SPARE_PREFIX = 'spare_'
BEGIN_MARK = '.. chain table begin'
END_MARK = '.. chain table end'


class TableError(Exception):
    pass


# Print progress on standard error, so that standard output holds only the table
def say(message):
    print(f'chain_table: {message}', file=sys.stderr, flush=True)


# Drop the backslash of an escaped Verilog name
def plain(name):
    return name[1:] if name.startswith('\\') else name


# Read a file that must exist
def read_lines(path, what):
    if not os.path.isfile(path):
        raise TableError(f'missing {what} {path}')
    with open(path) as handle:
        return handle.read().splitlines()


# Read the chain report and check its totals
def read_report(path):
    lines = read_lines(path, 'chain report')
    say(f'reading {path} ({len(lines)} lines)')
    header = None
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if header is None:
            match = HEADER.match(line)
            if not match:
                raise TableError(f'{path}:{number}: not a chain report header: {line[:120]}')
            header = {'chains': int(match[1]), 'flops': int(match[2]), 'lockups': int(match[6])}
            continue
        match = CHAIN.match(line)
        if not match:
            raise TableError(f'{path}:{number}: unparsed line: {line[:120]}')
        index = int(match[1])
        if index in chains:
            raise TableError(f'{path}:{number}: chain {index} listed twice')
        domains = match[8].split(',')
        chains[index] = {
            'scan_in': match[2], 'scan_out': match[3], 'length': int(match[4]),
            'lockups': int(match[5]), 'head': match[6].replace('\\', ''),
            'tail': match[7].replace('\\', ''), 'domains': domains,
        }
        changes = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
        if changes != int(match[5]):
            raise TableError(f'{path}:{number}: chain {index} changes domain {changes} times '
                             f'but lists {match[5]} lockup latches')
    if header is None:
        raise TableError(f'{path}: empty chain report')
    if sorted(chains) != list(range(header['chains'])):
        raise TableError(f'{path}: header gives {header["chains"]} chains, the lines give '
                         f'{sorted(chains)}')
    total = sum(chain['length'] for chain in chains.values())
    if total != header['flops']:
        raise TableError(f'{path}: chain lengths add up to {total}, the header gives {header["flops"]}')
    lockups = sum(chain['lockups'] for chain in chains.values())
    if lockups != header['lockups']:
        raise TableError(f'{path}: chains list {lockups} lockup latches, the header {header["lockups"]}')
    say(f'{header["chains"]} chains, {total} flops, {lockups} lockup latches')
    return chains


# Number the pads of each side in the pad script's order
def read_pads(path):
    text = '\n'.join(read_lines(path, 'pad script'))
    pads = {}
    for side in ('north', 'east', 'south', 'west'):
        match = re.search(r'^set ' + side + r' \{([^}]*)\}', text, re.M)
        if not match:
            raise TableError(f'{path}: no pad list for the {side} side')
        for number, entry in enumerate(match[1].split(), 1):
            pads[entry] = f'{side[0].upper()}{number}'
    say(f'{len(pads)} pads placed by {path}')
    return pads


# Read every cell of the netlist and the driver of each net
def read_netlist(path):
    lines = read_lines(path, 'netlist')
    say(f'reading {path} ({len(lines)} lines)')
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer('\n'.join(lines)):
        kind, name = match[1], plain(match[2])
        if kind == 'module':
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match[3]) if net}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise TableError(f'{path}: net {net} has two drivers, {drivers[net][0]} and {name}')
                drivers[net] = (name, pin)
    if not cells:
        raise TableError(f'{path}: no cell instances found')
    pads = {pins['pad']: name for name, (kind, pins) in cells.items()
            if kind.startswith('sg13g2_IOPad') and 'pad' in pins}
    say(f'{len(cells)} cells, {len(pads)} signal pads')
    return cells, drivers, pads


# Give the net on a pin, which must be connected
def net_on(cells, name, pin):
    net = cells[name][1].get(pin)
    if net is None:
        raise TableError(f'pin {pin} of {cells[name][0]} {name} is not connected')
    return net


# Trace a clock net back to its port or register, which names the domain as the stitch does
def clock_domain(cells, drivers, net):
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return net + ('/fall' if inverted else '')
        name = drivers[net][0]
        kind = cells[name][0]
        if kind.startswith('sg13g2_IOPad'):
            net = net_on(cells, name, 'pad')
        elif re.match(r'sg13g2_(s?df|dl)', kind):
            return name + ('/fall' if inverted else '')
        elif 'gcp' in kind:
            net = net_on(cells, name, 'CLK')
        elif kind.startswith(('sg13g2_inv', 'sg13g2_buf')):
            inverted ^= kind.startswith('sg13g2_inv')
            net = net_on(cells, name, 'A')
        elif kind.startswith('sg13g2_mux2'):
            net = net_on(cells, name, 'A0')
        else:
            raise TableError(f'clock net {net} is driven by {kind} {name}')
    raise TableError(f'clock net {net} is more than 64 cells deep')


# Step back from a net through buffers, delay cells and inverters, counting the inversions
def through_buffers(cells, drivers, net):
    inversions = 0
    while net in drivers:
        name = drivers[net][0]
        kind = cells[name][0]
        if not kind.startswith(('sg13g2_buf', 'sg13g2_dlygate', 'sg13g2_inv')):
            break
        inversions += kind.startswith('sg13g2_inv')
        net = net_on(cells, name, 'A')
    return net, inversions


# Walk a chain back from its scan-out pad to its scan-in pad
def trace_chain(cells, drivers, pads, index, chain):
    if chain['scan_out'] not in pads or chain['scan_in'] not in pads:
        raise TableError(f'chain {index}: no pad on {chain["scan_out"]} or {chain["scan_in"]}')
    net, inversions = through_buffers(cells, drivers, net_on(cells, pads[chain['scan_out']], 'c2p'))
    driver, _ = drivers.get(net, (None, None))
    if driver is None or not cells[driver][0].startswith('sg13g2_mux2'):
        raise TableError(f'chain {index}: {chain["scan_out"]} is not driven by the pad-sharing mux')

    # Take the mux's scan side, A1, which the stitch joined to the chain's tail
    net = net_on(cells, driver, 'A1')
    elements = []
    for _ in range(2 * chain['length'] + 10):
        net, hop_inversions = through_buffers(cells, drivers, net)
        inversions += hop_inversions
        if net not in drivers:
            raise TableError(f'chain {index}: net {net} has no driver')
        name, _ = drivers[net]
        kind, pins = cells[name]
        if kind.startswith('sg13g2_sdf'):
            elements.append(('flop', name, clock_domain(cells, drivers, net_on(cells, name, 'CLK'))))
            net = net_on(cells, name, 'SCD')
        elif kind.startswith('sg13g2_dllrq'):
            elements.append(('lockup', name, clock_domain(cells, drivers, net_on(cells, name, 'GATE_N'))))
            net = net_on(cells, name, 'D')
        elif kind == 'sg13g2_IOPadIn':
            if pins.get('pad') != chain['scan_in']:
                raise TableError(f'chain {index} starts at {pins.get("pad")}, not {chain["scan_in"]}')
            break
        else:
            raise TableError(f'chain {index}: {kind} {name} on the scan path')
    else:
        raise TableError(f'chain {index}: no scan-in pad reached')
    if inversions % 2:
        raise TableError(f'chain {index}: {inversions} inversions on the scan path, so the chain inverts')
    elements.reverse()
    return elements


# Group the traced chain into clock domains and hold it to the report
def segments_of(index, chain, elements):
    flops = [element for element in elements if element[0] == 'flop']
    if len(flops) != chain['length']:
        raise TableError(f'chain {index}: {len(flops)} flops traced, the report gives {chain["length"]}')
    if flops[0][1] != chain['head'] or flops[-1][1] != chain['tail']:
        raise TableError(f'chain {index}: traced from {flops[0][1]} to {flops[-1][1]}, the report '
                         f'gives {chain["head"]} to {chain["tail"]}')
    segments = []
    lockups = []
    latch = None
    last = None
    for kind, name, domain in elements:
        if kind == 'lockup':
            if last is None or latch is not None or domain != last[1]:
                raise TableError(f'chain {index}: lockup latch {name} does not follow a flop of its own clock')
            latch = name
            continue
        if last is not None and domain != last[1]:
            if latch is None:
                raise TableError(f'chain {index}: no lockup latch between {last[0]} ({last[1]}) '
                                 f'and {name} ({domain})')
            lockups.append((latch, last[1], domain))
            latch = None
        elif latch is not None:
            raise TableError(f'chain {index}: lockup latch {latch} between two flops of {domain}')
        if not segments or segments[-1][0] != domain:
            segments.append([domain, 0])
        segments[-1][1] += 1
        last = (name, domain)
    traced_domains = [domain for domain, _ in segments]
    if traced_domains != chain['domains']:
        raise TableError(f'chain {index}: traced domains {traced_domains}, the report gives {chain["domains"]}')
    if len(lockups) != chain['lockups']:
        raise TableError(f'chain {index}: {len(lockups)} lockup latches traced, the report gives {chain["lockups"]}')
    spares = [name for _, name, _ in flops if name.startswith(SPARE_PREFIX)]
    return segments, lockups, spares


# Write the table between its two marker comments
def write_table(chains, traced, pads, run):
    lines = [
        BEGIN_MARK,
        f'.. Written by scripts/chain_table.py from the chain report and routed netlist of {run}.',
        '',
        f'.. list-table:: Scan chains ({run})',
        '   :header-rows: 1',
        '   :widths: 7 14 14 8 8 28 25' if traced else '   :widths: 7 14 14 8 30 27',
        '',
        '   * - Chain',
        '     - Scan in',
        '     - Scan out',
        '     - Length',
    ] + (['     - Spare flops'] if traced else []) + [
        '     - Clock domains in chain order' + (' (flops)' if traced else ''),
        '     - Lockup latches' + ('' if traced else ' (count)'),
    ]
    for index in sorted(chains):
        chain = chains[index]
        pad_in = pads.get(chain['scan_in'])
        pad_out = pads.get(chain['scan_out'])
        if pad_in is None or pad_out is None:
            raise TableError(f'chain {index}: {chain["scan_in"]} or {chain["scan_out"]} is not in the pad script')
        spare_cell = []
        if index in traced:
            segments, lockups, spares = traced[index]
            spare_cell = [f'     - {len(spares)}']
            domains = ', '.join(f'{domain} ({count})' for domain, count in segments)
            latches = ', '.join(f'``{name}`` ({first} to {second})' for name, first, second in lockups)
        else:
            domains = ', '.join(chain['domains'])
            latches = str(chain['lockups'])
        lines += [
            f'   * - {index}',
            f'     - ``{chain["scan_in"]}`` ({pad_in})',
            f'     - ``{chain["scan_out"]}`` ({pad_out})',
            f'     - {chain["length"]}',
        ] + spare_cell + [
            f'     - {domains}',
            f'     - {latches}',
        ]
    lines += ['', END_MARK]
    return '\n'.join(lines) + '\n'


# Replace the table between the markers of a document
def put_into(path, table):
    text = '\n'.join(read_lines(path, 'document')) + '\n'
    begin = text.find(BEGIN_MARK + '\n')
    end = text.find(END_MARK + '\n')
    if begin < 0 or end < begin:
        raise TableError(f'{path}: no "{BEGIN_MARK}" and "{END_MARK}" lines to replace')
    with open(path, 'w') as handle:
        handle.write(text[:begin] + table + text[end + len(END_MARK) + 1:])


def main():
    build = os.environ.get('BUILD', os.path.join(ROOT, 'build'))
    parser = argparse.ArgumentParser(description='Write the scan chain table as reStructuredText.')
    parser.add_argument('--report', default=os.path.join(build, 'tcon', 'scan_chains.rpt'))
    parser.add_argument('--netlist', default=os.path.join(build, 'tcon', 'results', 'ihp-sg13g2', 'tcon',
                                                         'base', '6_final.v'),
                        help='routed netlist to trace the chains in; "none" to take the report alone')
    parser.add_argument('--pads', default=os.path.join(ROOT, 'flow', 'pad.tcl'))
    parser.add_argument('--run', required=True, help='the run that built the layout, as in "run 16"')
    output = parser.add_mutually_exclusive_group()
    output.add_argument('--out', help='file to write; default standard output')
    output.add_argument('--into', help='document whose chain table is replaced')
    arguments = parser.parse_args()

    try:
        chains = read_report(arguments.report)
        pads = read_pads(arguments.pads)
        traced = {}
        if arguments.netlist != 'none':
            cells, drivers, pads_in_netlist = read_netlist(arguments.netlist)
            for index in sorted(chains):
                elements = trace_chain(cells, drivers, pads_in_netlist, index, chains[index])
                traced[index] = segments_of(index, chains[index], elements)
                segments, lockups, spares = traced[index]
                say(f'chain {index}: {chains[index]["length"]} flops in '
                    + ', '.join(f'{domain} ({count})' for domain, count in segments)
                    + f', {len(lockups)} lockup latches, {len(spares)} spare flops')
        table = write_table(chains, traced, pads, arguments.run)
        if arguments.into:
            put_into(arguments.into, table)
            say(f'table of {len(chains)} chains written into {arguments.into}')
        elif arguments.out:
            with open(arguments.out, 'w') as handle:
                handle.write(table)
            say(f'table of {len(chains)} chains written to {arguments.out}')
        else:
            sys.stdout.write(table)
            say(f'table of {len(chains)} chains written')
    except TableError as error:
        say(f'FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
