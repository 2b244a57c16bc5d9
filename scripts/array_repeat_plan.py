#!/usr/bin/env python3
"""Repeaters for the array's long reset and test nets, on sites that the routed release 1.0 array leaves free.

Reads the nets and rows that flow/lph_array_120_eco1/sites.tcl writes and the routed DEF, and writes the
cells, their sites and the rewiring. A net whose wire from its driver to a load runs longer than
SEGMENT_UM is cut into equal segments by sg13g2_buf_8 repeaters along its path. Where a net has several
such loads, or a driver weaker than sg13g2_buf_4, each far load gets a branch of its own that starts with
a repeater next to the driver. Each repeater takes the nearest free site within MAX_OFFSET_UM of its mark,
under no other net's wire or via on Metal1 or Metal2. The plan fails if a repeater finds no site, or if a
net of the plan ends up longer than MAX_WIRE_UM. Usage:

  array_repeat_plan.py NETS ROWS DEF PLAN REPORT
"""

import bisect
import math
import sys

# Segments are planned a little under the 400 um aim, so that a repeater that has to stand off its mark
# still leaves every wire near that aim.
SEGMENT_UM = 380.0
LOCAL_UM = 100.0        # loads this close to the driver stay on its net
MAX_OFFSET_UM = 100.0
MAX_AHEAD_UM = 20.0     # how far a repeater may stand beyond its mark, along its path
MAX_WIRE_UM = 420.0
STRONG_DRIVE = 4
MASTER = 'sg13g2_buf_8'
WIDTH_UM = 6.24
DIODE = 'sg13g2_antennanp'
PREFIX = 'repeat21'
# Clearance around other nets' shapes, and the size of a via's landing
CLEARANCE_UM = 0.2
VIA_HALF_UM = 0.25
STACK_HALF_UM = (1.1, 0.22)


def read_nets(path):
    nets, order, blockages = {}, [], []
    for line in open(path):
        f = line.split()
        if not f or f[0] == 'die':
            continue
        if f[0] == 'net':
            name, port, kind, inst, master = f[1:6]
            nets[name] = {'name': name, 'port': port, 'kind': kind, 'driver': inst, 'master': master,
                          'x': float(f[6]), 'y': float(f[7]), 'loads': []}
            order.append(name)
        elif f[0] == 'load':
            nets[f[1]]['loads'].append({'inst': f[2], 'pin': f[3], 'master': f[4],
                                        'x': float(f[5]), 'y': float(f[6])})
        elif f[0] == 'blockage':
            blockages.append(tuple(map(float, f[1:5])))
        else:
            raise SystemExit(f'unread line in {path}: {line.strip()}')
    if not order:
        raise SystemExit(f'no nets in {path}')
    return nets, order, blockages


def read_rows(path):
    rows, cells = [], []
    for line in open(path):
        f = line.split()
        if f[0] == 'row':
            rows.append({'x0': float(f[2]), 'y0': float(f[3]), 'x1': float(f[4]), 'y1': float(f[5]),
                         'site': float(f[6]), 'orient': f[7], 'taken': []})
        elif f[0] == 'cell':
            cells.append(tuple(map(float, f[1:5])))
        else:
            raise SystemExit(f'unread line in {path}: {line.strip()}')
    if not rows:
        raise SystemExit(f'no rows in {path}')
    take(rows, cells)
    return rows


def read_shapes(path):
    """Metal1 and Metal2 wires, patches and Via1 and Via2 landings of every net in a routed DEF, in um,
    and the landings of the supply's Via1 stacks. A new cell's pins are on Metal1 and are reached from
    Metal2, so no new cell stands under any of them."""
    shapes = []
    units = None
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            head = line.split()[:1]
            if head in (['NETS'], ['SPECIALNETS']):
                section = head[0]
                continue
            if head == ['END']:
                section = None
                continue
            if section is None:
                continue
            words = line.replace('(', ' ( ').replace(')', ' ) ').split()
            for start, word in enumerate(words):
                if word in ('ROUTED', 'NEW', 'FIXED'):
                    break
            else:
                continue
            if start + 1 >= len(words):
                continue
            layer = words[start + 1]
            if layer not in ('Metal1', 'Metal2'):
                continue
            points, last, i = [], None, start + 2
            while i < len(words):
                word = words[i]
                if word == '(':
                    x, y = words[i + 1], words[i + 2]
                    last = (float(x) if x != '*' else last[0], float(y) if y != '*' else last[1])
                    points.append(last)
                    i += 4
                    continue
                if word == 'RECT' and last is not None:
                    dx1, dy1, dx2, dy2 = (float(v) for v in words[i + 2:i + 6])
                    shapes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, 0.0))
                    i += 7
                    continue
                if last is not None and (word.startswith('Via1') or word.startswith('Via2')):
                    half = VIA_HALF_UM * units
                    shapes.append((last[0] - half, last[1] - half, last[0] + half, last[1] + half, 0.0))
                if last is not None and word.startswith('via1_'):
                    hx, hy = STACK_HALF_UM[0] * units, STACK_HALF_UM[1] * units
                    shapes.append((last[0] - hx, last[1] - hy, last[0] + hx, last[1] + hy, 0.0))
                i += 1
            if section == 'NETS' and len(points) >= 2:
                half = 0.1 * units
                for a, b in zip(points, points[1:]):
                    shapes.append((min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                   max(a[0], b[0]) + half, max(a[1], b[1]) + half, 0.0))
    if units is None:
        raise SystemExit(f'{path}: no UNITS line')
    grow = CLEARANCE_UM
    return [(x0 / units - grow, y0 / units - grow, x1 / units + grow, y1 / units + grow)
            for x0, y0, x1, y1, _ in shapes]


