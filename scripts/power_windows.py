#!/usr/bin/env python3
"""March and imaging power of each level, side by side, from sign-off's report.json files."""
import json
import re
import sys

FIGURES = [
    ('power', 'power_mw'),
    ('internal', 'internal_power_mw'),
    ('switching', 'switching_power_mw'),
    ('leakage', 'leakage_power_mw'),
    ('clock', 'clock_power_mw'),
    ('sequential', 'sequential_power_mw'),
    ('combinational', 'combinational_power_mw'),
    ('macros', 'macro_power_mw'),
]


def read_power(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit('FAIL %s: %s' % (path, error))
    check = report.get('checks', {}).get('power')
    if not check or check.get('status') != 'pass':
        sys.exit('FAIL %s: the power check did not pass' % path)
    figures = report.get('figures', {})
    missing = [name for _, name in FIGURES + [('', 'workload_ns')] if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit('FAIL %s: no figure %s' % (path, ', '.join(missing)))
    notes = ' '.join(check.get('notes', []))

    # A partition run that never read the partition's GDS is not taken, and its copies then count nothing
    estimated = re.search(r'the power of (.*?) is only what Liberty', notes)
    if estimated:
        sys.exit('FAIL %s: %s counted without a run of its own' % (path, estimated.group(1)))

    window = re.search(r'counted from (\S+) to (\S+) ns', notes)
    partitions = re.findall(r'each (\S+) counts with the (\S+) mW', notes)
    return {
        'figures': figures,
        'window': '%s to %s' % window.groups() if window else 'whole run',
        'partitions': ', '.join('%s %s' % pair for pair in partitions) or '-',
    }


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        sys.exit('usage: power_windows.py LEVEL MARCH_REPORT IMAGING_REPORT [LEVEL MARCH_REPORT IMAGING_REPORT ...]')

    # One march and one imaging column a level
    columns = []
    for start in range(0, len(arguments), 3):
        level, march, imaging = arguments[start:start + 3]
        columns.append(('%s march' % level, read_power(march)))
        columns.append(('%s imaging' % level, read_power(imaging)))

    width = max(22, *(len(title) + 2 for title, _ in columns))
    print('%-24s' % 'figure (mW)' + ''.join('%*s' % (width, title) for title, _ in columns))
    for label, name in FIGURES:
        print('%-24s' % label + ''.join('%*.2f' % (width, power['figures'][name]) for _, power in columns))
    print('%-24s' % 'window (ns)' + ''.join('%*s' % (width, power['window']) for _, power in columns))
    print('%-24s' % 'length (ns)' + ''.join('%*.0f' % (width, power['figures']['workload_ns']) for _, power in columns))
    print('%-24s' % 'partition counted at' + ''.join('%*s' % (width, power['partitions']) for _, power in columns))


main()
