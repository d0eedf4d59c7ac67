#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys

# UNITS BY LEVEL

# Registers are found by name. A rule gives the unit of the flop and the
# unit of the logic in its data cone. The tile's flops are grouped by
# pipeline stage and its logic by function; a rule without a stage takes it
# from the name. At the top a flop belongs to the unit of its logic.
TILE_REGISTERS = [
    (r'^(index|phase|freq|rate|amplitude|phase_reset|mute)_in\b', 1, 'broadcast registers'),
    (r'^amplitude_(?P<stage>[2-8])\[', None, 'amplitude'),
    (r'^u_amplitude_(?P<stage>[2-8])\.delayed\[', None, 'amplitude'),
    (r'^u_base\.(partial|index_rate|index_2)\[', 2, 'base offset'),
    (r'^u_base\.(freq_2|rate_2)\[', 2, 'lane offsets'),
    (r'^u_base\.base_3\[', 3, 'base offset'),
    (r'^u_base\.(tile_freq|rate_3)\[', 3, 'lane offsets'),
    (r'^u_base\.base\[', 4, 'base offset'),
    (r'^u_base\.offset_[123]\[', 4, 'lane offsets'),
    (r'^u_lane_\d\.(sign_5|folded)\b', 5, 'fold'),
    (r'^u_lane_\d\.(sign_6|value_6|slope_6|fraction)\b', 6, 'coarse table'),
    (r'^u_lane_\d\.(sign_7|value_7|correction)\b', 7, 'correction'),
    (r'^u_lane_\d\.sine\[', 8, 'correction'),
    (r'^u_lane_\d\.(partial_high|partial_low)\[', 9, 'amplitude'),
    (r'^u_lane_\d\.rounded\[', 10, 'amplitude'),
    (r'^u_lane_\d\.sample\[', 11, 'amplitude'),
    (r'^sample\[', 12, 'amplitude'),
]

TOP_REGISTERS = [
    (r'^u_reg_if\.', None, 'register port'),
    (r'^u_cmd_if\.', None, 'command interface'),
    (r'^u_profile_bank\.', None, 'profile bank'),
    (r'^u_ramp_ctrl\.', None, 'ramp controller'),
    (r'^u_accum\.', None, 'accumulators'),
    (r'^u_bc_pipe\.', None, 'broadcast trunk and stage B banks'),
    (r'^u_rst_sync\.', None, 'reset synchronizers'),
]

# Cones that end at an output port, or at an input of a tile at the top.
TILE_PORTS = [(r'^(sample|scan_out)\b', 'output buffers')]
TOP_PORTS = [
    (r'^(sample|scan_out)\b', 'port-buffer strip'),
    (r'^reg_', 'register port'),
    (r'^cmd_', 'command interface'),
]
TOP_MACRO_PINS = [
    (r'^(bc_|rst_n$)', 'broadcast trunk and stage B banks'),
    (r'^tile_index', 'tile index ties'),
    (r'^(scan_|test_mode)', 'scan'),
]

TILE_UNITS = (['broadcast registers', 'base offset', 'lane offsets', 'fold', 'coarse table', 'correction',
               'amplitude'] + ['stage %d flops' % stage for stage in range(2, 13)] +
              ['output buffers', 'clock tree and clock gates', 'spares', 'fill and taps', 'other'])
TOP_UNITS = ['register port', 'command interface', 'profile bank', 'ramp controller', 'accumulators',
             'broadcast trunk and stage B banks', 'tiles', 'port-buffer strip', 'clock tree and clock gates',
             'spares', 'fill and taps', 'other']
CLOCK_UNIT = 'clock tree and clock gates'

# Cones that reach no unit's endpoint go to other, under what they serve.
OTHER_REASONS = {
    'scan': 'scan chains and enables',
    'reset synchronizers': 'reset synchronizers',
    'tile index ties': 'tile index ties',
    None: 'no endpoint reached',
}

PHYSICAL_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
SPARE = re.compile(r'^spare_')
DATA_PINS = {'D'}
SCAN_PINS = {'SI', 'SE'}
GATE_ENABLE_PINS = {'ENA'}
TABLE_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
REPORT_FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
                  'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw']
