#!/usr/bin/env python3
# ============================================================================
# spef_join.py
# Parasitics of the nets that cross into the slices
# ============================================================================
"""Writes one SPEF of the nets that join the top and its slices.

Each level's SPEF ends at the slice's pins, so a net that crosses the
boundary has its top half in the top's file and its slice half in the
slice's. The two halves are joined here into one net under the top's name,
at a node that stands for the slice pin. Coupling capacitance of these nets
is written to ground, as the timer treats it anyway, so that no node of
another net needs renaming.

usage: spef_join.py TOP_SPEF SLICE_SPEF OUT_SPEF
"""

import re
import sys

UNITS = ('*T_UNIT', '*C_UNIT', '*R_UNIT', '*DIVIDER', '*DELIMITER', '*BUS_DELIMITER')
JUNCTION_BASE = 9000000
SLICE_NODE_BASE = 1000000
SLICE_NODE_STRIDE = 100000


def fail(message):
    sys.exit(f'spef_join: {message}')


def read_spef(path, keep):
    """Header lines, name map and the D_NET sections for which keep(conn) holds."""
    header = {'lines': []}
    names = {}
    nets = []
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is not None:
                section['lines'].append(text)
                if text == '*END':
                    if keep(section):
                        nets.append(section)
                    section = None
                elif text.startswith('*CONN'):
                    section['part'] = 'conn'
                elif text.startswith('*CAP'):
                    section['part'] = 'cap'
                elif text.startswith('*RES'):
                    section['part'] = 'res'
                elif section['part'] == 'conn' and text:
                    section['conn'].append(text.split())
                continue
            if text.startswith('*D_NET'):
                in_map = False
                fields = text.split()
                section = {'name': fields[1], 'lines': [], 'conn': [], 'part': None}
                continue
            if text == '*NAME_MAP':
                in_map = True
                continue
            if not names and not in_map and text:
                header['lines'].append(text)
            if in_map and text.startswith('*') and ' ' in text:
                key, value = text.split(None, 1)
                names[key] = value
                continue
            for unit in UNITS:
                if text.startswith(unit + ' '):
                    header[unit] = text
    if section is not None:
        fail(f'{path} ends inside a D_NET')
    return header, names, nets


def expand(token, names):
    """A name, pin or node with its name map entries written out."""
    if ':' in token:
        head, tail = token.split(':', 1)
        return expand(head, names) + ':' + tail
    if token.startswith('*'):
        if token not in names:
            fail(f'{token} is not in the name map')
        return names[token]
    return token


def owned(token, section):
    """True if the node belongs to the net of this section."""
    if token.split(':', 1)[0] == section['name'] and ':' in token:
        return True
    return any(token == entry[1] for entry in section['conn'])


def parts(section):
    """Capacitor and resistor rows of a D_NET section."""
    rows = {'cap': [], 'res': []}
    part = None
    for text in section['lines']:
        if text.startswith('*CAP'):
            part = 'cap'
        elif text.startswith('*RES'):
            part = 'res'
        elif text.startswith('*'):
            part = None
        elif part is not None and text:
            rows[part].append(text.split())
    return rows['cap'], rows['res']


