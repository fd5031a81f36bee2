#!/usr/bin/env python3
"""Sort the top's hold buffers by the class of path they serve and by cause."""
import argparse
import collections
import csv
import sys

MARGIN = 10.0


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def plain(name):
    return name.replace('\\', '')


def pin_kind(pin, cell):
    if cell == 'port':
        return 'port'
    if 'vtlb_bank' in cell:
        return 'partition'
    if cell.startswith('DLL'):
        return 'latch'
    return 'register'


def branch_relation(start, end, clocks):
    launch = clocks.get(start.rsplit('/', 1)[0])
    capture = clocks.get(end.rsplit('/', 1)[0])
    if launch is None or capture is None:
        return 'unknown branch'
    if launch[0] == capture[0] or launch[1] == capture[1] != 'free':
        return 'same branch'
    if launch[1] == capture[1] == 'free':
        return 'free, other leaf'
    if 'free' in (launch[1], capture[1]):
        return 'gated to free'
    return 'gate to other gate'


def path_class(record, clocks):
    start, end = record['start'], record['end']
    start_kind = pin_kind(start, record['start_cell'])
    end_kind = pin_kind(end, record['end_cell'])
    if end.endswith('/SI'):
        if start_kind == 'register':
            return 'scan link: ' + branch_relation(start, end, clocks)
        if start_kind == 'partition':
            return 'scan: partition chain out'
        return 'scan: chain head'
    if end_kind == 'latch' or '/scan_in[' in end or end.startswith('scan_out'):
        return 'scan: lockup and chain ends'
    if end_kind == 'partition':
        return 'into partitions'
    if end_kind == 'port':
        return 'output ports'
    if start_kind == 'port':
        return 'input ports'
    if start_kind == 'partition':
        return 'partition outputs'
    return 'register to register'


def netlist_class(buffer, clocks):
    """Class from the netlist alone, for endpoints with no listed path."""
    driver, driver_cell = (buffer['driver'].split(' ') + ['-'])[:2]
    ends = [plain(item.split(' ')[0]) for item in buffer['endpoints'].split(',') if item]
    record = {'start': plain(driver), 'start_cell': driver_cell,
              'end': ends[0] if ends else '-', 'end_cell': ''}
    if ends and any(end.endswith('/SI') for end in ends):
        record['end'] = next(end for end in ends if end.endswith('/SI'))
    if driver_cell.startswith('BUF') and driver.startswith('input'):
        record['start_cell'] = 'port'
    return path_class(record, clocks)


def link_relations(clocks, scan_sources, worst):
    """Every top scan link by branch relation, with those below the margin"""
    totals = collections.Counter()
    failing = collections.Counter()
    for register, (source, cell) in scan_sources.items():
        if not cell.startswith('SDFH'):
            continue
        relation = branch_relation(source, register + '/SI', clocks)
        totals[relation] += 1
        record = worst.get(register + '/SI')
        if record and float(record['slack']) < MARGIN:
            failing[relation] += 1
    return totals, failing


