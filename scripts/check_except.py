#!/usr/bin/env python3
"""Compares the [frozen] except list of a sign-off configuration with an ECO stage's record.

Every cell that the record removes must be listed by name, and every listed name or pattern must be a cell
that the record removes or adds. Added cells need not be listed, because the frozen check counts an
added cell as a change only on the clock tree.
Usage: check_except.py CONFIG.toml ECO.rpt
"""

import fnmatch
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1], 'rb') as handle:
        listed = tomllib.load(handle)['frozen']['except']
    added, removed = [], []
    for line in open(sys.argv[2]):
        words = line.split()
        if words[:1] == ['added']:
            added.append(words[1])
        elif words[:1] == ['removed']:
            removed.append(words[1])
    if not added and not removed:
        raise SystemExit(f'{sys.argv[2]}: no added or removed cells recorded')
    faults = []
    names = {name for name in listed if '*' not in name and '?' not in name}
    patterns = [name for name in listed if name not in names]
    for name in removed:
        if name not in names:
            faults.append(f'removed cell {name} is not listed')
    for name in names:
        if name not in removed and name not in added:
            faults.append(f'listed cell {name} is neither added nor removed')
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in added):
            faults.append(f'pattern {pattern} matches no added cell')
    for fault in faults:
        print('FAULT', fault)
    print(f'{"FAIL" if faults else "PASS"} except list: {len(removed)} removed and {len(added)} added cells '
          f'against {len(names)} names and {len(patterns)} pattern(s)')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
