#!/usr/bin/env python3
"""Register groups of a level with their clock, power and output toggle rate."""
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r'sg13g2_(sdfrbp|dfrbp|dllr|dlhq|dlh)')
BUFFER = re.compile(r'sg13g2_(buf|inv|dlygate)')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK'}


def fail(message):
    sys.exit('register_activity: ' + message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error.strerror))


def read_netlist(path):
    cells = {}
    pins = {}
    driver = {}
    for cell, name, body in INSTANCE.findall(read_text(path)):
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        name = name.lstrip('\\')
        connections = {pin: net.lstrip('\\') for pin, net in CONNECTION.findall(body)}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not any(FLOP.match(cell) for cell in cells.values()):
        fail('no registers found in netlist %s' % path)
    return cells, pins, driver


def read_activity(path):
    activity = {}
    for line in read_text(path).splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if 'clk' not in activity:
        fail('no activity for the port clk in %s' % path)
    return activity


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter='\t')
            for row in rows:
                power[row['instance']] = float(row['internal_w']) + float(row['switching_w']) + float(row['leakage_w'])
    except (KeyError, TypeError, ValueError) as error:
        fail('unparsable power table %s: %s' % (path, error))
    except OSError as error:
        fail('cannot read %s: %s' % (path, error.strerror))
    if not power:
        fail('no instances in %s' % path)
    return power


def clock_pin(connections):
    return next(pin for pin in ('CLK', 'GATE_N', 'GATE') if pin in connections)


def trace_clock(name, cells, pins, driver):
    """Follow a clock pin back through buffers: the first clock gate met and the root."""
    gate = None
    net = pins[name][clock_pin(pins[name])]
    for _ in range(200):
        source = driver.get(net)
        if source is None:
            return gate, net
        cell = cells[source]
        if 'lgcp' in cell:
            gate = gate or re.sub(r'\.u_cell$', '', source)
            net = pins[source]['CLK']
        elif BUFFER.match(cell):
            net = pins[source]['A']
        elif cell.startswith('sg13g2_mux2'):
            # Test clock mux: the functional clock sits on A0
            net = pins[source]['A0']
        else:
            return gate, '%s/%s' % (source, cell)
    fail('clock of %s does not reach a root' % name)


def group_name(name):
    name = re.sub(r'\$_\w+$', '', name)
    name = re.sub(r'\[\d+\]', '[*]', name)
    # Numbered copies of one module (u_interp0 to u_interp3) and lockup latches form one group
    name = re.sub(r'\b(u_[a-z_]*[a-z])\d+(?=\.)', r'\1*', name)
    return re.sub(r'^scan_lockup_[\d_]+$', 'scan_lockup_*', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', help='final netlist (6_final.v)')
    parser.add_argument('activity', help="sign-off's per-pin activity (activity.tcl)")
    parser.add_argument('instances', help="sign-off's power table (instances.tsv)")
    parser.add_argument('--low', type=float, default=0.05,
                        help='Q toggles per root clock cycle below which a group counts as quiet')
    parser.add_argument('--rows', type=int, default=0, help='print only this many groups')
    options = parser.parse_args()

    cells, pins, driver = read_netlist(options.netlist)
    activity = read_activity(options.activity)
    power = read_power(options.instances)

    # registers by group
    groups = collections.OrderedDict()
    for name in sorted(cells):
        if not FLOP.match(cells[name]):
            continue
        output = name + '.Q'
        clock = name + '.' + clock_pin(pins[name])
        if name not in power:
            fail('register %s has no row in %s' % (name, options.instances))
        if output not in activity or clock not in activity:
            fail('register %s has no Q or clock activity in %s' % (name, options.activity))
        gate, root = trace_clock(name, cells, pins, driver)
        root_density = activity.get(root, (0.0, 0.0))[0]
        group = groups.setdefault(group_name(name), {
            'flops': 0, 'power': 0.0, 'toggles': 0.0, 'high': 0.0, 'clock_on': 0.0,
            'gates': set(), 'roots': set(), 'free': 0, 'clocked': True})
        group['flops'] += 1
        group['power'] += power[name]
        group['high'] += activity[output][1]
        group['roots'].add(root)
        if gate:
            group['gates'].add(group_name(gate))
        else:
            group['free'] += 1
        if root_density > 0:
            group['toggles'] += activity[output][0] / (root_density / 2)
            group['clock_on'] += activity[clock][0] / root_density
        else:
            group['clocked'] = False

    rows = []
    for name, group in groups.items():
        count = group['flops']
        if not group['gates']:
            clock = 'free ' + ','.join(sorted(group['roots']))
        elif len(group['gates']) == 1:
            clock = 'gated ' + min(group['gates'])
        else:
            clock = 'gated by %d gates' % len(group['gates'])
        if group['gates'] and group['free']:
            clock += ', %d free' % group['free']
        toggles = group['toggles'] / count if group['clocked'] else None
        clock_on = group['clock_on'] / count if group['clocked'] else None
        quiet = not group['gates'] and toggles is not None and toggles < options.low
        rows.append((name, count, clock, clock_on, group['power'] * 1e3, toggles, group['high'] / count, quiet))

    # quiet free-running groups first, each part by power
    rows.sort(key=lambda row: (not row[-1], -row[4]))
    shown = rows[:options.rows] if options.rows else rows
    name_width = max(len(row[0]) for row in shown)
    clock_width = max(len(row[2]) for row in shown)
    layout = '%%-%ds %%6s %%-%ds %%6s %%9s %%8s %%6s %%s' % (name_width, clock_width)
    print(layout % ('group', 'flops', 'clock', 'clk on', 'power mW', 'Q/cycle', 'Q high', 'quiet'))
    for name, count, clock, clock_on, milliwatts, toggles, high, quiet in shown:
        print(layout % (
            name, count, clock, '-' if clock_on is None else '%.3f' % clock_on, '%.3f' % milliwatts,
            '-' if toggles is None else '%.4f' % toggles, '%.3f' % high, 'yes' if quiet else ''))
    print('%d groups, %d registers, %.3f mW; quiet free-running groups (Q below %g a cycle): %.3f mW' % (
        len(rows), sum(row[1] for row in rows), sum(row[4] for row in rows), options.low,
        sum(row[4] for row in rows if row[-1])))


main()
