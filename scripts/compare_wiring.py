#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEF files of one block.

Compares each net's routing statements (+ ROUTED, + FIXED, + NOSHIELD, + COVER and their NEW parts) in
the NETS section, and its connections, and reports the nets added, removed and changed. Nets that
match one of the given patterns are the ECO's own and are counted apart, and so are the nets that the ECO
stage's record lists as let go (released) beside its route's last violations. Exits with 1 if any other
net changed or was removed, or if either file has no NETS section. Usage:

  compare_wiring.py BEFORE.def AFTER.def REPORT [--own PATTERN ...] [--own-file FILE]
"""

import argparse
import fnmatch
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS\s+(\d+)\s*;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    if not start or not end:
        raise SystemExit(f'{path}: no NETS section')
    body = text[start.end():end.start()]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        words = statement.split()
        name = words[1]
        routing_at = len(words)
        for i, word in enumerate(words):
            if word == '+' and i + 1 < len(words) and words[i + 1] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                routing_at = i
                break
        head = words[2:routing_at]
        connections = sorted(' '.join(head[i:i + 4]) for i in range(len(head)) if head[i] == '(')
        # Other properties (USE, NONDEFAULTRULE) between the connections and the routing are kept too.
        properties = [w for w in head if w not in ('(', ')')]
        nets[name] = (tuple(connections), ' '.join(words[routing_at:]), ' '.join(properties))
    if len(nets) != int(start.group(1)):
        raise SystemExit(f'{path}: {len(nets)} nets read, the section declares {start.group(1)}')
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('report')
    parser.add_argument('--own', nargs='*', default=[])
    parser.add_argument('--own-file')
    args = parser.parse_args()
    own = list(args.own)
    let_go = set()
    if args.own_file:
        own += [line.split()[1] for line in open(args.own_file) if line.startswith('net ')]
        let_go = {line.split()[1] for line in open(args.own_file) if line.startswith('released ')}

    def is_own(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in own)

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(n for n in after if n not in before)
    removed = sorted(n for n in before if n not in after)
    wiring = sorted(n for n in after if n in before and after[n][1] != before[n][1])
    connections = sorted(n for n in after if n in before and after[n][0] != before[n][0])
    released = [n for n in wiring if not is_own(n) and n in let_go]
    other_wiring = [n for n in wiring if not is_own(n) and n not in let_go]
    other_connections = [n for n in connections if not is_own(n)]
    other_removed = [n for n in removed if not is_own(n)]
    with open(args.report, 'w') as out:
        out.write(f'# Written by scripts/compare_wiring.py: {args.before} against {args.after}\n')
        out.write(f'nets before {len(before)}, after {len(after)}\n')
        out.write(f'added {len(added)}, removed {len(removed)}, wiring changed {len(wiring)}, '
                  f'connections changed {len(connections)}\n')
        out.write(f'ECO nets: added {sum(map(is_own, added))}, removed {sum(map(is_own, removed))}, '
                  f'wiring changed {sum(map(is_own, wiring))}\n')
        out.write(f'nets let go by the ECO stage: {len(let_go)}, wiring changed {len(released)}\n')
        out.write(f'other nets: removed {len(other_removed)}, wiring changed {len(other_wiring)}, '
                  f'connections changed {len(other_connections)}\n')
        for kind, names in (('added', added), ('removed', removed), ('wiring', wiring),
                            ('connections', connections)):
            for name in names:
                tag = '' if is_own(name) else ' (let go)' if name in let_go else ' (other)'
                out.write(f'{kind} {name}{tag}\n')
        faults = len(other_wiring) + len(other_connections) + len(other_removed)
        out.write(('FAIL' if faults else 'PASS') + f' wiring: {faults} other net(s) changed\n')
    print(open(args.report).read().split('\nadded ')[0].split('\nremoved ')[0].split('\nwiring ')[0])
    with open(args.report) as handle:
        print(handle.read().strip().splitlines()[-1])
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
