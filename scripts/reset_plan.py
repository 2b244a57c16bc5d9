#!/usr/bin/env python3
"""Plan of release 2.1's core reset distribution on the routed release 2.0 block.

Reads the sinks, SRAM outlines, fences and rows that flow/lph_120_eco1/sinks.tcl writes, and writes the
cells, their sites and the nets of a distribution of equal depth:

  bypass -> root -> repeaters along the lane band (one chain an arm, all arms alike) -> box buffers
  -> leaf buffers -> reset pins

Leaves drive at most eight pins inside a box of about 300 um that reaches across no SRAM; a box buffer
drives at most eight leaves, and every branch has one. Each cell takes the nearest site that the
release leaves free within a bound of its mark; the plan fails if a cell finds none, or if a wire of
the distribution is longer than the bound for its level. Usage:

  reset_plan.py SINKS ROWS DEF CHAINS PLAN REPORT

DEF is the routed block's DEF: no new cell stands under another net's Metal1 wire or Via1 cut. CHAINS
lists the repeater chains on other nets (net, loads, repeater marks).
"""

import math
import sys

BOX_UM = 300.0          # extent of a leaf box, in x and in y
LEAF_PINS = 8           # fanout limit of the kit's Liberty
BOX_LEAVES = 8
ARM_BOXES = 8
ARM_SPAN_UM = 400.0     # extent along the band of the box buffers that one arm feeds
REPEAT_UM = 280.0       # wire between repeaters of an arm, at most
CHAIN_PREFIX = 'xtalk21'
TEST_BUFFERS = 3        # repeaters on the test-mode port's net, the first beside its pin
BAND_Y_UM = 470.0       # the arms' level in the lane band, between the two lower SRAM rows
ARM_PITCH_UM = 30.0     # the arms run at their own levels, this far apart, around BAND_Y_UM
SRAM_KEEP_UM = 10.0     # no new cell within the SRAM halo
MAX_OFFSET_UM = {'chain': 60.0, 'test': 100.0, 'root': 60.0, 'repeat': 60.0, 'end': 100.0, 'box': 200.0, 'leaf': 200.0}
MAX_WIRE_UM = {'chain': 450.0, 'test': 500.0, 'root': 450.0, 'repeat': 450.0, 'end': 600.0, 'box': 700.0, 'leaf': 620.0}
CELLS = {'chain': 'sg13g2_buf_8', 'test': 'sg13g2_buf_8', 'root': 'sg13g2_buf_16', 'repeat': 'sg13g2_buf_8', 'end': 'sg13g2_buf_16', 'box': 'sg13g2_buf_8', 'leaf': 'sg13g2_buf_4'}
WIDTH_UM = {'sg13g2_buf_16': 12.0, 'sg13g2_buf_8': 6.24, 'sg13g2_buf_4': 3.84}
PREFIX = 'reset21'


