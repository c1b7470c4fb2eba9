#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_liberty.py  Top Liberty port arcs against flat timing
# ---------------------------------------------------------------------------
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]]+)
  | (?P<mark>[(){}:;,])
''', re.VERBOSE | re.DOTALL)

CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
TABLES = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise', 'cell_fall': 'fall'}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'line {line}: cannot read {text[position:position + 30]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind in ('word', 'string', 'mark'):
            yield kind, value.strip('"') if kind == 'string' else value, line
        line += value.count('\n')
        position = match.end()


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError('file ends inside a group')
        kind, value, line = stream[index]
        if expected and value != expected:
            raise LibertyError(f'line {line}: expected {expected!r}, found {value!r}')
        index += 1
        return kind, value, line

    def statement(parent):
        _, name, line = take()
        _, mark, _ = take()
        if mark == ':':
            values = []
            while stream[index][1] != ';':
                values.append(take()[1])
            take(';')
            if len(values) != 1:
                raise LibertyError(f'line {line}: attribute {name} has {len(values)} values')
            parent.attributes[name] = values[0]
            return
        if mark != '(':
            raise LibertyError(f'line {line}: unexpected {mark!r} after {name}')
        arguments = []
        while stream[index][1] != ')':
            kind, value, _ = take()
            if value != ',':
                arguments.append(value)
        take(')')
        _, mark, _ = take()
        if mark == ';':
            parent.attributes[name] = arguments
            return
        if mark != '{':
            raise LibertyError(f'line {line}: unexpected {mark!r} after {name}(...)')
        group = Group(name, arguments, line)
        while stream[index][1] != '}':
            statement(group)
        take('}')
        parent.groups.append(group)

    root = Group('file', [], 0)
    while index < len(stream):
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError(f'{len(libraries)} library groups')
    return libraries[0]


def numbers(values, line):
    try:
        return [[float(number) for number in row.split(',')] for row in values]
    except ValueError:
        raise LibertyError(f'line {line}: table values are not numbers') from None


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def axis_position(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, conditions):
    """Bilinear, extrapolated at the edges, as a timer reads NLDM."""
    first = axis_position(table['index_1'], conditions[table['variable_1']])
    if 'index_2' not in table:
        row = table['values'][0]
        at, share = first
        return row[at] if len(row) == 1 else row[at] + share * (row[at + 1] - row[at])
    second = axis_position(table['index_2'], conditions[table['variable_2']])
    rows = table['values']
    (i, x), (j, y) = first, second
    corner = lambda a, b: rows[min(a, len(rows) - 1)][min(b, len(rows[0]) - 1)]
    return ((1 - x) * (1 - y) * corner(i, j) + x * (1 - y) * corner(i + 1, j)
            + (1 - x) * y * corner(i, j + 1) + x * y * corner(i + 1, j + 1))


def read_table(group, templates):
    name = group.arguments[0] if group.arguments else 'scalar'
    table = dict(templates.get(name, {}))
    if name != 'scalar' and name not in templates:
        raise LibertyError(f'line {group.line}: no template {name}')
    for key in ('index_1', 'index_2'):
        if key in group.attributes:
            table[key] = [float(value) for value in group.attributes[key][0].split(',')]
    table['values'] = numbers(group.attributes['values'], group.line)
    return table


def liberty_arcs(path, scope):
    library = parse(open(path).read())
    templates = {}
    for template in library.children('lu_table_template'):
        entry = {}
        for key in ('variable_1', 'variable_2'):
            if key in template.attributes:
                entry[key] = template.attributes[key]
        for key in ('index_1', 'index_2'):
            if key in template.attributes:
                entry[key] = [float(value) for value in template.attributes[key][0].split(',')]
        templates[template.arguments[0]] = entry
    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells in {path}')

    pins = cells[0].children('pin')
    for bus in cells[0].children('bus'):
        pins += bus.children('pin')

    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        if not scope(port) or pin.attributes.get('clock') == 'true':
            continue
        edges = {}
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            clock = timing.attributes.get('related_pin')
            if kind in CHECKS:
                check = CHECKS[kind]
            elif kind == 'rising_edge':
                edges.setdefault(clock, []).append(timing)
                continue
            else:
                raise LibertyError(f'line {timing.line}: {port} has a {kind} arc')
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise LibertyError(f'line {table.line}: {port} {kind} holds {table.kind}')
                arcs[(port, clock, check, TABLES[table.kind])] = (read_table(table, templates), table.line)

        # Early times stand in the group with an sdf_cond, late ones in the other.
        for clock, groups in edges.items():
            kinds = sorted('early' if 'sdf_cond' in group.attributes else 'late' for group in groups)
            if kinds != ['early', 'late']:
                raise LibertyError(f'line {groups[0].line}: {port} has rising_edge groups {kinds} for {clock}')
            for timing in groups:
                kind = 'early' if 'sdf_cond' in timing.attributes else 'late'
                for table in timing.groups:
                    if table.kind in ('cell_rise', 'cell_fall'):
                        arcs[(port, clock, kind, TABLES[table.kind])] = (read_table(table, templates), table.line)
                    elif table.kind not in ('rise_transition', 'fall_transition'):
                        raise LibertyError(f'line {table.line}: {port} rising_edge holds {table.kind}')
    ports = {pin.arguments[0] for pin in pins
             if scope(pin.arguments[0]) and pin.attributes.get('clock') != 'true'}
    return arcs, ports


# ---------------------------------------------------------------------------
# Flat paths
# ---------------------------------------------------------------------------
def flat_arcs(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LibertyError(f'no flat report: {error}') from None
    if not lines or lines[0] != f'CORNER {corner}':
        raise LibertyError(f'{path} is not a {corner} report')
    if lines[-1] != 'END':
        raise LibertyError(f'{path} is incomplete')
    arcs = {}
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if fields[:1] == ['PORT'] and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[:1] == ['ARC'] and len(fields) == 9:
            condition, port, clock, kind, edge = fields[1:6]
            value, clock_slew, other = (float(field) for field in fields[6:9])
            arcs.setdefault(condition, {})[(port, clock, kind, edge)] = (value, clock_slew, other)
        else:
            raise LibertyError(f'{path} line {number}: cannot read {line!r}')
    return arcs, ports


def conditions(kind, clock_slew, other):
    if kind in ('setup', 'hold'):
        return {'related_pin_transition': clock_slew, 'constrained_pin_transition': other}
    return {'input_net_transition': clock_slew, 'total_output_net_capacitance': other}


def cell_derates(path):
    found = {}
    pattern = re.compile(r'^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$')
    for line in open(path):
        match = pattern.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {'early', 'late'}:
        raise LibertyError(f'{path} sets no design-wide early and late cell derate')
    return found


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Compare the top Liberty port arcs with flat timing.')
    parser.add_argument('--liberty', nargs=2, action='append', metavar=('CORNER', 'LIB'), required=True)
    parser.add_argument('--paths', nargs=2, action='append', metavar=('CORNER', 'REPORT'), required=True)
    parser.add_argument('--sdc', required=True, help='constraints whose cell derates a timer applies to the model')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference allowed, in ps')
    arguments = parser.parse_args()

    # A timer scales the model's clock-to-output arcs by the cell derates,
    # but not its setup and hold arcs, which already include them.
    try:
        derates = cell_derates(arguments.sdc)
    except (LibertyError, OSError) as error:
        print(f'FAIL  {error}')
        print('LIBERTY CHECK FAIL: no derates')
        return 1

    scope = re.compile(r'(east_|apb_|scan_)').match
    reports = dict(arguments.paths)
    failures = 0
    faulty = {}
    for corner, liberty in arguments.liberty:
        try:
            expected, liberty_ports = liberty_arcs(liberty, scope)
            measured, flat_ports = flat_arcs(reports.get(corner, ''), corner)
        except (LibertyError, OSError, KeyError, IndexError) as error:
            print(f'FAIL  {corner}  {error}')
            failures += 1
            continue

        for port in sorted(liberty_ports ^ set(flat_ports)):
            side = 'Liberty' if port in liberty_ports else 'flat timing'
            print(f'FAIL  {corner}  {port}  only in {side}')
            failures += 1
        if not measured:
            print(f'FAIL  {corner}  no port condition in {reports[corner]}')
            failures += 1

        for condition, arcs in measured.items():
            worst = {}
            compared = 0
            for key in sorted(set(expected) | set(arcs)):
                name = ' '.join(key)
                if key not in expected:
                    print(f'FAIL  {corner}  {condition}  {name}  missing from {liberty}')
                    failures += 1
                    continue
                if key not in arcs:
                    print(f'FAIL  {corner}  {condition}  {name}  no flat path')
                    failures += 1
                    continue
                table, line = expected[key]
                value, clock_slew, other = arcs[key]
                try:
                    model = lookup(table, conditions(key[2], clock_slew, other)) * derates.get(key[2], 1.0)
                except (KeyError, IndexError):
                    print(f'FAIL  {corner}  {condition}  {name}  line {line}: table not understood')
                    failures += 1
                    continue
                difference = model - value
                if abs(difference) > arguments.tolerance:
                    print(f'FAIL  {corner}  {condition}  {name}  Liberty {model:.1f} ps, flat {value:.1f} ps, '
                          f'off by {difference:+.1f} ps (line {line})')
                    failures += 1
                    if abs(difference) > abs(faulty.get(key[0], 0)):
                        faulty[key[0]] = difference
                kind = key[2]
                if kind not in worst or abs(difference) > abs(worst[kind][0]):
                    worst[kind] = (difference, name, model, value)
                compared += 1
            if not compared:
                print(f'FAIL  {corner}  {condition}  no arc compared')
                failures += 1
            print(f'{corner}  {condition}  {compared} arcs compared')
            for kind in ('setup', 'hold', 'late', 'early'):
                if kind in worst:
                    difference, name, model, value = worst[kind]
                    print(f'    {kind:<5}  largest difference {difference:+6.1f} ps at {name} '
                          f'(Liberty {model:.1f}, flat {value:.1f})')

    if faulty:
        print('Ports beyond the tolerance, largest difference first:')
        for port, difference in sorted(faulty.items(), key=lambda item: -abs(item[1])):
            print(f'    {port:<16} {difference:+7.1f} ps')
    if failures:
        print(f'LIBERTY CHECK FAIL: {failures} faults beyond {arguments.tolerance:g} ps')
        return 1
    print(f'LIBERTY CHECK PASS within {arguments.tolerance:g} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
