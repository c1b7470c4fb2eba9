#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_index.py  Index and partition budgets of the hand-off
# ---------------------------------------------------------------------------
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

COPIES = ('u_part_x0', 'u_part_x1', 'u_part_z0', 'u_part_z1')
MODES = ('func', 'shift')
CORNERS = ('SS', 'FF')


class HandoffError(Exception):
    pass


def fail(message):
    raise HandoffError(message)


# ---------------------------------------------------------------------------
# Provenance
# ---------------------------------------------------------------------------
def commit():
    head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True)
    if head.returncode:
        fail('not in a git checkout')
    changed = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                             capture_output=True, text=True).stdout.split('\n')
    changed = [line[3:] for line in changed if line.strip()]
    return head.stdout.strip(), changed


def provenance(run):
    head, changed = commit()
    lines = [f'The files were built at commit ``{head}``.']
    if changed:
        lines.append(f'The working tree differed from that commit in {len(changed)} tracked files '
                     f'({", ".join(changed[:6])}{", ..." if len(changed) > 6 else ""}).')
    if os.path.exists(run):
        lines.append(f'The layouts were judged by the sign-off run recorded in ``{run}``.')
    else:
        lines.append(f'The layouts are to be judged by the sign-off run recorded in ``{run}``, '
                     f'which is not part of this checkout.')
    return ' '.join(lines)


# The hand-off is cut only from layouts that the sign-off command passed:
# every copied file that a level's report lists as an input must carry the
# digest that the report gives.
def signoff_verdicts(reports, sources):
    rows = []
    for level in ('swd_part', 'swd_top'):
        path = os.path.join(reports, level, 'report.json')
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f'no sign-off report of {level}: {error}')
        if report.get('verdict') != 'PASS' or report.get('not_run'):
            fail(f'{path}: verdict {report.get("verdict")}, not run {report.get("not_run")}')
        inputs = report.get('inputs') or {}
        judged = 0
        for name, (source, _) in sources.items():
            source = os.path.relpath(source)
            if source not in inputs:
                continue
            if sha256(source) != inputs[source]:
                fail(f'{name}: {source} differs from the file that the {level} sign-off run judged')
            judged += 1
        checks = report.get('checks', {}).values()
        passed = sum(1 for check in checks if check.get('status') == 'pass')
        idle = sum(1 for check in checks if check.get('status') == 'n/a')
        rows.append([level, report['verdict'], report.get('version', '--'), passed, idle, judged])
    if not any(row[-1] for row in rows):
        fail('no hand-off file is an input of either sign-off report')
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    line = lambda row: '  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + ['']


def title(text, mark):
    return [text, mark * len(text)]


# ---------------------------------------------------------------------------
# Partition ports and constraints
# ---------------------------------------------------------------------------
def netlist_ports(path, module):
    ports = collections.OrderedDict()
    inside = False
    declaration = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;')
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf'^\s*module\s+{module}\b', line) is not None
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
            elif ports and re.match(r'^\s*(wire\b|endmodule\b|[A-Za-z_]\w*\s+\S+\s*\()', line):
                break
    if not ports:
        fail(f'no ports of {module} in {path}')
    return ports


def bus(name):
    return re.sub(r'\[\d+\]$', '', name)


def part_constraints(path):
    text = open(path).read()
    period = re.search(r'create_clock -name core_clk -period ([\d.]+)', text)
    setup = re.search(r'set_clock_uncertainty -setup ([\d.]+) core_clk', text)
    hold = re.search(r'set_clock_uncertainty -hold ([\d.]+) core_clk', text)
    if not (period and setup and hold):
        fail(f'{path}: no core_clk period and uncertainty')
    delays = collections.defaultdict(dict)
    pattern = re.compile(r'^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{core_clk\}\](.*)'
                         r'\[get_ports \{([^}]+)\}\]\s*$')
    for line in text.splitlines():
        match = pattern.match(line)
        if not match:
            continue
        kind, value, options, port = match.groups()
        sides = [side for side in ('min', 'max') if f'-{side}' in options] or ['min', 'max']
        for side in sides:
            budget = delays[bus(port)].setdefault((kind, side), float(value))
            if budget != float(value):
                fail(f'{path}: {bus(port)} has {kind} {side} delays {budget} and {value}')
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1)), delays