def take(rows, boxes):
    """Adds the x-extents of the boxes to the rows that they overlap."""
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row['y0'], 3), []).append(row)
    heights = sorted(by_y)
    for x0, y0, x1, y1 in boxes:
        first = bisect.bisect_left(heights, y0 - 4.0)
        for key in heights[first:]:
            if key >= y1:
                break
            for row in by_y[key]:
                if row['y1'] > y0 and row['y0'] < y1 and x1 > row['x0'] and x0 < row['x1']:
                    row['taken'].append((x0, x1))
    for row in rows:
        row['taken'].sort()


def find_site(rows, x, y, bound, direction):
    """Nearest legal origin of a new cell to a mark, as the cell's centre's distance from it, and no
    further than MAX_AHEAD_UM beyond it in the direction of the path."""
    best = None
    for row in rows:
        dy = abs((row['y0'] + row['y1']) / 2 - y)
        if dy > bound:
            continue
        want = x - WIDTH_UM / 2
        left = row['x0']
        for x0, x1 in row['taken'] + [(row['x1'], row['x1'])]:
            if x0 - left >= WIDTH_UM - 1e-6:
                lo = row['x0'] + math.ceil((left - row['x0']) / row['site'] - 1e-6) * row['site']
                hi = row['x0'] + math.floor((x0 - WIDTH_UM - row['x0']) / row['site'] + 1e-6) * row['site']
                if direction > 0:
                    hi = min(hi, row['x0'] + math.floor((want + MAX_AHEAD_UM - row['x0']) / row['site']) * row['site'])
                else:
                    lo = max(lo, row['x0'] + math.ceil((want - MAX_AHEAD_UM - row['x0']) / row['site']) * row['site'])
                if hi >= lo - 1e-6:
                    at = row['x0'] + round((min(max(want, lo), hi) - row['x0']) / row['site']) * row['site']
                    at = min(max(at, lo), hi)
                    offset = abs(at + WIDTH_UM / 2 - x) + dy
                    if offset <= bound and (best is None or offset < best[0]):
                        best = (offset, at, row)
            left = max(left, x1)
    if best is None:
        return None
    offset, at, row = best
    row['taken'].append((at, at + WIDTH_UM))
    row['taken'].sort()
    return {'x': at, 'y': row['y0'], 'orient': row['orient'], 'offset': offset,
            'cx': at + WIDTH_UM / 2, 'cy': (row['y0'] + row['y1']) / 2}


def drive(master):
    try:
        return int(master.rsplit('_', 1)[1])
    except (IndexError, ValueError):
        return 0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points):
    """Rectilinear spanning tree over the points, in um."""
    total = 0.0
    rest = {i: distance(points[0], p) for i, p in enumerate(points) if i}
    while rest:
        i = min(rest, key=rest.get)
        total += rest.pop(i)
        for j in rest:
            rest[j] = min(rest[j], distance(points[i], points[j]))
    return total


def plan(nets, order, rows):
    cells, connects, new_nets, report = [], [], [], []
    numbers = {}
    for name in order:
        net = nets[name]
        if net['kind'] != 'driver':
            continue
        source = (net['x'], net['y'])
        real = [load for load in net['loads'] if load['master'] != DIODE]
        diodes = [load for load in net['loads'] if load['master'] == DIODE]
        far = [load for load in real if distance(source, (load['x'], load['y'])) > LOCAL_UM]
        if not far:
            continue
        branch = len(far) > 1 or drive(net['master']) < STRONG_DRIVE
        for load in far:
            # The diode under a load goes with it.
            with_load = [d for d in diodes if min(real, key=lambda r: distance((r['x'], r['y']), (d['x'], d['y'])))
                         is load]
            run = abs(load['x'] - net['x'])
            length = run + abs(load['y'] - net['y'])
            segments = max(1, math.ceil(length / SEGMENT_UM - 1e-6))
            direction = -1 if load['x'] < net['x'] else 1
            side = 'w' if direction < 0 else 'e'

            def point_at(along):
                if along <= run:
                    return (net['x'] + direction * along, net['y'])
                return (load['x'], net['y'] + math.copysign(along - run, load['y'] - net['y']))

            # Each mark divides what is left of the path after the last cell that was placed.
            chain = []
            done = 0.0
            for stage in range(0 if branch else 1, segments):
                along = 0.0 if stage == 0 else done + (length - done) / (segments - stage + 1)
                mark = point_at(along)
                key = (net['port'], side)
                numbers[key] = numbers.get(key, 0) + 1
                cell_name = f"{PREFIX}_{net['port']}_{side}{numbers[key]}"
                spot = find_site(rows, mark[0], mark[1], MAX_OFFSET_UM, direction)
                if spot is None:
                    raise SystemExit(f'no free site for {cell_name} within {MAX_OFFSET_UM:.0f} um of '
                                     f'({mark[0]:.1f}, {mark[1]:.1f})')
                cell = {'name': cell_name, 'mark': mark, 'net': name, 'stage': len(chain) + 1, **spot}
                cells.append(cell)
                chain.append(cell)
                done = min(max((spot['cx'] - net['x']) * direction, 0.0), run)
            if not chain:
                continue
            connects.append((name, chain[0]['name']))
            for a, b in zip(chain, chain[1:]):
                new_nets.append((f"{a['name']}_net", a['name'], [(b['name'], 'A')], [(b['cx'], b['cy'])]))
            last = chain[-1]
            new_nets.append((f"{last['name']}_net", last['name'],
                             [(l['inst'], l['pin']) for l in [load] + with_load],
                             [(l['x'], l['y']) for l in [load] + with_load]))
            report.append(f"{name}: {net['driver']} ({net['master']}) to {load['inst']}/{load['pin']}, path "
                          f"{length:.0f} um, {segments} segment(s) of {length / segments:.0f} um, "
                          f"{len(chain)} repeater(s){', branch from the driver' if branch else ''}")
    return cells, connects, new_nets, report


