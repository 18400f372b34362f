import argparse
import os
import sys

import numpy as np

from wire_correlation import Unreadable, follows_wire_values, read_nets, read_spef, read_values

# Relative weight that holds a layer near the platform's value where the nets say little about it
PULL = 1e-3
# A layer or via that carries less than this share of the estimate keeps the platform's value.
SMALL_SHARE = 1e-3
# Median error per net that the global route's layer capacitance aims at. Per-net errors grow with
# length, so at 0 the estimate read endpoint slack 3.3 and 4.2 ps low at the median (p23, t25), and
# 1.5 and 0.7 ps low with 3% less capacitance on every layer. Fitted at -2.5% on release 2.0, the
# partition of 2.1 came out at -3.0% (p25), so the aim keeps 1% inside the bound.
ROUTE_CAPACITANCE_AIM = -0.020


# FITS
# Least absolute relative error per net by reweighted least squares, held lightly to the prior
def robust_fit(columns, offset, target, prior):
    rows = columns / target[:, None]
    wanted = 1 - offset / target
    pull = np.sqrt(PULL * len(target)) * np.diag(1 / prior)
    values = prior.copy()
    for _ in range(40):
        weights = np.sqrt(1 / np.maximum(np.abs(rows @ values - wanted), 0.02))
        system = np.vstack([rows * weights[:, None], pull])
        goal = np.concatenate([wanted * weights, np.sqrt(PULL * len(target)) * np.ones(len(prior))])
        values = np.linalg.lstsq(system, goal, rcond=None)[0]
    if (values <= 0).any():
        raise Unreadable(f'the fit gave a value of 0 or less: {values}')
    return values


# Factor on the varying part that puts the median of (base + factor * varying) / target at 1
def median_scale(base, varying, target):
    def error(factor):
        return np.median((base + factor * varying) / target) - 1
    if error(0) >= 0:
        return 0.0
    low, high = 0.0, 1.0
    while error(high) < 0:
        high *= 2
        if high > 1e6:
            raise Unreadable('no value brings the median error to 0')
    for _ in range(80):
        middle = (low + high) / 2
        low, high = (middle, high) if error(middle) < 0 else (low, middle)
    return (low + high) / 2


def median_error(estimate, target):
    return 100 * (np.median(estimate / target) - 1)