# ---------------------------------------------------------------------------
# Flat figures at the boundary pins
# ---------------------------------------------------------------------------
def number(text):
    return None if text == '-' else float(text)


def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'no flat figures: {error}')
    if not lines or not lines[0].startswith('MODE ') or lines[-1] != 'END':
        fail(f'{path} is incomplete')
    references = {}
    pins = {}
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == 'REFERENCE' and len(fields) == 4:
            references[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == 'PIN' and len(fields) == 10:
            copy, port, direction = fields[1:4]
            pins[(copy, port)] = (direction, *(number(field) for field in fields[4:10]))
        else:
            fail(f'{path}: cannot read {line!r}')
    return references, pins


def budgets(arguments):
    ports = netlist_ports(arguments.part_netlist, 'swd_part')
    constraints = {}
    for path in arguments.part_sdc:
        mode = re.search(r'_([a-z]+)\.sdc$', path).group(1)
        constraints[mode] = part_constraints(path)
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            figures[mode, corner] = read_figures(os.path.join(arguments.reports, f'budgets_{mode}_{corner}.txt'))

    # Every port of the partition, every bit and every copy in every run
    problems = []
    for (mode, corner), (references, pins) in figures.items():
        for copy in COPIES:
            if copy not in references:
                problems.append(f'{mode} {corner}: no reference clock arrival at {copy}')
        seen = collections.Counter(bus(port) for copy, port in pins)
        for name, (direction, width) in ports.items():
            if seen[name] != width * len(COPIES):
                problems.append(f'{mode} {corner}: {name} has {seen[name]} of {width * len(COPIES)} pins')
        for name in set(seen) - set(ports):
            problems.append(f'{mode} {corner}: pin {name} is not a port of swd_part')

    sections = {}
    worst = {}
    for mode in MODES:
        period, setup_margin, hold_margin, delays = constraints[mode]
        references, pins = figures[mode, 'SS']
        rows = []
        for name, (direction, width) in ports.items():
            late = early = None
            for (copy, port), (_, latest, earliest, required_late, required_early, _, _) in pins.items():
                if bus(port) != name:
                    continue
                reference_early, reference_late = references[copy]
                if name == 'core_clk':
                    pin_late, pin_early = latest, earliest
                elif direction == 'input':
                    pin_late = None if latest is None else latest - reference_late
                    pin_early = None if earliest is None else earliest - reference_early
                else:
                    pin_late = None if required_late is None else period + reference_early - setup_margin - required_late
                    pin_early = None if required_early is None else reference_late + hold_margin - required_early
                if pin_late is not None:
                    late = pin_late if late is None else max(late, pin_late)
                if pin_early is not None:
                    early = pin_early if early is None else min(early, pin_early)

            # Slack columns: setup and hold at SS, then at FF
            slacks = []
            for corner in CORNERS:
                for check, position in (('setup', 5), ('hold', 6)):
                    values = [(figure[position], f'{copy}/{port}')
                              for (copy, port), figure in figures[mode, corner][1].items()
                              if bus(port) == name and figure[position] is not None]
                    slacks.append(min(values)[0] if values else None)
                    key = (mode, corner, check)
                    if values and (key not in worst or min(values) < worst[key]):
                        worst[key] = min(values)

            show = lambda value: '--' if value is None else f'{value:.1f}'
            if name == 'core_clk':
                rows.append([name, 'clock', width, show(late), 'clock', show(early), 'clock', '--', '--', '--', '--', '--'])
                continue
            side = 'input' if direction == 'input' else 'output'
            late_budget = delays.get(name, {}).get((side, 'max'))
            early_budget = delays.get(name, {}).get((side, 'min'))
            if late is None and early is None:
                status = 'no path'
            elif late_budget is None or early_budget is None:
                status = 'no budget'
                problems.append(f'{mode}: {name} has flat paths but no {side} delay in the partition SDC')
            elif (late is not None and late > late_budget) or (early is not None and early < early_budget):
                status = 'over'
            else:
                status = 'within'
            rows.append([name, direction, width, show(late), show(late_budget), show(early), show(early_budget),
                         status] + [show(value) for value in slacks])
            for value, label in zip(slacks, ('setup SS', 'hold SS', 'setup FF', 'hold FF')):
                if value is not None and value < 0:
                    problems.append(f'{mode}: {name} {label} slack {value:.1f} ps')
        sections[mode] = (period, rows)

    # Document
    head, _ = commit()
    lines = ['.. Generated by scripts/handoff_index.py from the flat timing reports beside it. Do not edit.', '']
    lines += title('swd_part port budgets', '=') + ['']
    lines += paragraph(f'These figures come from flat timing of the top with its four partitions '
              f'({", ".join(COPIES)}), both netlists and their extracted parasitics, under the top\'s '
              f'mode constraints with propagated clocks. {provenance(arguments.run)}')
    lines += title('1 Terms', '=') + ['']
    lines += paragraph('Each figure is the external delay that flat timing sets at the partition pin, in the terms '
              'of the partition\'s own set_input_delay and set_output_delay. It counts from the clock '
              'at the register that the partition\'s constraints name as reference, in each copy. '
              'Late figures count from its late arrival and early figures from its early arrival, '
              'except that an output\'s late figure, which is a capture, counts from the early one. '
              'An input\'s late figure is its latest arrival, and an output\'s is the time that the '
              'top needs after the pin, uncertainty left out. Late figures must not exceed the late '
              'budget and early figures must not fall below the early budget. The worst bit of the '
              'four copies is given, at SS. No reconvergence credit is taken.')
    lines += paragraph('The slack columns give the worst setup and hold slack of any path through the port\'s '
              'pins in the four copies, at each corner. The row of core_clk gives instead the clock\'s '
              'late and early arrival at the partition pins. A port without a path is held constant '
              'by case analysis.')
    reference = open(os.path.join(arguments.reports, 'budgets_func_SS.txt')).readline().split()[-1]
    lines += paragraph(f'The reference register is ``{reference}``. Its clock arrives in each copy as '
                       f'listed below, in ps from the edge at the top\'s core_clk port (SS, mode func).')
    references = figures['func', 'SS'][0]
    lines += table(['Copy', 'Early', 'Late'],
                   [[copy, f'{references[copy][0]:.1f}', f'{references[copy][1]:.1f}'] for copy in COPIES]) + ['']
    header = ['Port', 'Dir', 'Bits', 'Late', 'Budget', 'Early', 'Budget', 'Status',
              'Setup SS', 'Hold SS', 'Setup FF', 'Hold FF']
    for number_, mode in enumerate(MODES, 2):
        period, rows = sections[mode]
        lines += title(f'{number_} Mode {mode}', '=') + ['']
        lines += paragraph(f'The table below gives the budgets of mode {mode} (core_clk period {period:g} ps), '
                  f'in ps.')
        lines += table(header, rows) + ['']
        over = [row[0] for row in rows if row[7] == 'over']
        if over:
            lines += paragraph(f'Flat timing lies beyond the partition\'s own budget at {", ".join(over)}. '
                               f'The slack columns show that flat timing still closes there.')
    lines += title(f'{len(MODES) + 2} Boundary slack', '=') + ['']
    lines += paragraph('The worst slack through any partition pin is given below by mode and corner, in ps.')
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ('setup', 'hold'):
                value, pin = worst.get((mode, corner, check), (None, '--'))
                rows.append([mode, corner, check, '--' if value is None else f'{value:.1f}', pin])
    lines += table(['Mode', 'Corner', 'Check', 'Slack', 'Pin'], rows) + ['']
    lines += paragraph(f'The reports beside this file hold the figures of every pin (budgets_MODE_CORNER.txt) and '
              f'the worst setup and hold path through each port (budgets_MODE_CORNER_paths.rpt). '
              f'Commit ``{head[:12]}``.')
    with open(arguments.out, 'w') as output:
        output.write('\n'.join(lines))

    for mode in MODES:
        for corner in CORNERS:
            for check in ('setup', 'hold'):
                value, pin = worst.get((mode, corner, check), (None, '--'))
                print(f'BUDGETS {mode:<5} {corner}  worst {check:<5} slack '
                      f'{"--" if value is None else f"{value:8.1f}"} ps at {pin}')
    for mode in MODES:
        over = [row[0] for row in sections[mode][1] if row[7] == 'over']
        if over:
            print(f'BUDGETS {mode}: flat figures beyond the partition budget at {", ".join(over)}')
    if problems:
        for problem in problems:
            print(f'FAIL  {problem}')
        fail(f'{len(problems)} budget faults')
    print(f'BUDGETS PASS: {len(ports)} ports in both modes, {arguments.out}')


# ---------------------------------------------------------------------------
# Hand-off index
# ---------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def layer_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(top_path, part_path):
    import klayout.db as db

    top = db.Layout()
    top.read(top_path)
    part = db.Layout()
    part.read(part_path)
    top_cell = top.cell('swd_top')
    merged = top.cell('swd_part')
    alone = part.cell('swd_part')
    if top_cell is None or merged is None or alone is None:
        fail('swd_top.gds lacks swd_top or swd_part, or swd_part.gds lacks swd_part')
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == merged.cell_index())
    merged_shapes = layer_shapes(top, merged)
    if placed != 4 or not merged_shapes:
        fail(f'swd_top.gds places swd_part {placed} times, with {sum(merged_shapes.values())} shapes')
    if merged_shapes != layer_shapes(part, alone):
        fail('the swd_part cell of swd_top.gds differs from swd_part.gds in its shapes')
    empty = sorted(top.cell(index).name for index in top_cell.each_child_cell()
                   if not layer_shapes(top, top.cell(index)) and top.cell(index).child_cells() == 0
                   and not top.cell(index).name.startswith('VIA_'))
    empty += sorted(part.cell(index).name for index in alone.each_child_cell()
                    if not layer_shapes(part, part.cell(index)) and part.cell(index).child_cells() == 0
                    and not part.cell(index).name.startswith('VIA_'))
    return placed, sum(merged_shapes.values()), len(merged_shapes), sorted(set(empty))