def read_sinks(path):
    data = {'sinks': [], 'srams': [], 'fences': [], 'blockages': [], 'buffers': []}
    for line in open(path):
        f = line.split()
        if not f:
            continue
        if f[0] == 'die':
            data['die'] = (float(f[1]), float(f[2]))
        elif f[0] == 'bypass':
            data['bypass'] = (f[1], f[2], float(f[3]), float(f[4]))
        elif f[0] == 'buffer':
            data['buffers'].append(f[1])
        elif f[0] == 'sink':
            data['sinks'].append({'inst': f[1], 'pin': f[2], 'x': float(f[4]), 'y': float(f[5])})
        elif f[0] == 'testmode':
            data['testmode'] = (f[1], float(f[2]), float(f[3]))
        elif f[0] == 'testload':
            data.setdefault('testloads', []).append({'inst': f[1], 'pin': f[2], 'master': f[3],
                                                     'x': float(f[4]), 'y': float(f[5])})
        elif f[0] == 'chainpin':
            data.setdefault('chainpins', []).append({'net': f[1], 'role': f[2], 'inst': f[3], 'pin': f[4],
                                                     'master': f[5], 'x': float(f[6]), 'y': float(f[7])})
        elif f[0] == 'sram':
            data['srams'].append(tuple(map(float, f[2:6])))
        elif f[0] == 'fence':
            data['fences'].append(tuple(map(float, f[2:6])))
        elif f[0] == 'blockage':
            data['blockages'].append(tuple(map(float, f[2:6])))
        else:
            raise SystemExit(f'unread line in {path}: {line.strip()}')
    for key in ('die', 'bypass', 'testmode', 'testloads'):
        if key not in data:
            raise SystemExit(f'no {key} line in {path}')
    if not data['sinks']:
        raise SystemExit(f'no sinks in {path}')
    return data


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split('#')[0].split()
        if not words:
            continue
        numbers = list(map(float, words[2:]))
        if len(numbers) < 2 or len(numbers) % 2:
            raise SystemExit(f'{path}: want NET LOADS X Y X Y ...: {line.strip()}')
        chains.append((words[0], words[1].split(','), list(zip(numbers[0::2], numbers[1::2]))))
    return chains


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
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row['y0'], 3), []).append(row)
    for x0, y0, x1, y1 in cells:
        for row in by_y.get(round(y0, 3), []):
            if x1 > row['x0'] and x0 < row['x1']:
                row['taken'].append((x0, x1))
    for row in rows:
        row['taken'].sort()
    return rows


def read_metal1(path):
    """Metal1 wires, patches and Via1 cuts of every signal net in a routed DEF, as rectangles in um. A new
    cell cannot stand under them: its pins are on Metal1. The supply rails, which every cell shares, are
    special nets and are not read."""
    shapes = []
    units = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS'):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                in_nets = False
                continue
            if not in_nets or 'Metal1' not in line and 'Via1' not in line:
                continue
            words = line.replace('(', ' ( ').replace(')', ' ) ').split()
            layer = None
            points = []
            last = None
            i = 0
            while i < len(words):
                word = words[i]
                if word in ('ROUTED', 'NEW', 'FIXED'):
                    layer = words[i + 1]
                    points = []
                    i += 2
                    continue
                if word == '(' and layer is not None:
                    x, y = words[i + 1], words[i + 2]
                    px = float(x) if x != '*' else last[0]
                    py = float(y) if y != '*' else last[1]
                    last = (px, py)
                    points.append(last)
                    i = words.index(')', i) + 1
                    continue
                if word == 'RECT' and last is not None and layer == 'Metal1':
                    j = words.index('(', i)
                    dx1, dy1, dx2, dy2 = (float(v) for v in words[j + 1:j + 5])
                    shapes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    i = words.index(')', j) + 1
                    continue
                if word.startswith('Via1') and last is not None:
                    shapes.append((last[0] - 200, last[1] - 200, last[0] + 200, last[1] + 200))
                i += 1
            if layer == 'Metal1' and len(points) >= 2:
                for a, b in zip(points, points[1:]):
                    shapes.append((min(a[0], b[0]) - 200, min(a[1], b[1]) - 200,
                                   max(a[0], b[0]) + 200, max(a[1], b[1]) + 200))
    if units is None:
        raise SystemExit(f'{path}: no UNITS line')
    scale = 1000.0 / units
    return [tuple(v * scale / 1000.0 for v in shape) for shape in shapes]