def serpentine(points, stripe=10000):
    return sorted(points, key=lambda point: (point[1] // stripe, point[0] if point[1] // stripe % 2 == 0 else -point[0]))


def wire(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / 1000.0


def scan_wire(clock_rows):
    """Scan wire of the top's own flops in one serpentine, and in one per
    clock gate (gates in order of their mean height), in um"""
    groups = collections.defaultdict(list)
    for row in clock_rows:
        if row['scan_source'] != '-':
            groups[row['gate']].append((int(row['x']), int(row['y'])))
    together = wire(serpentine([point for points in groups.values() for point in points]))
    ordered = []
    for _, points in sorted(groups.items(), key=lambda item: sum(y for _, y in item[1]) / len(item[1])):
        ordered += serpentine(points)
    return together, wire(ordered), len(groups) - 1


def worst_paths(files):
    worst = {}
    for path in files:
        for record in read(path):
            key = record['end']
            if key not in worst or float(record['slack']) < float(worst[key]['slack']):
                worst[key] = record
    return worst


def cause(record):
    """skew when the path meets the margin with launch and capture matched"""
    slack = float(record['slack'])
    skew = float(record['capture']) + float(record['credit']) - float(record['launch'])
    if slack >= MARGIN:
        return 'met before repair'
    if 'vtlb_bank' in record['start_cell']:
        return 'skew'
    return 'skew' if slack + skew >= MARGIN else 'short path'


def share(rows, label, worst, group, gain):
    """Buffers of a class, each endpoint's in the share of its need that the
    fix's gain in slack covers"""
    per_end = collections.Counter(row[4] for row in rows if row[0] == label and row[2] == group)
    saved = 0.0
    for end, count in per_end.items():
        record = worst.get(end)
        if record is None:
            continue
        need = MARGIN - float(record['slack'])
        if need > 0:
            saved += count * min(1.0, max(0.0, gain(record)) / need)
    return round(saved)


def estimates(rows, label, worst, late, register_mean):
    crossing = ('scan link: gate to other gate', 'scan link: gated to free')
    found = [('chains by clock gate, a latch at each change',
              sum(1 for row in rows if row[0] == label and row[2] in crossing))]
    # Leaves of one parent share at least 28 ps of reconvergence credit at FF
    found.append(('free flops in tree order after the tree',
                  share(rows, label, worst, 'scan link: free, other leaf',
                        lambda record: 1000.0 if -float(record['credit']) < 28.0 else 0.0)))
    for gain in (8.0, 16.0):
        found.append((f'partition pins {gain:.0f} ps later at FF',
                      share(rows, label, worst, 'partition outputs', lambda record, gain=gain: gain)))
    if late:
        found.append(('constraints read after the estimate',
                      share(rows, label, worst, 'input ports',
                            lambda record: float(late[record['end']]['slack']) - float(record['slack'])
                            if record['end'] in late else 0.0)))
    # All delays carry the 5% late derate, so the late arrival over 1.05 is the nominal one
    found.append(('port flops at the FF mean',
                  share(rows, label, worst, 'input ports',
                        lambda record: float(record['capture']) - 1.05 * register_mean
                        if record['corner'] == 'fast' and record['mode'] == 'func' else 0.0)))
    found.append(('30 ps hold budget on the inputs',
                  share(rows, label, worst, 'input ports', lambda record: 30.0)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--paths', nargs='+', required=True)
    parser.add_argument('--buffers', nargs='+', required=True, help='label=file')
    parser.add_argument('--late-paths', nargs='+', help='the same paths with the constraints read after the estimate')
    parser.add_argument('--register-mean', type=float, help='mean register clock arrival at FF, ps')
    parser.add_argument('--table', help='per-buffer class list to write')
    args = parser.parse_args()

    clock_rows = read(args.clocks)
    clocks = {plain(row['register']): (row['leaf'], row['gate']) for row in clock_rows}
    scan_sources = {plain(row['register']): (plain(row['scan_source']), row['scan_source_cell']) for row in clock_rows}
    worst = worst_paths(args.paths)
    if not worst or not clocks:
        sys.exit('no hold path or no register read')

    totals, failing = link_relations(clocks, scan_sources, worst)
    print('Top scan links by clock branch (below the margin before repair)')
    for relation, count in totals.most_common():
        print(f'  {relation:24s} {count:6d} {failing[relation]:6d}')
    together, grouped, gates = scan_wire(clock_rows)
    print(f'Scan wire of the top flops: {together:.0f} um in one serpentine, {grouped:.0f} um by clock gate ({gates} gates)')

    counts = collections.OrderedDict()
    rows = []
    for item in args.buffers:
        label, path = item.split('=', 1)
        buffers = read(path)
        if not buffers:
            sys.exit(f'no hold buffer in {path}')
        for buffer in buffers:
            ends = [plain(entry.split(' ')[0]) for entry in buffer['endpoints'].split(',') if entry]
            listed = [worst[end] for end in ends if end in worst]
            if listed:
                record = min(listed, key=lambda entry: float(entry['slack']))
                group = path_class(record, clocks)
                reason = cause(record)
            else:
                group = netlist_class(buffer, clocks)
                reason = 'not listed'
            counts.setdefault(label, collections.Counter())[(group, reason)] += 1
            rows.append((label, buffer['buffer'], group, reason, record['end'] if listed else ','.join(ends)))

    groups = sorted({group for counter in counts.values() for group, _ in counter})
    reasons = ['skew', 'short path', 'met before repair', 'not listed']
    for label, counter in counts.items():
        print(f'{label}: {sum(counter.values())} hold buffers')
        print(f"  {'class':36s} {'all':>6s} " + ' '.join(f'{reason:>18s}' for reason in reasons))
        for group in groups:
            total = sum(counter[(group, reason)] for reason in reasons)
            if total:
                print(f'  {group:36s} {total:6d} ' + ' '.join(f'{counter[(group, reason)]:18d}' for reason in reasons))

    if args.register_mean is not None:
        late = worst_paths(args.late_paths) if args.late_paths else {}
        for label in counts:
            print(f'{label}: buffers saved by each fix, estimated')
            for name, count in estimates(rows, label, worst, late, args.register_mean):
                print(f'  {name:52s} {count:6d}')

    if args.table:
        with open(args.table, 'w') as handle:
            handle.write('stage\tbuffer\tclass\tcause\tendpoint\n')
            for row in rows:
                handle.write('\t'.join(row) + '\n')


if __name__ == '__main__':
    main()
