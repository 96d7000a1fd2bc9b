#!/usr/bin/env python3
"""Tables of two extractions of one layout, from two outputs of flow/extraction_compare.tcl.

The reference output (sign-off's SPEF) chose the paths and the other one timed the same start and
end points. With --spef and --def, every net common to both SPEFs is fitted per routing layer and
via layer, which attributes the difference in capacitance and resistance to layers and cuts.
"""

import argparse
import collections
import re
import sys

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
VIAS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
LONG_NET_UM = 40.0


class InputError(Exception):
    pass


def read_output(path):
    """Header, worst slack, paths with their stages, and nets of one output."""
    paths = {}
    nets = {}
    header = None
    worst = None
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f'{path}:{number}'
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == 'compare' and len(fields) == 11:
                header = dict(zip(fields[1::2], fields[2::2]))
            elif kind == 'worst' and len(fields) == 2:
                worst = float(fields[1])
            elif kind == 'path' and len(fields) == 7:
                paths[int(fields[1])] = {'slack': float(fields[2]), 'start': fields[3], 'end': fields[4], 'stages': []}
            elif kind == 'stage' and len(fields) == 12:
                index = int(fields[1])
                if index not in paths:
                    raise InputError(f'{where}: stage of path {index}, which has no path line')
                paths[index]['stages'].append({
                    'section': fields[2], 'kind': fields[3], 'pin': fields[4], 'edge': fields[5],
                    'delay': float(fields[6]), 'slew': float(fields[7]), 'net': fields[10], 'cell': fields[11]})
            elif kind == 'net' and len(fields) == 13:
                nets[fields[1]] = {
                    'section': fields[2], 'wire': float(fields[3]), 'pins': float(fields[4]),
                    'total': float(fields[5]), 'ground': float(fields[6]), 'coupling': float(fields[7]),
                    'res': float(fields[8]), 'resistors': int(fields[9]), 'driver': fields[10],
                    'loads': int(fields[11]), 'memory': int(fields[12])}
            elif kind == 'end' and len(fields) == 1:
                ended = True
            else:
                raise InputError(f'{where}: unparsed line: {line}')
        except ValueError:
            raise InputError(f'{where}: unparsed line: {line}')
    if header is None or worst is None or not ended:
        raise InputError(f'{path}: no header, worst slack or end line; the session did not finish')
    if not paths:
        raise InputError(f'{path}: no paths')
    return {'header': header, 'worst': worst, 'paths': paths, 'nets': nets}


def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF), resistance (ohm)."""
    names = {}
    nets = {}
    scale_cap = scale_res = None
    mode = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == '*C_UNIT':
                scale_cap = float(fields[1]) * {'PF': 1e3, 'FF': 1.0}[fields[2]]
            elif head == '*R_UNIT':
                scale_res = float(fields[1]) * {'OHM': 1.0, 'KOHM': 1e3}[fields[2]]
            elif head == '*NAME_MAP':
                mode = 'map'
            elif head == '*D_NET':
                if current is not None:
                    raise InputError(f'{path}:{number}: net {current} has no *END')
                current = names.get(fields[1], fields[1]).replace('\\', '')
                nets[current] = [float(fields[2]) * scale_cap, 0.0, 0.0, 0.0]
                mode = 'net'
            elif head in ('*CONN', '*CAP', '*RES'):
                mode = head
            elif head == '*END':
                current = None
                mode = None
            elif mode == 'map' and head.startswith('*') and len(fields) == 2:
                names[head] = fields[1]
            elif mode == '*CAP':
                if len(fields) == 3:
                    nets[current][1] += float(fields[2]) * scale_cap
                elif len(fields) == 4:
                    nets[current][2] += float(fields[3]) * scale_cap
                else:
                    raise InputError(f'{path}:{number}: unparsed capacitance line: {line.strip()}')
            elif mode == '*RES':
                if len(fields) != 4:
                    raise InputError(f'{path}:{number}: unparsed resistance line: {line.strip()}')
                nets[current][3] += float(fields[3]) * scale_res
    if scale_cap is None or scale_res is None or not nets:
        raise InputError(f'{path}: no units or no nets; not a SPEF file')
    return nets


def read_def_routes(path):
    """Per net: routed length (um) on each layer and via count on each cut layer."""
    vias = {f'VIA{k}{k + 1}': f'V{k}' for k in range(1, 9)}
    nets = {}
    unit = None
    section = None
    current = None
    routed = False
    last = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                unit = float(text.split()[3])
            elif text.startswith('VIAS '):
                section = 'vias'
            elif text.startswith('NETS '):
                section = 'nets'
            elif text.startswith('END VIAS') or text.startswith('END NETS'):
                section = None
            elif section == 'vias' and text.startswith('- '):
                cut = re.search(r'LAYERS \S+ (\S+) \S+', text) or re.search(r'RECT (V\d)', text)
                if cut:
                    vias[text.split()[1]] = cut.group(1)
            elif section == 'nets':
                if text.startswith('- '):
                    current = {'len': collections.Counter(), 'via': collections.Counter()}
                    nets[text.split()[1].replace('\\', '')] = current
                    routed = False
                    continue
                if not routed:
                    if 'ROUTED' not in text:
                        continue
                    routed = True
                    text = text[text.index('ROUTED'):]
                tokens = text.replace('(', ' ( ').replace(')', ' ) ').split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if re.fullmatch(r'M\d|Pad', token):
                        layer = token
                        last = None
                    elif token == '(':
                        x, y = tokens[index + 1], tokens[index + 2]
                        point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                        if last is not None:
                            current['len'][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
                        last = point
                        index = tokens.index(')', index)
                    elif token == 'RECT':
                        index += 6
                    elif token in vias:
                        current['via'][vias[token]] += 1
                    index += 1
    if unit is None or not nets:
        raise InputError(f'{path}: no units or no routed nets; not a DEF file')
    return nets


def table(title, header, rows):
    """A reStructuredText simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [title, '~' * len(title), '', rule,
             '  '.join(value.ljust(width) for value, width in zip(header, widths)), rule]
    lines += ['  '.join(value.ljust(width) for value, width in zip(row, widths)) for row in cells[1:]]
    lines += [rule, '']
    print('\n'.join(lines))


