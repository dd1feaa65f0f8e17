"""Group the failing setup paths of scripts/path_families.tcl by family (start bus to end bus) and read the
port paths against their budgets. Prints reStructuredText tables; exits 1 on a line it cannot read."""
import collections
import re
import sys


def bus(name):
    """A register's or port's bus: bit indices, macro numbers and synthesis suffixes taken out."""
    name = re.sub(r'/[A-Za-z0-9_\[\]]+$', '', name) if '/' in name and not re.search(r'u_macro/', name) else name
    name = re.sub(r'\$_\w+$', '', name)
    name = re.sub(r'u_macro/(\w+)\[\d+\]$', r'u_macro/\1', name)
    name = re.sub(r'u_sram_\d+', 'u_sram_*', name)
    name = re.sub(r'u_buf_[ab]', 'u_buf_*', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def read_tsv(path, columns, closed=False):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip('\n').split('\t')
        if header[:len(columns)] != columns:
            sys.exit(f'{path}: unexpected header {header}')
        lines = text.readlines()
    # the session writes the port file last and closes it with a line of its own
    if closed:
        if not lines or lines[-1] != '# complete\n':
            sys.exit(f'{path}: the timing session did not finish')
        lines = lines[:-1]
    for number, line in enumerate(lines, 2):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != len(header):
            sys.exit(f'{path}:{number}: cannot read {line!r}')
        rows.append(dict(zip(header, fields)))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def main(paths_file, budgets, label):
    paths = read_tsv(paths_file, ['start', 'end', 'slack_ps', 'arrival_ps', 'required_ps', 'cells', 'buffers',
                                  'wire_ps', 'cell_ps', 'slowest'])
    families = collections.defaultdict(list)
    for row in paths:
        families[(bus(row['start']), bus(row['end']))].append(row)
    rows = []
    for (start, end), members in sorted(families.items(), key=lambda item: min(float(r['slack_ps']) for r in item[1])):
        worst = min(members, key=lambda r: float(r['slack_ps']))
        cells = collections.Counter()
        for member in members:
            for arc in filter(None, member['slowest'].split(',')):
                cells[re.sub(r'_ASAP7_75t_\w+:.*', '', arc)] += 1
        rows.append([start, end, len(members), worst['slack_ps'], worst['cells'], worst['buffers'], worst['wire_ps'],
                     ' '.join(cell for cell, _ in cells.most_common(3))])
    print(f'{len(paths)} endpoints {label}, in {len(families)} families\n')
    print(table(['start', 'end', 'endpoints', 'worst_ps', 'depth', 'buffers', 'wire_ps', 'slowest cells'], rows))

    ports = read_tsv(paths_file + '.ports', ['ports', 'direction', 'slack_ps', 'arrival_ps', 'required_ps', 'start', 'end'],
                     closed=True)
    groups = collections.defaultdict(list)
    for row in ports:
        if row['slack_ps'] == 'unconstrained':
            sys.exit(f"{row['ports']}: no constrained path")
        groups[bus(row['ports'])].append(row)
    rows = []
    for name, members in sorted(groups.items()):
        worst = min(members, key=lambda r: float(r['slack_ps']))
        failing = sum(float(r['slack_ps']) < 0 for r in members)
        budget = next(value for pattern, value in budgets if re.fullmatch(pattern, name))
        inside = worst['end'] if worst['direction'] == 'input' else worst['start']
        rows.append([name, worst['direction'], budget, len(members), failing, worst['slack_ps'], bus(inside)])
    print()
    print(table(['port', 'direction', 'budget_ps', 'pins', 'failing', 'worst_ps', 'register'], rows))


if __name__ == '__main__':
    main(sys.argv[1], [(r's_axis_.*', 380), (r'm_axis_.*', 425)],
         sys.argv[2] if len(sys.argv) > 2 else 'miss the clock')
