#!/usr/bin/env python3
"""Where the power of a sign-off run goes.

Reads the files that the sign-off command's power check leaves in its output folder, the
per-instance table power/instances.tsv and the figures in report.json, with the final netlist in
layout/final.v, and groups the instances' power. It judges nothing: it prints tables of sums.

  python3 scripts/power_breakdown.py --signoff build/signoff/eggshell_cpr_eco [--tsv out.tsv] [--nets N]

Groups
  kind   clock tree buffers, clock gates and switches, flip-flops by drive strength and flavour, other
         sequential cells, hold and delay cells, repair and port buffers, the scan enable tree,
         the rest of the logic by threshold voltage, macros
  unit   the RTL unit that an instance belongs to: the first level of its hierarchical name, or
         for a cell that synthesis or the layout named, the unit of the first named cell that its
         output reaches, searched forward through the netlist; clock tree buffers, clock gates and
         switches stand together as the clock trees
  nets   with --nets N, the wire part of the switching power, 0.5 C V^2 times the transition rate, from
         the wire capacitance of each net in parasitics/TT.spef and the rate of its driver in
         activity/activity.tcl, summed for clock and other nets, with the N largest nets
"""
import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC|SDFL|SDFH)')


def fail(text):
    print('power_breakdown: ' + text, file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip('\n').split('\t')
            if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
                fail(f'{path}: unexpected header {header}')
            for number, line in enumerate(table, 2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 6:
                    fail(f'{path}:{number}: {len(fields)} fields, not 6')
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f'{path}:{number}: a power that is not a number')
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_netlist(path):
    """Instances with their cells and pin connections, from a flat structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    cells = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
        cells[name.lstrip('\\').strip()] = (cell, pins)
    if not cells:
        fail(f'{path}: no instances read')
    return cells


OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'CLKOUT'}


def unit_of_name(name):
    if '.' not in name:
        return None
    first = name.split('.')[0]
    if first.startswith('g_lane['):
        second = name.split('.')[1] if name.count('.') >= 2 else ''
        return 'g_lane[*].' + second if second.startswith('u_') else 'g_lane[*]'
    return first


def assign_units(netlist):
    """Unit of every instance; unnamed cells take the unit of the first named cell downstream."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net].append(name)
    units = {}
    for name, (cell, pins) in netlist.items():
        unit = unit_of_name(name)
        if unit is None and SEQUENTIAL.match(cell):
            unit = 'top'
        if unit is not None:
            units[name] = unit
    # breadth-first from every unnamed cell, memoised through the cells it passes
    for start in netlist:
        if start in units:
            continue
        seen = {start}
        queue = collections.deque([start])
        found = None
        while queue and found is None:
            name = queue.popleft()
            cell, pins = netlist[name]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS or not net:
                    continue
                for load in loads.get(net, ()):
                    if load in units:
                        found = units[load]
                        break
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
                if found is not None:
                    break
        units[start] = found if found is not None else 'top (ports only)'
    return units


def kind_of(name, cell):
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', cell)
    vt = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}.get(cell.rsplit('_', 1)[-1], '?')
    if 'fake' in cell:
        return 'macros'
    if name.startswith('clkbuf') or name == 'scan_clk_port':
        return 'clock tree buffers'
    if base.startswith('ICG') or 'u_clock_mux' in name or 'u_clock_gate' in name:
        return 'clock gates and switches'
    if base.startswith('SDFH') or base.startswith('DFF'):
        return f'flip-flops {base} {vt}'
    if SEQUENTIAL.match(base):
        return f'other sequential {base}'
    if name.startswith('hold') or base.startswith('HB'):
        return 'hold and delay cells'
    if name.startswith('scan_enable'):
        return 'scan enable tree'
    if re.match(r'(rebuffer|split|wire|max_cap|max_length|input|output)', name):
        return 'repair and port buffers'
    return f'logic {vt}'


def table(title, groups, total_w, columns=('cells', 'internal', 'switching', 'leakage', 'total', 'share')):
    lines = [title, '']
    rows = sorted(groups.items(), key=lambda item: -item[1][4])
    width = max([len(key) for key in groups] + [20])
    rule = '=' * width + ' ' + ' '.join(['=' * 9] * len(columns))
    lines.append(rule)
    lines.append(f'{"group":<{width}} ' + ' '.join(f'{column:>9}' for column in columns))
    lines.append(rule)
    for key, (count, internal, switching, leakage, total) in rows:
        lines.append(f'{key:<{width}} {count:>9d} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} '
                     f'{leakage * 1e3:>9.3f} {total * 1e3:>9.3f} {100 * total / total_w:>8.1f}%')
    sums = [sum(row[index] for row in groups.values()) for index in range(5)]
    lines.append(f'{"sum":<{width}} {sums[0]:>9d} {sums[1] * 1e3:>9.3f} {sums[2] * 1e3:>9.3f} '
                 f'{sums[3] * 1e3:>9.3f} {sums[4] * 1e3:>9.3f} {100 * sums[4] / total_w:>8.1f}%')
    lines.append(rule)
    lines.append('')
    return '\n'.join(lines)


