#!/usr/bin/env python3
"""Power of one database by part, unit, clock-tree level and clock gate, as tables.

Reads an instance power table (sign-off's power/instances.tsv or one from
scripts/power_estimate.tcl), the clock networks from scripts/clock_levels.tcl
and the workload's activity. With --clock-only, a second table from
scripts/power_estimate.tcl with POWER_CLOCK_ONLY set gives the registers'
clock pins.
"""
import argparse
import collections
import csv
import re


def read_table(path):
    with open(path) as handle:
        return {row['instance'].replace('\\', ''): row for row in csv.DictReader(handle, delimiter='\t')}


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f'no activity read from {path}')
    return activity


def level_of(row):
    name = row['instance']
    master = row['master']
    if row['kind'] == 'register':
        return 'registers'
    if row['kind'] == 'macro':
        return 'SRAM macros'
    if row['gate'] == 'ring_clk':
        return 'ring_clk tree'
    if 'slgcp' in master:
        return 'gate copies'
    if name.startswith('clkleaf_'):
        return 'leaf buffers'
    if name.startswith('clkgroup_'):
        return 'group buffers'
    if name.startswith('clkdrive_'):
        return 'drive buffers'
    if 'dlygate' in master or re.match(r'clock_(tap_|group_)?delay\d+$', name):
        return 'balancing delay cells'
    if name.startswith('clock_trunk'):
        return 'trunk'
    if name.startswith('clock_register_root') or re.match(r'clock_(band|spine)_\d+_(run_\d+|tap)$', name):
        return 'spine runs and region taps'
    if name.startswith('sram_clock') or name.endswith('_clock_buffer'):
        return 'SRAM branch'
    if name.startswith('clkbuf_'):
        return 'region trees'
    raise SystemExit(f'clock cell {name} ({master}) fits no level')


def unit_of(name, cell, clock_cells):
    if name in clock_cells:
        return 'clock tree and gates'
    if cell.startswith('RM_'):
        return 'SRAM macros'
    if name.startswith('u_writer.u_demapper'):
        return 'demapper'
    if re.match(r'u_\w+_A_D(IN|OUT)_\d+_buffer$', name) or re.match(r'(hold|place|input|output|wire|scan_tap|reset_tree|fanout|reach_buffer|split|rebuffer|clone)', name):
        return 'repair, hold, port and scan buffers'
    if re.match(r'(FILLER|TAP|PHY|ANTENNA|trunk_diode)', name):
        return 'fill, tap and diode cells'
    if name.startswith('pt_out_') or 'trunk' in name:
        return 'u_passthru'
    if name.startswith('u_'):
        return name.split('.')[0]
    return 'top-level registers and logic'


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ['  '.join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def mw(value):
    return f'{value * 1e3:.3f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances')
    parser.add_argument('levels')
    parser.add_argument('activity')
    parser.add_argument('--clock-only')
    parser.add_argument('--gates', type=int, default=10)
    args = parser.parse_args()

    power = read_table(args.instances)
    activity = read_activity(args.activity)
    with open(args.levels) as handle:
        levels = [dict(row, instance=row['instance'].replace('\\', ''), gate=row['gate'].replace('\\', ''))
                  for row in csv.DictReader(handle, delimiter='\t')]
    missing = [row['instance'] for row in levels if row['instance'] not in power]
    if missing:
        raise SystemExit(f'{len(missing)} clock cells have no power, first {missing[0]}')

    total = sum(float(row['total_w']) for row in power.values())
    print(f'total {mw(total)} mW over {len(power)} instances\n')

    # Units
    clock_cells = {row['instance'] for row in levels if row['kind'] == 'cell'}
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        entry = units[unit_of(name, row['cell'], clock_cells)]
        entry[0] += 1
        entry[1] += float(row['internal_w'])
        entry[2] += float(row['switching_w'])
        entry[3] += float(row['total_w'])
    rows = [(unit, count, mw(internal), mw(switching), mw(whole), f'{100 * whole / total:.1f}')
            for unit, (count, internal, switching, whole) in sorted(units.items(), key=lambda item: -item[1][3])]
    print(table(('unit', 'cells', 'internal mW', 'switching mW', 'total mW', '%'), rows) + '\n')

    # Clock-tree levels
    tree = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in levels:
        entry = tree[level_of(row)]
        record = power[row['instance']]
        entry[0] += 1
        entry[1] += float(record['internal_w'])
        entry[2] += float(record['switching_w'])
        entry[3] += float(record['total_w'])
    rows = [(level, count, mw(internal), mw(switching), mw(whole))
            for level, (count, internal, switching, whole) in sorted(tree.items(), key=lambda item: -item[1][3])]
    if args.clock_only:
        clock_only = read_table(args.clock_only)
        pins = sum(float(clock_only[row['instance']]['internal_w']) for row in levels if row['kind'] == 'register')
        rows.append(('registers, clock pins alone', tree['registers'][0], mw(pins), '', mw(pins)))
    print(table(('level', 'cells', 'internal mW', 'switching mW', 'total mW'), rows) + '\n')

    # Clock gates: enable duty and what hangs below each
    # Transitions a second of a clock that runs in every cycle at 100 MHz
    period_rate = 2e8
    gates = collections.defaultdict(lambda: {'registers': 0, 'copies': set(), 'power': 0.0})
    upper = {'region trees', 'spine runs and region taps', 'trunk', 'SRAM branch', 'SRAM macros',
             'balancing delay cells', 'ring_clk tree'}
    for row in levels:
        if level_of(row) in upper:
            continue
        gate = row['gate']
        key = gate if gate in ('clk', 'ring_clk') else re.sub(r'_copy\d+$', '', gate)
        if 'slgcp' in row['master']:
            key = re.sub(r'_copy\d+$', '', row['instance'])
            gates[key]['copies'].add(row['instance'])
        if row['kind'] == 'register':
            gates[key]['registers'] += 1
        gates[key]['power'] += float(power[row['instance']]['total_w'])
    def duty(key):
        if key in ('clk', 'ring_clk'):
            return 1.0
        figure = activity.get(key + '.GCLK')
        if figure is None:
            raise SystemExit(f'no activity for {key}.GCLK')
        return figure[0] / period_rate
    rows = []
    for key, entry in sorted(gates.items(), key=lambda item: -item[1]['registers']):
        if key in ('clk', 'ring_clk') or len(rows) < args.gates:
            name = f'none ({key})' if key in ('clk', 'ring_clk') else key.replace('.u_cell', '')
            rows.append((name, entry['registers'], len(entry['copies']) or '.', f'{duty(key):.3f}', mw(entry['power'])))
    print(table(('gate', 'registers', 'copies', 'duty', 'mW below'), rows) + '\n')
    weighted = sum(entry['registers'] * duty(key) for key, entry in gates.items() if key != 'ring_clk')
    registers = sum(entry['registers'] for key, entry in gates.items() if key != 'ring_clk')
    print(f'clk registers {registers}, mean share of cycles clocked {weighted / registers:.3f}\n')

    # Macros
    rows = []
    for name, row in sorted(power.items()):
        if not row['cell'].startswith('RM_'):
            continue
        duties = [activity.get(f'{name}.{pin}', (0.0, float('nan')))[1] for pin in ('A_MEN', 'A_REN', 'A_WEN')]
        rows.append((name.replace('.u_macro', ''), mw(float(row['total_w'])), *[f'{d:.4f}' for d in duties]))
    print(table(('macro', 'mW', 'A_MEN duty', 'A_REN duty', 'A_WEN duty'), rows))


main()