def block_rows(rows, shapes):
    """Adds the x-extents of the shapes to the rows that they overlap."""
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row['y0'], 3), []).append(row)
    heights = sorted(by_y)
    import bisect
    for x0, y0, x1, y1 in shapes:
        first = bisect.bisect_left(heights, y0 - 3.78)
        for key in heights[first:]:
            if key >= y1:
                break
            for row in by_y[key]:
                if row['y1'] > y0 and x1 > row['x0'] and x0 < row['x1']:
                    row['taken'].append((x0, x1))
    for row in rows:
        row['taken'].sort()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bbox(points):
    xs = [p['x'] for p in points]
    ys = [p['y'] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def crosses_sram(box, srams):
    return any(overlaps(box, s) for s in srams)


def centre(points):
    return (sum(p['x'] for p in points) / len(points), sum(p['y'] for p in points) / len(points))


def split(points, count):
    """Splits points into count groups of near-equal size by halves of the longer extent."""
    if count <= 1:
        return [points]
    box = bbox(points)
    key = 'x' if box[2] - box[0] >= box[3] - box[1] else 'y'
    ordered = sorted(points, key=lambda p: (p[key], p['x'], p['y']))
    first = count // 2
    cut = (len(ordered) * first + count - 1) // count
    return split(ordered[:cut], first) + split(ordered[cut:], count - first)


def boxes_of(sinks, srams):
    """Agglomerates pins into boxes of at most BOX_UM a side that overlap no SRAM."""
    groups = [[s] for s in sorted(sinks, key=lambda s: (s['x'], s['y'], s['inst']))]
    while True:
        best = None
        boxes = [bbox(g) for g in groups]
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                a, b = boxes[i], boxes[j]
                merged = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                side = max(merged[2] - merged[0], merged[3] - merged[1])
                if side > BOX_UM or crosses_sram(merged, srams):
                    continue
                cost = (side, i, j)
                if best is None or cost < best:
                    best = cost
        if best is None:
            return groups
        _, i, j = best
        groups[i] = groups[i] + groups[j]
        del groups[j]


class Sites:
    """Free sites of the frozen placement; fill cells count as free."""

    def __init__(self, rows, keep_out):
        self.rows = rows
        self.keep_out = keep_out

    def find(self, x, y, width, bound):
        best = None
        for row in self.rows:
            dy = abs(row['y0'] - y)
            if dy > bound:
                continue
            left = row['x0']
            gaps = []
            for x0, x1 in row['taken'] + [(row['x1'], row['x1'])]:
                if x0 - left >= width - 1e-6:
                    gaps.append((left, x0))
                left = max(left, x1)
            for g0, g1 in gaps:
                # nearest legal origin in this gap to x - width / 2
                want = x - width / 2
                lo = row['x0'] + math.ceil((g0 - row['x0']) / row['site'] - 1e-6) * row['site']
                hi = row['x0'] + math.floor((g1 - width - row['x0']) / row['site'] + 1e-6) * row['site']
                if hi < lo - 1e-6:
                    continue
                at = min(max(want, lo), hi)
                at = row['x0'] + round((at - row['x0']) / row['site']) * row['site']
                at = min(max(at, lo), hi)
                box = (at, row['y0'], at + width, row['y1'])
                if any(overlaps(box, k) for k in self.keep_out):
                    continue
                offset = abs(at + width / 2 - x) + abs((row['y0'] + row['y1']) / 2 - y)
                if offset <= bound and (best is None or offset < best[0]):
                    best = (offset, at, row)
        if best is None:
            return None
        offset, at, row = best
        row['taken'].append((at, at + WIDTH_PAD(width)))
        row['taken'].sort()
        return {'x': at, 'y': row['y0'], 'orient': row['orient'], 'offset': offset,
                'cx': at + width / 2, 'cy': (row['y0'] + row['y1']) / 2}


def WIDTH_PAD(width):
    return width


def tree_length(driver, loads):
    """Wire length of a net as the rectilinear spanning tree of its driver and loads, in um, which is at
    most 1.5 times the shortest rectilinear Steiner tree."""
    points = [driver] + list(loads)
    joined = {0}
    best = {i: abs(points[i][0] - driver[0]) + abs(points[i][1] - driver[1]) for i in range(1, len(points))}
    total = 0.0
    while best:
        i = min(best, key=best.get)
        total += best.pop(i)
        joined.add(i)
        for j in best:
            best[j] = min(best[j], abs(points[i][0] - points[j][0]) + abs(points[i][1] - points[j][1]))
    return total


def plan(data, rows):
    srams = data['srams']
    keep_out = [(a - SRAM_KEEP_UM, b - SRAM_KEEP_UM, c + SRAM_KEEP_UM, d + SRAM_KEEP_UM) for a, b, c, d in srams]
    keep_out += data['fences'] + data['blockages']
    sites = Sites(rows, keep_out)
    cells, nets, report = [], [], []

    def place(name, level, mark):
        master = CELLS[level]
        spot = sites.find(mark[0], mark[1], WIDTH_UM[master], MAX_OFFSET_UM[level])
        if spot is None:
            raise SystemExit(f'no free site for {name} ({level}) within {MAX_OFFSET_UM[level]} um of '
                             f'({mark[0]:.1f}, {mark[1]:.1f})')
        cell = {'name': name, 'level': level, 'master': master, 'mark': mark, **spot}
        cells.append(cell)
        return cell

    # Boxes and leaves
    groups = boxes_of(data['sinks'], srams)
    groups.sort(key=lambda g: (centre(g)[0], centre(g)[1]))
    box_cells = []
    leaf_count = 0
    for number, group in enumerate(groups):
        leaves = []
        for pins in split(group, math.ceil(len(group) / LEAF_PINS)):
            leaf_count += 1
            cell = place(f'{PREFIX}_leaf_{leaf_count}', 'leaf', centre(pins))
            cell['pins'] = pins
            leaves.append(cell)
        box = bbox(group)
        points = [{'x': c['cx'], 'y': c['cy'], 'cell': c} for c in leaves]
        for part in split(points, math.ceil(len(leaves) / BOX_LEAVES)):
            cell = place(f'{PREFIX}_box_{len(box_cells) + 1}', 'box', centre(part))
            cell['loads'] = [p['cell'] for p in part]
            cell['box'] = box
            cell['pin_count'] = sum(len(p['cell']['pins']) for p in part)
            box_cells.append(cell)

    # Arms: box buffers agglomerated into groups of at most ARM_BOXES within ARM_SPAN_UM a side
    arms = [[c] for c in sorted(box_cells, key=lambda c: c['cx'])]
    while True:
        best = None
        for i in range(len(arms)):
            for j in range(i + 1, len(arms)):
                group = arms[i] + arms[j]
                xs = [c['cx'] for c in group]
                ys = [c['cy'] for c in group]
                side = max(max(xs) - min(xs), max(ys) - min(ys))
                if len(group) <= ARM_BOXES and side <= ARM_SPAN_UM and (best is None or (side, i, j) < best):
                    best = (side, i, j)
        if best is None:
            break
        _, i, j = best
        arms[i] = arms[i] + arms[j]
        del arms[j]
    arms.sort(key=lambda arm: min(c['cx'] for c in arm))
    if len(arms) > 8:
        raise SystemExit(f'{len(arms)} arms: the root drives at most eight')

    _, root_net, bx, by = data['bypass']
    root = place(f'{PREFIX}_root', 'root', (bx, by))
    root['input'] = root_net

    def arm_path(end, number=None):
        """Points of an arm's path: from the root down or up to the band, along it, then to the arm's end.
        Each arm keeps to its own level in the band, so that the arms' repeaters do not seek the same sites."""
        y = BAND_Y_UM if number is None else BAND_Y_UM + ARM_PITCH_UM * (number - (len(arms) + 1) / 2)
        return [(root['cx'], root['cy']), (root['cx'], y), (end[0], y), end]

    def path_length(path):
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(path, path[1:]))

    def point_at(path, distance):
        for a, b in zip(path, path[1:]):
            step = abs(a[0] - b[0]) + abs(a[1] - b[1])
            if distance <= step and step > 0:
                t = distance / step
                return (a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t)
            distance -= step
        return path[-1]

    ends = [(sum(c['cx'] for c in arm) / len(arm), sum(c['cy'] for c in arm) / len(arm)) for arm in arms]
    longest = max(path_length(arm_path(x)) for x in ends)
    stages = max(1, math.ceil(longest / REPEAT_UM))
    root['loads'] = []
    for number, (arm, end_x) in enumerate(zip(arms, ends), start=1):
        path = arm_path(end_x, number)
        length = path_length(path)
        chain = []
        for stage in range(1, stages + 1):
            mark = point_at(path, length * stage / stages)
            level = 'end' if stage == stages else 'repeat'
            chain.append(place(f'{PREFIX}_arm{number}_{stage}', level, mark))
        root['loads'].append(chain[0])
        for a, b in zip(chain, chain[1:]):
            a['loads'] = [b]
        chain[-1]['loads'] = arm
        report.append(f'arm {number}: {len(arm)} box buffer(s), path {length:.0f} um, {stages} repeater(s) '
                      f'{length / stages:.0f} um apart, end at ({end_x[0]:.0f}, {end_x[1]:.0f}) um')

    # The test-mode port's net: a buffer near the pin for the bypass next to it, and one halfway to the
    # core's bypass, on a path up the east gap and along the band
    port_net, px, py = data['testmode']
    near = [l for l in data['testloads'] if l['master'] != 'sg13g2_antennanp'
            and abs(l['x'] - px) + abs(l['y'] - py) < 200]
    far = [l for l in data['testloads'] if l['master'] != 'sg13g2_antennanp' and l not in near]
    if not near or not far:
        raise SystemExit('test_mode: expected loads near its pin and at the core bypass')
    fx, fy = centre(far)
    test_path = [(px, py + 60.0), (px, BAND_Y_UM), (fx, BAND_Y_UM), (fx, fy)]
    test_length = path_length(test_path)
    test_cells = [place(f'{PREFIX}_tm_{k + 1}', 'test', point_at(test_path, test_length * k / TEST_BUFFERS))
                  for k in range(TEST_BUFFERS)]
    test_cells[0]['input'] = port_net
    for cell in test_cells:
        cell['pins'] = []
        cell['loads'] = []
    test_cells[0]['pins'] = near
    for a, b in zip(test_cells, test_cells[1:]):
        a['loads'] = [b]
    test_cells[-1]['pins'] = far
    report.append(f'test mode: path {test_length:.0f} um from the pin to the core bypass, '
                  f'{TEST_BUFFERS} buffers')

    # Repeater chains on other nets that the crosstalk check flags
    inputs = []
    for number, (net_name, loads, path) in enumerate(data.get('chains', []), start=1):
        pins = [p for p in data.get('chainpins', []) if p['net'] == net_name]
        if not any(p['role'] == 'driver' for p in pins):
            raise SystemExit(f'chain {number}: no driver found for {net_name}')
        chain_loads = []
        for load in loads:
            inst, pin = load.rsplit('/', 1)
            found = [p for p in pins if p['role'] == 'load' and p['inst'] == inst and p['pin'] == pin]
            if not found:
                raise SystemExit(f'chain {number}: {load} is not a load of {net_name}')
            chain_loads += found
        chain = [place(f'{CHAIN_PREFIX}_chain{number}_{k}', 'chain', mark) for k, mark in enumerate(path, start=1)]
        inputs.append((chain[0]['name'], net_name))
        for a, b in zip(chain, chain[1:]):
            a['loads'] = [b]
            a['pins'] = []
        chain[-1]['loads'] = []
        chain[-1]['pins'] = chain_loads
        report.append(f'chain {number} on {net_name}: {len(chain_loads)} load(s), {len(chain)} repeater(s)')

    # Nets, with their spanning-tree lengths
    for cell in cells:
        name = cell['name'] + '_net'
        if cell['level'] == 'leaf':
            loads = [(p['inst'], p['pin']) for p in cell['pins']]
            points = [(p['x'], p['y']) for p in cell['pins']]
        elif cell['level'] in ('test', 'chain'):
            loads = [(p['inst'], p['pin']) for p in cell['pins']] + [(c['name'], 'A') for c in cell['loads']]
            points = [(p['x'], p['y']) for p in cell['pins']] + [(c['cx'], c['cy']) for c in cell['loads']]
        else:
            loads = [(c['name'], 'A') for c in cell['loads']]
            points = [(c['cx'], c['cy']) for c in cell['loads']]
        cell['net'] = name
        cell['wire'] = tree_length((cell['cx'], cell['cy']), points)
        nets.append((name, cell['name'], loads))
    depth = 1 + stages + 2
    return cells, nets, report, depth, groups, stages, inputs


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    data = read_sinks(sys.argv[1])
    rows = read_rows(sys.argv[2])
    block_rows(rows, read_metal1(sys.argv[3]))
    data['chains'] = read_chains(sys.argv[4])
    del sys.argv[3:5]
    cells, nets, report, depth, groups, stages, inputs = plan(data, rows)

    faults = []
    for cell in cells:
        if cell['wire'] > MAX_WIRE_UM[cell['level']]:
            faults.append(f"{cell['name']}: wire {cell['wire']:.0f} um over {MAX_WIRE_UM[cell['level']]:.0f} um")
        fanout = len(cell.get('pins', [])) + len(cell.get('loads', []))
        if fanout > 8:
            faults.append(f"{cell['name']}: fanout {fanout} over 8")
    pins = sum(len(c['pins']) for c in cells if c['level'] == 'leaf')
    depth_ok = True
    if pins != len(data['sinks']):
        faults.append(f'{pins} pins planned for {len(data["sinks"])} sinks')

    with open(sys.argv[3], 'w') as out:
        out.write('# Generated by scripts/reset_plan.py: release 2.1 core reset distribution\n')
        for name in data['buffers']:
            out.write(f'remove {name}\n')
        for cell in cells:
            out.write(f"cell {cell['name']} {cell['master']} {cell['x']:.3f} {cell['y']:.3f} {cell['orient']}\n")
        for cell in cells:
            if 'input' in cell:
                out.write(f"input {cell['name']} {cell['input']}\n")
        for name, net in inputs:
            out.write(f"input {name} {net} shared\n")
        for name, driver, loads in nets:
            out.write(f"net {name} {driver} " + ' '.join(f'{i}/{p}' for i, p in loads) + '\n')

    with open(sys.argv[4], 'w') as rpt:
        rpt.write('# Generated by scripts/reset_plan.py from the routed release 2.0 block\n')
        rpt.write(f'sinks {len(data["sinks"])}\n')
        rpt.write(f'old buffers {len(data["buffers"])}\n')
        levels = {}
        for cell in cells:
            levels.setdefault(cell['level'], []).append(cell)
        rpt.write(f'depth {depth} buffers from the bypass to every reset pin: root, {stages} repeater(s) '
                  f'an arm, box buffer, leaf\n')
        rpt.write(f'cells {len(cells)}: ' + ', '.join(f'{k} {len(v)} x {CELLS[k]}' for k, v in levels.items()) + '\n')
        rpt.write(f'boxes {len(groups)}, pins a box {min(len(g) for g in groups)} to {max(len(g) for g in groups)}\n')
        leaves = levels['leaf']
        rpt.write(f'leaves {len(leaves)}, pins a leaf {min(len(c["pins"]) for c in leaves)} to '
                  f'{max(len(c["pins"]) for c in leaves)}\n')
        for line in report:
            rpt.write(line + '\n')
        for level in ('root', 'repeat', 'end', 'box', 'leaf', 'test', 'chain'):
            group = levels.get(level, [])
            if group:
                rpt.write(f'{level}: offset from mark at most {max(c["offset"] for c in group):.1f} um '
                          f'(bound {MAX_OFFSET_UM[level]:.0f}), wire at most {max(c["wire"] for c in group):.0f} um '
                          f'(bound {MAX_WIRE_UM[level]:.0f})\n')
        for cell in cells:
            box = cell.get('box')
            extra = f" box {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um" if box else ''
            fanout = len(cell.get('pins', [])) + len(cell.get('loads', []))
            rpt.write(f"cell {cell['name']} {cell['master']} at ({cell['cx']:.1f}, {cell['cy']:.1f}) mark "
                      f"({cell['mark'][0]:.1f}, {cell['mark'][1]:.1f}) offset {cell['offset']:.1f} um "
                      f"fanout {fanout} wire {cell['wire']:.0f} um{extra}\n")
        for fault in faults:
            rpt.write(f'FAULT {fault}\n')
        rpt.write(('FAIL' if faults else 'PASS') + ' reset distribution plan\n')
    print(open(sys.argv[4]).read().split('\ncell ')[0])
    if faults:
        for fault in faults:
            print('FAULT', fault)
        sys.exit(1)


if __name__ == '__main__':
    main()