def wire_switching(folder, volts, count):
    """Wire switching power of each net: its SPEF capacitance with its driver's transition rate."""
    rates = {}
    try:
        for line in open(f'{folder}/activity/activity.tcl'):
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                rates[match.group(1).replace('\\', '')] = float(match.group(2))
    except (OSError, ValueError) as error:
        fail(f'activity: {error}')
    if not rates:
        fail('activity/activity.tcl holds no rate')
    names = {}
    nets = []
    current = None
    in_map = False
    try:
        spef = open(f'{folder}/parasitics/TT.spef')
    except OSError as error:
        fail(str(error))
    unit = None
    for line in spef:
        if line.startswith('*C_UNIT'):
            value, scale = line.split()[1:3]
            unit = float(value) * {'PF': 1e-12, 'FF': 1e-15}[scale.upper()]
        elif line.startswith('*NAME_MAP'):
            in_map = True
        elif in_map and line.startswith('*') and not line.startswith('*D_NET') and ' ' in line.strip():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace('\\', '')
        elif line.startswith('*D_NET'):
            in_map = False
            _, key, cap = line.split()[:3]
            current = [names.get(key, key), float(cap), None]
            nets.append(current)
        elif current is not None and current[2] is None and line.startswith(('*I ', '*P ')):
            fields = line.split()
            if line.startswith('*I ') and fields[2] == 'O':
                instance, pin = fields[1].rsplit(':', 1)
                current[2] = names.get(instance, instance) + '.' + pin
            elif line.startswith('*P ') and fields[2] == 'I':
                current[2] = names.get(fields[1], fields[1])
    if unit is None or not nets:
        fail('parasitics/TT.spef: no *C_UNIT or no net')
    rows = []
    for name, cap, driver in nets:
        rate = rates.get(driver) if driver else None
        if rate is None:
            rate = rates.get(name, 0.0)
        rows.append((0.5 * cap * unit * volts * volts * rate, name, cap * unit, rate, driver))
    rows.sort(reverse=True)

    def is_clock(name):
        return name.startswith('clknet') or name in ('core_clk', 'scan_clk') or re.match(r'lane\d_rclk$', name)

    clock = sum(row[0] for row in rows if is_clock(row[1]))
    total = sum(row[0] for row in rows)
    lines = [f'Wire switching power (mW, {volts} V): {total * 1e3:.3f} in all, {clock * 1e3:.3f} on clock nets, '
             f'{(total - clock) * 1e3:.3f} on the others, over {len(rows)} nets', '']
    for title, chosen in (('clock nets', [row for row in rows if is_clock(row[1])]),
                          ('other nets', [row for row in rows if not is_clock(row[1])])):
        lines.append(f'The {count} largest {title}:')
        lines.append('')
        for power, name, cap, rate, driver in chosen[:count]:
            lines.append(f'  {power * 1e6:8.2f} uW  {cap * 1e15:7.2f} fF  {rate / 1e6:8.1f} M/s  {name}')
        lines.append('')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--signoff', required=True, help='output folder of one sign-off run')
    parser.add_argument('--tsv', help='also write each instance with its kind and unit here')
    parser.add_argument('--nets', type=int, default=0, help='also the wire switching power, with this many nets')
    parser.add_argument('--volts', type=float, default=0.7, help='supply of the power run (TT: 0.7 V)')
    args = parser.parse_args()

    try:
        report = json.load(open(f'{args.signoff}/report.json'))
    except (OSError, ValueError) as error:
        fail(str(error))
    figures = report.get('figures', {})
    names = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
             'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail('report.json lacks ' + ', '.join(missing))

    rows = read_instances(f'{args.signoff}/power/instances.tsv')
    netlist = read_netlist(f'{args.signoff}/layout/final.v')
    units = assign_units(netlist)

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    instance_sum = 0.0
    macro_sum = 0.0
    unplaced = 0
    out = open(args.tsv, 'w') if args.tsv else None
    if out:
        out.write('instance\tcell\tkind\tunit\ttotal_w\n')
    for name, cell, internal, switching, leakage, total in rows:
        instance_sum += total
        if total == 0.0 and (cell.startswith('FILLER') or cell.startswith('TAPCELL') or cell.startswith('DECAP')):
            continue
        kind = kind_of(name, cell)
        if kind == 'macros':
            macro_sum += total
            continue
        if kind in ('clock tree buffers', 'clock gates and switches'):
            unit = 'clock trees'
        elif name not in units:
            unplaced += 1
            unit = 'not in the netlist'
        else:
            unit = units[name]
        for group in (kinds[kind], by_unit[unit]):
            group[0] += 1
            group[1] += internal
            group[2] += switching
            group[3] += leakage
            group[4] += total
        if out:
            out.write(f'{name}\t{cell}\t{kind}\t{unit}\t{total}\n')
    if out:
        out.close()

    power = figures['power_mw']
    macro = figures['macro_power_mw']
    logic_w = (power - macro) * 1e-3
    check = abs(instance_sum - macro_sum - logic_w)
    print(f'Power of {report.get("name", "?")} from {args.signoff}')
    print()
    print(f'power_mw {power:.3f}: internal {figures["internal_power_mw"]:.3f}, switching '
          f'{figures["switching_power_mw"]:.3f}, leakage {figures["leakage_power_mw"]:.3f}')
    print(f'           clock {figures["clock_power_mw"]:.3f}, sequential {figures["sequential_power_mw"]:.3f}, '
          f'combinational {figures["combinational_power_mw"]:.3f}, macro {macro:.3f}')
    print(f'logic (power_mw less macro_power_mw) {power - macro:.3f} mW; the macros\' instances '
          f'{macro_sum * 1e3:.3f} mW, so {macro - macro_sum * 1e3:.3f} mW of macro power comes from outside the table')
    print(f'instances other than macros sum to {(instance_sum - macro_sum) * 1e3:.3f} mW '
          f'({check * 1e3:.3f} mW from the logic figure)')
    if unplaced:
        print(f'{unplaced} instances are not in the netlist and stand under "not in the netlist"')
    print()
    print(table('Logic by kind of cell (mW)', kinds, logic_w))
    print(table('Logic by unit (mW)', by_unit, logic_w))
    if args.nets:
        print(wire_switching(args.signoff, args.volts, args.nets))


if __name__ == '__main__':
    main()