def read_messages(log):
    text = open(log).read()
    match = re.search(r'^SDC READ BEGIN.*?^SDC READ END$', text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f'{log}: no finished SDC read')
    return {re.sub(r' \S+ line \d+,', ',', line) for line in match.group().splitlines()
            if re.search(r'warning|error', line, re.IGNORECASE)}


def stamp(root, stage):
    match = re.match(r'^(\w+)-(part|top)$', stage)
    if not match:
        return '--'
    path = os.path.join(os.path.dirname(root), f'swd_{match.group(2)}', 'stamps', match.group(1))
    try:
        return open(path).read().strip()[:12]
    except OSError:
        fail(f'stage {stage} has no stamp {path}')


CONTENT = [
    (r'\.gds$', 'layout (GDS)'),
    (r'\.lef$', 'abstract (LEF)'),
    (r'_ss\.lib$', 'timing model, SS 0.63 V 100 C (Liberty)'),
    (r'_tt\.lib$', 'timing model, TT (Liberty)'),
    (r'_ff\.lib$', 'timing model, FF (Liberty)'),
    (r'link_phy\.v$', 'Verilog stub'),
    (r'\.v$', 'gate-level netlist'),
    (r'_ss\.spef$', 'parasitics for SS (SPEF)'),
    (r'_ff\.spef$', 'parasitics for FF (SPEF)'),
    (r'_func\.sdc$', 'constraints, mode func (SDC)'),
    (r'_shift\.sdc$', 'constraints, mode shift (SDC)'),
    (r'swd_part_budgets\.rst$', 'partition port budgets'),
    (r'_paths\.rpt$', 'flat paths through each partition port'),
    (r'budgets_\w+\.txt$', 'flat figures at every partition pin'),
]


