import argparse
import os
import re
import sys

import numpy as np

LIMIT = 3.0
UNITS = {'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}
LENGTH_BINS = [0, 5, 10, 20, 50, 100, 200, None]


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r'\\(.)', r'\1', name)


def not_understood(path, number, line):
    return Unreadable(f'{path}:{number}: line not understood: {line.strip()[:80]}')


# SPEF
def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


# Total capacitance in fF and sum of resistors in ohm, by net
def read_spef(path):
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    scale = {'C': None, 'R': None}
    names = {}
    nets = {}
    section = 'header'
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            key = fields[0]
            if key in ('*C_UNIT', '*R_UNIT'):
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise not_understood(path, number, line)
                scale[key[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif key in ('*NAME_MAP', '*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                section = key
            elif key == '*D_NET':
                if len(fields) != 3 or None in scale.values() or not is_number(fields[2]):
                    raise not_understood(path, number, line)
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * scale['C'], 0.0]
                section = None
            elif key in ('*CONN', '*CAP', '*RES') and net is not None:
                section = key
            elif key == '*END' and net is not None:
                section = net = None
            elif section == 'header' and key.startswith('*'):
                pass
            elif section == '*NAME_MAP' and len(fields) == 2 and key.startswith('*'):
                names[key] = fields[1]
            elif section == '*PORTS' and len(fields) >= 2 and fields[1] in ('I', 'O', 'B'):
                pass
            elif section in ('*POWER_NETS', '*GROUND_NETS'):
                pass
            elif section == '*CONN' and key in ('*I', '*P'):
                pass
            elif section == '*CAP' and len(fields) in (3, 4) and key.isdigit() and is_number(fields[-1]):
                pass
            elif section == '*RES' and len(fields) == 4 and key.isdigit() and is_number(fields[3]):
                net[1] += float(fields[3]) * scale['R']
            else:
                raise not_understood(path, number, line)
    if not nets:
        raise Unreadable(f'{path} holds no net')
    return {name: tuple(values) for name, values in nets.items()}


# NET TABLES
def read_nets(path):
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ['net', 'kind', 'rule', 'ties', 'pins']:
            raise Unreadable(f'{path}: unexpected header {header}')
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ('signal', 'clock') or not fields[3].isdigit() \
                    or not fields[4].isdigit():
                raise not_understood(path, number, line)
            nets[plain(fields[0])] = {'kind': fields[1], 'rule': fields[2], 'ties': int(fields[3]),
                                      'pins': int(fields[4])}
    if not nets:
        raise Unreadable(f'{path} holds no net')
    return nets


# Length by layer and via count, by net
def read_lengths(path):
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ['tool', 'net', 'total_wl', '#pins', '#vias']:
            raise Unreadable(f'{path}: unexpected header {header}')
        layers = [column[:-3] for column in header[5:]]
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != len(header) or fields[0] not in ('grt:', 'drt:'):
                raise not_understood(path, number, line)
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise not_understood(path, number, line)
            nets[plain(fields[1])] = {'total': values[0], 'vias': values[2],
                                      'layers': dict(zip(layers, values[3:]))}
    if not nets:
        raise Unreadable(f'{path} holds no net')
    return nets, layers


# VALUE FILES
# Values of set_layer_rc and set_wire_rc commands
def read_values(path):
    if not os.path.isfile(path):
        raise Unreadable(f'{path} is missing')
    values = {'layer': {}, 'via': {}, 'wire': {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            options = dict(re.findall(r'-(\w+)\s+([^\s-][^\s]*)', text))
            flags = set(re.findall(r'-(signal|clock)\b', text)) or {'signal', 'clock'}
            try:
                if text.startswith('set_layer_rc ') and 'layer' in options:
                    values['layer'][options['layer']] = (float(options['resistance']),
                                                         float(options['capacitance']))
                elif text.startswith('set_layer_rc ') and 'via' in options:
                    values['via'][options['via']] = float(options['resistance'])
                elif text.startswith('set_wire_rc ') and 'layer' not in options:
                    for kind in flags:
                        values['wire'][kind] = (float(options['resistance']), float(options['capacitance']))
                else:
                    raise KeyError
            except (KeyError, ValueError):
                raise Unreadable(f'{path}:{number}: line not understood: {text[:80]}')
    if not values['layer'] or not values['via']:
        raise Unreadable(f'{path} sets no layer or no via')
    return values


# Nets whose placement estimate moves with set_wire_rc, from the runs at 1 and 2
def follows_wire_values(first, second, names):
    return {n for n in names if n in first and n in second and first[n][0] != second[n][0]}


# FIGURES
def spread(errors):
    return [100 * value for value in np.percentile(errors, [50, 10, 90])] if len(errors) else None


def figures(names, estimate, extracted):
    c = np.array([estimate[n][0] / extracted[n][0] - 1 for n in names])
    r = np.array([estimate[n][1] / extracted[n][1] - 1 for n in names if extracted[n][1] > 0])
    text = '%7d' % len(names)
    for values in (spread(c), spread(r)):
        text += '   %+7.1f %+7.1f %+7.1f' % tuple(values) if values else '         -       -       -'
    return text, (spread(c) or [None])[0], len(c)


def row(label, names, estimate, extracted):
    text, median, count = figures(names, estimate, extracted)
    return '%-26s %s' % (label, text), median, count


COLUMNS = '%7s   %7s %7s %7s   %7s %7s %7s' % ('nets', 'C med', 'p10', 'p90', 'R med', 'p10', 'p90')
HEADER = '%-26s %s' % ('', COLUMNS)


def bin_label(low, high):
    return f'{low}-{high} um' if high else f'{low} um and up'


def correlate(args):
    nets = read_nets(os.path.join(args.folder, 'nets.txt'))
    routed, _ = read_lengths(os.path.join(args.folder, 'routed.txt'))
    routes, route_layers = read_lengths(os.path.join(args.folder, 'global_route.txt'))
    extracted = read_spef(args.spef)
    placement = read_spef(os.path.join(args.folder, 'placement.spef'))
    global_route = read_spef(os.path.join(args.folder, 'global_route.spef'))
    first = read_spef(os.path.join(args.folder, 'probes', 'placement_1.spef'))
    second = read_spef(os.path.join(args.folder, 'probes', 'placement_2.spef'))

    lines = []
    failures = []
    say = lines.append

    # Nets compared
    unknown = sorted(n for n in extracted if n not in nets)
    if unknown:
        failures.append(f'nets: {len(unknown)} extracted nets are not in the layout, such as {unknown[:3]}')
    absent = sorted(n for n in nets if nets[n]['pins'] >= 2 and n not in extracted)
    if absent:
        failures.append(f'nets: {len(absent)} nets of the layout are not extracted, such as {absent[:3]}')
    known = [n for n in extracted if n in nets]
    ties = [n for n in known if nets[n]['ties']]
    lone = [n for n in known if not nets[n]['ties'] and nets[n]['pins'] < 2]
    no_charge = [n for n in known if not nets[n]['ties'] and nets[n]['pins'] >= 2 and extracted[n][0] <= 0]
    compared = sorted(n for n in known if not nets[n]['ties'] and nets[n]['pins'] >= 2 and extracted[n][0] > 0)
    for label, estimate in (('placement', placement), ('global route', global_route)):
        missing = [n for n in compared if n not in estimate or estimate[n][0] <= 0]
        if missing:
            failures.append(f'nets: the {label} estimate has no capacitance on {len(missing)} nets, '
                            f'such as {missing[:3]}')
    unrouted = [n for n in compared if n not in routes]
    if unrouted:
        failures.append(f'nets: {len(unrouted)} nets have no global route, such as {unrouted[:3]}')
    compared = [n for n in compared if n in routes and all(n in e and e[n][0] > 0 for e in
                                                           (placement, global_route, first, second))]
    signals = [n for n in compared if nets[n]['kind'] == 'signal']
    clocks = [n for n in compared if nets[n]['kind'] == 'clock']
    followers = follows_wire_values(first, second, compared)
    resistorless = sum(extracted[n][1] <= 0 for n in compared)

    say(f'Wire correlation of {args.level}: {args.database}')
    say(f'against the extraction {args.spef}')
    say(f'Wire values: {args.values}' + (f', clock wires by set_wire_rc -clock -layer {args.clock_layer}'
                                         if args.clock_layer else ''))
    say('Errors are estimate over extraction less 1, per net, in %: the median and the 10th and 90th')
    say("percentile. A net's C is the total of its D_NET line, couplings counted as to ground, and its R")
    say('the sum of its resistors.')
    say(f'Nets: {len(extracted)} extracted; left out {len(ties)} tie nets (constants, which the placement')
    say(f'estimate skips), {len(lone)} with a single pin and {len(no_charge)} without capacitance;')
    say(f'compared {len(signals)} signal and {len(clocks)} clock nets'
        + (f', {resistorless} of them without resistors and counted for C only.' if resistorless else '.'))

    # Placement estimate by routed length
    say('')
    say('PLACEMENT ESTIMATE, SIGNAL NETS BY DRAWN LENGTH')
    say(HEADER)
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        group = [n for n in signals if n in routed and routed[n]['total'] >= low
                 and (high is None or routed[n]['total'] < high)]
        if group:
            say(row(bin_label(low, high), group, placement, extracted)[0])
    unmeasured = [n for n in signals if n not in routed]
    if unmeasured:
        say(row('no drawn wire', unmeasured, placement, extracted)[0])
    text, placement_median, placement_count = row('all signal nets', signals, placement, extracted)
    say(text)
    others = [n for n in signals if n not in followers]
    if others:
        say(f'{len(others)} signal nets do not follow set_wire_rc -signal, such as {others[:3]}.')

    # Global route estimate by layer
    say('')
    say('GLOBAL ROUTE ESTIMATE, SIGNAL NETS BY LAYER')
    say('Each net counts under the layer that holds most of its global route. Lengths are summed over the')
    say('compared nets, from the global route and from the drawn wires.')
    say('%-6s %9s %9s %s' % ('layer', 'global um', 'drawn um', COLUMNS))
    for layer in route_layers:
        group = [n for n in signals if routes[n]['total'] > 0
                 and max(routes[n]['layers'], key=routes[n]['layers'].get) == layer]
        global_length = sum(routes[n]['layers'].get(layer, 0) for n in compared)
        drawn_length = sum(routed[n]['layers'].get(layer, 0) for n in compared if n in routed)
        if group or global_length or drawn_length:
            text = figures(group, global_route, extracted)[0] if group else '%7d' % 0
            say('%-6s %9.0f %9.0f %s' % (layer, global_length, drawn_length, text))
    text, route_median, route_count = figures(signals, global_route, extracted)
    say('%-26s %s' % ('all signal nets', text))
    vias = sum(routes[n]['vias'] for n in compared)
    drawn_vias = sum(routed[n]['vias'] for n in compared if n in routed)
    say(f'Vias: {vias:.0f} in the global route, {drawn_vias:.0f} drawn.')

    # Clock nets
    # The router prices clock nets that reach register clock pins by the signal value and the trunks
    # by the layer values. set_wire_rc -clock is shown on the lengths that the placement estimate
    # gives the former, read from its runs at 1 and 2.
    values = read_values(args.values)
    clock_value = values['layer'][args.clock_layer] if args.clock_layer else values['wire'].get('clock')
    if clock_value is None:
        raise Unreadable(f'{args.values} sets no clock wire value')
    say('')
    say('CLOCK NETS')
    rules = sorted({nets[n]['rule'] for n in clocks} - {'-'})
    with_rule = [n for n in clocks if nets[n]['rule'] != '-']
    without_rule = [n for n in clocks if nets[n]['rule'] == '-']
    leaves = [n for n in clocks if n in followers]
    trunks = [n for n in clocks if n not in followers]
    say(f'Root nets carry the rule {", ".join(rules) or "(none found)"}. The router\'s placement estimate prices')
    say('clock nets to register clock pins by the signal value (leaves) and the rest by the layer values')
    say('(trunks), as its global route estimate prices all; set_wire_rc -clock reaches neither, and is')
    say('shown as it would price the leaves, R %.4g kohm/um and C %.4g fF/um.' % clock_value)
    say(HEADER)
    clock_priced = {n: tuple(2 * first[n][i] - second[n][i] + clock_value[1 - i] * (second[n][i] - first[n][i])
                             for i in (0, 1)) for n in leaves}
    clock_median = clock_count = None
    for label, estimate, parts in (
            ('placement', placement, (('all', clocks), ('leaves', leaves), ('trunks', trunks),
                                      ('rule', with_rule), ('no rule', without_rule))),
            ('clock value', clock_priced, (('leaves', leaves),)),
            ('global route', global_route, (('all', clocks), ('rule', with_rule), ('no rule', without_rule)))):
        for part, group in parts:
            if group:
                text, median, count = row(f'{label}, {part}', group, estimate, extracted)
                say(text)
                if label == 'clock value':
                    clock_median, clock_count = median, count

    # Per net
    with open(os.path.join(args.folder, 'per_net.txt'), 'w') as table:
        table.write('net kind rule follows drawn_um extracted_fF extracted_ohm placement_fF placement_ohm '
                    'global_route_fF global_route_ohm\n')
        for n in compared:
            table.write('%s %s %s %d %.3f %.5g %.5g %.5g %.5g %.5g %.5g\n' % (
                n, nets[n]['kind'], nets[n]['rule'], n in followers, routed[n]['total'] if n in routed else 0,
                *extracted[n], *placement[n], *global_route[n]))

    # Checks
    say('')
    for label, median, count in (('placement estimate, signal nets', placement_median, placement_count),
                                 ('global route estimate, signal nets', route_median, route_count),
                                 ('clock value, clock leaves', clock_median, clock_count)):
        if not count:
            failures.append(f'capacitance: no net to compare for the {label}')
        elif abs(median) > LIMIT:
            failures.append(f'capacitance: median error of the {label} {median:+.1f}% is beyond {LIMIT:.0f}%')
        else:
            say(f'pass capacitance: median error of the {label} {median:+.1f}% over {count} nets')
    for failure in failures:
        say(f'FAIL {failure}')
    say('WIRE CORRELATION ' + ('FAIL' if failures else 'PASS'))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description='Per-net wire estimates of a routed level against its extraction')
    parser.add_argument('--level', required=True)
    parser.add_argument('--folder', required=True, help='output of wire_correlation.tcl')
    parser.add_argument('--spef', required=True, help='extracted parasitics of the layout')
    parser.add_argument('--database', required=True)
    parser.add_argument('--values', required=True, help='wire values that the estimates used')
    parser.add_argument('--clock-layer', default='')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        lines, failures = correlate(args)
    except (Unreadable, ValueError) as problem:
        lines, failures = [f'FAIL input: {problem}', 'WIRE CORRELATION FAIL'], [problem]
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