TOLERANCE_MW = 0.0005


# INPUTS

def read_table(path, failures):
    rows = {}
    with open(path) as file:
        if file.readline().rstrip('\n').split('\t') != TABLE_HEADER:
            failures.append('%s line 1: not the header of an instance table' % path)
            return rows
        for number, line in enumerate(file, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                failures.append('%s line %d: cannot be read: %s' % (path, number, line.strip()[:80]))
                continue
            if fields[0] in rows:
                failures.append('%s line %d: %s listed twice' % (path, number, fields[0]))
                continue
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        failures.append('%s: no instance rows' % path)
    return rows


def read_classes(path, failures):
    classes = collections.defaultdict(set)
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) == 3 and parts[0] == 'GROUP':
                classes[parts[2]].add(parts[1])
    if not classes:
        failures.append('%s: no GROUP lines' % path)
    return classes


def read_clock_pins(path, failures):
    power = {}
    internal = {}
    with open(path) as file:
        for number, row in enumerate(csv.DictReader(file, delimiter='\t'), 2):
            try:
                power[row['instance']] = float(row['clock_pin_w'])
                internal[row['instance']] = float(row['internal_w'])
            except (KeyError, TypeError, ValueError):
                failures.append('%s line %d: cannot be read' % (path, number))
    if not power:
        failures.append('%s: no flop rows' % path)
    return power, internal


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            for line in file:
                match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)', line)
                if match:
                    if match.group(1) == 'cell':
                        cell, pin = match.group(2), None
                    else:
                        pin = re.sub(r'\[.*$', '', match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def net_names(expression):
    names = []
    for part in expression.strip().strip('{}').split(','):
        part = part.strip().lstrip('\\').strip()
        if part and not re.match(r"^\d*'[bhd]", part):
            names.append(part)
    return names


def read_netlist(path, module, failures):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    start = re.search(r'\bmodule\s+%s\b' % re.escape(module), text)
    if not start:
        failures.append('%s: no module %s' % (path, module))
        return {}, {}
    body = text[start.end():text.index('endmodule', start.end())]
    instances = {}
    ports = {}
    for statement in body.split(';'):
        declaration = re.match(r'\s*(input|output|inout)\s*(\[[^\]]*\])?(.*)', statement, re.S)
        if declaration:
            for name in declaration.group(3).split(','):
                ports[name.strip().lstrip('\\').strip()] = declaration.group(1)
            continue
        match = re.match(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('wire', 'reg', 'assign', 'supply0', 'supply1'):
            continue
        cell, name, connections = match.groups()
        pins = {pin: net_names(expression)
                for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections)}
        instances[name.lstrip('\\')] = (cell, pins)
    if not instances:
        failures.append('%s: no instances in module %s' % (path, module))
    return instances, ports


# DATA CONES

def first_rule(rules, name, default):
    return next((unit for pattern, unit in rules if re.match(pattern, name)), default)


def cone_counts(instances, ports, directions, kinds, register_logic, port_rules, macro_rules, failures):
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            failures.append('cell %s of %s has no Liberty' % (cell, name))
            continue
        for pin, nets in pins.items():
            if directions[cell].get(pin) == 'output':
                for net in nets:
                    driver[net] = name

    endpoints = []
    for name, (cell, pins) in instances.items():
        kind = kinds.get(name)
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) != 'input':
                continue
            unit = None
            if kind == 'register' and pin in DATA_PINS:
                unit = register_logic.get(name)
            elif kind in ('register', 'clock') and pin in SCAN_PINS:
                unit = 'scan'
            elif kind == 'clock' and pin in GATE_ENABLE_PINS:
                unit = CLOCK_UNIT
            elif kind == 'macro':
                unit = first_rule(macro_rules, pin, None)
            if unit:
                endpoints.extend((unit, net) for net in nets)
    for port, direction in ports.items():
        if direction == 'output':
            unit = first_rule(port_rules, port, 'scan' if port.startswith('scan_out') else None)
            nets = [port] if port in driver else [net for net in driver if net.startswith(port + '[')]
            endpoints.extend((unit, net) for net in nets)

    counts = collections.defaultdict(collections.Counter)
    for unit, net in endpoints:
        seen = set()
        stack = [net]
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in seen or kinds.get(name) != 'logic':
                continue
            seen.add(name)
            counts[name][unit] += 1
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if directions[cell].get(pin) == 'input':
                    stack.extend(nets)
    return counts