def index(arguments):
    root = arguments.handoff
    sources = {}
    for line in open(arguments.sources):
        name, source, stage = line.rstrip('\n').split('\t')
        sources[name] = (source, stage)
    files = sorted(os.path.relpath(os.path.join(folder, name), root)
                   for folder, _, names in os.walk(root) for name in names
                   if name not in ('index.rst', 'manifest.sha256'))

    rows = []
    for name in files:
        content = next((text for pattern, text in CONTENT if re.search(pattern, name)), None)
        if content is None:
            fail(f'{name} is not a hand-off file')
        if name in sources:
            source, stage = sources[name]
            if stage == 'written':
                level = name.split('/')[0]
                netlist = 'swd_top/7_eco.v' if level == 'swd_top' else 'swd_part/6_final.v'
                origin, stage = f'{source} on {netlist}', 'timer'
            else:
                origin = source.replace(f'{os.path.dirname(root)}/', '')
        elif name.endswith('.rst'):
            origin, stage = 'budgets/budgets_*.txt', 'handoff_index.py'
        elif name.startswith('budgets/'):
            origin, stage = 'flat timing of both final netlists', 'part_budgets.tcl'
        else:
            fail(f'no source recorded for {name}')
        rows.append([name, content, origin, stage, stamp(root, stage)])

    # SPEF corners and SDC proofs
    for level in ('swd_top', 'swd_part'):
        if sha256(os.path.join(root, level, f'{level}_ss.spef')) != sha256(os.path.join(root, level, f'{level}_ff.spef')):
            fail(f'{level}: the SS and FF parasitics differ, yet come from one extraction')
    proofs = []
    notes = set()
    for level in ('swd_part', 'swd_top'):
        for mode in MODES:
            written, read = (os.path.join(arguments.sdc_logs, f'{level}_{mode}_{step}.paths') for step in ('write', 'read'))
            if open(written).read() != open(read).read():
                fail(f'{level} {mode}: the hand-off SDC times differently from its source')
            paths = sum(1 for line in open(read) if re.match(r'^(slow|fast) (max|min) ', line))
            messages = {step: read_messages(os.path.join(arguments.sdc_logs, f'{level}_{mode}_{step}.log'))
                        for step in ('write', 'read')}
            if messages['read'] - messages['write']:
                fail(f'{level} {mode}: the hand-off SDC reads with messages that its source does not give')
            codes = sorted(set(re.search(r'\[(\w+ [A-Z]+-\d+)\]', message).group(1) for message in messages['read']))
            notes |= messages['read']
            proofs.append([f'{level}/{level}_{mode}.sdc', f'constraints/{level}_{mode}.sdc', paths, 'identical',
                           ', '.join(codes) or 'none'])

    verdicts = signoff_verdicts(arguments.signoff, sources)

    placed, shapes, layers, empty = check_gds(os.path.join(root, 'swd_top/swd_top.gds'),
                                              os.path.join(root, 'swd_part/swd_part.gds'))

    lines = ['.. Generated by scripts/handoff_index.py from the hand-off folder. Do not edit.', '']
    lines += title('AWASH-SWD hand-off', '=') + ['']
    lines += paragraph('The hand-off holds the block ``swd_top`` with its four placements of the decoder partition '
              '``swd_part`` and the link PHY ``link_phy`` as a black box. The partition comes from its '
              'final stage (6_final), the top from its hold ECO (7_eco), and the timing models and '
              f'abstracts from each level\'s views stage. {provenance(arguments.run)} '
              'Every file\'s SHA-256 checksum is listed in manifest.sha256.')
    lines += title('1 Files', '=') + ['']
    lines += paragraph('The files, their content and the database and stage that each one was taken from are '
              'listed below. Paths count from the hand-off folder and from the build folder. The stamp '
              'is the start of the digest of the stage\'s inputs that the build recorded.')
    lines += table(['File', 'Content', 'Source', 'Stage', 'Stamp'], rows) + ['']
    lines += title('2 Sign-off', '=') + ['']
    lines += paragraph('Each level\'s sign-off report was read when the hand-off was built. Both verdicts must be '
              'SIGNOFF PASS with no check left out, and every copied file that a report lists as an input '
              'must have the checksum that the report gives. The results are listed below.')
    lines += table(['Level', 'Verdict', 'Version', 'Passed', 'Not applicable', 'Files judged'], verdicts) + ['']
    lines += title('3 Layout', '=') + ['']
    lines += paragraph(f'The GDS merge of the top streams the partition layout into swd_top.gds. This was '
              f'confirmed by reading both files with KLayout: the cell swd_part is placed {placed} '
              f'times in swd_top and holds {shapes:,} shapes on {layers} layers, the same count on '
              f'every layer as the cell of swd_part.gds. The cells {", ".join(empty[:-1])} and {empty[-1]} have no shapes, '
              f'because the PHY is a black box and the kit\'s SRAMs have abstract views only. Their '
              f'layouts must be merged by the integrator.')
    lines += title('4 Parasitics', '=') + ['']
    lines += paragraph('The kit\'s extraction rules hold a single RC corner, so the SS and FF parasitics of each '
              'level come from the one extraction and their checksums match. They are delivered once '
              'a corner so that each corner\'s timing reads its own file.')
    lines += title('5 Constraints', '=') + ['']
    lines += paragraph('The constraints of each mode were written by the timer after it read the mode\'s SDC on the '
              'final netlist with both corners\' parasitics and propagated clocks. Each file stands alone '
              'and names the register that each port delay counts from. Units are ps and fF. Each file '
              'was then read alone on the hand-off netlist, parasitics and timing models. It timed the '
              'listed number of worst paths (200 a path group, corner and check) and gave the '
              'check_setup report exactly as its source did, and it printed no message that its source '
              'does not print. The results are listed below.')
    lines += table(['File', 'Source', 'Paths', 'Result', 'Messages'], proofs) + ['']
    if notes:
        lines += paragraph('The source prints the same messages while it is read, which are quoted below.')
        lines += ['::', ''] + [f'    {message}' for message in sorted(notes)] + ['']
    lines += title('6 Partition budgets', '=') + ['']
    lines += paragraph('The port budgets of the partition, with the flat timing that they were taken from, are in '
              'budgets/swd_part_budgets.rst.')
    with open(arguments.out, 'w') as output:
        output.write('\n'.join(lines))
    for level, verdict, _, _, _, judged in verdicts:
        print(f'INDEX {level}: sign-off {verdict}, {judged} hand-off files as judged')
    print(f'INDEX {len(rows)} files, swd_part placed {placed} times with {shapes} shapes, {arguments.out}')


def main():
    parser = argparse.ArgumentParser(description='Write the hand-off index or the partition budgets.')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('budgets')
    command.add_argument('--reports', required=True)
    command.add_argument('--part-netlist', required=True)
    command.add_argument('--part-sdc', nargs='+', required=True)
    command.add_argument('--run', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('index')
    command.add_argument('--handoff', required=True)
    command.add_argument('--sources', required=True)
    command.add_argument('--sdc-logs', required=True)
    command.add_argument('--signoff', required=True)
    command.add_argument('--run', required=True)
    command.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        (budgets if arguments.command == 'budgets' else index)(arguments)
    except (HandoffError, OSError, ValueError, KeyError, AttributeError) as error:
        print(f'FAIL  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
