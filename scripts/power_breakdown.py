#!/usr/bin/env python3
"""Power of a level by cell class, from the instance table of sign-off's power check."""
import collections
import csv
import re
import sys


def cell_class(name, cell):
    leaf = name.split('/')[-1]
    if cell.startswith('RM_IHPSG13'):
        return 'SRAMs'
    if cell.startswith('tdi_slice'):
        return 'partitions'
    if re.match(r'(clkbuf|delaybuf|clock|test_clock)_', leaf) and cell.startswith('sg13g2_buf_'):
        return 'clock buffers %s' % cell.replace('sg13g2_', '')
    if leaf.startswith('clkload'):
        return 'clock dummy loads'
    if 'lgcp' in cell:
        return 'clock gates'
    if re.search(r'dfrbp|dlhq|dllr|dlh', cell):
        return 'registers and latches'
    if cell.startswith('sg13g2_dlygate') or leaf.startswith('hold'):
        return 'delay cells (hold)'
    if re.match(r'sg13g2_(buf|inv)_', cell):
        return 'data buffers and inverters'
    if re.match(r'sg13g2_(fill|decap|antenna|tie)', cell):
        return 'fill, ties, diodes'
    return 'logic'


def main():
    table, = sys.argv[1:]
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in csv.DictReader(open(table), delimiter='\t'):
        entry = power[cell_class(row['instance'], row['cell'])]
        entry[0] += 1
        entry[1] += float(row['internal_w'])
        entry[2] += float(row['switching_w'])
        entry[3] += float(row['leakage_w'])
    total = sum(sum(entry[1:]) for entry in power.values())
    if not power or total <= 0:
        sys.exit('no power in %s' % table)
    print('%-30s %8s %10s %10s %10s %7s' % ('class', 'cells', 'internal', 'switching', 'total mW', 'share'))
    for name, entry in sorted(power.items(), key=lambda item: -sum(item[1][1:])):
        cells, internal, switching, leakage = entry
        print('%-30s %8d %10.3f %10.3f %10.3f %6.1f%%' % (
            name, cells, internal * 1e3, switching * 1e3, (internal + switching + leakage) * 1e3,
            100 * (internal + switching + leakage) / total))
    print('%-30s %8s %10s %10s %10.3f' % ('total', '', '', '', total * 1e3))


main()
