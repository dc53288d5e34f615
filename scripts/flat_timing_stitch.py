#!/usr/bin/env python3
import re
import sys


def read_spef(path):
    # header, name map, units, nets
    header = []
    names = {}
    nets = {}
    units = {}
    with open(path) as spef:
        lines = iter(spef.read().splitlines())
    section = None
    net = None
    body = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword in ('*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'):
            units[keyword] = fields[1:]
        if keyword == '*NAME_MAP':
            section = 'names'
            continue
        if keyword in ('*PORTS', '*POWER_NETS', '*GROUND_NETS'):
            section = 'ports'
            continue
        if section == 'names' and keyword.startswith('*') and keyword[1:].isdigit():
            names[keyword] = fields[1]
            continue
        if keyword == '*D_NET':
            section = 'net'
            net = names.get(fields[1], fields[1])
            body = [line]
            continue
        if section == 'net':
            body.append(line)
            if keyword == '*END':
                nets[net] = body
                section = None
            continue
        if net is None and section is None:
            header.append(line)
    return header, names, units, nets


SCALES = {'F': 1.0, 'PF': 1e-12, 'FF': 1e-15, 'OHM': 1.0, 'KOHM': 1e3, 'MOHM': 1e6}


def unit_ratio(units, top_units, keyword):
    value, unit = units[keyword]
    top_value, top_unit = top_units[keyword]
    return float(value) * SCALES[unit.upper()] / (float(top_value) * SCALES[top_unit.upper()])


def demap(token, names):
    match = re.match(r'(\*\d+)(.*)$', token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def own_node(node, net, connections):
    return node.startswith(net + ':') or any(node == connection[1] for connection in connections)


def parse_net(body, names):
    net = demap(body[0].split()[1], names)
    total = float(body[0].split()[2])
    connections = []
    capacitances = []
    resistors = []
    section = None
    for line in body[1:]:
        fields = line.split()
        if fields[0] in ('*CONN', '*CAP', '*RES'):
            section = fields[0]
            continue
        if fields[0] == '*END':
            break
        if section == '*CONN' and fields[0] in ('*P', '*I'):
            connections.append([fields[0], demap(fields[1], names)] + fields[2:])
        elif section == '*CAP':
            # a coupling capacitance is grounded at this net's node, as OpenSTA does by default
            node = demap(fields[1], names)
            if len(fields) == 4 and not own_node(node, net, connections):
                node = demap(fields[2], names)
            capacitances.append([node, fields[-1]])
        elif section == '*RES':
            resistors.append([demap(fields[1], names), demap(fields[2], names), fields[3]])
    return total, connections, capacitances, resistors


def main():
    top_path, output_path = sys.argv[1:3]
    placements = dict(item.split('=', 1) for item in sys.argv[3:])
    header, top_names, top_units, top_nets = read_spef(top_path)

    # each placement's port nets, by port
    port_nets = {}
    loaded = {}
    for instance, path in placements.items():
        if path not in loaded:
            _, names, units, nets = read_spef(path)
            capacitance = unit_ratio(units, top_units, '*C_UNIT')
            resistance = unit_ratio(units, top_units, '*R_UNIT')
            by_port = {}
            for net, body in nets.items():
                if not any(line.startswith('*P ') for line in body):
                    continue
                total, connections, capacitances, resistors = parse_net(body, names)
                parsed = (total * capacitance, connections,
                          [[name, f'{float(value) * capacitance:g}'] for name, value in capacitances],
                          [[first, second, f'{float(value) * resistance:g}'] for first, second, value in resistors])
                for connection in connections:
                    if connection[0] == '*P':
                        by_port[connection[1]] = (net, parsed)
            loaded[path] = by_port
        port_nets[instance] = loaded[path]

    # write each net across a placement's edge whole, to be read after the others, since OpenSTA keeps
    # one parasitic network per flat net and would otherwise keep only the half read last
    joined = 0
    with open(output_path, 'w') as output:
        for line in header:
            output.write(line + '\n')
        output.write('\n')
        for net, body in top_nets.items():
            total, connections, capacitances, resistors = parse_net(body, top_names)
            crossings = []
            for connection in connections:
                if connection[0] != '*I':
                    continue
                instance, _, port = connection[1].rpartition(':')
                if instance in placements:
                    if port not in port_nets[instance]:
                        sys.exit(f'flat_timing_stitch: {instance}:{port} of net {net} has no port net in {placements[instance]}')
                    crossings.append((instance, port))
            if not crossings:
                continue
            joined += 1
            kept = [c for c in connections if not (c[0] == '*I' and c[1].rpartition(':')[0] in placements)]
            indices = [int(name.rpartition(':')[2]) for name, _ in capacitances
                       if name.startswith(net + ':') and name.rpartition(':')[2].isdigit()]
            node = max(indices, default=0) + 1
            for instance, port in crossings:
                inner_net, (inner_total, inner_connections, inner_capacitances, inner_resistors) = \
                    port_nets[instance][port]
                total += inner_total
                renamed = {}

                # the port node becomes the placement's pin and inner nodes join the top net's nodes
                def rename(name):
                    if name == port:
                        return f'{instance}:{port}'
                    if name.startswith(inner_net + ':'):
                        if name not in renamed:
                            renamed[name] = f'{net}:{node + len(renamed)}'
                        return renamed[name]
                    return f'{instance}/{name}'

                for connection in inner_connections:
                    if connection[0] == '*I':
                        kept.append(['*I', f'{instance}/{connection[1]}'] + connection[2:])
                capacitances += [[rename(name), value] for name, value in inner_capacitances]
                resistors += [[rename(first), rename(second), value] for first, second, value in inner_resistors]
                node += len(renamed)
            output.write(f'*D_NET {net} {total:g}\n*CONN\n')
            for connection in kept:
                output.write(' '.join(connection) + '\n')
            output.write('*CAP\n')
            for index, (name, value) in enumerate(capacitances, 1):
                output.write(f'{index} {name} {value}\n')
            output.write('*RES\n')
            for index, (first, second, value) in enumerate(resistors, 1):
                output.write(f'{index} {first} {second} {value}\n')
            output.write('*END\n\n')
    print(f'flat_timing_stitch: {joined} nets joined across {len(placements)} placements')


if __name__ == '__main__':
    main()