def net_kind(name, net, routes):
    if net['section'] in ('launch', 'capture'):
        return 'clock'
    if net['memory']:
        return 'into SRAM'
    length = sum(routes[name]['len'].values()) if routes and name in routes else None
    long_net = length >= LONG_NET_UM if length is not None else net['wire'] >= 5.0
    if net['driver'].endswith(':repeater') and long_net:
        return 'long repeater'
    return 'short local'


def compare_paths(reference, other, routes):
    print(f"Worst clk {reference['header']['side']} slack at the {reference['header']['corner']} corner: "
          f"{reference['worst']:.2f} ps ({reference['header']['spef']}), "
          f"{other['worst']:.2f} ps ({other['header']['spef']})\n")

    changes = []
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_section = collections.defaultdict(lambda: [0.0, 0.0])
    same = 0
    parts = collections.Counter()
    for index, path in reference['paths'].items():
        twin = other['paths'].get(index)
        if twin is None or (twin['start'], twin['end']) != (path['start'], path['end']):
            raise InputError(f'path {index}: the outputs do not time the same start and end points')
        changes.append(twin['slack'] - path['slack'])
        if [stage['pin'] for stage in path['stages']] == [stage['pin'] for stage in twin['stages']]:
            same += 1
        # parts that pass the same pins are compared stage by stage; a cell arc counts with the net
        # that it drives, which is the next stage's
        for section in ('launch', 'data', 'capture'):
            first_part = [stage for stage in path['stages'] if stage['section'] == section]
            second_part = [stage for stage in twin['stages'] if stage['section'] == section]
            if [stage['pin'] for stage in first_part] != [stage['pin'] for stage in second_part]:
                continue
            parts[section] += 1
            for position, (first, second) in enumerate(zip(first_part, second_part)):
                net = first['net']
                if first['kind'] == 'cell':
                    following = [later for later in first_part[position + 1:] if later['kind'] == 'net']
                    net = following[0]['net'] if following else '-'
                kind = net_kind(net, reference['nets'][net], routes) if net in reference['nets'] else 'port'
                change = second['delay'] - first['delay']
                by_kind[kind][0 if first['kind'] == 'net' else 1] += change
                by_section[section][0 if first['kind'] == 'net' else 1] += change
    changes.sort()
    print(f'{len(changes)} paths: slack change (other minus reference) from {changes[0]:+.2f} to {changes[-1]:+.2f} ps, '
          f'median {changes[len(changes) // 2]:+.2f} ps; {same} paths pass the same pins in both\n')

    rows = [[section, parts[section], f'{values[1]:+.1f}', f'{values[0]:+.1f}']
            for section, values in sorted(by_section.items())]
    table('Delay change by path part, summed over the parts that pass the same pins (ps)',
          ['part', 'paths', 'cell arcs', 'net arcs'], rows)

    nets = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    alone = set(reference['nets']) ^ set(other['nets'])
    if alone:
        print(f'{len(alone)} nets are on the paths of one output only, such as {sorted(alone)[0]}; '
              'the table below holds the nets of both\n')
    for name, net in reference['nets'].items():
        if name not in other['nets']:
            continue
        kind = net_kind(name, net, routes)
        twin = other['nets'][name]
        entry = nets[kind]
        entry[0] += 1
        entry[1] += net['total']
        entry[2] += twin['total']
        entry[3] += net['res']
        entry[4] += twin['res']
        entry[5] += net['coupling']
        entry[6] += twin['coupling']
    rows = []
    for kind, entry in sorted(nets.items()):
        count, cap_ref, cap_other, res_ref, res_other, coupling_ref, coupling_other = entry
        delays = by_kind.get(kind, [0.0, 0.0])
        rows.append([kind, count, f'{cap_ref / count:.2f}', f'{(cap_other / cap_ref - 1) * 100:+.1f}',
                     f'{coupling_ref / cap_ref * 100:.0f} / {coupling_other / cap_other * 100:.0f}',
                     f'{res_ref / count:.0f}', f'{(res_other / res_ref - 1) * 100:+.1f}',
                     f'{delays[1]:+.1f}', f'{delays[0]:+.1f}'])
    table('Nets of the paths by stage kind',
          ['kind', 'nets', 'C (fF)', 'C change %', 'coupled % ref/other', 'R (ohm)', 'R change %',
           'cell delay (ps)', 'net delay (ps)'], rows)