def main():
    if len(sys.argv) != 4:
        fail('usage: spef_join.py TOP_SPEF SLICE_SPEF OUT_SPEF')
    top_path, slice_path, out_path = sys.argv[1:]

    def crossing(section):
        return any(entry[0] == '*I' and entry[-1] == 'ase_slice' for entry in section['conn'])

    def port_net(section):
        return any(entry[0] == '*P' for entry in section['conn'])

    top_header, top_names, top_nets = read_spef(top_path, crossing)
    slice_header, slice_names, slice_nets = read_spef(slice_path, port_net)
    for unit in UNITS:
        if top_header.get(unit) is None or top_header.get(unit) != slice_header.get(unit):
            fail(f'{unit} differs or is missing: {top_header.get(unit)} and {slice_header.get(unit)}')
    divider = top_header['*DIVIDER'].split()[1]

    # Slice half of each port, by port name
    halves = {}
    for section in slice_nets:
        ports = [entry[1] for entry in section['conn'] if entry[0] == '*P']
        if len(ports) != 1:
            fail(f'slice net {expand(section["name"], slice_names)} has {len(ports)} ports')
        halves[expand(ports[0], slice_names)] = section
    if not halves:
        fail(f'no port net in {slice_path}')

    # Slice instances, numbered in order of appearance
    instances = {}

    out = open(out_path, 'w')
    # The top's header as it stands, since the reader wants every field
    out.write('\n'.join(top_header['lines']) + '\n\n')

    joined = 0
    for section in top_nets:
        net = expand(section['name'], top_names)
        conn = []
        junctions = {}
        for entry in section['conn']:
            pin = expand(entry[1], top_names)
            if entry[0] == '*I' and entry[-1] == 'ase_slice':
                instance, port = pin.split(':', 1)
                number = instances.setdefault(instance, len(instances))
                if port not in halves:
                    fail(f'{instance} pin {port} on net {net} has no net in the slice SPEF')
                junctions[pin] = (instance, number, port,
                                  f'{net}:{JUNCTION_BASE + number * 1000 + len(junctions)}')
            else:
                conn.append(' '.join([entry[0], pin] + entry[2:]))

        grounded = {}
        resistors = []

        def add_cap(node, value):
            grounded[node] = grounded.get(node, 0.0) + value

        def top_node(token):
            node = expand(token, top_names)
            return junctions[node][3] if node in junctions else node

        caps, ress = parts(section)
        for row in caps:
            if len(row) == 3:
                add_cap(top_node(row[1]), float(row[2]))
            else:
                own = row[1] if owned(row[1], section) else row[2]
                add_cap(top_node(own), float(row[3]))
        for row in ress:
            resistors.append((top_node(row[1]), top_node(row[2]), row[3]))

        # Slice halves
        for pin, (instance, number, port, junction) in junctions.items():
            half = halves[port]
            half_net = half['name']
            prefix = instance + divider
            offset = SLICE_NODE_BASE + number * SLICE_NODE_STRIDE

            def slice_node(token):
                node = expand(token, slice_names)
                if node == port:
                    return junction
                head = token.split(':', 1)[0]
                if head == half_net and ':' in token:
                    index = int(token.split(':', 1)[1])
                    if index >= SLICE_NODE_STRIDE:
                        fail(f'slice node {node} is numbered past {SLICE_NODE_STRIDE}')
                    return f'{net}:{offset + index}'
                return prefix + node

            for entry in half['conn']:
                if entry[0] == '*I':
                    conn.append(' '.join(['*I', prefix + expand(entry[1], slice_names)] + entry[2:]))
            half_caps, half_ress = parts(half)
            for row in half_caps:
                if len(row) == 3:
                    add_cap(slice_node(row[1]), float(row[2]))
                else:
                    own = row[1] if owned(row[1], half) else row[2]
                    add_cap(slice_node(own), float(row[3]))
            for row in half_ress:
                resistors.append((slice_node(row[1]), slice_node(row[2]), row[3]))

        total = sum(grounded.values())
        out.write(f'*D_NET {net} {total:.6g}\n*CONN\n')
        out.write('\n'.join(conn) + '\n*CAP\n')
        for index, (node, value) in enumerate(grounded.items(), 1):
            out.write(f'{index} {node} {value:.6g}\n')
        out.write('*RES\n')
        for index, (first, second, value) in enumerate(resistors, 1):
            out.write(f'{index} {first} {second} {value}\n')
        out.write('*END\n\n')
        joined += 1

    out.close()
    print(f'spef_join: {joined} nets joined across {len(instances)} slice instances')
    if len(instances) == 0:
        fail('no net crosses into a slice')


if __name__ == '__main__':
    main()