def fit(args):
    nets = read_nets(os.path.join(args.folder, 'nets.txt'))
    extracted = read_spef(args.spef)
    prior = read_values(args.prior)
    loaded = read_values(args.values)
    if args.clock_layer:
        loaded['wire']['clock'] = loaded['layer'][args.clock_layer]
    probes = os.path.join(args.folder, 'probes')
    names = [name[len('global_route_'):-len('.spef')] for name in sorted(os.listdir(probes))
             if name.startswith('global_route_') and name != 'global_route_zero.spef']
    layers = [name for name in names if name in prior['layer']]
    vias = [name for name in names if name in prior['via']]
    if not layers or not vias or len(layers) + len(vias) != len(names):
        raise Unreadable(f'{probes}: probes {names} do not match the layers and vias of {args.prior}')
    zero = read_spef(os.path.join(probes, 'global_route_zero.spef'))
    unit = {name: read_spef(os.path.join(probes, f'global_route_{name}.spef')) for name in names}
    first = read_spef(os.path.join(probes, 'placement_1.spef'))
    second = read_spef(os.path.join(probes, 'placement_2.spef'))

    usable = [n for n in extracted if n in nets and not nets[n]['ties'] and nets[n]['pins'] >= 2
              and extracted[n][0] > 0 and extracted[n][1] > 0 and n in zero and n in first and n in second
              and all(n in unit[name] for name in names)]
    signals = [n for n in usable if nets[n]['kind'] == 'signal']
    followers = follows_wire_values(first, second, usable)
    leaves = [n for n in usable if nets[n]['kind'] == 'clock' and n in followers]
    if not signals or not leaves:
        raise Unreadable(f'{len(signals)} signal nets and {len(leaves)} clock nets to fit on')
    notes = []

    # Global route: capacitance by layer, resistance by layer and via
    capacitance = np.array([extracted[n][0] for n in signals])
    resistance = np.array([extracted[n][1] for n in signals])
    base_c = np.array([zero[n][0] for n in signals])
    base_r = np.array([zero[n][1] for n in signals])
    # Runs at 1 kohm/um and 1 fF/um on one layer, or 1 kohm on one via, less the run at 0
    columns_c = np.array([[unit[k][n][0] for k in layers] for n in signals]) - base_c[:, None]
    columns_r = np.array([[unit[k][n][1] for k in layers + vias] for n in signals]) - base_r[:, None]
    prior_c = np.array([prior['layer'][k][1] for k in layers])
    prior_r = np.array([prior['layer'][k][0] for k in layers] + [prior['via'][k] for k in vias])
    loaded_c = np.array([loaded['layer'][k][1] for k in layers])
    loaded_r = np.array([loaded['layer'][k][0] for k in layers] + [loaded['via'][k] for k in vias])

    fitted_c = prior_c.copy()
    fitted_r = prior_r.copy()
    share_c = columns_c.sum(0) * prior_c / (columns_c.sum(0) @ prior_c)
    share_r = columns_r.sum(0) * prior_r / (columns_r.sum(0) @ prior_r)
    free_c = share_c >= SMALL_SHARE
    free_r = share_r >= SMALL_SHARE
    kept = [k for k, free in zip(layers, free_c) if not free] + \
        [k for k, free in zip(layers + vias, free_r) if not free and k in vias]
    if kept:
        notes.append(f'Platform values kept for {", ".join(sorted(set(kept)))}: too little of the estimate.')
    for fitted, free, columns, base, target in (
            (fitted_c, free_c, columns_c, base_c, capacitance * (1 + ROUTE_CAPACITANCE_AIM)),
            (fitted_r, free_r, columns_r, base_r, resistance)):
        fixed = base + columns[:, ~free] @ fitted[~free]
        fitted[free] = robust_fit(columns[:, free], fixed, target, fitted[free])
        fitted[free] *= median_scale(fixed, columns[:, free] @ fitted[free], target)
    route_figures = [(label, median_error(base + columns @ values, target))
                     for label, base, columns, values, target in (
                         ('C loaded', base_c, columns_c, loaded_c, capacitance),
                         ('C fitted', base_c, columns_c, fitted_c, capacitance),
                         ('R loaded', base_r, columns_r, loaded_r, resistance),
                         ('R fitted', base_r, columns_r, fitted_r, resistance))]

    # Placement: one value for signal wires and one for clock wires to register clock pins. The
    # estimate is base + value * length, where the base holds the pin resistors. The router prices
    # those clock nets by the signal value; the clock value serves tools that take it. Capacitance
    # puts the median error per net at 0. Resistance is fitted on the sum over the nets, so that long
    # nets, which carry the wire delay, come out right: short nets on M2 and M3 have several times the
    # resistance per micron of long ones on M4 to M6, and a median fit doubled the long nets'.
    wires = {}
    place_figures = []
    for kind, group in (('signal', signals), ('clock', leaves)):
        target = np.array([extracted[n] for n in group])
        at_one = np.array([first[n] for n in group])
        at_two = np.array([second[n] for n in group])
        length = at_two - at_one
        base = 2 * at_one - at_two
        value_c = median_scale(base[:, 0], length[:, 0], target[:, 0])
        value_r = max(0.0, (target[:, 1].sum() - base[:, 1].sum()) / length[:, 1].sum())
        if value_r == 0:
            notes.append(f'{kind} wires: the pin resistors alone exceed the total extracted resistance.')
        wires[kind] = (value_r, value_c)
        loaded_wire = loaded['wire'].get(kind)
        for index, label in ((0, 'C'), (1, 'R')):
            before = median_error(base[:, index] + loaded_wire[1 - index] * length[:, index], target[:, index]) \
                if loaded_wire else None
            after = median_error(base[:, index] + wires[kind][1 - index] * length[:, index], target[:, index])
            place_figures.append((f'{kind} {label}', before, after, len(group)))
        before = 100 * ((base[:, 1] + loaded_wire[0] * length[:, 1]).sum() / target[:, 1].sum() - 1) \
            if loaded_wire else None
        after = 100 * ((base[:, 1] + wires[kind][0] * length[:, 1]).sum() / target[:, 1].sum() - 1)
        place_figures.append((f'{kind} R sum', before, after, len(group)))

    # Pin resistors of the placement estimate follow the via values loaded for the run.
    changed = max(abs(fitted_r[len(layers):] / loaded_r[len(layers):] - 1))
    if changed > 0.01:
        notes.append(f'Via values moved by up to {100 * changed:.0f}% from those of the run. The placement '
                     "estimate's pin resistors follow them, so its R with this file differs from the figures above.")

    # File
    lines = [f'# Generated by flow/scripts/wire_fit.py (make wire-fit-{args.level}) from {args.source}']
    unfitted = [k for k in prior['layer'] if k not in layers or not free_c[layers.index(k)]] + \
        [k for k in prior['via'] if k not in vias or not free_r[len(layers) + vias.index(k)]]
    lines.append(f'# Platform values for {", ".join(unfitted)}, which no global route of this level prices')
    lines.append('# LAYERS')
    layer_values = dict(prior['layer'])
    for index, k in enumerate(layers):
        layer_values[k] = (fitted_r[index], fitted_c[index])
    via_values = dict(prior['via'])
    for index, k in enumerate(vias):
        via_values[k] = fitted_r[len(layers) + index]
    for k, (r, c) in layer_values.items():
        lines.append(f'set_layer_rc -layer {k} -resistance {r:.5e} -capacitance {c:.5e}')
    lines.append('# VIAS')
    for k, r in via_values.items():
        lines.append(f'set_layer_rc -via {k} -resistance {r:.5e}')
    lines.append('# WIRES WITHOUT LAYER')
    for kind in ('signal', 'clock'):
        lines.append(f'set_wire_rc -{kind} -resistance {wires[kind][0]:.5e} -capacitance {wires[kind][1]:.5e}')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    # Summary
    summary = [f'Wire fit of {args.level} on {len(signals)} signal and {len(leaves)} clock nets, '
               f'from a run with {args.values}']
    summary.append('Global route estimate, signal nets: median error in % with the values of the run and fitted')
    summary.append('  ' + ', '.join(f'{label} {value:+.1f}' for label, value in route_figures))
    summary.append('%-8s %10s %10s %10s %10s' % ('layer', 'R before', 'R fitted', 'C before', 'C fitted'))
    for index, k in enumerate(layers):
        summary.append('%-8s %10.4g %10.4g %10.4g %10.4g' % (k, loaded_r[index], fitted_r[index], loaded_c[index],
                                                             fitted_c[index]))
    for index, k in enumerate(vias):
        summary.append('%-8s %10.4g %10.4g' % (k, loaded_r[len(layers) + index], fitted_r[len(layers) + index]))
    summary.append('Placement estimate: median error in % with the values of the run and fitted, and the error of '
                   'the sum of R over the nets')
    for label, before, after, count in place_figures:
        summary.append('  %-10s %6d nets  %s  fitted %+.1f' % (
            label, count, 'run %+.1f' % before if before is not None else 'run (layer value)', after))
    summary += notes
    summary.append(f'Wrote {args.out}')
    return summary


def main():
    parser = argparse.ArgumentParser(description='Wire values fitted to the extraction of a routed level')
    parser.add_argument('--level', required=True)
    parser.add_argument('--folder', required=True, help='output of wire_correlation.tcl with its probes')
    parser.add_argument('--spef', required=True, help='extracted parasitics of the layout')
    parser.add_argument('--prior', required=True, help="the platform's values")
    parser.add_argument('--values', required=True, help='values loaded for the run')
    parser.add_argument('--clock-layer', default='', help='layer whose values the run gave clock wires')
    parser.add_argument('--source', required=True, help='layout named in the file')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        summary = fit(args)
    except (Unreadable, ValueError, np.linalg.LinAlgError) as problem:
        print(f'FAIL fit: {problem}')
        sys.exit(1)
    print('\n'.join(summary))


if __name__ == '__main__':
    main()