def fit(names, routes, values):
    import numpy
    matrix = numpy.array([[routes[name]['len'][layer] for layer in LAYERS] +
                          [routes[name]['via'][via] for via in VIAS] for name in names])
    solution = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)[0]
    return dict(zip(LAYERS + VIAS, solution))


def compare_layers(spef_reference, spef_other, routes):
    names = [name for name in spef_reference
             if name in spef_other and name in routes and sum(routes[name]['len'].values()) > 0]
    if not names:
        raise InputError('no net is common to both SPEF files and the DEF')
    cap = [fit(names, routes, [spefs[name][0] for name in names]) for spefs in (spef_reference, spef_other)]
    res = [fit(names, routes, [spefs[name][3] for name in names]) for spefs in (spef_reference, spef_other)]
    length = collections.Counter()
    count = collections.Counter()
    for name in names:
        length.update(routes[name]['len'])
        count.update(routes[name]['via'])
    total_ref = sum(spef_reference[name][0] for name in names)
    total_other = sum(spef_other[name][0] for name in names)
    print(f'{len(names)} routed nets fitted: total C {total_ref / 1e3:.2f} pF against {total_other / 1e3:.2f} pF '
          f'({(total_other / total_ref - 1) * 100:+.1f} %), total R {sum(spef_reference[n][3] for n in names) / 1e6:.2f} '
          f'against {sum(spef_other[n][3] for n in names) / 1e6:.2f} Mohm\n')
    rows = []
    for layer in LAYERS:
        rows.append([layer, f'{length[layer]:.0f}', f'{cap[0][layer]:.4f}', f'{cap[1][layer]:.4f}',
                     f'{(cap[1][layer] / cap[0][layer] - 1) * 100:+.1f}',
                     f'{(cap[1][layer] - cap[0][layer]) * length[layer] / 1e3:+.2f}',
                     f'{res[0][layer]:.2f}', f'{res[1][layer]:.2f}', f'{(res[1][layer] / res[0][layer] - 1) * 100:+.1f}'])
    table('Routing layers, fitted per um over all nets',
          ['layer', 'length (um)', 'C ref (fF/um)', 'C other', 'C change %', 'C change (pF)',
           'R ref (ohm/um)', 'R other', 'R change %'], rows)
    rows = []
    for via in VIAS:
        rows.append([via, count[via], f'{cap[0][via]:.4f}', f'{cap[1][via]:.4f}',
                     f'{(cap[1][via] - cap[0][via]) * count[via] / 1e3:+.2f}',
                     f'{res[0][via]:.2f}', f'{res[1][via]:.2f}', f'{(res[1][via] / res[0][via] - 1) * 100:+.1f}'])
    table('Via layers, fitted per via over all nets',
          ['via', 'vias', 'C ref (fF)', 'C other', 'C change (pF)', 'R ref (ohm)', 'R other', 'R change %'], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('reference', help='output on the reference SPEF, which chose the paths')
    parser.add_argument('other', help='output on the other SPEF, same start and end points')
    parser.add_argument('--spef', nargs=2, metavar=('REFERENCE', 'OTHER'), help='the two SPEF files')
    parser.add_argument('--def', dest='def_file', help='the routed DEF, for layers and vias')
    arguments = parser.parse_args()
    try:
        reference = read_output(arguments.reference)
        other = read_output(arguments.other)
        if reference['header']['corner'] != other['header']['corner']:
            raise InputError('the outputs are of different corners')
        routes = read_def_routes(arguments.def_file) if arguments.def_file else None
        compare_paths(reference, other, routes)
        if arguments.spef:
            if routes is None:
                raise InputError('--spef needs --def')
            compare_layers(read_spef(arguments.spef[0]), read_spef(arguments.spef[1]), routes)
    except InputError as error:
        print(f'extraction_compare: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