def wires(nets, cells, connects, new_nets):
    """Spanning-tree length of every net that the plan changes, with the plan's cells at their sites."""
    by_name = {c['name']: c for c in cells}
    lengths = {}
    moved = {(inst, pin) for _, _, loads, _ in new_nets for inst, pin in loads}
    for name in sorted({n for n, _ in connects}):
        net = nets[name]
        points = [(net['x'], net['y'])]
        points += [(l['x'], l['y']) for l in net['loads'] if (l['inst'], l['pin']) not in moved]
        points += [(by_name[c]['cx'], by_name[c]['cy']) for n, c in connects if n == name]
        lengths[name] = tree_length(points)
    for name, driver, _, points in new_nets:
        lengths[name] = tree_length([(by_name[driver]['cx'], by_name[driver]['cy'])] + points)
    return lengths


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    nets, order, blockages = read_nets(sys.argv[1])
    rows = read_rows(sys.argv[2])
    shapes = read_shapes(sys.argv[3])
    take(rows, shapes + blockages)
    cells, connects, new_nets, report = plan(nets, order, rows)
    lengths = wires(nets, cells, connects, new_nets)

    faults = []
    for name, length in sorted(lengths.items()):
        if length > MAX_WIRE_UM:
            faults.append(f'{name}: wire {length:.0f} um over {MAX_WIRE_UM:.0f} um')
    if not cells:
        faults.append('no net needs a repeater')

    with open(sys.argv[4], 'w') as out:
        out.write('# Generated by scripts/array_repeat_plan.py: repeaters on the array reset and test nets\n')
        for cell in cells:
            out.write(f"cell {cell['name']} {MASTER} {cell['x']:.3f} {cell['y']:.3f} {cell['orient']}\n")
        for name, cell in connects:
            out.write(f'connect {name} {cell}\n')
        for name, driver, loads, _ in new_nets:
            out.write(f'net {name} {driver} ' + ' '.join(f'{i}/{p}' for i, p in loads) + '\n')

    with open(sys.argv[5], 'w') as rpt:
        rpt.write('# Generated by scripts/array_repeat_plan.py from the routed array\n')
        rpt.write(f'keep-out shapes {len(shapes)} on Metal1 and Metal2, blockages {len(blockages)}\n')
        rpt.write(f'repeaters {len(cells)} x {MASTER}, nets rewired {len({n for n, _ in connects})}, '
                  f'new nets {len(new_nets)}\n')
        rpt.write(f'offset from mark at most {max(c["offset"] for c in cells):.1f} um (bound {MAX_OFFSET_UM:.0f})\n'
                  if cells else '')
        rpt.write(f'wire at most {max(lengths.values()):.0f} um (bound {MAX_WIRE_UM:.0f})\n' if lengths else '')
        for line in report:
            rpt.write(line + '\n')
        for cell in cells:
            rpt.write(f"cell {cell['name']} at ({cell['cx']:.2f}, {cell['cy']:.2f}) mark ({cell['mark'][0]:.1f}, "
                      f"{cell['mark'][1]:.1f}) offset {cell['offset']:.1f} um on {cell['net']} stage {cell['stage']}\n")
        for name, length in lengths.items():
            rpt.write(f'wire {name} {length:.0f} um\n')
        for fault in faults:
            rpt.write(f'FAULT {fault}\n')
        rpt.write(('FAIL' if faults else 'PASS') + ' repeater plan\n')
    print(open(sys.argv[5]).read().split('\ncell ')[0])
    if faults:
        for fault in faults:
            print('FAULT', fault)
        sys.exit(1)


if __name__ == '__main__':
    main()