def register_units(name, rules, tile):
    for pattern, stage, logic in rules:
        match = re.search(pattern, name)
        if not match:
            continue
        if not tile:
            return logic, logic
        stage = int(match.groupdict().get('stage') or stage)
        return ('broadcast registers' if stage == 1 else 'stage %d flops' % stage), logic
    return None, None


# REPORT

def write_report(out, design, tile, figures, unit_names, members, table, kinds, clock_pin, other_reason):
    total_mw = figures['power_mw']
    macro_mw = figures.get('macro_power_mw', 0.0)
    own_mw = total_mw - macro_mw

    def mw(names, column=4):
        return sum(table[name][column] for name in names) * 1e3

    out.write('Power of %s by group and unit at the sign-off\'s workload, TT (mW)\n\n' % design)
    out.write('By group, from the sign-off report\n')
    out.write('  total %.3f: internal %.3f, switching %.3f, leakage %.4f\n' % (
        total_mw, figures['internal_power_mw'], figures['switching_power_mw'], figures['leakage_power_mw']))
    out.write('  clock %.3f, sequential %.3f, combinational %.3f, macro %.3f, pad %.3f\n\n' % (
        figures['clock_power_mw'], figures['sequential_power_mw'], figures['combinational_power_mw'],
        macro_mw, figures.get('pad_power_mw', 0.0)))

    out.write('By unit\n')
    out.write('  %-34s %6s %5s %8s %6s %8s %8s %8s %8s\n' % (
        'unit', 'cells', 'flops', 'total', 'share', 'internal', 'switch', 'leak uW', 'clk pins'))
    sums = collections.Counter()
    for unit in unit_names:
        names = members[unit]
        flops = [name for name in names if kinds[name] == 'register']
        power = mw(names) + (macro_mw if unit == 'tiles' else 0.0)
        pins = sum(clock_pin.get(name, 0.0) for name in flops) * 1e3
        sums.update({'cells': len(names), 'flops': len(flops), 'power': power, 'pins': pins})
        out.write('  %-34s %6d %5d %8.3f %5.1f%% %8.3f %8.3f %8.2f %8.3f\n' % (
            unit, len(names), len(flops), power, 100 * power / total_mw, mw(names, 1), mw(names, 2),
            mw(names, 3) * 1e3, pins))
    out.write('  %-34s %6d %5d %8.3f %5.1f%% %35s %8.3f\n' % (
        'total', sums['cells'], sums['flops'], sums['power'], 100 * sums['power'] / total_mw, '', sums['pins']))

    reasons = collections.defaultdict(list)
    for name in members['other']:
        reasons[OTHER_REASONS[other_reason.get(name)]].append(name)
    out.write('  other: %s\n' % ', '.join('%s %d cells %.3f mW' % (reason, len(names), mw(names))
                                          for reason, names in sorted(reasons.items())))
    if not tile:
        out.write('  tiles: the report\'s macro power, %.3f mW a tile on average (the table lists the %d at 0)\n' % (
            macro_mw / max(len(members['tiles']), 1), len(members['tiles'])))
        out.write('  the top\'s own cells: %.3f mW, %.1f%%\n' % (own_mw, 100 * own_mw / total_mw))

    clock_cells = [name for name in members[CLOCK_UNIT] if kinds[name] == 'clock']
    gates = [name for name in clock_cells if table[name][0].startswith('ICG')]
    buffers = [name for name in clock_cells if name not in gates]
    sizes = collections.Counter(re.sub(r'_ASAP7.*', '', table[name][0]) for name in buffers)
    flops = [name for name in table if kinds[name] == 'register']
    own = '' if tile else ', %.1f%% of its own cells' % (100 * mw(buffers) / own_mw)
    out.write('\nClock\n')
    out.write('  tree buffers: %d (%s), %.3f mW, %.1f%% of %s%s\n' % (
        len(buffers), ', '.join('%d %s' % (count, size) for size, count in sorted(sizes.items())),
        mw(buffers), 100 * mw(buffers) / total_mw, design, own))
    out.write('  clock gates: %d, %.3f mW\n' % (len(gates), mw(gates)))
    out.write('  flop clock pins: %d flops, %.3f mW, %.1f%% (spare flops %.3f mW)\n' % (
        len(flops), sums['pins'], 100 * sums['pins'] / total_mw,
        sum(clock_pin.get(name, 0.0) for name in members['spares']) * 1e3))
    together = mw(buffers) + mw(gates) + sums['pins']
    out.write('  tree, gates and clock pins together: %.3f mW, %.1f%%\n' % (together, 100 * together / total_mw))
    out.write('  A flop\'s clock-pin power is the internal power that OpenSTA gives it on the sign-off\'s\n'
              '  netlist, TT parasitics and activity once its other pins stop toggling and keep their duty.\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['tile', 'top'], required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--macro', help='module of the hard macros at this level')
    parser.add_argument('--power', required=True, help='folder of the sign-off power run')
    parser.add_argument('--table', help='instance table in place of the power run\'s own')
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--clock-pins', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--members', help='file to list each instance with its unit')
    args = parser.parse_args()
    tile = args.level == 'tile'
    unit_names = TILE_UNITS if tile else TOP_UNITS
    table_path = args.table or os.path.join(args.power, 'instances.tsv')
    classes_path = os.path.join(args.power, 'clocks.log')

    missing = [path for path in [table_path, classes_path, args.report, args.netlist, args.clock_pins] + args.liberty
               if not os.path.isfile(path)]
    for path in missing:
        print('FAIL %s is missing' % path)
    if missing:
        return 1
    figures = json.load(open(args.report)).get('figures', {})
    absent = [key for key in REPORT_FIGURES if key not in figures]
    if absent:
        print('FAIL %s has no %s: not a run that checked power' % (args.report, ', '.join(absent)))
        return 1

    failures = []
    table = read_table(table_path, failures)
    classes = read_classes(classes_path, failures)
    clock_pin, flop_internal = read_clock_pins(args.clock_pins, failures)
    instances, ports = read_netlist(args.netlist, args.design, failures)
    directions = read_directions(args.liberty)

    # KINDS

    kinds = {}
    register_flop = {}
    register_logic = {}
    unconnected = []
    unlisted = []
    for name in sorted(set(table) | set(instances)):
        cell = table[name][0] if name in table else instances[name][0]
        if PHYSICAL_CELL.match(cell):
            kinds[name] = 'physical'
        elif cell == args.macro:
            kinds[name] = 'macro'
        elif 'clock' in classes.get(name, ()):
            kinds[name] = 'clock'
        elif 'sequential' in classes.get(name, ()):
            kinds[name] = 'register'
            register_flop[name], register_logic[name] = register_units(
                name, TILE_REGISTERS if tile else TOP_REGISTERS, tile)
        else:
            kinds[name] = 'logic'
        if name not in instances and kinds[name] != 'physical':
            unconnected.append(name)
        if name not in table:
            unlisted.append(name)
    if unconnected:
        failures.append('%d instances of the table are not in the netlist, %s first' % (len(unconnected), unconnected[0]))
    if unlisted:
        failures.append('%d instances of the netlist have no row in the table, %s first' % (len(unlisted), unlisted[0]))

    # LOGIC BY CONE

    # A logic cell goes to the unit with the most endpoints in its fanout.
    # Scan paths and the cones of other's registers count only for a cell
    # that reaches no unit's endpoint, which then belongs to other.
    counts = cone_counts(instances, ports, directions, kinds, register_logic,
                         TILE_PORTS if tile else TOP_PORTS, [] if tile else TOP_MACRO_PINS, failures)
    order = {unit: index for index, unit in enumerate(unit_names)}
    logic_unit = {}
    other_reason = {}
    for name in kinds:
        if kinds[name] != 'logic':
            continue
        found = counts.get(name, {})
        units = [unit for unit in found if unit in order]
        if units:
            logic_unit[name] = min(units, key=lambda unit: (-found[unit], order[unit]))
        else:
            logic_unit[name] = 'other'
            other_reason[name] = max(found, key=lambda unit: (unit != 'scan', found[unit])) if found else None
    for name, unit in register_flop.items():
        if unit is not None and unit not in order:
            register_flop[name] = 'other'
            other_reason[name] = unit

    # UNITS

    # One query a unit, each evaluated on its own, so that an instance that
    # two queries take, or none, shows.
    def spare(name):
        return bool(SPARE.match(name)) and kinds[name] != 'physical'

    def function_query(unit):
        return lambda name: not spare(name) and (
            (kinds[name] == 'register' and register_flop.get(name) == unit) or
            (kinds[name] == 'logic' and logic_unit.get(name) == unit))

    queries = {unit: function_query(unit) for unit in unit_names}
    queries.update({
        'fill and taps': lambda name: kinds[name] == 'physical',
        'spares': spare,
        CLOCK_UNIT: lambda name: not spare(name) and (kinds[name] == 'clock' or logic_unit.get(name) == CLOCK_UNIT),
        'tiles': lambda name: kinds[name] == 'macro',
    })

    members = collections.defaultdict(list)
    unplaced = []
    for name in sorted(table):
        taken = [unit for unit in unit_names if queries[unit](name)]
        if len(taken) == 1:
            members[taken[0]].append(name)
        else:
            unplaced.append((name, taken))
    for name, taken in unplaced[:10]:
        if taken:
            failures.append('instance %s falls in %s' % (name, ' and '.join(taken)))
        else:
            failures.append('instance %s (%s) falls in no unit' % (name, table[name][0]))
    if len(unplaced) > 10:
        failures.append('%d more instances fall in no unit or in two' % (len(unplaced) - 10))
    for unit in unit_names:
        if not members[unit]:
            failures.append('%s: no instance matches' % unit)

    if args.members:
        with open(args.members, 'w') as file:
            file.write('instance\tcell\tunit\ttotal_w\tserves\n')
            for unit in unit_names:
                for name in members[unit]:
                    serves = OTHER_REASONS[other_reason.get(name)] if unit == 'other' else ''
                    file.write('%s\t%s\t%s\t%s\t%s\n' % (name, table[name][0], unit, table[name][4], serves))

    # CHECKS

    flops = [name for name in table if kinds[name] == 'register']
    without = [name for name in flops if name not in clock_pin]
    if without:
        failures.append('%d flops have no clock-pin power, %s first' % (len(without), without[0]))
    extra = [name for name in clock_pin if name not in table]
    if extra:
        failures.append('%d flops of the clock-pin table have no row, %s first' % (len(extra), extra[0]))

    # The clock-pin run must give each flop the internal power of the table,
    # or it did not see the sign-off's netlist, parasitics and activity.
    worst = max(((abs(flop_internal[name] - table[name][1]) / table[name][1], name) for name in flops
                 if name in flop_internal and table[name][1] > 0), default=(0.0, None))
    if worst[0] > 1e-3:
        failures.append('the clock-pin run gives %s %.4g W of internal power, the table %.4g W'
                        % (worst[1], flop_internal[worst[1]], table[worst[1]][1]))

    # The table holds the level's own cells; the report adds the macros.
    table_mw = sum(row[4] for row in table.values()) * 1e3
    own_mw = figures['power_mw'] - figures.get('macro_power_mw', 0.0) - figures.get('pad_power_mw', 0.0)
    if abs(table_mw - own_mw) > TOLERANCE_MW:
        failures.append('table total %.4f mW differs from the report\'s %.4f mW less macros and pads'
                        % (table_mw, own_mw))

    write_report(sys.stdout, args.design, tile, figures, unit_names, members, table, kinds, clock_pin, other_reason)
    sys.stdout.write('\n')
    for failure in failures:
        sys.stdout.write('FAIL %s\n' % failure)
    sys.stdout.write('power units %s: %d units, %d instances, %d failures\n' % (
        args.design, len(unit_names), len(table), len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
